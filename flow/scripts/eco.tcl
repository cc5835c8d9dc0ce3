# ============================================================================
# eco.tcl
# Timing ECO stage on the routed database
# ============================================================================

# Run by 'make eco' after the route stage. It reads 5_route_pre_eco.odb and
# 5_route.sdc, extracts the routed wires for every corner, repairs hold,
# reroutes only the nets whose pins changed and writes 5_route.odb.
#
# One repair round, in the order that keeps the routed block consistent:
#   1. extract the routed wires and read them for each corner, so that the
#      resizer and the reports see the wires, not an estimate;
#   2. remove the fillers and open an incremental global route, so that the
#      global router records every net that the edits touch;
#   3. repair hold, then put a delay cell in front of each hold endpoint that
#      the repair leaves (RSZ-0064) where setup slack allows it;
#   4. legalize with every unchanged cell locked, so that only new and
#      resized cells move and the rest of the routing stays valid, or, where
#      no site is free, with the cells near the new ones free to move;
#   5. destroy the wires of the nets whose pins changed or moved, close the
#      incremental global route (new guides for those nets) and run the
#      detailed router, which routes the nets without a wire and repairs the
#      violations around them;
#   6. fillers again, power connections, connectivity checks, extraction,
#      the reports after the repair, and the database.
#
# Earlier versions stopped in the detailed router with open nets (DRT-0206).
# The main cause was the extraction before the repair: it rewrites the
# routed wires, and the detailed router misreads them (see the extraction
# section). The legalizer moving cells whose wires were kept was a second
# one; both are handled below.
#
# Setup is not repaired by default (ECO_REPAIR_SETUP=0); see the setup
# section for why.
#
# Any failed step ends the stage with an error; the stage never writes
# 5_route.odb with an open net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set ::eco_block [ord::get_db_block]
set ::eco_start [clock seconds]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Each one can be set in the environment; the default is used otherwise
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Hold is repaired to 5 ps. The detailed route after the repair moves the
# wires around the new cells: on R26 the repair to zero closed all 174
# endpoints, and after the router's pass over the block 4 endpoints were at
# -6.1 ps again (scan inputs of the multiplier array).
set ::eco_hold_margin [eco_setting ECO_HOLD_MARGIN 5]
# Delay cell for the endpoints that repair_timing leaves, and the setup slack
# (ps) an endpoint must keep to get one
set ::eco_hold_cell_name [eco_setting ECO_HOLD_CELL HB4xp67_ASAP7_75t_L]
set ::eco_hold_cell_setup_slack [eco_setting ECO_HOLD_CELL_SETUP_SLACK 100]
set ::eco_hold_cell_rounds [eco_setting ECO_HOLD_CELL_ROUNDS 3]
set ::eco_repair_setup [eco_setting ECO_REPAIR_SETUP 0]
# Slew and capacitance repair on the extracted wires (1 runs it; off, see
# the slew section)
set ::eco_repair_design [eco_setting ECO_REPAIR_DESIGN 0]
# Rounds of the in-place threshold-voltage swap for setup, and the hold slack
# (ps) that a cell's output must keep to be swapped
set ::eco_vt_rounds [eco_setting ECO_VT_ROUNDS 8]
set ::eco_vt_hold_slack [eco_setting ECO_VT_HOLD_SLACK 10]
# Setup slack (ps) that the swap works to. The detailed router runs after it
# and may move the wires of the nets around the changed ones; on R22's
# routed database that moved the worst setup slack by 0.1 ps.
set ::eco_vt_margin [eco_setting ECO_VT_MARGIN 3]
# Half-width (um) of the window around a new cell whose unchanged cells may
# move when the legalizer finds no site with all of them locked
set ::eco_dpl_window [eco_setting ECO_DPL_WINDOW 2]
# The detailed router's last iteration (0 is its first). Its first
# iteration reroutes the whole block, not only the changed nets: on R26's
# routed database, which had no violation, it had 4,479 at 90% of that pass
# (R22: 11,230 before, 10,758 after it). The router therefore runs to its own
# limit (64 passes); it stops as soon as no violation is left, which took
# the route stage of R26 nine passes.
set ::eco_drt_end_iter [eco_setting ECO_DETAILED_ROUTE_END_ITERATION 64]
set ::eco_drt_retries [eco_setting ECO_DRT_RETRIES 3]
# Threads of the detailed router. Its memory hardly depends on them (43.2 GB
# at eight, 43.6 GB at twelve in the route stage of R22, of 47 GB), and the
# stage runs alone, so eight are enough.
set ::eco_threads [eco_setting ECO_THREADS 8]
# Layer capacities and routing layers as the route stage set them
set ::eco_grt_layers_tcl [eco_setting ECO_GRT_LAYERS_TCL \
    [expr {[info exists ::env(FLOW_DIR)] ? "$::env(FLOW_DIR)/scripts/grt_layers.tcl" : ""}]]

