# Signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve much of Metal2 and Metal3 for local wiring
# Long runs then go up to Metal4 and Metal5, which also keeps long Metal2 pieces off the gates
# that they would break the antenna rule at.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Estimate Metal5 at its extracted capacitance
# The platform's 0.086 fF/um was fitted on other designs. On this top's final extraction, a
# fit over 3,039 nets of 100 um and more gave 0.21 fF/um. With the platform's
# value, a net that runs around a table SRAM on Metal5 was estimated at 113 fF at global
# routing and extracted at 214 fF, so its 3.2 ns slew was never repaired (run record r10).
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.1E-04

# Keep the clock trunks on Metal4 and Metal5
set_routing_layers -clock Metal4-$::env(MAX_ROUTING_LAYER)
