# ============================================================================
# functional_eco_finish.tcl
# Functional ECO: new wires on the whole block
# ============================================================================

# The wires that the detailed router drew in the cut-down copy are appended
# to the same nets of the edited block, which shares its technology, vias
# and cells with the copy.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_feco_edit.odb $::env(ECO_START_SDC)
source $::env(FLOW_DIR)/scripts/functional_eco_lib.tcl
set block [ord::get_db_block]

set window_db [odb::dbDatabase_create]
odb::read_db $window_db $::env(RESULTS_DIR)/5_4_feco_window.odb
set window_block [[$window_db getChip] getBlock]

set nets [feco_unrouted_nets $block]

set total 0
foreach net $nets {
    set source [$window_block findNet [$net getName]]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
        utl::error FLW 1040 "ECO: the window holds no wire of [$net getName]."
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
    set length [feco_wire_length $wire]
    if {$length != [feco_wire_length [$source getWire]] || [$wire length] != [[$source getWire] length]} {
        utl::error FLW 1041 "ECO: the wire of [$net getName] changed on its way to the block."
    }
    set total [expr {$total + $length}]
    puts [format "ECO: %s takes its new wire, %.3f um" [$net getName] $length]
}
odb::dbDatabase_destroy $window_db

set left [feco_unrouted_nets $block]
if {[llength $left]} {
    utl::error FLW 1042 "ECO: [llength $left] nets have no wire: [lrange [lmap net $left {$net getName}] 0 9]."
}
if {![design_is_routed -verbose]} {
    utl::error FLW 1043 "ECO: design_is_routed finds unrouted nets."
}
puts [format "ECO: %d nets take new wires, %.3f um in all" [llength $nets] $total]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
