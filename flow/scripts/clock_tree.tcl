# ============================================================================
# clock_tree.tcl
# Builds the core_clk tree from the placed registers
# ============================================================================

# Sourced by cts_pre.tcl, after the SRAM clock pins are taken off the net
# and before the tree builder runs for fabric_clk alone. The structure, from
# the pin down:
#   trunk   repeaters from the west pin along the top of the south band to
#           the root at the core's centre, in the old-data pair channel
#   root    drives the north and the south band's centre node, at equal
#           distance
#   bands   in each band a binary H-tree along the long axis, its branches
#           halving at each level, ends in one tap per column (four a band)
#   taps    each drives two local levels that cluster the leaf drivers of
#           its column, so that every register passes the same number of
#           cells
#   leaves  each clock gate is copied per placed cluster of its registers
#           and stands at their centre; the ungated registers get a leaf
#           buffer per cluster
# Every position comes from the placed registers, so nothing below the
# taps is sized before the leaves stand.

namespace eval ct {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable buffer_name BUFx12f_ASAP7_75t_SL
    variable leaf_buffer_name BUFx12f_ASAP7_75t_SL
    variable leaf_max_flops 16
    variable leaf_max_half_perimeter 40.0
    variable local_fanout 12
    variable gate_name ICGx5_ASAP7_75t_SL
    variable trunk_buffer_name BUFx16f_ASAP7_75t_SL
    variable columns 4
    variable trunk_step 125.0
    variable max_branch 120.0
    variable count 0
    variable nets {}
    variable macro_boxes {}
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc ct::um {value} {
    variable dbu
    return [expr {int(round($value * $dbu))}]
}

proc ct::macro_boxes {} {
    variable block
    variable macro_boxes
    set halo [um 2.0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
}

# A point inside a macro or its halo moves to the nearest edge outside it
proc ct::legal_point {x y} {
    variable macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

# A clock cell of the given master at (x, y), its centre, driven by net
# 'input'; returns the new output net
proc ct::place {inst x y} {
    variable block
    set master [$inst getMaster]
    lassign [legal_point [expr {int(round($x))}] [expr {int(round($y))}]] x y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc ct::buffer {kind x y input {master_name ""}} {
    variable block
    variable buffer_name
    variable count
    variable nets
    if {$master_name eq ""} {
        set master_name $buffer_name
    }
    set master [[ord::get_db] findMaster $master_name]
    set name "clkbuf_${kind}_$count"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_${kind}_$count"]
    incr count
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place $inst $x $y
    lappend nets $net
    return $net
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Items are {object x y}. Split at the median of the longer axis until each
# part has at most max_count items and spans at most max_half_perimeter um.
proc ct::bisect {items max_count max_half_perimeter} {
    variable dbu
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $max_count && ($width + $height) <= $max_half_perimeter * $dbu} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set half [expr {[llength $items] / 2}]
    return [concat [bisect [lrange $items 0 [expr {$half - 1}]] $max_count $max_half_perimeter] \
        [bisect [lrange $items $half end] $max_count $max_half_perimeter]]
}

proc ct::centre {items} {
    set sx 0
    set sy 0
    foreach item $items {
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
    }
    return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

proc ct::region {x y} {
    variable block
    variable columns
    set core [$block getCoreArea]
    set width [expr {double([$core xMax] - [$core xMin]) / $columns}]
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    return [list $column [expr {$y >= $middle ? "north" : "south"}]]
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Register clock pins {iterm x y} on a net
proc ct::register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm $x $y]
    }
    return $pins
}

# Leaf drivers by region: dict region -> list of {iterm x y}, the driver's
# clock input at its place
proc ct::build_leaves {clock_net} {
    variable block
    variable leaf_max_flops
    variable leaf_max_half_perimeter
    variable leaf_buffer_name
    variable gate_name
    variable count
    variable nets
    set leaves [dict create]
    set gate_master [[ord::get_db] findMaster $gate_name]
    set stats [dict create ungated 0 gated 0 copies 0 flops 0]

    # Ungated registers, by region
    set by_region [dict create]
    foreach pin [register_pins $clock_net] {
        dict lappend by_region [region [lindex $pin 1] [lindex $pin 2]] $pin
    }
    dict for {key pins} $by_region {
        foreach cluster [bisect $pins $leaf_max_flops $leaf_max_half_perimeter] {
            lassign [centre $cluster] x y
            set master [[ord::get_db] findMaster $leaf_buffer_name]
            set inst [odb::dbInst_create $block $master "clkbuf_leaf_$count"]
            set net [odb::dbNet_create $block "clknet_leaf_$count"]
            incr count
            $net setSigType CLOCK
            [$inst findITerm Y] connect $net
            foreach pin $cluster {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $net
            }
            place $inst $x $y
            lappend nets $net
            dict lappend leaves $key [list [$inst findITerm A] $x $y]
            dict incr stats ungated
            dict incr stats flops [llength $cluster]
        }
    }

    # Clock gates: one copy for each placed cluster of the gate's registers
    set gates {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set by_region [dict create]
        foreach pin [register_pins $gated] {
            dict lappend by_region [region [lindex $pin 1] [lindex $pin 2]] $pin
        }
        set first 1
        set copy 0
        dict for {key pins} $by_region {
            foreach cluster [bisect $pins $leaf_max_flops $leaf_max_half_perimeter] {
                lassign [centre $cluster] x y
                if {$first} {
                    # The gate itself takes the first cluster
                    $gate swapMaster $gate_master
                    set inst $gate
                    set net $gated
                    set first 0
                } else {
                    set inst [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copy"]
                    set net [odb::dbNet_create $block "[$gated getName]_copy$copy"]
                    incr copy
                    $net setSigType CLOCK
                    foreach pin {ENA SE} {
                        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                    }
                    [$inst findITerm GCLK] connect $net
                    foreach pin $cluster {
                        set iterm [lindex $pin 0]
                        $iterm disconnect
                        $iterm connect $net
                    }
                    dict incr stats copies
                }
                place $inst $x $y
                dict lappend leaves $key [list [$inst findITerm CLK] $x $y]
                dict incr stats gated
                dict incr stats flops [llength $cluster]
            }
        }
        [$gate findITerm CLK] disconnect
    }
    puts [format "Clock tree: %d leaf buffers and %d clock gates (%d of them copies) drive %d flip-flops" \
        [dict get $stats ungated] [dict get $stats gated] [dict get $stats copies] [dict get $stats flops]]
    return $leaves
}

# ----------------------------------------------------------------------------
# Taps and their local levels
# ----------------------------------------------------------------------------

# Two levels of clusters below a tap: leaf drivers in groups of at most
# local_fanout, those groups again in groups; every register below the tap
# then passes the same two buffers
proc ct::local_levels {tap_net leaves} {
    variable local_fanout
    set lower {}
    foreach cluster [bisect $leaves $local_fanout 1e9] {
        lassign [centre $cluster] x y
        lappend lower [list $cluster $x $y]
    }
    set made 0
    foreach group [bisect $lower $local_fanout 1e9] {
        lassign [centre $group] x y
        set upper_net [buffer local $x $y $tap_net]
        incr made
        foreach entry $group {
            lassign $entry cluster cx cy
            set lower_net [buffer local $cx $cy $upper_net]
            incr made
            foreach leaf $cluster {
                [lindex $leaf 0] connect $lower_net
            }
        }
    }
    return $made
}

# ----------------------------------------------------------------------------
# Band H-trees
# ----------------------------------------------------------------------------

# Node of span [x0, x1] of a band at height y, driven by net 'input' from
# parent_x; returns the taps {column net x}. A branch longer than
# max_branch gets repeaters at equal steps, the same on both sides.
proc ct::band_node {input parent_x x0 x1 y depth} {
    variable block
    variable columns
    variable max_branch
    variable dbu
    set core [$block getCoreArea]
    set column_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
    set x [expr {($x0 + $x1) / 2.0}]
    set distance [expr {abs($x - $parent_x) / $dbu}]
    set steps [expr {int(ceil($distance / $max_branch))}]
    set net $input
    for {set step 1} {$step < $steps} {incr step} {
        set rx [expr {$parent_x + ($x - $parent_x) * $step / $steps}]
        set net [buffer band $rx $y $net]
    }
    set net [buffer band $x $y $net]
    if {($x1 - $x0) <= 1.5 * $column_width} {
        set column [expr {int(($x - [$core xMin]) / $column_width)}]
        return [list [list $column $net $x]]
    }
    return [concat [band_node $net $x $x0 $x $y [expr {$depth + 1}]] \
        [band_node $net $x $x $x1 $y [expr {$depth + 1}]]]
}

# ----------------------------------------------------------------------------
# Spacing rule
# ----------------------------------------------------------------------------

# The trunk and band nets carry the long wires; like the tree builder's
# trunk they get double spacing on every routing layer
proc ct::double_spacing {nets} {
    variable block
    set rule [odb::dbTechNonDefaultRule_create $block clock_double_spacing]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
    foreach net $nets {
        $net setNonDefaultRule $rule
    }
    puts "Clock tree: double spacing on [llength $nets] trunk and band nets"
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

proc ct::build {port_name} {
    variable block
    variable dbu
    variable trunk_step
    variable trunk_buffer_name
    variable nets
    macro_boxes
    set core [$block getCoreArea]
    set bterm [$block findBTerm $port_name]
    set clock_net [$bterm getNet]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set leaves [build_leaves $clock_net]

    # Root at the core's centre; the trunk runs east at the pin's height and
    # then north to the root
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    # The first trunk buffer stands at the pin, so that the port drives no
    # long wire
    set core_x [expr {max($pin_x, [$core xMin])}]
    set net [buffer trunk $core_x $pin_y $clock_net $trunk_buffer_name]
    set length [expr {double(abs($centre_x - $core_x) + abs($centre_y - $pin_y)) / $dbu}]
    set steps [expr {int(ceil($length / $trunk_step))}]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * $step / $steps * $dbu}]
        if {$along <= $centre_x - $core_x} {
            set net [buffer trunk [expr {$core_x + $along}] $pin_y $net $trunk_buffer_name]
        } else {
            set net [buffer trunk $centre_x [expr {$pin_y + $along - ($centre_x - $core_x)}] $net $trunk_buffer_name]
        }
    }
    set root [buffer root $centre_x $centre_y $net $trunk_buffer_name]

    # Band centre lines: the middle of the rows between the macro row and the
    # core edge
    set macro_y0 [tcl::mathfunc::min {*}[lmap box $::ct::macro_boxes {lindex $box 1}]]
    set macro_y1 [tcl::mathfunc::max {*}[lmap box $::ct::macro_boxes {lindex $box 3}]]
    set band_y [dict create south [expr {([$core yMin] + $macro_y0) / 2}] \
        north [expr {($macro_y1 + [$core yMax]) / 2}]]
    set taps [dict create]
    set made 0
    foreach band {south north} {
        set y [dict get $band_y $band]
        # The root's branches to the two band centres are equally long
        set band_net [buffer band $centre_x $y $root]
        foreach tap [concat [band_node $band_net $centre_x [$core xMin] $centre_x $y 1] \
                         [band_node $band_net $centre_x $centre_x [$core xMax] $y 1]] {
            lassign $tap column net x
            dict set taps [list $column $band] [list $net $x $y]
        }
    }
    dict for {key tap_leaves} $leaves {
        if {![dict exists $taps $key]} {
            utl::error FLW 980 "Clock tree: no tap for region $key"
        }
        incr made [local_levels [lindex [dict get $taps $key] 0] $tap_leaves]
    }
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^clkbuf_(trunk|root)_} [[$iterm getInst] getName]]} {
            utl::error FLW 981 "Clock tree: [[$iterm getInst] getName] left on $port_name"
        }
    }
    set upper_nets {}
    foreach net $nets {
        if {[regexp {^clknet_(trunk|root|band)_} [$net getName]]} {
            lappend upper_nets $net
        }
    }
    double_spacing $upper_nets
    puts [format "Clock tree: %d taps, %d local buffers, %d nets built" \
        [dict size $taps] $made [llength $nets]]
    return $taps
}

