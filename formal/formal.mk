# Proofs of the partition's mutants that no bench run can catch
#
#   formal-mutants       each closed mutant's proof, and the top's header spacing that the two
#                        free-slot search proofs rest on
#   formal-mutant-free_slot_low
#                        the proof of top survivor 95 on the partition, which covers every copy
#   formal-mutants-bad   the bad cases in tests/cases, each of which must fail: an equivalence
#                        proof on mutant_counter_reset.ys and on survivor 8 without its assumption,
#                        the header proof with a gap of nine cycles, and the two invariants with
#                        a wrong claim (the link count's reaches a counterexample at step 109)
#   formal-mutant-deficit_bit
#                        the proof of partition survivor 8, after the head length invariant that
#                        it assumes (signoff/pending)
#   formal-mutant-link_count_zero
#                        the invariant that closes top survivor 98 in every copy of the
#                        partition, proven by induction with its auxiliary invariants
#
# Logs go to build/formal. Each equivalence proof takes 5 to 25 minutes on one thread and stops
# at 40, and each invariant stops at an hour. The link count induction takes about 160 s of
# processor time.

FORMAL_MUTANTS := link_space event_reset free_slot_tree free_slot_low

# Modules whose outputs the head length invariant takes as free inputs
HEAD_LENGTH_CUTS := 'pdr_dequeue*' 'pdr_egress_link*' 'pdr_egress_counters*' 'pdr_egress_registers*'

# Wires of the flat partition that the link count induction takes as free inputs: the queue
# engine's outputs and the two flags that the other links give the dequeue
LINK_COUNT_CUTS := 'u_queue_engine.pdu_*' 'u_queue_engine.offer_*' 'u_queue_engine.ev_*' 'u_queue_engine.refs' \
  'gen_link?0?.u_link.space' 'gen_link?0?.u_link.blocked' 'gen_link?2?.u_link.space' 'gen_link?2?.u_link.blocked' \
  'gen_link?3?.u_link.space' 'gen_link?3?.u_link.blocked'

.PHONY: formal-mutants formal-mutants-bad formal-headers formal-invariant-head_length \
  formal-mutant-deficit_bit formal-mutant-link_count_zero $(addprefix formal-mutant-,$(FORMAL_MUTANTS))
formal-mutants: formal-headers $(addprefix formal-mutant-,$(FORMAL_MUTANTS)) formal-mutant-link_count_zero

formal-headers:
	formal/headers.sh 8

$(addprefix formal-mutant-,$(FORMAL_MUTANTS)): formal-mutant-%:
	formal/prove.sh formal/mutants/$*.ys

formal-invariant-head_length:
	formal/invariant.sh formal/invariants/head_length.sv $(HEAD_LENGTH_CUTS)

formal-mutant-deficit_bit: formal-invariant-head_length
	formal/prove.sh formal/mutants/deficit_bit.ys

formal-mutant-link_count_zero:
	formal/induction.sh 96 formal/invariants/link_count.sv $(LINK_COUNT_CUTS)

formal-mutants-bad:
	! formal/prove.sh tests/cases/mutant_counter_reset.ys
	! formal/prove.sh tests/cases/deficit_bit_unassumed.ys
	! formal/headers.sh 9
	! formal/induction.sh 140 tests/cases/link_count_one.sv $(LINK_COUNT_CUTS)
	! formal/invariant.sh tests/cases/head_length_four_bits.sv $(HEAD_LENGTH_CUTS)
