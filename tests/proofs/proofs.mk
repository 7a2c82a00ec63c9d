# MUTANT PROOFS
# Mutant 111 of the sign-off draw sticks write_behind at 0 in the address
# advance of a BIST collar. The proofs show that the sequencer never sends a
# write behind with an advance, and that for every other step the changed
# collar matches the original. The bad case must give a counterexample for
# each proof, with a sequencer that does send that step and a collar whose
# reads no longer advance the address.
MUTANT_PROOFS     := build/mutant-proofs
MUTANT_PROOFS_BAD := build/mutant-proofs-bad

.PHONY: mutant-proofs mutant-proofs-test
mutant-proofs:
	tests/proofs/run.sh $(MUTANT_PROOFS)

mutant-proofs-test:
	mkdir -p build
	! tests/proofs/run.sh $(MUTANT_PROOFS_BAD) bad > $(MUTANT_PROOFS_BAD).log 2>&1
	grep -q "^PROOF FAIL: bist_step (counterexample)" $(MUTANT_PROOFS_BAD).log
	grep -q "^PROOF FAIL: collar_advance (counterexample)" $(MUTANT_PROOFS_BAD).log
	grep -q "^MUTANT PROOFS FAIL: 2 of 2 not proved" $(MUTANT_PROOFS_BAD).log
