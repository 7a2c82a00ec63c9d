# MUTANT PROOFS
# Mutant 113 of an earlier sign-off draw sticks write_behind at 0 in the address
# advance of a BIST collar. The proofs show that the sequencer never sends a
# write behind with an advance, and that for every other step the changed
# collar matches the original. Mutant 8 of the current draw sticks ~|armed at
# 0 in the idle term of a write wheel. Under the write
# table's rules the wheel owes nothing whenever it is idle (owed_idle), and
# then the changed wheel matches the original (wheel_owed). The bad case
# must give a counterexample for each proof, with a sequencer that does
# send that step, a collar whose reads no longer advance the address, a
# table that may issue an entry in the cycle in which it retires, and a
# wheel that restarts its count while an arm is in its pipeline.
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
	grep -q "^PROOF FAIL: owed_idle (counterexample)" $(MUTANT_PROOFS_BAD).log
	grep -q "^PROOF FAIL: wheel_owed (counterexample)" $(MUTANT_PROOFS_BAD).log
	grep -q "^MUTANT PROOFS FAIL: 4 of 4 not proved" $(MUTANT_PROOFS_BAD).log