if {![string is integer -strict $::eco_drt_end_iter] || $::eco_drt_end_iter < 0} {
    utl::error FLW 980 "ECO: ECO_DETAILED_ROUTE_END_ITERATION must be an integer of 0 or more, not '$::eco_drt_end_iter'."
}
if {$::eco_grt_layers_tcl eq "" || ![file readable $::eco_grt_layers_tcl]} {
    utl::error FLW 981 "ECO: layer settings for global routing not found ('$::eco_grt_layers_tcl'); set ECO_GRT_LAYERS_TCL."
}
set ::eco_hold_cell [lindex [get_lib_cells -quiet */$::eco_hold_cell_name] 0]
if {$::eco_hold_cell eq ""} {
    utl::error FLW 982 "ECO: delay cell $::eco_hold_cell_name is in no library read; set ECO_HOLD_CELL."
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The rules file has one process model, so one extraction serves every STA
# corner, and each corner of CORNERS reads the SPEF by name.
#
# extract_parasitics rewrites every routed wire in place (it orders the wire
# into a tree: on a small test design, one net went from 20 paths to 4).
# The detailed router misreads such wires: there, with no edit at all, its first
# iteration then ended with 5,698 violations instead of 4 and stopped with
# open nets (DRT-0206). Extraction therefore runs on copies of the wires;
# the router's own wires go back on their nets afterwards, and these are
# the ones the detailed router reads and 5_route.odb keeps. Extraction also
# drops the router's patches: R22's stage wrote the database after it, and
# the sign-off routing check counted 34,983 minimum-area markers.
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
    set originals {}
    foreach net [$::eco_block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set copy [odb::dbWire_create $::eco_block]
        $copy append $wire
        $wire detach
        $copy attach $net
        lappend originals $net $wire
    }
    set failed [catch {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/5_route_eco.spef
    } message]
    foreach {net wire} $originals {
        odb::dbWire_destroy [$net getWire]
        $wire attach $net
    }
    if {$failed} {
        utl::error FLW 993 "ECO: extraction failed: $message"
    }
    if {[env_var_exists_and_non_empty CORNERS]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
        }
    } else {
        read_spef $::env(RESULTS_DIR)/5_route_eco.spef
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# 'stage' is 'before' or 'after'. The reports after the repair keep the names
# that the report-only stage used; the ones before it get a suffix.
proc eco_report {stage} {
    set suffix [expr {$stage eq "before" ? "_before" : ""}]
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    set setup_worst [sta::worst_slack_cmd max]
    set hold_worst [sta::worst_slack_cmd min]
    set setup_count [sta::endpoint_violation_count max]
    set hold_count [sta::endpoint_violation_count min]
    puts [format "ECO: %s repair: worst setup %.1f ps (%d endpoints below zero), worst hold %.1f ps (%d endpoints below zero) on the extracted routed database" \
        $stage [expr {$setup_worst * 1e12}] $setup_count [expr {$hold_worst * 1e12}] $hold_count]
    report_checks -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 \
        -format end > $::env(REPORTS_DIR)/5_route_eco_setup$suffix.rpt
    report_checks -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 \
        -format end > $::env(REPORTS_DIR)/5_route_eco_hold$suffix.rpt
    return [list $setup_worst $hold_worst $setup_count $hold_count]
}

set_propagated_clock [all_clocks]
eco_extract
set ::eco_before [eco_report before]

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

# The kit's LVT, RVT and SLVT cells of one name differ only in their
# threshold-voltage layers, so a swap between them leaves every wire valid
proc eco_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {_ASAP7_75t} footprint
    return $footprint
}

# A net is rerouted when one of its pins changes: another cell, another
# footprint, or the cell moved or turned
proc eco_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [join [list [$inst getName] [[$iterm getMTerm] getName] [eco_footprint [$inst getMaster]] \
            [$inst getLocation] [$inst getOrient]] /]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Nets with a single pin or none have nothing to route
