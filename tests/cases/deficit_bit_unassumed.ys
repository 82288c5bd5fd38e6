# Bad case of the mutant proofs: survivor 8's proof without the assumption on the head length,
# which leaves bus 3's eligible_next[2] unproven, so the proof must fail
script formal/prepare.ys

# Tie the comparator's input bit high, and leave its output out of the comparison
cd gate
splitnets w:u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add
rename -wire -suffix _mutated w:u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add[2] %ci1:+[Y] c:* %i
cd ..
mutate -mode const1 -module gate -cell u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add[2]_mutated -port A -portbit 1

script formal/check.ys
