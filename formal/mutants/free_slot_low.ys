# Top survivor 95: the low input of node 9's found bit inverted in the first level of the
# enqueue's free-slot search
# The node's slot index still follows the true low bit. The search result is used only at a
# header in the cycle after an allocating header, which the harness rules out as the top does
# (formal/headers.sh), so the proof on the partition covers every copy.
chparam -set SPACED_HEADERS 1 egress_env
script formal/prepare.ys

# Invert the low input of the node's OR, which drives its found bit
cd gate
splitnets w:u_egress.u_queue_engine.u_enqueue.u_free_other.level_found
rename -wire -suffix _mutated w:u_egress.u_queue_engine.u_enqueue.u_free_other.level_found[73] %ci1:+[Y] c:* %i
cd ..
mutate -mode inv -module gate -cell u_egress.u_queue_engine.u_enqueue.u_free_other.level_found[73]_mutated -port A -portbit 0

# Leave out the search and the slot choice, which differ for one cycle after an allocation
cd gate
rename -hide w:u_egress.u_queue_engine.u_enqueue.u_free_other.*
rename -hide w:u_egress.u_queue_engine.u_enqueue.free_other w:u_egress.u_queue_engine.u_enqueue.found_other w:u_egress.u_queue_engine.u_enqueue.index_other
rename -hide w:u_egress.u_queue_engine.u_enqueue.slot_found_next w:u_egress.u_queue_engine.u_enqueue.slot_index_next
rename -hide w:u_egress.u_queue_engine.u_enqueue.slot_found w:u_egress.u_queue_engine.u_enqueue.slot_index
rename -hide w:u_egress.u_queue_engine.u_enqueue.accepted
cd ..

script formal/check.ys
