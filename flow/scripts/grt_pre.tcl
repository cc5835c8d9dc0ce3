# ============================================================================
# grt_pre.tcl
# Global-route capacity and hold cells before routing
# ============================================================================

source $::env(FLOW_DIR)/scripts/grt_layers.tcl

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# Placed before routing, the delay cells are routed with everything else
source $::env(FLOW_DIR)/scripts/hold_cells.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
add_hold_delay_cells 3
detailed_placement
check_placement -verbose
global_connect
