# ============================================================================
# clock_tree.mk
# Clock-tree stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so repair runs in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1

# Smaller leaf clusters of BUFx12f: the stock clusters of 20 sinks over 50 um
# with BUFx24 spread the flops' arrivals over 155 ps, against 126 ps here
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL      = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/scripts/cts_post.tcl
