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
