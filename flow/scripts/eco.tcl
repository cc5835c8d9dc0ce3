# ============================================================================
# eco.tcl
# Timing ECO stage on the routed database
# ============================================================================

# Run by 'make eco' after the route stage. It reads 5_route_pre_eco.odb,
# extracts the routed wires, reports setup and hold at both corners and
# writes the database again as 5_route.odb.
#
# The stage does not repair. A repair with rerouting was written and tried on
# a small test design routed by the same flow: hold buffers went in, but the
# detailed router then stopped with open nets (DRT-0206, pins outside their
# guides) whether the changed nets were routed globally by the incremental
# router or every net again, and the resizer's setup moves failed on nets
# whose detailed route had left its guide (RSZ-0074). Misses that remain
# after routing are therefore left to the sign-off timing check, which lists
# them, and are fixed in the stages before routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_route_eco.spef
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps on the extracted routed database" \
    [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}]]
report_checks -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 \
    -format end > $::env(REPORTS_DIR)/5_route_eco_setup.rpt
report_checks -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 \
    -format end > $::env(REPORTS_DIR)/5_route_eco_hold.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
