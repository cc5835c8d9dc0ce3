# ============================================================================
# eco.tcl
# Timing ECO stage on the routed database: the edits
# ============================================================================

# The first of three sessions that 'make eco' runs after the route stage:
#   eco.tcl         this file: reads 5_route_pre_eco.odb, extracts the routed
#                   wires, makes the edits below, legalizes, renews the global
#                   route of the nets that the edits touched and writes
#                   5_4_eco_place.odb with every signal wire removed and every
#                   guide kept;
#   eco_drt.tcl     the detailed route of the whole block from those guides,
#                   in a session of its own, as the route stage routes;
#   eco_finish.tcl  extraction of the new wires, the in-place threshold-voltage
#                   swaps for setup and hold, fillers, checks and 5_route.odb.
#
# Until R27 the stage rerouted its edits in the same session. In R26 and R27
# the incremental detailed route stopped with DRT-1231 on a pin of a net that
# the edits had not touched, and the reroute of the whole block from its
# guides that followed, in the same session, stalled (R26 243, R27 222
# violations from the sixth pass to the 64th), where the route stage, from the
# same kind of guides in a session of its own, reached zero in nine and five
# passes. In R28 the edited placement went through pin access and a fresh
# global route: the detailed route reached zero in eight passes, but the new
# global route moved setup from +5.3 to -26.1 ps and hold from +7.3 to
# -32.6 ps (scan inputs in the tracker, whose clock nets had new routes too),
# more than the in-place swaps can take back. R27's reroute from the old
# guides had moved setup by 1.2 ps and hold by 3.1 ps. The guides of the
# untouched nets are therefore kept, clock nets among them, and only the
# detailed route runs apart.
#
# The edits, in order:
#   1. extract the routed wires, read them for each corner and read the SDC
#      again on them (the port delays' reference register, see eco_lib.tcl);
#   2. repair hold to its margin, keeping the setup margin, then a delay cell
#      in front of each hold endpoint that the repair leaves (RSZ-0064) where
#      setup slack allows it;
#   3. drivers of pins near the slew limit on the extracted wires get the
#      next drive strength;
#   4. setup by the SLVT swap in place;
#   5. legalize with every unchanged cell locked, or, where no site is free,
#      with the cells near the new ones free to move.
#
# Any failed step ends the stage with an error.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
source $::env(FLOW_DIR)/scripts/eco_lib.tcl
set ::eco_block [ord::get_db_block]
set ::eco_start [clock seconds]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Hold is repaired to 8 ps. Every wire is routed again after the edits: in
# R27 the reroute of the whole block from its guides took the worst hold from
# the 5 ps margin to +1.9 ps, and in R26 from 0 to -6.1 ps; a fresh global
# route moves the wires more than a reroute from the old guides.
set ::eco_hold_margin [eco_setting ECO_HOLD_MARGIN 8]
# Setup slack (ps) that the hold repair keeps
set ::eco_hold_setup_margin [eco_setting ECO_HOLD_SETUP_MARGIN 10]
# Delay cell for the endpoints that repair_timing leaves, and the setup slack
# (ps) an endpoint must keep to get one
set ::eco_hold_cell_name [eco_setting ECO_HOLD_CELL HB4xp67_ASAP7_75t_L]
set ::eco_hold_cell_setup_slack [eco_setting ECO_HOLD_CELL_SETUP_SLACK 100]
set ::eco_hold_cell_rounds [eco_setting ECO_HOLD_CELL_ROUNDS 3]
# Setup slack (ps) that the SLVT swap works to before the route; the swap
# after the route (eco_finish.tcl) works to its own margin
set ::eco_vt_margin [eco_setting ECO_VT_MARGIN 5]
# Slew (ps) on the extracted wires at the slow corner from which a driver
# gets the next drive strength: about 80% of the kit's 320 ps
# (default_max_transition of the slow libraries), since the route after the
# edits draws every wire again. At 90% (288 ps, R29) the input of place17413,
# driven by an INVx3 that was under the bound on the old wires, came out at
# 324.1 ps in sign-off.
set ::eco_slew_bound [eco_setting ECO_SLEW_BOUND 256]
# Each round takes a driver one size up. In R33 the BUFx5 driver of a net of
# 60 loads (place15822) reached BUFx10 in the third and last round with 130
# pins still over the bound, and 26 of its loads came out at up to 352 ps
# after the route; eight rounds reach BUFx24 from BUFx4f.
set ::eco_slew_rounds [eco_setting ECO_SLEW_ROUNDS 8]
# A driver with no stronger cell that is weaker than this buffer (OA21x2 in
# R29) gets one behind it. A driver at least as strong has its loads split
# into groups, each driven by one such buffer placed at the group's centre,
# and keeps the group nearest to it. In R34 the first rule alone put one
# BUFx6f behind each of three BUFx24 drivers of the scan-enable tree, each
# with 67 SE loads of clock gates and their copies over 52 x 36 um, and six
# of those pins came out at up to 323.5 ps at SS.
set ::eco_slew_buffer_name [eco_setting ECO_SLEW_BUFFER BUFx6f_ASAP7_75t_L]
# A group of a split net: at most this many loads within this half-perimeter
# (um); a net within both is small
set ::eco_split_loads [eco_setting ECO_SLEW_SPLIT_LOADS 12]
set ::eco_split_span [eco_setting ECO_SLEW_SPLIT_SPAN 30]
set ::eco_slew_buffer [lindex [get_lib_cells -quiet */$::eco_slew_buffer_name] 0]
if {$::eco_slew_buffer eq ""} {
    utl::error FLW 976 "ECO: buffer $::eco_slew_buffer_name is in no library read; set ECO_SLEW_BUFFER."
}
# Half-width (um) of the window around a new cell whose unchanged cells may
# move when the legalizer finds no site with all of them locked
set ::eco_dpl_window [eco_setting ECO_DPL_WINDOW 2]

