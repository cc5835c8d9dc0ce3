# ============================================================================
# scan_restitch.tcl
# Orders the scan chains along the built clock tree
# ============================================================================

# Sourced by cts_post.tcl before timing repair. The stitch after placement
# runs each chain through a band of the core by location, so neighbours on a
# chain hang on different clock-tree leaves and their shift paths see the OCV
# of the whole tree below the branch that they share: after the clock tree
# about 13,500 of the 19,200 shift paths needed a hold buffer. Here the
# chains take the flops in the order of a walk down the tree, one leaf after
# another, so that most neighbours share a leaf and the rest share a low
# branch. The chains keep their number, their clocks, their balance, their
# ports and the rule for their ends; each still follows the placement, at
# the granularity of the tree's clusters.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_chains 31

source $::env(FLOW_DIR)/scripts/scan_lib.tcl
set flops_by_clock [scan_flops_by_clock]

# ----------------------------------------------------------------------------
# Walk down the clock tree
# ----------------------------------------------------------------------------

# Position along a Hilbert curve over a grid of side 2^order (x and y within
# it): cells close on the curve are close in the core
proc hilbert_key {x y order} {
    set side [expr {1 << $order}]
    set key 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr key [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $key
}

# Hooks run inside a procedure, so the grid is global by name
set ::die [$block getDieArea]
set ::grid_order 10
set ::grid_step [expr {max([$::die dx], [$::die dy]) / double(1 << $::grid_order) + 1}]

proc point_key {x y} {
    set col [expr {int(($x - [$::die xMin]) / $::grid_step)}]
    set row [expr {int(($y - [$::die yMin]) / $::grid_step)}]
    return [hilbert_key $col $row $::grid_order]
}

proc inst_key {inst} {
    lassign [$inst getLocation] x y
    return [point_key $x $y]
}

# The scan flops below net, leaf by leaf. At each net the flops come first,
# in curve order, then the subtrees of its buffers, inverters and clock
# gates, in the curve order of the mean position of their flops.
# Returns {flops sum_x sum_y}.
proc tree_walk {net depth} {
    if {$depth > 64} {
        utl::error FLW 940 "clock tree deeper than 64 at [$net getName]"
    }
    set flops {}
    set subtrees {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend flops [list $inst [inst_key $inst]]
            incr sum_x $x
            incr sum_y $y
        } elseif {[regexp {^(BUF|CLKBUF|INV|CKINV|ICG)} $master]} {
            if {[string match "ICG*" $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [tree_walk [$output getNet] [expr {$depth + 1}]] below bx by
                    if {[llength $below]} {
                        set n [llength $below]
                        set key [point_key [expr {$bx / $n}] [expr {$by / $n}]]
                        lappend subtrees [list $below $key]
                        incr sum_x $bx
                        incr sum_y $by
                    }
                }
            }
        }
    }
    set order {}
    foreach entry [lsort -integer -index 1 $flops] {
        lappend order [lindex $entry 0]
    }
    foreach entry [lsort -integer -index 1 $subtrees] {
        lappend order {*}[lindex $entry 0]
    }
    return [list $order $sum_x $sum_y]
}