# ----------------------------------------------------------------------------
# SRAM clock points
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the tap nearest to it through a clock buffer of
# its own beside the pin, outside the halo. A register below that tap passes
# three more cells (two local levels and its leaf driver), the SRAM one, so
# the macro is clocked about two stages ahead of its registers. The early
# macro clock gives the macro inputs their hold time and moves the same time
# from the write path, which starts at a register, to the read path, which
# starts at the macro's clock-to-output.
proc ct::hook_srams {taps sram_pins} {
    variable block
    variable dbu
    variable nets
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    foreach entry $sram_pins {
        lassign $entry name old_net
        set inst [$block findInst $name]
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        set best ""
        set best_distance 0
        dict for {key tap} $taps {
            lassign $tap net tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set box [$inst getBBox]
        if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
            set buffer_x [expr {[$box xMin] - 4 * $dbu}]
        } else {
            set buffer_x [expr {[$box xMax] + 3 * $dbu}]
        }
        set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$name"]
        set output [odb::dbNet_create $block "sram_clock_$name"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $output
        $pin connect $output
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        lappend nets $output
        puts [format "Clock tree: %s/clk on tap net %s through %s (%.1f um from the tap)" \
            $name [$best getName] [$buffer getName] [expr {double($best_distance) / $dbu}]]
    }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# After the tree stands and is legalized, with the constraints read again and
# placement parasitics, each level is balanced from the top down: a cell
# whose registers arrive later than the level's median by more than the
# tolerance takes the next stronger cell of its kind, one that arrives
# earlier the next weaker, and a change that does not bring its registers
# nearer the median is undone. Sizes only: no cell or wire is added.
namespace eval ct {
    variable sizes [dict create \
        buffer {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} \
        gate {ICGx2 ICGx3 ICGx4 ICGx5}]
    variable tolerance 2.0
}

# The register clock pins below a clock cell, as timer pins, by leaf net
proc ct::registers_below {inst} {
    variable leaf_pins
    set pins {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set output [$cell findITerm [expr {[string match "ICG*" [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
        set net [$output getNet]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                set leaf 1
            } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
                lappend pending [$iterm getInst]
            }
        }
        if {$leaf} {
            set name [$net getName]
            if {![info exists leaf_pins($name)]} {
                set leaf_pins($name) [get_pins -of_objects [get_nets $name] -filter "direction == input"]
            }
            lappend pins {*}$leaf_pins($name)
        }
    }
    return $pins
}

proc ct::mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The next size of a cell's kind, up (+1) or down (-1), or "" at the end
proc ct::next_size {inst direction} {
    variable sizes
    set name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+?)(_ASAP7_75t_\w+)$} $name -> base suffix]} {
        return ""
    }
    set kind [expr {[string match "ICG*" $base] ? "gate" : "buffer"}]
    set list [dict get $sizes $kind]
    set index [lsearch -exact $list $base]
    if {$index < 0} {
        return ""
    }
    set index [expr {$index + $direction}]
    if {$index < 0 || $index >= [llength $list]} {
        return ""
    }
    return [[ord::get_db] findMaster "[lindex $list $index]$suffix"]
}

