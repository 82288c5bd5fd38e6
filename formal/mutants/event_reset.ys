# Partition survivor 11: the queue engine's enqueue events are never reset
script formal/prepare.ys

# Take the asynchronous load off the event register, and leave the events out of the comparison
cd gate
rename -wire -suffix _mutated w:u_egress.u_queue_engine.ev_enqueued %ci1:+[Q] c:* %i
rename -hide w:u_egress.u_queue_engine.ev_enqueued w:u_egress.ev_enqueued w:u_egress.u_counters.ev_enqueued
cd ..
mutate -mode const1 -module gate -cell u_egress.u_queue_engine.ev_enqueued_mutated -port \ALOAD -portbit 0

script formal/check.ys
