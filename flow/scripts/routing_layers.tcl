# Signal layers and their global routing capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of the lower layers, where pin access crowds the detailed router
# Metal3 and Metal5 keep more than the usual share, because every wire out of
# the partition's buffer channels leaves through their mouths on these two
# layers. At 0.5 and 0.15 the upper channel overflowed by 1,867 tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