proc eco_needs_route {net} {
    if {[$net isSpecial]} {
        return 0
    }
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# Nets that need a route and have no wire
proc eco_unrouted_nets {} {
    set nets {}
    foreach net [$::eco_block getNets] {
        if {[eco_needs_route $net] && [$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Fillers go first: they are put back after routing, and the legalizer needs
# their sites for the new cells
remove_fillers

set ::eco_signature [dict create]
foreach net [$::eco_block getNets] {
    if {[eco_needs_route $net]} {
        dict set ::eco_signature [$net getName] [eco_net_signature $net]
    }
}
# A net without a wire in the input is routed with the changed ones if it
# has guides; the check after routing fails the stage if it is still open
set ::eco_input_open [eco_unrouted_nets]
if {[llength $::eco_input_open]} {
    utl::warn FLW 995 "ECO: [llength $::eco_input_open] nets have no wire in 5_route_pre_eco.odb, for example [lrange $::eco_input_open 0 9]."
}

set ::eco_masters [dict create]
foreach inst [$::eco_block getInsts] {
    dict set ::eco_masters [$inst getName] [eco_footprint [$inst getMaster]]
}

source $::eco_grt_layers_tcl
# From here the global router records the nets that the edits touch and
# routes them again when the incremental route closes
global_route -start_incremental

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

if {[catch {repair_timing -hold -hold_margin $::eco_hold_margin -verbose} message]} {
    utl::error FLW 983 "ECO: repair_timing -hold failed: $message"
}

# What repair_timing leaves below the hold margin (RSZ-0064) gets a delay
# cell in front of the endpoint pin, one a round, as long as the pin keeps
# the setup slack given by ECO_HOLD_CELL_SETUP_SLACK. The pins come from the
# timer, not from a parsed report.
proc eco_hold_endpoints {} {
    # Endpoints first, slacks after: a slack query can update the timer and
    # free the path ends still to be read (a crash, signal 11 in
    # sta::Path::vertex, when the two were mixed in one loop)
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $::eco_hold_margin -group_path_count 100000 \
                          -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    set pins {}
    foreach name $endpoints {
        # Ports have no net to split in front of them here
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin slack_max] < $::eco_hold_cell_setup_slack} {
            continue
        }
        lappend pins $pin
    }
    puts "ECO: [llength $endpoints] hold endpoints below the $::eco_hold_margin ps margin, [llength $pins] of them with setup slack of $::eco_hold_cell_setup_slack ps or more"
    return $pins
}

set ::eco_hold_cells 0
for {set round 1} {$round <= $::eco_hold_cell_rounds} {incr round} {
    puts "ECO: delay cells, round $round"
    set pins [eco_hold_endpoints]
    if {![llength $pins]} {
        break
    }
    set index 0
    foreach pin $pins {
        set name "eco_hold_cell_${round}_$index"
        if {[catch {insert_buffer -buffer_cell $::eco_hold_cell \
                        -load_pins $pin -buffer_name $name -net_name "${name}_net"} message]} {
            utl::error FLW 984 "ECO: delay cell in front of [get_full_name $pin] failed: $message"
        }
        incr index
        incr ::eco_hold_cells
    }
}
puts "ECO: $::eco_hold_cells delay cells inserted"

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# The repair before routing sees estimated wires. On R26's final layout 134
# pins were over the 320 ps slew limit at the slow corner, the worst the input
# of a placement buffer whose BUFx3 driver, with one load, reached 425 ps
# over its routed wire. repair_design here would see the extracted wires,
# but on R26's routed database it stopped at once with RSZ-0074, as
# repair_timing -setup does (see the setup section): it rebuilds a net from
# its global route, which a detail-routed net no longer matches. It is off
# by default; ECO_REPAIR_DESIGN=1 runs it, and the stage fails if it fails.
if {$::eco_repair_design} {
    if {[catch {repair_design -verbose} message]} {
        utl::error FLW 997 "ECO: repair_design failed: $message"
    }
}

# ----------------------------------------------------------------------------
# Setup by threshold voltage
# ----------------------------------------------------------------------------

# Cells on failing setup paths change to the SLVT cell of the same footprint,
# in place, so that no wire changes. Clock-tree cells and cells whose output
# has less than ECO_VT_HOLD_SLACK of hold slack are left alone.
proc eco_slvt_cell {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} swapped]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */$swapped] 0]
}