proc ct::median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# A resized cell's nets lose their parasitics until they are estimated
# again, so each round resizes every cell that is off the median at once,
# estimates, and undoes the changes that did not help.
proc ct::balance_level {name cells {rounds 4}} {
    variable tolerance
    set below [dict create]
    foreach inst $cells {
        set pins [registers_below $inst]
        if {[llength $pins]} {
            dict set below $inst $pins
        }
    }
    set swaps 0
    for {set round 0} {$round < $rounds} {incr round} {
        set means [dict create]
        dict for {inst pins} $below {
            dict set means $inst [mean_arrival $pins]
        }
        set target [median [dict values $means]]
        set tried [dict create]
        dict for {inst mean} $means {
            if {abs($mean - $target) <= $tolerance} {
                continue
            }
            set master [next_size $inst [expr {$mean > $target ? 1 : -1}]]
            if {$master ne ""} {
                dict set tried $inst [$inst getMaster]
                $inst swapMaster $master
            }
        }
        if {![dict size $tried]} {
            break
        }
        estimate_parasitics -placement
        set undone 0
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set new_latest 0.0
        set new_means [dict create]
        dict for {inst pins} $below {
            set new_mean [mean_arrival $pins]
            dict set new_means $inst $new_mean
            set new_latest [expr {max($new_latest, $new_mean)}]
        }
        # A stronger cell loads its parent and delays its siblings: if the
        # level's latest rose, the round keeps only its weaker cells
        set keep_stronger [expr {$new_latest <= $latest + 0.5}]
        dict for {inst old} $tried {
            set mean [dict get $means $inst]
            set new_mean [dict get $new_means $inst]
            set stronger [expr {$mean > $target}]
            if {abs($new_mean - $target) >= abs($mean - $target) || ($stronger && !$keep_stronger)} {
                $inst swapMaster $old
                incr undone
            }
        }
        if {$undone} {
            estimate_parasitics -placement
        }
        set changed [expr {[dict size $tried] - $undone}]
        incr swaps $changed
        set values [dict values $means]
        puts [format "Clock tree: balance %-6s round %d: %d cells, median %.1f ps, %.1f to %.1f ps, %d resized, %d undone" \
            $name $round [dict size $means] $target [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values] $changed $undone]
        if {!$changed} {
            break
        }
    }
    return $swaps
}

# Levels by name: the taps, the two local levels and the leaf drivers
proc ct::levels {taps} {
    set levels [dict create tap {} upper {} lower {} leaf {}]
    dict for {key tap} $taps {
        set tap_net [lindex $tap 0]
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend levels tap [$iterm getInst]
            } elseif {[string match "clkbuf_local_*" [[$iterm getInst] getName]]} {
                set upper [$iterm getInst]
                dict lappend levels upper $upper
                foreach lower_iterm [[[$upper findITerm Y] getNet] getITerms] {
                    if {![$lower_iterm isInputSignal]} {
                        continue
                    }
                    set lower [$lower_iterm getInst]
                    dict lappend levels lower $lower
                    foreach leaf_iterm [[[$lower findITerm Y] getNet] getITerms] {
                        if {[$leaf_iterm isInputSignal]} {
                            dict lappend levels leaf [$leaf_iterm getInst]
                        }
                    }
                }
            }
        }
    }
    return $levels
}

proc ct::balance {taps} {
    set levels [levels $taps]
    set swaps 0
    foreach level {tap upper lower leaf} {
        incr swaps [balance_level $level [dict get $levels $level]]
    }
    puts "Clock tree: balance resized $swaps cells"
    return $swaps
}
