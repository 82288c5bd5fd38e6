# Proofs of the partition's mutants that no bench run can catch
#
#   formal-mutants       each mutant's equivalence proof, and the top's header spacing that the
#                        free-slot search's proof rests on
#   formal-mutants-bad   the equivalence proof on tests/cases/mutant_counter_reset.ys and the
#                        header proof with a gap of nine cycles, each of which must fail
#   formal-mutant-deficit_bit
#                        the proof of partition survivor 8, which does not close (signoff/pending)
#
# Logs go to build/formal. Each equivalence proof takes 5 to 20 minutes on one thread.

FORMAL_MUTANTS := link_space event_reset free_slot_tree

.PHONY: formal-mutants formal-mutants-bad formal-headers $(addprefix formal-mutant-,$(FORMAL_MUTANTS) deficit_bit)
formal-mutants: formal-headers $(addprefix formal-mutant-,$(FORMAL_MUTANTS))

formal-headers:
	formal/headers.sh 8

$(addprefix formal-mutant-,$(FORMAL_MUTANTS) deficit_bit): formal-mutant-%:
	formal/prove.sh formal/mutants/$*.ys

formal-mutants-bad:
	! formal/prove.sh tests/cases/mutant_counter_reset.ys
	! formal/headers.sh 9