set ::eco_hold_cell [lindex [get_lib_cells -quiet */$::eco_hold_cell_name] 0]
if {$::eco_hold_cell eq ""} {
    utl::error FLW 982 "ECO: delay cell $::eco_hold_cell_name is in no library read; set ECO_HOLD_CELL."
}

# ----------------------------------------------------------------------------
# Extraction and constraints
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
eco_extract $::env(RESULTS_DIR)/5_route_eco_before.spef
eco_constraints
set ::eco_before [eco_report before]

# Fillers go: the route stage routed without them, and the legalizer needs
# their sites for the new cells
remove_fillers

set ::eco_masters [dict create]
foreach inst [$::eco_block getInsts] {
    dict set ::eco_masters [$inst getName] [eco_footprint [$inst getMaster]]
}

# The resizer's new nets take their parasitics from the global router, as
# in the stage before (the fresh route in eco_grt.tcl replaces these routes)
source $::env(FLOW_DIR)/scripts/grt_layers.tcl
global_route -start_incremental

# Flip-flops on branch nets of the clock tree are moved to leaf nets in the
# clock-tree stage, so none is moved here
set ::eco_moved_flops 0
set ::eco_moved_iterms {}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

if {[catch {repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_hold_setup_margin \
                -verbose} message]} {
    utl::error FLW 983 "ECO: repair_timing -hold failed: $message"
}