# Within each run of flops on one leaf, nearest neighbour first, from the
# flop before the run
proc shorten_leaf_runs {walk} {
    set result {}
    set index 0
    set count [llength $walk]
    while {$index < $count} {
        set leaf [[[lindex $walk $index] findITerm CLK] getNet]
        set run {}
        while {$index < $count && [[[lindex $walk $index] findITerm CLK] getNet] eq $leaf} {
            lappend run [lindex $walk $index]
            incr index
        }
        if {[llength $result]} {
            lassign [[lindex $result end] getLocation] x y
        } else {
            lassign [[lindex $run 0] getLocation] x y
        }
        while {[llength $run]} {
            set best 0
            set best_distance -1
            for {set k 0} {$k < [llength $run]} {incr k} {
                lassign [[lindex $run $k] getLocation] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            set inst [lindex $run $best]
            lappend result $inst
            set run [lreplace $run $best $best]
            lassign [$inst getLocation] x y
        }
    }
    return $result
}

proc clock_walk {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    return [shorten_leaf_runs [lindex [tree_walk $net 0] 0]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains [dict create]
foreach {clock first_chain count_of_chains} {fabric_clk 0 1 core_clk 1 31} {
    set walk {}
    foreach inst [clock_walk $clock] {
        if {[dict exists $::scan_domain [$inst getName]] && [dict get $::scan_domain [$inst getName]] eq $clock} {
            lappend walk $inst
        }
    }
    if {[llength $walk] != [llength [dict get $flops_by_clock $clock]]} {
        utl::error FLW 941 "the walk down $clock reaches [llength $walk] of\
            [llength [dict get $flops_by_clock $clock]] scan flops"
    }
    set count [llength $walk]
    for {set index 0} {$index < $count_of_chains} {incr index} {
        set first [expr {$index * $count / $count_of_chains}]
        set last  [expr {($index + 1) * $count / $count_of_chains - 1}]
        # The end nearer the ports on the west edge is the last flop, whose
        # output wire runs to scan_out
        set part [lrange $walk $first $last]
        if {[lindex [[lindex $part 0] getLocation] 0] < [lindex [[lindex $part end] getLocation] 0]} {
            set part [lreverse $part]
        }
        dict set chains [expr {$first_chain + $index}] [fix_chain_end $part]
    }
}

# ----------------------------------------------------------------------------
# Ends of the present chains
# ----------------------------------------------------------------------------

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : ""}]
}

# The net that feeds the first flop: from the port through single-load buffers
proc head_net {chain} {
    set net [port_net "scan_in\[$chain\]"]
    for {set depth 0} {$depth < 16} {incr depth} {
        set load [single_load $net]
        if {$load eq "" || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    utl::error FLW 942 "scan_in\[$chain\] passes more than 16 buffers"
}

# The pin that the last flop drives towards the port: the port itself, or
# the first of the single-load buffers in front of it
proc tail_sink {chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set sink $bterm
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 943 "scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $sink
        }
        set input [$inst findITerm A]
        if {[single_load [$input getNet]] ne $input} {
            return $sink
        }
        set sink $input
        set net [$input getNet]
    }
    utl::error FLW 944 "scan_out\[$chain\] passes more than 16 buffers"
}

set heads [dict create]
set tails [dict create]
dict for {chain order} $chains {
    dict set heads $chain [head_net $chain]
    dict set tails $chain [tail_sink $chain]
}

# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------

set old_nets [dict create]
dict for {chain order} $chains {
    foreach inst $order {
        set si [$inst findITerm SI]
        dict set old_nets [[$si getNet] getName] 1
        $si disconnect
    }
    set sink [dict get $tails $chain]
    dict set old_nets [[$sink getNet] getName] 1
    $sink disconnect
}

set same_leaf 0
set wire 0
dict for {chain order} $chains {
    set previous [dict get $heads $chain]
    set previous_inst ""
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        if {$previous_inst ne ""} {
            if {[[$previous_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                incr same_leaf
            }
            lassign [$previous_inst getLocation] px py
            lassign [$inst getLocation] x y
            incr wire [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [output_net $inst]
        set previous_inst $inst
    }
    [dict get $tails $chain] connect $previous
    puts [format "Scan chain %2d: %5d flops on %s" $chain [llength $order] \
        [dict get $::scan_domain [[lindex $order 0] getName]]]
}

set before [llength [$block getInsts]]
dict for {name unused} $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_dead_driver $net
    }
}
set removed [expr {$before - [llength [$block getInsts]]}]
set hops [expr {[dict size $::scan_domain] - [dict size $chains]}]
puts [format "Scan re-stitch: %d of %d neighbours share a clock leaf, %.0f um between neighbours, %d cells removed" \
    $same_leaf $hops [expr {double($wire) / $dbu}] $removed]
