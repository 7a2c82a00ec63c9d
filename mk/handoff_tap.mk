# HAND-OFF TAP
# The bench takes the memory BIST procedure of the interface document through
# the TAP pins of the RTL, with stuck cells placed in single macros, and
# compares every value that it reads on TDO with tests/tap/expected.txt. The
# bad case expects the lower of two failing macros as the first failure and
# RUNNING while the core is in reset.
TAP_BUILD ?= build/tap-test
TAP_BAD   ?= build/tap-test-bad

.PHONY: tap-test tap-test-bad
tap-test:
	tests/tap/run.sh $(TAP_BUILD) tests/tap/expected.txt

tap-test-bad:
	mkdir -p $(TAP_BAD)
	sed -f tests/cases/tap_bad/bad_expected.sed tests/tap/expected.txt > $(TAP_BAD)/expected.txt
	! tests/tap/run.sh $(TAP_BAD) $(TAP_BAD)/expected.txt > $(TAP_BAD)/tap_test.log 2>&1
	grep -q "^FAIL: stuck_macros_2_9 reads 914811, expected 214811" $(TAP_BAD)/tap_test.log
	grep -q "^FAIL: status_core_reset reads 000000, expected 000002" $(TAP_BAD)/tap_test.log
	grep -q "^TAP TEST FAIL: 2 of 56 values" $(TAP_BAD)/tap_test.log
