# Global routing settings

# Reserve much of Metal2 and Metal3 for local wiring
# On 4_cts.odb of the narrower outline (run record r05), a flat 10% derating put 51% of Metal2's
# and 4% of Metal5's tracks in use. Reserving 65% of Metal2, 50% of Metal3 and 15% above moved
# the long runs up (Metal2 68%, Metal3 58%, Metal4 44%, Metal5 20%) with no overflow and 3.6%
# more wire, which also keeps long Metal2 pieces off the gates that they would break the
# antenna rule at.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Leave hold to the ECO after routing
# The stage's timing repair routes again after every buffer that it inserts. Its hold repair
# took 22 minutes for 506 endpoints in run record r07, and had fixed 33 of 999 after 15
# minutes in run record r09. Hold is repaired on sign-off's extraction instead
# (make egress-eco), and this stage repairs slew, capacitance and setup alone.
set ::env(HOLD_SLACK_MARGIN) -10
