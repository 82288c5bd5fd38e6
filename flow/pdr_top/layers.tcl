# Signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve much of Metal2 and Metal3 for local wiring
# Long runs then go up to Metal4 and Metal5, which also keeps long Metal2 pieces off the gates
# that they would break the antenna rule at.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