proc eco_vt_candidates {margin} {
    set insts [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            dict set insts [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set candidates {}
    foreach name [dict keys $insts] {
        set inst [$::eco_block findInst $name]
        if {$inst eq "NULL" || [string match "clkbuf*" $name] || [string match "ICG*" [[$inst getMaster] getName]]} {
            continue
        }
        set cell [eco_slvt_cell $inst]
        if {$cell eq ""} {
            continue
        }
        set clock 0
        set hold_ok 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
            set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
            if {$slack < $::eco_vt_hold_slack} {
                set hold_ok 0
            }
        }
        if {!$clock && $hold_ok} {
            lappend candidates [list $name $cell]
        }
    }
    return $candidates
}

# 'margin' is the setup slack (ps) to work to; returns the number of swaps
proc eco_vt_swap {margin} {
    set swaps 0
    for {set round 1} {$round <= $::eco_vt_rounds} {incr round} {
        set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {$worst >= $margin} {
            break
        }
        set candidates [eco_vt_candidates $margin]
        puts [format "ECO: threshold-voltage swap, round %d: worst setup %.1f ps, %d endpoints below zero, %d cells to SLVT" \
            $round $worst [sta::endpoint_violation_count max] [llength $candidates]]
        if {![llength $candidates]} {
            break
        }
        foreach candidate $candidates {
            lassign $candidate name cell
            replace_cell [get_cells $name] $cell
            incr swaps
        }
    }
    puts [format "ECO: %d cells swapped to SLVT in place, worst setup %.1f ps (%d endpoints below zero)" \
        $swaps [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max]]
    return $swaps
}

set ::eco_vt_swaps [eco_vt_swap $::eco_vt_margin]

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Off by default: on a small test design routed by the same flow, repair_timing -setup at
# this point stopped at its first move with RSZ-0074 ("Failed to build tree
# from global routes for pin '_496_/CON' and net '_075_' ...: found route to
# 1 pins, expected 2"): the resizer rebuilds a changed net from its global
# route, and the guides of a detail-routed net no longer reach every pin.
# ECO_REPAIR_SETUP=1 runs it, and the stage fails if it fails.
if {$::eco_repair_setup} {
    if {[catch {repair_timing -setup -setup_margin 0 -verbose} message]} {
        utl::error FLW 985 "ECO: repair_timing -setup failed: $message"
    }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that the legalizer moves only the new and
# the resized ones and the wires of every other net stay where they are.
# In a dense block the gaps between locked cells can be too narrow for a new
# cell (on a small test design at 85% utilization, 4 of 21 hold buffers found no site with
# every other cell locked: DPL-0036). The legalizer then runs again with the
# unchanged cells within a window around each new cell free to move; the
# nets of the cells it moves are rerouted like the others.
proc eco_new_cells {} {
    set cells {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [eco_footprint [$inst getMaster]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Locks every unchanged placed cell farther than 'window' (um) from a new
# cell and runs the legalizer; returns the number of cells left free to move
# besides the new ones, or -1 if the legalizer failed
proc eco_legalize {new_cells window} {
    set dbu [$::eco_block getDbUnitsPerMicron]
    set reach [expr {int($window * $dbu)}]
    # Bins of the window's size keep the search linear in the cell count
    set bin [expr {max($reach, 10 * $dbu)}]
    set near [dict create]
    set new_names [dict create]
    foreach inst $new_cells {
        dict set new_names [$inst getName] 1
        set box [$inst getBBox]
        for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
            for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
                dict lappend near "$bx,$by" [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    set locked {}
    set free 0
    foreach inst [$::eco_block getInsts] {
        if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set close 0
        if {$reach > 0} {
            set areas {}
            for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
                for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                    if {[dict exists $near "$bx,$by"]} {
                        lappend areas {*}[dict get $near "$bx,$by"]
                    }
                }
            }
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set close 1
                    break
                }
            }
        }
        if {$close} {
            incr free
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "ECO: legalizing [llength $new_cells] new or resized cells with [llength $locked] cells locked and $free free to move (window $window um)"
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "ECO: detailed_placement failed with a window of $window um: $message"
        return -1
    }
    return $free
}

set ::eco_new [eco_new_cells]
set ::eco_legal 0
foreach window [list 0 $::eco_dpl_window [expr {3 * $::eco_dpl_window}]] {
    if {[eco_legalize $::eco_new $window] >= 0} {
        set ::eco_legal 1
        break
    }
}
if {!$::eco_legal} {
    utl::error FLW 986 "ECO: detailed_placement found no legal site for the new cells even with a window of [expr {3 * $::eco_dpl_window}] um; the log above names them (DPL-0035)."
}
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 987 "ECO: check_placement failed after legalization: $message"
}

# ----------------------------------------------------------------------------
# Reroute what changed
# ----------------------------------------------------------------------------

# A kept wire on a net whose pins moved would leave the net open, so the
# wires of every such net go and the detailed router draws them again
set ::eco_changed {}
foreach net [$::eco_block getNets] {
    if {![eco_needs_route $net]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $::eco_signature $name] && [dict get $::eco_signature $name] eq [eco_net_signature $net]} {
        continue
    }
    lappend ::eco_changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $::eco_changed] nets to reroute"

if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt} message]} {
    utl::error FLW 988 "ECO: incremental global route failed: $message"
}


