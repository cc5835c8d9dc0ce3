# ============================================================================
# route.mk
# Routing stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M1 holds the cell pins and the rails; M8 and M9 are the grid's
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Layer capacities for global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl

# The detailed router stops after its second pass (iterations 0 and 1) so
# that the final report, the GDS and the sign-off run follow within a
# working session: in R21 the two passes took 28 and 45 minutes at twelve
# threads (44.5 GB peak). The violations left are counted in
# 5_route_drc.rpt and judged by sign-off.
export DETAILED_ROUTE_END_ITERATION = 1

# A few overflowed edges are left to the detailed router rather than failing
# the stage; the count is in the global-route report
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
