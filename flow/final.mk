# ============================================================================
# final.mk
# Final report and GDS settings
# ============================================================================

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

# The kit ships the fakeram macros with LEF and Liberty but no layout, so the
# GDS holds them as empty cells of their names
export GDS_ALLOW_EMPTY  = fakeram7_.*

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl
