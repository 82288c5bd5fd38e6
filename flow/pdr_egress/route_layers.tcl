# Global routing layers
# On 4_cts.odb of the narrower outline (run record r05), a flat 10% derating put 51% of Metal2's
# and 4% of Metal5's tracks in use, and the antenna repair that followed took over an hour
# in seven rounds. Reserving 65% of Metal2, 50% of Metal3 and 15% above moved the long runs
# up (Metal2 68%, Metal3 58%, Metal4 44%, Metal5 20%) with no overflow and 3.6% more wire,
# which also keeps long Metal2 pieces off the gates that they would break the antenna rule at.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
