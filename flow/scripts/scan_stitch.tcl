# ============================================================================
# scan_stitch.tcl
# Stitches 32 scan chains by location after placement
# ============================================================================

# Chain 0 holds every fabric_clk flop, chains 1 to 31 the core_clk flops,
# balanced. Core chains take horizontal bands of equal count from south to
# north; each runs east along the lower half of its band and back west along
# the upper half, so both ends sit near the scan pins on the west edge.
# SDFH has QN only, so the data inverts at every stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_chains 31

# ----------------------------------------------------------------------------
# Rough placement
# ----------------------------------------------------------------------------

# The flow skips placement without pins, since the floorplan placed them
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    log_cmd global_placement -density [place_density_with_lb_addon] -overflow 0.3 \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "ICG*" $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Ports that the specification calls asynchronous
set ::asynchronous_ports {core_rst_n fabric_rst_n}

# The flop or asynchronous port that drives net through buffers; empty for logic
proc driving_flop {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::asynchronous_ports} {
                return "port"
            }
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] || [string match "DFF*" $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set ::scan_domain [dict create]
set flops_by_clock [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops_by_clock $clock]} {
        utl::error FLW 930 "[$inst getName] is clocked by '$clock', not by core_clk or fabric_clk"
    }
    dict set ::scan_domain [$inst getName] $clock
    dict lappend flops_by_clock $clock $inst
}

# A chain must not end on a synchronizer's first stage: its D comes from an
# asynchronous port or from a flop of the other clock
proc may_end_chain {inst} {
    # The synchronizers' reset gate hides their source, so their name counts
    if {[string match "*.stage_first*" [$inst getName]]} {
        return 0
    }
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "port"} {
        return 0
    }
    if {$source eq ""} {
        return 1
    }
    set source_name [$source getName]
    if {![dict exists $::scan_domain $source_name]} {
        return 0
    }
    return [expr {[dict get $::scan_domain $source_name] eq [dict get $::scan_domain [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# East along the lower half, back west along the upper half
proc loop_order {insts} {
    set placed {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend placed [list $inst $x $y]
    }
    set by_y [lsort -integer -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    set order {}
    foreach entry [concat $lower $upper] {
        lappend order [lindex $entry 0]
    }
    return $order
}

# Move the last flop that may end a chain to its end
proc fix_chain_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end_chain [lindex $order $index]]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    utl::error FLW 931 "no flop may end a chain of [llength $order]"
}

set chains [dict create]
dict set chains 0 [fix_chain_end [loop_order [dict get $flops_by_clock fabric_clk]]]

set core_flops {}
foreach inst [dict get $flops_by_clock core_clk] {
    lassign [location $inst] x y
    lappend core_flops [list $inst $x $y]
}
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set first [expr {($chain - 1) * $count / $core_chains}]
    set last  [expr {$chain * $count / $core_chains - 1}]
    set band {}
    foreach entry [lrange $core_flops $first $last] {
        lappend band [lindex $entry 0]
    }
    dict set chains $chain [fix_chain_end [loop_order $band]]
}

# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 932 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove only a port that the chain now drives
proc remove_dead_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
}

dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead_driver $old
    }
    $scan_out connect $previous
    puts [format "Scan chain %2d: %5d flops on %s" $chain [llength $order] \
        [dict get $::scan_domain [[lindex $order 0] getName]]]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. Left as one net, the
# resizer's repair of over 20,000 loads takes longer than the placement, so
# a two-level tree is built here by location: a leaf driver for each tile of
# the core, and a trunk driver for each column of tiles. Both levels are
# inverters, which the placer's removal of synthesis buffers leaves alone.

set tile_um       12.0
set leaf_load_max 64
set leaf_master   [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set trunk_master  [[ord::get_db] findMaster INVx11_ASAP7_75t_L]
set scan_enable   [[$block findBTerm scan_en] getNet]
set tile          [expr {int($tile_um * $dbu)}]

proc insert_driver_for {master name input loads} {
    set block [ord::get_db_block]
    set driver [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
        $iterm disconnect
        $iterm connect $output
    }
    [$driver findITerm A] connect $input
    [$driver findITerm Y] connect $output
    $driver setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $driver setPlacementStatus PLACED
    return [$driver findITerm A]
}

# Leaves: loads by tile, at most leaf_load_max to a driver
set tiles [dict create]
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
}
set columns [dict create]
set leaf 0
dict for {key loads} $tiles {
    for {set first 0} {$first < [llength $loads]} {incr first $leaf_load_max} {
        set part [lrange $loads $first [expr {$first + $leaf_load_max - 1}]]
        set input [insert_driver_for $leaf_master "scan_enable_leaf_$leaf" $scan_enable $part]
        dict lappend columns [lindex $key 0] $input
        incr leaf
    }
}

# Trunk: one driver for the leaves of each column of tiles
set trunk 0
dict for {column inputs} $columns {
    insert_driver_for $trunk_master "scan_enable_trunk_$trunk" $scan_enable $inputs
    incr trunk
}
puts "Scan enable: $leaf leaf and $trunk trunk inverters"
