# ============================================================================
# eco_finish.tcl
# Timing ECO stage: in-place fixes on the new route, fillers and checks
# ============================================================================

# The last session of 'make eco' (see eco.tcl). It extracts the new wires,
# reads the SDC again on them, and takes back in place what the new route
# moved: SLVT cells on hold paths below the margin back to LVT, and cells on
# setup paths below the margin to SLVT, both with the cell's footprint, so
# that no wire changes and the extraction stays valid. Then fillers, power
# connections, the connectivity checks, the reports and 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_route.odb 5_route.sdc
source $::env(FLOW_DIR)/scripts/eco_lib.tcl
set ::eco_block [ord::get_db_block]
set ::eco_start [clock seconds]

# Setup slack (ps) that the swap after the route works to
set ::eco_final_vt_margin [eco_setting ECO_FINAL_VT_MARGIN 3]
# Hold slack (ps) that the swap back to LVT works to
set ::eco_final_hold_margin [eco_setting ECO_FINAL_HOLD_MARGIN 2]

set_propagated_clock [all_clocks]
eco_extract $::env(RESULTS_DIR)/5_route_eco.spef
eco_constraints
set ::eco_routed [eco_report routed]

# Hold first: a swap back to LVT costs setup, which the swap to SLVT then
# takes back on the paths that need it (it leaves cells whose output has
# less than ECO_VT_HOLD_SLACK of hold slack alone)
set ::eco_hold_swaps [eco_hold_vt_swap $::eco_final_hold_margin]
set ::eco_vt_swaps [eco_vt_swap $::eco_final_vt_margin]

# ----------------------------------------------------------------------------
# Fillers and power
# ----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 990 "ECO: check_placement failed after filler placement: $message"
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

set ::eco_open [eco_unrouted_nets]
if {[llength $::eco_open]} {
    utl::error FLW 991 "ECO: [llength $::eco_open] nets have no wire, for example [lrange $::eco_open 0 9]."
}
if {![design_is_routed -verbose]} {
    utl::error FLW 992 "ECO: design_is_routed finds unrouted nets."
}
set ::eco_drc_count [eco_drc_violations $::env(REPORTS_DIR)/5_route_eco_drc.rpt]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set ::eco_after [eco_report after]
set ::eco_slew_over [llength [eco_slew_pins 320]]
puts "ECO: after the route: $::eco_slew_over pins over the kit's 320 ps of slew on the extracted wires"
puts [format "ECO: after the route: %d cells back to LVT for hold, %d to SLVT for setup, %d detailed-route violations left, %d s" \
    $::eco_hold_swaps $::eco_vt_swaps $::eco_drc_count [expr {[clock seconds] - $::eco_start}]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
