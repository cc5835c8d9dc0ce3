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

source $::env(FLOW_DIR)/scripts/scan_lib.tcl
set flops_by_clock [scan_flops_by_clock]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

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