set ::eco_drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
file delete -force $::eco_drc_report
# On a large routed block the ECO's detailed route can stop with DRT-1231
# (a pin without an access point) on nets that the ECO did not touch. The
# error carries only its code, so the router's output is kept to read the
# pin names from. In R26 the stage then removed the wires of the named net
# only and ran the router again: that run stalled at 243 violations from its
# sixth pass to its limit of 64, where the route stage had reached zero in
# nine passes from its guides. The retry therefore removes every signal
# wire and routes the whole block again from its guides (every routed net
# of R26's database has them, and the incremental global route renews those
# of the changed nets). A route that ends with violations gets the same
# retry once. After that, DRT-1231 removes the named nets' wires, up to
# ECO_DRT_RETRIES times; any other error, or DRT-1231 without a pin name to
# act on, ends the stage.
proc eco_drc_violations {} {
    if {![file exists $::eco_drc_report]} {
        return 0
    }
    set source [open $::eco_drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $source]]
    close $source
    return $count
}

proc eco_remove_all_wires {reason} {
    set count 0
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {![llength [$net getGuides]]} {
            utl::error FLW 996 "ECO: net [$net getName] has no guides, so the block cannot be routed again from them."
        }
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "ECO: $reason; the wires of $count nets are removed and the detailed router routes the block again from its guides"
}

proc eco_detailed_route {} {
    set_thread_count $::eco_threads
    set drt_args [list -output_drc $::eco_drc_report -droute_end_iter $::eco_drt_end_iter -verbose 1]
    set whole_block 0
    set retries 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$drt_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            set violations [eco_drc_violations]
            if {$violations == 0 || $whole_block} {
                return
            }
            set whole_block 1
            eco_remove_all_wires "the detailed route ended with $violations violations"
            continue
        }
        # The detailed router ends in an error when a net is left open (DRT-0206)
        if {![string match *DRT-1231* $message]} {
            utl::error FLW 989 "ECO: detailed_route failed ($message); the log above names the pins and nets."
        }
        if {!$whole_block} {
            set whole_block 1
            eco_remove_all_wires "DRT-1231"
            continue
        }
        if {$retries >= $::eco_drt_retries} {
            utl::error FLW 989 "ECO: detailed_route failed ($message) after $retries retries; the log above names the pins and nets."
        }
        incr retries
        set nets {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
            set iterm [$::eco_block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[lsearch -exact $nets [$net getName]] < 0} {
                lappend nets [$net getName]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        if {![llength $nets]} {
            utl::error FLW 994 "ECO: detailed_route failed with DRT-1231 and no net of a named pin could be found."
        }
        puts "ECO: DRT-1231 on [llength $nets] nets ([lrange $nets 0 9]); their wires are removed and the detailed router runs again"
        lappend ::eco_changed {*}$nets
    }
}

if {[llength [eco_unrouted_nets]]} {
    eco_detailed_route
} else {
    puts "ECO: no net to reroute, the detailed router is not run"
}

# ----------------------------------------------------------------------------
# Fillers and power
# ----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 990 "ECO: check_placement failed after filler placement: $message"
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# Every net with two pins or more must have a wire, whether or not the ECO
# touched it
set ::eco_open [eco_unrouted_nets]
if {[llength $::eco_open]} {
    utl::error FLW 991 "ECO: [llength $::eco_open] nets have no wire, for example [lrange $::eco_open 0 9]."
}
if {![design_is_routed -verbose]} {
    utl::error FLW 992 "ECO: design_is_routed finds unrouted nets."
}
set ::eco_drc_count [eco_drc_violations]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

eco_extract
# The reroute moves wires beyond the changed nets (R26: setup from +6.4 to
# -2.5 ps on three endpoints). A second swap on the new extraction, in place,
# needs no routing and leaves the extraction valid.
if {[llength $::eco_changed]} {
    incr ::eco_vt_swaps [eco_vt_swap 0]
}
set ::eco_after [eco_report after]
puts [format "ECO: %d nets rerouted, %d delay cells, %d detailed-route violations left (%s), %d s" \
    [llength $::eco_changed] $::eco_hold_cells $::eco_drc_count \
    [expr {[file exists $::eco_drc_report] ? $::eco_drc_report : "router not run"}] \
    [expr {[clock seconds] - $::eco_start}]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
