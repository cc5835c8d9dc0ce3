# ============================================================================
# grt_layers.tcl
# Routing layers and their global-route capacity
# ============================================================================

# With the platform's quarter held back on every layer, the router stalled
# at about 1,700 overflowed edges over the tracker north of the centre
# macros. With 0.15 on M4 to M7 it came down to 3 edges after its extra
# iterations, not to zero. M5 to M7 carry under a third of their capacity,
# so M5 and M7 hold back 0.10. The detailed router, not the global one,
# fails on M2 and M3 (R18: 56,244 violations after its first pass with 0.20
# held back there, two thirds of them on M2 and M3; 45,713 with 0.50 and
# 0.40), so M2 holds back 0.50 and M3 0.40 and the global router moves that
# wiring up. With that, R20 stalled at about 530 overflowed horizontal
# edges in a column east of the old-data pair, so the horizontal M4 and M6
# keep their whole capacity.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
