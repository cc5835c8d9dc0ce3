# ============================================================================
# eco_lib.tcl
# Procedures shared by the sessions of the ECO stage
# ============================================================================

# Sourced by eco.tcl (the edits), eco_grt.tcl and eco_drt.tcl (the fresh
# route) and eco_finish.tcl (the in-place fixes on the new route).

# Each setting can be set in the environment; the default is used otherwise
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The rules file has one process model, so one extraction serves every STA
# corner, and each corner of CORNERS reads the SPEF by name.
#
# extract_parasitics rewrites every routed wire in place (it orders the wire
# into a tree: on a small test design, one net went from 20 paths to 4).
# The detailed router misreads such wires: there, with no edit at all, its
# first iteration then ended with 5,698 violations instead of 4 and stopped
# with open nets (DRT-0206). Extraction also drops the router's patches: a
# database written after it gave the sign-off routing check 34,983
# minimum-area markers (R22). Extraction therefore runs on copies of the
# wires, and the router's own wires go back on their nets afterwards.
#
# The cut layers' resistances are the kit's (the platform's RC script sets
# them when the design loads), as in sign-off's extraction.
proc eco_extract {spef} {
    set block [ord::get_db_block]
    set originals {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set copy [odb::dbWire_create $block]
        $copy append $wire
        $wire detach
        $copy attach $net
        lappend originals $net $wire
    }
    if {![info exists ::eco_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_process_corner 1
    }
    set failed [catch {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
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
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port delays count from the register whose clock arrival is nearest the
# mean (at_mean_arrival in the project's SDC). 5_route.sdc names the register
# that the clock-tree stage chose on placement parasitics; sign-off chooses
# again on the final layout. In R27 the two differed: the stage's own
# extraction read +2.4 ps after its repair and sign-off -9.5 ps on two
# inputs, with the same wires and the same extraction (+2.40 ps again on
# R27's final database with the stage's script). The SDC is therefore read
# again on the extracted wires, as sign-off reads it.
proc eco_constraints {} {
    set ::clock_tree_built 1
    source $::env(DUMAGUETE_SDC_FILE)
    foreach clock {core_clk fabric_clk} {
        if {[info exists ::clock_arrival::chosen]} {
            foreach key [array names ::clock_arrival::chosen "$clock,*"] {
                puts "ECO: port delays of $clock count from [lindex [split $key ,] 1]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# 'stage' names the reports: 5_route_eco_setup_<stage>.rpt and the like;
# 'after' keeps the names without a suffix
proc eco_report {stage} {
    set suffix [expr {$stage eq "after" ? "" : "_$stage"}]
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    set setup_worst [sta::worst_slack_cmd max]
    set hold_worst [sta::worst_slack_cmd min]
    set setup_count [sta::endpoint_violation_count max]
    set hold_count [sta::endpoint_violation_count min]
    puts [format "ECO: %s: worst setup %.1f ps (%d endpoints below zero), worst hold %.1f ps (%d endpoints below zero) on the extracted wires" \
        $stage [expr {$setup_worst * 1e12}] $setup_count [expr {$hold_worst * 1e12}] $hold_count]
    report_checks -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 \
        -format end > $::env(REPORTS_DIR)/5_route_eco_setup$suffix.rpt
    report_checks -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 \
        -format end > $::env(REPORTS_DIR)/5_route_eco_hold$suffix.rpt
    return [list $setup_worst $hold_worst $setup_count $hold_count]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

# The kit's LVT and SLVT cells of one name differ only in their
# threshold-voltage layers, so a swap between them leaves every wire valid
proc eco_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {_ASAP7_75t} footprint
    return $footprint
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
    foreach net [[ord::get_db_block] getNets] {
        if {[eco_needs_route $net] && [$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Violations in a detailed router's report; a missing report is an error
proc eco_drc_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 970 "ECO: the detailed router's report $report is missing."
    }
    set source [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $source]]
    close $source
    return $count
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps in place
# ----------------------------------------------------------------------------

# Cells on failing setup paths change to the SLVT cell of the same footprint,
# in place, so that no wire changes. Clock-tree cells and cells whose output
# has less than ECO_VT_HOLD_SLACK of hold slack are left alone.
set ::eco_vt_rounds [eco_setting ECO_VT_ROUNDS 8]
set ::eco_vt_hold_slack [eco_setting ECO_VT_HOLD_SLACK 10]

proc eco_vt_cell {inst from to} {
    set name [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" swapped]} {
        return ""
    }
    return [lindex [get_lib_cells -quiet */$swapped] 0]
}

proc eco_is_clock_cell {inst} {
    if {[string match "clkbuf*" [$inst getName]] || [string match "ICG*" [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Cells with an output on the paths that find_timing_paths gives for
# 'delay' (max or min) below 'margin' (ps), as the timer's instances. The
# timer's names are not escaped (u_tracker.slot_live[61]$_SDFF_PN0_), so an
# instance is never looked up again by its name: until R28 the lookup by name
# in the database failed on every name with a bracket, and those cells, all
# the flip-flops among them, were left out of the swaps.
proc eco_path_cells {delay margin} {
    set insts [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            dict set insts [get_full_name $cell] $cell
        }
    }
    return [dict values $insts]
}

# The lowest slack of 'kind' (slack_max or slack_min) over the signal
# outputs of the timer's instance 'cell'
proc eco_output_slack {cell kind} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin $kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc eco_vt_candidates {margin} {
    set candidates {}
    foreach cell [eco_path_cells max $margin] {
        set inst [sta::sta_to_db_inst $cell]
        if {[eco_is_clock_cell $inst]} {
            continue
        }
        set swapped [eco_vt_cell $inst L SL]
        if {$swapped eq "" || [eco_output_slack $cell slack_min] < $::eco_vt_hold_slack} {
            continue
        }
        lappend candidates [list $cell $swapped]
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
            lassign $candidate cell swapped
            replace_cell $cell $swapped
            incr swaps
        }
    }
    puts [format "ECO: %d cells swapped to SLVT in place, worst setup %.1f ps (%d endpoints below zero)" \
        $swaps [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max]]
    return $swaps
}

# Hold in place: SLVT cells on hold paths below 'margin' (ps) go back to
# LVT, which is slower, where their output keeps ECO_HOLD_VT_SETUP_SLACK of
# setup slack. Only cells that are SLVT can move this way, since the flow
# reads no slower threshold voltage.
set ::eco_hold_vt_setup_slack [eco_setting ECO_HOLD_VT_SETUP_SLACK 20]

proc eco_hold_vt_swap {margin} {
    set swaps 0
    for {set round 1} {$round <= $::eco_vt_rounds} {incr round} {
        set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
        if {$worst >= $margin} {
            break
        }
        set candidates {}
        foreach cell [eco_path_cells min $margin] {
            set inst [sta::sta_to_db_inst $cell]
            if {[eco_is_clock_cell $inst]} {
                continue
            }
            set swapped [eco_vt_cell $inst SL L]
            if {$swapped eq "" || [eco_output_slack $cell slack_max] < $::eco_hold_vt_setup_slack} {
                continue
            }
            lappend candidates [list $cell $swapped]
        }
        puts [format "ECO: hold swap, round %d: worst hold %.1f ps, %d endpoints below zero, %d cells to LVT" \
            $round $worst [sta::endpoint_violation_count min] [llength $candidates]]
        if {![llength $candidates]} {
            break
        }
        foreach candidate $candidates {
            lassign $candidate cell swapped
            replace_cell $cell $swapped
            incr swaps
        }
    }
    puts [format "ECO: %d cells swapped to LVT in place for hold, worst hold %.1f ps (%d endpoints below zero)" \
        $swaps [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
    return $swaps
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Input pins whose slew at any corner is over 'bound' (ps)
proc eco_slew_pins {bound} {
    set pins {}
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $bound} {
            lappend pins $pin
        }
    }
    return $pins
}

