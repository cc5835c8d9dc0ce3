# ============================================================================
# grt_layers.tcl
# Routing layers and their global-route capacity
# ============================================================================

# With the platform's quarter held back on every layer, the router stalled
# at about 1,700 overflowed edges over the tracker north of the centre
# macros. With 0.15 on M4 to M7 it came down to 3 edges after its extra
# iterations, not to zero. M5 to M7 carry under a third of their capacity,
# so M4 to M7 hold back 0.10 and M2 and M3 0.20.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
