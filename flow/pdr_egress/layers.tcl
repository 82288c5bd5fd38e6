# Signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate the tracks by 10%
# All traffic between the regions north and south of an SRAM shares the two channels, and
# a 30% derating left them too few tracks. The platform itself derates by 5%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
