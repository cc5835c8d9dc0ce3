# ============================================================================
# eco_drt.tcl
# Timing ECO stage: detailed route of the edited block
# ============================================================================

# The second session of 'make eco' (see eco.tcl): the detailed router on the
# edited block, from the route stage's guides and the new guides of the nets
# that the edits touched, with the route stage's arguments, until no
# violation is left or its limit of 64 passes. Its report stays in
# 5_route_eco_drc.rpt; a net left open ends the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_place.odb 5_route.sdc
source $::env(FLOW_DIR)/scripts/eco_lib.tcl

# Twelve threads, as the route stage: peak memory 40.6 GB in R27's route
# stage, of 47 GB; the stage runs alone
set_thread_count [eco_setting ECO_ROUTE_THREADS 12]

set ::eco_wired 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr ::eco_wired
    }
}
if {$::eco_wired} {
    utl::error FLW 971 "ECO: 5_4_eco_place.odb still holds the wires of $::eco_wired signal nets."
}

set ::eco_drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
file delete -force $::eco_drc_report
log_cmd detailed_route -output_drc $::eco_drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

if {[llength [eco_unrouted_nets]]} {
    utl::error FLW 972 "ECO: [llength [eco_unrouted_nets]] nets have no wire after the detailed route, for example [lrange [eco_unrouted_nets] 0 9]."
}
if {![design_is_routed -verbose]} {
    utl::error FLW 973 "ECO: design_is_routed finds unrouted nets after the detailed route."
}
puts "ECO: detailed route done, [eco_drc_violations $::eco_drc_report] violations left"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
