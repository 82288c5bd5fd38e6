# Partition survivor 8: bit 1 of queue 2's deficit sum stuck at 1 in bus 3's comparison with
# the head length after a quantum
# The mutant changes bus 3's eligible_next[2] only for a head length whose low bits are not
# binary 11. Every head in place on bus 3 has them after a core reset, which the induction of
# formal/invariants/head_length.sv proves (make formal-invariant-head_length), so the proof
# assumes that of queue 2's head in the unchanged copy.
script formal/prepare.ys

# Split the head and its flag in both copies, so that their bits are compared by name
splitnets w:u_egress.u_queue_engine.gen_bus[3].u_queues.head w:u_egress.u_queue_engine.gen_bus[3].u_queues.present

# Assume the proven length bits of queue 2's head while it is in place
cd gold
add -assume u_egress.u_queue_engine.gen_bus[3].u_queues.head[102] -if u_egress.u_queue_engine.gen_bus[3].u_queues.present[2]
add -assume u_egress.u_queue_engine.gen_bus[3].u_queues.head[103] -if u_egress.u_queue_engine.gen_bus[3].u_queues.present[2]
cd ..

# Tie the comparator's input bit high, and leave its output out of the comparison
cd gate
splitnets w:u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add
rename -wire -suffix _mutated w:u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add[2] %ci1:+[Y] c:* %i
cd ..
mutate -mode const1 -module gate -cell u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add[2]_mutated -port A -portbit 1

# Prove every signal that both copies name equal, with the assumption in every step
clk2fflogic
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -set-assumes -seq 8
equiv_induct -set-assumes -seq 8
equiv_status -assert
