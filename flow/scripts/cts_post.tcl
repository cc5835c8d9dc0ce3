# ============================================================================
# cts_post.tcl
# SRAM clocks onto the tree, constraints again, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The nets of the tree below root that feed clock gates. These end ahead of
# the gates and their subtrees, so an SRAM on them is clocked before the
# flip-flops. That skew gives the macro inputs their 50 ps of hold with few
# buffers (on the register leaves, hold repair ran out at 18,966 buffers) and
# still leaves the write-back register nearly a whole cycle into the macro.
proc gate_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set feeds_gate 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match "ICG*" [$master getName]]} {
                set feeds_gate 1
            } elseif {[regexp {^(BUF|CLKBUF|INV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$feeds_gate} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM clock pin joins the gate-feeding net whose driver lies nearest to
# it, through a buffer of its own beside the pin. Hung on the net directly,
# three macros and their long wires slowed one driver to a 318 ps slew, and
# the fault table was clocked 95 ps after its flops at the fast corner.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set root [$block findNet $root_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [gate_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        set best $root
    }

    # Buffer in front of the pin edge, outside the halo
    set box [$inst getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - 4 * $dbu}]
    } else {
        set buffer_x [expr {[$box xMax] + 3 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$name"]
    set output [odb::dbNet_create $block "sram_clock_$name"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts "Clock tree: $name/clk on [$best getName] through [$buffer getName]"
}
global_connect

# ----------------------------------------------------------------------------
# Leaf buffers beside their flip-flops
# ----------------------------------------------------------------------------

# The trees below the clock gates follow a grid of branch points over the
# gate's whole register, whose bits lie across the datapath. Some of their
# leaf buffers stood 70 to 90 um from the flip-flops that they drive, and
# those long leaf wires gave clock-pin slews up to 141 ps at the slow corner
# (placement parasitics, 741 pins over 60 ps). A leaf buffer that drives only
# flip-flops, and the tree's dummy loads, moves to the centre of its
# flip-flops; the single wire from its parent grows instead, which one
# buffer input loads far less than a dozen clock pins. Detailed placement
# after repair legalizes the moves. On R22's placement 1,037 buffers moved,
# and 6 clock pins stayed over 60 ps, worst 74.6 ps
# (runs/r23_clock_tree_leaves.rst).
proc relocate_leaf_buffers {min_distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set total 0.0
    foreach inst [$block getInsts] {
        if {![string match "clkbuf*" [$inst getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set xs 0
        set ys 0
        set count 0
        set leaf 1
        set dummies {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            # The tree's dummy loads (clkload*) balance its delays; they go
            # with the buffer
            if {[string match "clkload*" [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
                continue
            }
            if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lassign [$iterm getAvgXY] found x y
            incr xs $x
            incr ys $y
            incr count
        }
        if {!$leaf || !$count || [llength [$output getBTerms]]} {
            continue
        }
        set master [$inst getMaster]
        set x [expr {$xs / $count - [$master getWidth] / 2}]
        set y [expr {$ys / $count - [$master getHeight] / 2}]
        lassign [$inst getLocation] old_x old_y
        set distance [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
        if {$distance < $min_distance_um} {
            continue
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach dummy $dummies {
            $dummy setLocation $x $y
            $dummy setPlacementStatus PLACED
        }
        incr moved
        set total [expr {$total + $distance}]
    }
    puts [format "Clock tree: %d leaf buffers moved to the centre of their flip-flops, %.0f um in all" \
        $moved $total]
}
# ----------------------------------------------------------------------------
# Wide leaves split
# ----------------------------------------------------------------------------

# A leaf buffer's flip-flops can lie far apart: the tracker's slot fields
# follow their logic across the datapath. On R26's final layout 240 leaf nets
# spanned over 50 um (half perimeter of their flip-flops, up to 122 um), and
# their routed wires gave 40 clock pins over 60 ps at the typical corner
# (worst 89.7 ps, a tracker slot leaf of 10 flip-flops over 60 by 50 um). A
# leaf wider than the bound splits at the median of its longer axis: the
# lower half moves to a copy of the buffer on the same parent net, and each
# half splits again while it is still too wide. The buffers then move to
# the centre of their flip-flops below.
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match "clkload*" [[$iterm getInst] getName]]} {
            continue
        }
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            return {}
        }
        lappend sinks $iterm
    }
    if {[llength [$net getBTerms]]} {
        return {}
    }
    return $sinks
}

proc split_wide_leaves {max_half_perimeter_um min_sinks} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match "clkbuf*" [$inst getName]]} {
            lappend pending $inst
        }
    }
    set added 0
    set split_nets 0
    set widest 0.0
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"} {
            continue
        }
        set sinks [leaf_sinks $output]
        if {[llength $sinks] < $min_sinks} {
            continue
        }
        set points {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
        set xs [lmap p $points {lindex $p 1}]
        set ys [lmap p $points {lindex $p 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set half_perimeter [expr {double($width + $height) / $dbu}]
        if {$half_perimeter <= $max_half_perimeter_um} {
            continue
        }
        if {$half_perimeter > $widest} {
            set widest $half_perimeter
        }
        set axis [expr {$width >= $height ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set lower [lrange $points 0 [expr {[llength $points] / 2 - 1}]]
        set name "clkbuf_split_$added"
        while {[$block findInst $name] ne "NULL"} {
            incr added
            set name "clkbuf_split_$added"
        }
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set net [odb::dbNet_create $block "clknet_split_$added"]
        $net setSigType CLOCK
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set cx 0
        set cy 0
        foreach p $lower {
            set iterm [lindex $p 0]
            $iterm disconnect
            $iterm connect $net
            incr cx [lindex $p 1]
            incr cy [lindex $p 2]
        }
        set master [$copy getMaster]
        $copy setLocation [expr {$cx / [llength $lower] - [$master getWidth] / 2}] \
            [expr {$cy / [llength $lower] - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr added
        incr split_nets
        lappend pending $inst $copy
    }
    puts [format "Clock tree: %d leaf nets over %.0f um split, %d buffers added (widest %.1f um)" \
        $split_nets $max_half_perimeter_um $added $widest]
}
split_wide_leaves 40.0 4

relocate_leaf_buffers 5.0

# ----------------------------------------------------------------------------
# Spacing rule on the trunk only
# ----------------------------------------------------------------------------

# The tree builder gives its upper nets a double-spacing rule. Below the
# tracker's 64 slot clock gates that put 128 nets of double width in the
# tracker beside the old-data macro, where R22 left about 5,800 routing
# violations, 1,902 of them on these nets. The rule stays on the trunk above
# the gates, where the long wires are; the gated trees are short.
proc gated_tree_nets {} {
    set nets {}
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "ICG*" [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}
set cleared 0
foreach net [gated_tree_nets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
set kept 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr kept
    }
}
puts "Clock tree: double spacing taken off $cleared nets below the clock gates, kept on $kept trunk nets"

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(DUMAGUETE_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold before repair
# ----------------------------------------------------------------------------

# Hold endpoints under 0, 5 and 10 ps before any repair, scan inputs apart
# from the rest: the count that each hold margin would buffer
proc report_hold_margins {limit} {
    set report $::env(REPORTS_DIR)/cts_hold_before_repair.rpt
    report_checks -path_delay min -slack_max $limit -group_path_count 100000 -endpoint_path_count 1 \
        -format end > $report
    set counts [dict create]
    set source [open $report]
    set parsed 0
    foreach line [split [read $source] "\n"] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) } $line -> name slack]} {
            continue
        }
        incr parsed
        set kind [expr {[string match "*/SI" $name] ? "scan input" : "other"}]
        foreach bound {0 5 10} {
            if {$slack < $bound} {
                dict incr counts "$kind $bound"
            }
        }
    }
    close $source
    foreach kind {"scan input" "other"} {
        set row {}
        foreach bound {0 5 10} {
            lappend row [expr {[dict exists $counts "$kind $bound"] ? [dict get $counts "$kind $bound"] : 0}]
        }
        puts [format "Hold before repair, %-10s endpoints under 0 / 5 / 10 ps: %s" $kind [join $row " / "]]
    }
    puts "Hold before repair: $parsed endpoints under $limit ps in $report"
}
report_hold_margins 10

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The re-stitch leaves some long scan wires between leaves and to the
# ports. On flops whose output also drives logic such wires slowed setup
# paths by up to 484 ps at slews above 1 ns (R20, with an earlier order), so
# wires, slews and loads are repaired first.
repair_design_helper

# Scan neighbours on different branches may still need more hold buffers than
# the stock fifth of the cell count
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
