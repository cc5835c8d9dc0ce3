# ============================================================================
# functional_eco.tcl
# Functional ECO: edits and incremental global route
# ============================================================================

# Release 1.1's final database is the start. The edit script (ECO_EDITS)
# changes connections only, and the nets that it touches lose their wires
# and get new guides from an incremental global route. Every other wire
# stays as it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(FLOW_DIR)/scripts/functional_eco_lib.tcl
set block [ord::get_db_block]
set start [clock seconds]

source $::env(FLOW_DIR)/scripts/grt_layers.tcl
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
set unused_before [feco_unused_cells $block]
log_cmd global_route -start_incremental
source $::env(ECO_EDITS)

# Cells that the edits leave without function stay in place (a metal-only
# change removes nothing)
set unused [lmap name [feco_unused_cells $block] {
    if {[lsearch -exact $unused_before $name] >= 0} continue
    set name
}]
puts "ECO: [llength $unused_before] cells were without function before the edits"
puts "ECO: [llength $unused] cells are left without function: [join $unused { }]"

foreach net $::feco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
}
log_cmd global_route -end_incremental


if {[llength [$block getInsts]] != $cells_before} {
    utl::error FLW 1020 "ECO: the edits changed the cell count from $cells_before to [llength [$block getInsts]]."
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set routed_nets {}
foreach net $::feco_touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {![llength [$net getGuides]]} {
            utl::error FLW 1021 "ECO: [$net getName] has no guide after the incremental global route."
        }
        lappend routed_nets [$net getName]
    }
}
puts [format "ECO: %d pins moved, %d nets touched, %d to route (%s), %d s" [llength $::feco_edits] \
    [llength $::feco_touched] [llength $routed_nets] [join $routed_nets { }] [expr {[clock seconds] - $start}]]

orfs_write_db $::env(RESULTS_DIR)/5_3_feco_edit.odb
