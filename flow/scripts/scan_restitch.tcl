# ============================================================================
# scan_restitch.tcl
# Stitches the scan chains again by clock-tree leaf
# ============================================================================

# Sourced by cts_post.tcl before timing repair. The stitch after placement
# runs each chain through a band of the core by location, so neighbours on a
# chain hang on different clock-tree leaves and their shift paths see the OCV
# of the clock tree below the branch that they share: after the clock tree
# about 13,500 of the 19,200 shift paths needed a hold buffer. Here the same
# bands and loops are laid over whole leaves: each leaf's flops follow one
# another, so most neighbours share a leaf. The chains keep their number,
# clocks, balance and ports, both ends stay at the west edge, where the
# scan ports and their budgets are, and the rule for the last flop holds.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_chains 31

source $::env(FLOW_DIR)/scripts/scan_lib.tcl
set flops_by_clock [scan_flops_by_clock]

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Each flop with its leaf (the net on its clock pin) and the leaf's mean
# position: {inst leaf leaf_x leaf_y x y}
proc leaf_entries {insts} {
    set members [dict create]
    foreach inst $insts {
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set entries {}
    dict for {leaf flops} $members {
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set leaf_x [expr {$sum_x / [llength $flops]}]
        set leaf_y [expr {$sum_y / [llength $flops]}]
        foreach inst $flops {
            lassign [$inst getLocation] x y
            lappend entries [list $inst $leaf $leaf_x $leaf_y $x $y]
        }
    }
    return $entries
}

# Sorted by a leaf coordinate (index 2 for x, 3 for y), leaves kept whole and
# each leaf's flops by their own y
proc by_leaf {entries index {order -increasing}} {
    set entries [lsort -integer -index 5 $entries]
    set entries [lsort -index 1 $entries]
    return [lsort -integer $order -index $index $entries]
}

# One chain: east along the lower half of the band, back west along the
# upper half, leaf by leaf
proc band_loop {entries} {
    set entries [by_leaf $entries 3]
    set half [expr {[llength $entries] / 2}]
    set lower [by_leaf [lrange $entries 0 [expr {$half - 1}]] 2]
    set upper [by_leaf [lrange $entries $half end] 2 -decreasing]
    set order {}
    foreach entry [concat $lower $upper] {
        lappend order [lindex $entry 0]
    }
    return [shorten_leaf_runs $order]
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

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain 0 holds the fabric_clk flops; the core_clk flops are cut into bands
# of equal count from south to north by their leaves' mean y
set chains [dict create]
dict set chains 0 [fix_chain_end [band_loop [leaf_entries [dict get $flops_by_clock fabric_clk]]]]
set core_entries [by_leaf [leaf_entries [dict get $flops_by_clock core_clk]] 3]
set count [llength $core_entries]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set first [expr {($chain - 1) * $count / $core_chains}]
    set last  [expr {$chain * $count / $core_chains - 1}]
    dict set chains $chain [fix_chain_end [band_loop [lrange $core_entries $first $last]]]
}

# ----------------------------------------------------------------------------
# Ends of the present chains
# ----------------------------------------------------------------------------

# Places a new port buffer beside its port, inside the core; detailed
# placement legalizes it
proc place_beside_port {inst bterm} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set port [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$port xMin] + [$port xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$port yMin] + [$port yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "Scan port [$bterm getName]: buffer [$inst getName] added"
}

# The net that feeds the first flop: the output of the port's own input
# buffer. Buffers further in were placed for the old chain and go with it.
# A port without a buffer of its own gets one. (The version of R21 and R22
# looked for the buffer as the single load of a net without ports, which
# the port's own net never is, so it took the port's net, and the input
# buffer, left without a load, was removed. Where hold repair then put a
# buffer after the port, sign-off's electrical check passed; on chains 29 to
# 31 of R22 it found the port on the first flop's scan input.)
proc head_net {chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [port_net "scan_in\[$chain\]"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match "input*" [[$iterm getInst] getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_in_port_$chain"]
            }
            return [$output getNet]
        }
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "input_scan_in_$chain"]
    set output [odb::dbNet_create $block "scan_in_port_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_beside_port $buffer $bterm
    return $output
}

# The pin that the last flop drives: the input of the port's own output
# buffer, whatever else the old last flop drove. Buffers further in were
# placed for the old chain and go with it; a long wire to the new last flop
# is repaired afterwards. A port without a buffer of its own gets one here:
# in R21 twenty ports whose old last flop also drove logic were left on that
# flop's net, and sign-off's electrical check failed them.
proc tail_sink {chain} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match "output*" [[$iterm getInst] getName]]} {
                return [[$iterm getInst] findITerm A]
            }
        }
        $bterm disconnect
        remove_dead_driver $net
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "output_scan_out_$chain"]
    set output [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $output
    $bterm connect $output
    place_beside_port $buffer $bterm
    return [$buffer findITerm A]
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
    if {[$sink getNet] ne "NULL"} {
        dict set old_nets [[$sink getNet] getName] 1
        $sink disconnect
    }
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
