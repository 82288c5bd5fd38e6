# Bad case of the mutant proofs: the ENQUEUED counter is never reset, which a register read
# after a core reset shows, so the proof must fail
script formal/prepare.ys

# Take the asynchronous load off the counter's register, and leave the counter out of the comparison
cd gate
rename -wire -suffix _mutated w:u_egress.u_counters.enqueued %ci1:+[Q] c:* %i
rename -hide w:u_egress.u_counters.enqueued w:u_egress.enqueued w:u_egress.u_registers.enqueued
cd ..
mutate -mode const1 -module gate -cell u_egress.u_counters.enqueued_mutated -port \ALOAD -portbit 0

script formal/check.ys
