# ============================================================================
# eco_grt.tcl
# Timing ECO stage: pin access and a fresh global route of the edited block
# ============================================================================

# The second session of 'make eco' (see eco.tcl). It reads the edited
# placement without wires and routes it globally as the route stage does:
# pin access, then global_route with the route stage's layer capacities and
# arguments. Global routing must end without overflow; global_route fails
# otherwise, and the stage with it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_place.odb 5_route.sdc
source $::env(FLOW_DIR)/scripts/eco_lib.tcl
source $::env(FLOW_DIR)/scripts/grt_layers.tcl

set ::eco_wired 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr ::eco_wired
    }
}
if {$::eco_wired} {
    utl::error FLW 971 "ECO: 5_4_eco_place.odb still holds the wires of $::eco_wired signal nets."
}

log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