# What repair_timing leaves below the hold margin (RSZ-0064) gets a delay
# cell in front of the endpoint pin, one a round, as long as the pin keeps
# the setup slack given by ECO_HOLD_CELL_SETUP_SLACK. The pins come from the
# timer, not from a parsed report.
proc eco_hold_endpoints {} {
    # Endpoints first, slacks after: a slack query can update the timer and
    # free the path ends still to be read (a crash, signal 11 in
    # sta::Path::vertex, when the two were mixed in one loop). The endpoints
    # are kept as the timer's pins: their names are not escaped, and until
    # R28 the lookup by name matched no pin whose name holds a bracket.
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $::eco_hold_margin -group_path_count 100000 \
                          -endpoint_path_count 1] {
        lappend endpoints [get_property $path_end endpoint]
    }
    set pins {}
    foreach pin $endpoints {
        # Ports have no net to split in front of them here
        if {[get_property $pin is_port] || [get_property $pin slack_max] < $::eco_hold_cell_setup_slack} {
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
# Slew
# ----------------------------------------------------------------------------

# repair_design stops on routed nets with RSZ-0074 (it rebuilds a net from a
# global route that a detail-routed net no longer matches; R26). The drivers
# of pins over the bound on the extracted wires are sized up here instead:
# the next drive strength of the same cell, of the same threshold voltage.
# In R27 five pins were over 320 ps at the slow corner, the inputs of
# placement buffers on long routed wires.
proc eco_drive {name} {
    if {![regexp {^(.+)x([0-9]+)(p([0-9]+))?(f?)(_ASAP7_75t_[A-Z]+)$} $name -> base whole - frac - suffix]} {
        return ""
    }
    return [list $base $suffix [expr {$whole + ($frac eq "" ? 0 : double("0.$frac"))}]]
}

proc eco_dont_use {name} {
    if {[info exists ::env(DONT_USE_CELLS)]} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

proc eco_stronger_cell {master_name} {
    set drive [eco_drive $master_name]
    if {$drive eq ""} {
        return ""
    }
    lassign $drive base suffix strength
    set best ""
    set best_strength 0
    foreach cell [get_lib_cells -quiet */${base}x*${suffix}] {
        set name [get_property $cell name]
        set other [eco_drive $name]
        if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 1] ne $suffix || [eco_dont_use $name]} {
            continue
        }
        set value [lindex $other 2]
        if {$value > $strength && ($best eq "" || $value < $best_strength)} {
            set best $cell
            set best_strength $value
        }
    }
    return $best
}

# Location (dbu) of a pin: the centre of its shapes, or its cell's origin
proc eco_pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Half-perimeter (dbu) of a list of {pin x y}
proc eco_span {loads} {
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Splits a list of {pin x y} in halves across its longer side until each
# group holds at most ::eco_split_loads loads within ::eco_split_span
proc eco_split_groups {loads dbu} {
    if {[llength $loads] <= 1 || ([llength $loads] <= $::eco_split_loads \
            && [eco_span $loads] <= $::eco_split_span * $dbu)} {
        return [list $loads]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [eco_split_groups [lrange $sorted 0 [expr {$half - 1}]] $dbu] \
                [eco_split_groups [lrange $sorted $half end] $dbu]]
}

# Splits the loads of a driver that has no stronger cell and is at least as
# strong as ::eco_slew_buffer into groups, each behind a new such buffer at
# the group's centre; the group nearest to the driver stays on it. Returns
# the number of buffers inserted: 0 for a weaker driver (a buffer far from it
# would leave it a long wire) and for a small net.
proc eco_slew_split {name cell master} {
    set driver_drive [eco_drive $master]
    set buffer_drive [eco_drive $::eco_slew_buffer_name]
    if {$driver_drive eq "" || [lindex $driver_drive 2] < [lindex $buffer_drive 2]} {
        return 0
    }
    set dbu [$::eco_block getDbUnitsPerMicron]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set net [get_nets -of_objects $output]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loads [list $pin {*}[eco_pin_xy $pin]]
    }
    set groups [eco_split_groups $loads $dbu]
    if {[llength $groups] < 2} {
        return 0
    }
    lassign [eco_pin_xy $output] dx dy
    set keep -1
    set best ""
    set index 0
    foreach group $groups {
        set distance 0
        foreach load $group {
            set distance [expr {$distance + abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]
        }
        set distance [expr {$distance / double([llength $group])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set keep $index
        }
        incr index
    }
    set inserted 0
    set index 0
    foreach group $groups {
        if {$index != $keep} {
            set buffer "eco_slew_split_[dict size $::eco_slew_buffered]_$index"
            set pins [lmap load $group {lindex $load 0}]
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            if {[catch {insert_buffer -buffer_cell $::eco_slew_buffer -net $net -load_pins $pins \
                            -buffer_name $buffer -net_name "${buffer}_net"} inserted_cell]} {
                utl::error FLW 974 "ECO: buffer $buffer on a group of $name's loads failed: $inserted_cell"
            }
            # insert_buffer makes the name unique and returns the cell
            set inst [sta::sta_to_db_inst $inserted_cell]
            if {$inst eq "" || $inst eq "NULL"} {
                utl::error FLW 973 "ECO: buffer $buffer on a group of $name's loads is not in the block"
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            puts [format "ECO: slew: %s: %d loads within %.1f um behind %s at (%.1f, %.1f)" $name [llength $group] \
                      [expr {[eco_span $group] / double($dbu)}] [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr inserted
        }
        incr index
    }
    return $inserted
}

set ::eco_slew_buffered [dict create]
proc eco_slew_upsize {} {
    set resized 0
    for {set round 1} {$round <= $::eco_slew_rounds} {incr round} {
        set pins [eco_slew_pins $::eco_slew_bound]
        set drivers [dict create]
        foreach pin $pins {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] [list $cell [get_full_name $pin]]
            }
        }
        puts "ECO: slew, round $round: [llength $pins] pins over $::eco_slew_bound ps, [dict size $drivers] drivers"
        set changed 0
        dict for {name driver} $drivers {
            lassign $driver cell pin
            set inst [sta::sta_to_db_inst $cell]
            if {[eco_is_clock_cell $inst]} {
                puts "ECO: slew: $pin is driven by $name, which is not sized here"
                continue
            }
            set master [[$inst getMaster] getName]
            set stronger [eco_stronger_cell $master]
            if {$stronger eq ""} {
                if {[dict exists $::eco_slew_buffered $name]} {
                    puts "ECO: slew: $pin: $name ($master) has no stronger cell and a buffer already"
                    continue
                }
                set split [eco_slew_split $name $cell $master]
                if {$split} {
                    puts "ECO: slew: $pin: $name ($master) has no stronger cell; $split groups of its loads behind new buffers"
                    dict set ::eco_slew_buffered $name 1
                    incr changed
                    incr resized
                    continue
                }
                set buffer "eco_slew_buffer_[dict size $::eco_slew_buffered]"
                set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]
                if {[catch {insert_buffer -buffer_cell $::eco_slew_buffer -net $net -buffer_name $buffer \
                                -net_name "${buffer}_net"} message]} {
                    utl::error FLW 975 "ECO: buffer behind $name failed: $message"
                }
                puts "ECO: slew: $pin: $name ($master) has no stronger cell; $buffer ($::eco_slew_buffer_name) behind it"
                dict set ::eco_slew_buffered $name 1
                incr changed
                incr resized
                continue
            }
            puts "ECO: slew: $pin: $name from $master to [get_property $stronger name]"
            replace_cell $cell $stronger
            incr changed
            incr resized
        }
        if {!$changed} {
            break
        }
    }
    puts "ECO: $resized drivers sized up or buffered for slew, [llength [eco_slew_pins $::eco_slew_bound]] pins over $::eco_slew_bound ps left"
    return $resized
}

set ::eco_slew_resized [eco_slew_upsize]

# ----------------------------------------------------------------------------
# Setup by threshold voltage
# ----------------------------------------------------------------------------

set ::eco_vt_swaps [eco_vt_swap $::eco_vt_margin]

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

set ::eco_edited [eco_report edited]

# ----------------------------------------------------------------------------
# Wires off
# ----------------------------------------------------------------------------

# The incremental global route gives new guides to the nets that the edits
# touched; every other net keeps the route stage's
if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt} message]} {
    utl::error FLW 988 "ECO: incremental global route failed: $message"
}

