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

# Layer capacities for global routing and the ECO's reroute
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl

# The detailed router stops after its fifth pass (iterations 0 to 4) so that
# the final report, the GDS and the sign-off run follow within a working
# session. Passes took 36 to 49 minutes each at ten threads in R18; the
# violations left are counted in 5_route_drc.rpt and judged by sign-off.
export DETAILED_ROUTE_END_ITERATION = 4
