# Partition survivor 8: bit 1 of queue 2's deficit sum stuck at 1 in bus 3's comparison with
# the head length after a quantum
# This proof does not close. It leaves bus 3's eligible_next[2], which differs only for a head
# length whose low bits are not binary 11, and an induction over a few cycles cannot exclude
# a head loaded from a descriptor entry that was never written.
script formal/prepare.ys

# Tie the comparator's input bit high, and leave its output out of the comparison
cd gate
splitnets w:u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add
rename -wire -suffix _mutated w:u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add[2] %ci1:+[Y] c:* %i
cd ..
mutate -mode const1 -module gate -cell u_egress.u_queue_engine.gen_bus[3].u_scheduler.covered_after_add[2]_mutated -port A -portbit 1

script formal/check.ys
