# HAND-OFF LAYOUT
# The LEF abstract is read back with the kit's technology LEF and held to
# the frozen die, the netlist's ports, the pin order, edges and layers, the
# supply straps and the obstructions. The bad case swaps two north pins,
# moves the last one to the west edge and drops the M4 obstruction.
ABSTRACT_LEF     ?= $(HANDOFF)/tmon.lef
ABSTRACT_NETLIST ?= $(HANDOFF)/tmon.v
ABSTRACT_CHECK   ?= build/handoff-check
ABSTRACT_BAD     := $(ABSTRACT_CHECK)/bad

ABSTRACT_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(ABSTRACT_CHECK)) FLOW_VARIANT=lef \
	NUM_CORES=1 DONT_USE_CELLS='$(FLOW_DONT_USE)'
ABSTRACT_LOGS = $(abspath $(ABSTRACT_CHECK))/logs/asap7/tmon/lef

.PHONY: handoff-lef-check handoff-lef-test
handoff-lef-check:
	$(ABSTRACT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
		HANDOFF_LEF=$(abspath $(ABSTRACT_LEF)) HANDOFF_NETLIST=$(abspath $(ABSTRACT_NETLIST))
	grep -q "^LEF abstract check passed" $(ABSTRACT_LOGS)/handoff_lef.log

handoff-lef-test:
	mkdir -p $(ABSTRACT_BAD)
	python3 tests/cases/handoff_lef_bad/break_lef.py $(ABSTRACT_LEF) flow/pin_order.cfg > $(ABSTRACT_BAD)/tmon.lef
	! $(ABSTRACT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef_bad \
		HANDOFF_LEF=$(abspath $(ABSTRACT_BAD))/tmon.lef HANDOFF_NETLIST=$(abspath $(ABSTRACT_NETLIST))
	grep -q "^FAIL: every AXI4 pin is on the north edge, 1 not m2_axi_bresp\[0\]" $(ABSTRACT_LOGS)/handoff_lef_bad.log
	grep -q "^FAIL: north pins west to east in the pin order, 2 out of place" $(ABSTRACT_LOGS)/handoff_lef_bad.log
	grep -q "^FAIL: M4 obstruction covers the core, 0.0%" $(ABSTRACT_LOGS)/handoff_lef_bad.log
	grep -q "^LEF abstract check: 3 failures" $(ABSTRACT_LOGS)/handoff_lef_bad.log

# SCAN SHIFT MODE
# The description's shift mode holds scan_en low, and the simulation, which
# takes the levels from the description, must then lose every chain.
SCAN_MODE_BAD ?= build/scan-shift-mode-bad

.PHONY: scan-shift-mode-test
scan-shift-mode-test:
	mkdir -p $(SCAN_MODE_BAD)
	awk -f tests/cases/scan_shift_bad/shift_mode.awk $(SCAN_DESCRIPTION) > $(SCAN_MODE_BAD)/tmon_scan_chains.txt
	! scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_MODE_BAD)/tmon_scan_chains.txt $(SCAN_MODE_BAD) > $(SCAN_MODE_BAD)/scan_shift.log 2>&1
	grep -q "^shift mode: scan_en 0, test_mode 1," $(SCAN_MODE_BAD)/scan_shift.log
	test "$$(grep -c '^FAIL: chain' $(SCAN_MODE_BAD)/scan_shift.log)" -eq 16
	grep -q "^SCAN SHIFT FAIL: 16 of 16 chains" $(SCAN_MODE_BAD)/scan_shift.log
