# FOUR-STATE RESET CHECK
# Icarus runs the RTL from reset with every input idle and fails on any
# control output that is X or Z. The bad case takes the reset from one flop
# of the ring node, which must leave ring_out_valid unknown.
XCHECK_BUILD := build/xcheck
XCHECK_BAD   := build/xcheck-bad

.PHONY: xcheck xcheck-test
xcheck:
	scripts/xcheck.sh $(XCHECK_BUILD)

xcheck-test:
	! scripts/xcheck.sh $(XCHECK_BAD) tests/cases/xcheck_bad/ring_node_no_reset.patch
	grep -q "^XCHECK FAIL: ring_out_valid unknown" $(XCHECK_BAD)/run.log

# SCAN SHIFT
# The stitched netlist shifts a pseudo-random pattern through all 16 chains
# at once, and every chain must give it back after its described length
# with its described inversion. The bad case shortens chain 3 and flips the
# inversion of chain 9 in the description, and cuts chain 12 in the netlist.
SCAN_NETLIST     ?= build/handoff/tmon.v
SCAN_DESCRIPTION ?= build/handoff/tmon_scan_chains.txt
SCAN_BUILD       := build/scan-shift
SCAN_BAD         := build/scan-shift-bad

.PHONY: scan-shift scan-shift-test
scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DESCRIPTION) $(SCAN_BUILD)

scan-shift-test:
	mkdir -p $(SCAN_BAD)
	awk -f tests/cases/scan_shift_bad/description.awk $(SCAN_DESCRIPTION) > $(SCAN_BAD)/tmon_scan_chains.txt
	python3 tests/cases/scan_shift_bad/break_chain.py $(SCAN_NETLIST) $(SCAN_DESCRIPTION) 12 > $(SCAN_BAD)/tmon_scan.v
	! scripts/scan_shift.sh $(SCAN_BAD)/tmon_scan.v $(SCAN_BAD)/tmon_scan_chains.txt $(SCAN_BAD) > $(SCAN_BAD)/scan_shift.log 2>&1
	grep -A1 "^FAIL: chain 3 " $(SCAN_BAD)/scan_shift.log | grep "matches length [0-9]* " > /dev/null
	grep -A1 "^FAIL: chain 9 " $(SCAN_BAD)/scan_shift.log | grep "matches length [0-9]* " > /dev/null
	grep -A1 "^FAIL: chain 12 " $(SCAN_BAD)/scan_shift.log | grep "the chain is broken" > /dev/null
	test "$$(grep -c '^pass: chain' $(SCAN_BAD)/scan_shift.log)" -eq 13
	grep -q "^SCAN SHIFT FAIL: 3 of 16 chains" $(SCAN_BAD)/scan_shift.log
