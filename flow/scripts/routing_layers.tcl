# Signal layers and their global routing capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of each layer for pin access and the detailed router
# Each level sets its own shares of Metal2 to Metal4 (see its settings).
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4 $::env(METAL4_ADJUSTMENT)
set_global_routing_layer_adjustment Metal5 0.0