# The incremental route must have renewed the guides of the leaf nets that
# took a flip-flop; a guide that misses the flip-flop would leave it open
foreach iterm $::eco_moved_iterms {
    set box [[$iterm getInst] getBBox]
    set covered 0
    foreach guide [[$iterm getNet] getGuides] {
        set area [$guide getBox]
        if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMin] && [$area yMin] <= [$box yMax] && [$area yMax] >= [$box yMin]} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        utl::error FLW 974 "ECO: no guide of [[$iterm getNet] getName] reaches [[$iterm getInst] getName] after the incremental global route."
    }
}

# Every signal wire goes; eco_drt.tcl routes the whole block from the guides.
# A net to route without a guide would be left open, so it ends the stage.
set ::eco_cleared 0
set ::eco_unguided {}
foreach net [$::eco_block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ::eco_cleared
    }
    if {[eco_needs_route $net] && ![llength [$net getGuides]]} {
        lappend ::eco_unguided [$net getName]
    }
}
if {[llength $::eco_unguided]} {
    utl::error FLW 996 "ECO: [llength $::eco_unguided] nets have no guides, for example [lrange $::eco_unguided 0 9]."
}
puts [format "ECO: edits done: %d flip-flops moved to leaf nets, %d delay cells, %d drivers sized or buffered for slew, %d SLVT swaps; wires of %d nets removed, %d s" \
    $::eco_moved_flops $::eco_hold_cells $::eco_slew_resized $::eco_vt_swaps $::eco_cleared \
    [expr {[clock seconds] - $::eco_start}]]

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_place.odb
