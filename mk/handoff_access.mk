# HAND-OFF PIN ACCESS
# The abstract is placed in a small top level, and OpenROAD's pin access
# step must find an access point for every signal pin. The good case puts
# the block's x origin on the 0.192 um grid that the integration notes give.
# The bad case puts it at x = 75.600 um, on the M5 tracks and 0.016 um off
# the M7 tracks, where every M7 pin must lose its access.
ACCESS_LEF   ?= handoff/tmon.lef
ACCESS_X     ?= 76.032
ACCESS_BAD_X := 75.600
ACCESS_CHECK ?= build/handoff-access

ACCESS_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(ACCESS_CHECK)) FLOW_VARIANT=access \
	NUM_CORES=4 DONT_USE_CELLS='$(FLOW_DONT_USE)'
ACCESS_LOGS = $(abspath $(ACCESS_CHECK))/logs/asap7/tmon/access

.PHONY: handoff-access handoff-access-test
handoff-access:
	$(ACCESS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_access.tcl RUN_LOG_NAME_STEM=handoff_access \
		HANDOFF_LEF=$(abspath $(ACCESS_LEF)) BLOCK_X=$(ACCESS_X)
	grep -q "^Pin access check passed" $(ACCESS_LOGS)/handoff_access.log

handoff-access-test:
	! $(ACCESS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_access.tcl RUN_LOG_NAME_STEM=handoff_access_bad \
		HANDOFF_LEF=$(abspath $(ACCESS_LEF)) BLOCK_X=$(ACCESS_BAD_X)
	grep -q "^FAIL: block x = 75.600 um is a multiple of 0.192 um, the common pitch of the M5 and M7 tracks, 0.144 um over" $(ACCESS_LOGS)/handoff_access_bad.log
	grep -q "^FAIL: every one of 2052 signal pins of tmon has an access point at x = 75.600 um, 1026 without: fault_irq" $(ACCESS_LOGS)/handoff_access_bad.log
	grep -q "^  M7: 1026 pins, 1026 without an access point" $(ACCESS_LOGS)/handoff_access_bad.log
	grep -q "^  no access point: s0_axi_arready (M7)" $(ACCESS_LOGS)/handoff_access_bad.log
	grep -q "^Pin access check: 2 failures" $(ACCESS_LOGS)/handoff_access_bad.log
