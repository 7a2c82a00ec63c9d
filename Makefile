.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all: flow

# FLOW
# OpenROAD-flow-scripts runs from its own directory with our design config.
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. Its makefile does not build in parallel, hence -j1.
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tmon/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/tmon/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/tmon/$(FLOW_VARIANT)
# Threads are pinned, since the placer and the repairs do not repeat exactly
# across thread counts. Synthesis to the global route run on 6, and the
# route, the ECO stage and the finishing stage on the router's 8
# (flow/detail_route.mk), as the run of record did. The CI variant keeps 8.
FLOW_THREADS := 6
CI_THREADS   := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_ARGS    ?=

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: sources flow flow-paths flow-synth flow-floorplan flow-ir flow-place flow-gpl flow-image flow-check flow-check-test flow-ci flow-clean
.PHONY: flow-cts flow-grt flow-route flow-final flow-scan flow-scan-test
flow: flow-final flow-ir flow-image flow-paths flow-check flow-scan flow/power_sources.toml

# SOURCES
# The flow reads copies of the sources under build/src, each rewritten only
# when its content differs, so a stage is redone when its inputs' content
# changes and never for a new date alone. The flow tracks the RTL but not
# our settings and hook scripts, so a change to one of those removes the
# database of the first stage that reads it, and the flow redoes that stage
# and every later one.
SRC_COPY := build/src
SRC_FILES = $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) $(wildcard flow/*.mk) $(wildcard flow/*.tcl) flow/pin_order.cfg

STAGE_2_1_floorplan.odb     := config.mk pin_order.cfg setup.tcl scan_swap.tcl pins.tcl macros.tcl pdn.tcl bumps.tcl
STAGE_3_3_place_gp.odb      := global_place.tcl
STAGE_3_4_place_resized.odb := resize.tcl fanout.tcl scan_stitch.tcl scan_procs.tcl repair.mk
STAGE_3_5_place_dp.odb      := place.tcl
STAGE_4_1_cts.odb           := route.mk cts.tcl port_registers.tcl
STAGE_5_1_grt.odb           := global_route.tcl
STAGE_5_2_route.odb         := detail_route.mk
STAGES := $(patsubst STAGE_%,%,$(filter STAGE_%,$(.VARIABLES)))

sources: flow/pin_order.cfg
	@mkdir -p $(SRC_COPY)/rtl $(SRC_COPY)/constraints $(SRC_COPY)/flow
	@for file in $(SRC_FILES); do \
		cmp -s $$file $(SRC_COPY)/$$file || cp $$file $(SRC_COPY)/$$file; \
	done
	@for file in $(SRC_COPY)/rtl/*.sv; do \
		[ -e rtl/$$(basename $$file) ] || rm -f $$file; \
	done
	@$(foreach stage,$(STAGES),for file in $(STAGE_$(stage)); do \
		if [ -e $(FLOW_RESULTS)/$(stage) ] && [ $(SRC_COPY)/flow/$$file -nt $(FLOW_RESULTS)/$(stage) ]; then \
			echo "flow/$$file changed, so $(stage) is redone"; rm -f $(FLOW_RESULTS)/$(stage); \
		fi; \
	done;)

flow-synth: sources
	$(ORFS) synth

flow-floorplan: sources
	$(ORFS) floorplan

include flow/ir.mk
flow-ir: flow-floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=2_5_floorplan_ir \
		BLOCK_POWER_MW=$(IR_BLOCK_POWER_MW) SRAM_POWER_MW=$(IR_SRAM_POWER_MW) IR_SUPPLY_VOLTS=$(IR_SUPPLY_VOLTS)

flow-gpl: flow-floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(ORFS) place

flow-cts: flow-place
	$(ORFS) cts

flow-grt: flow-cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

include flow/detail_route.mk
include flow/eco.mk
flow-route: flow-grt
	$(ROUTE_MALLOC) $(ORFS) route NUM_CORES=$(ROUTE_THREADS)

# ECO
# The route stage's database is extracted in a session of its own
# (flow/eco_extract.tcl), and flow/eco.tcl mends what the route left with
# those parasitics: slew and capacitance, and hold by threshold-voltage
# swaps and, where those do not reach, delay buffers. It routes again only
# the nets of the cells that it adds or resizes. The flow's finishing stage
# then writes 6_final and the GDS from it, in a variant of its own, and
# every result after the route is read from there.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/tmon/$(ECO_VARIANT)
ECO_SPEF    := $(FLOW_WORK)/objects/asap7/tmon/$(ECO_VARIANT)/eco_route.spef
ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: flow-eco
flow-eco: flow-route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb

$(ECO_SPEF): $(FLOW_RESULTS)/5_route.odb $(SRC_COPY)/flow/eco_extract.tcl
	mkdir -p $(dir $@)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SRC_COPY)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		ECO_SOURCE=$(FLOW_RESULTS) ECO_SPEF=$@

# The edits and their incremental global route keep the C library's
# allocator. Under jemalloc that global route stopped with a segmentation
# fault in dbNet::getSignalWireCount on run 28's routed database, twice,
# and ran through without it. The detailed route then runs in a session of
# its own on jemalloc, as the route stage does: on the C library's
# allocator, run 28's ECO route held 46,969 MB.
ECO_EDIT_ODB := $(ECO_RESULTS)/5_5_eco_edit.odb
ECO_NETS     := $(ECO_RESULTS)/5_5_eco_nets.txt

$(ECO_EDIT_ODB): $(FLOW_RESULTS)/5_route.odb $(ECO_SPEF) $(SRC_COPY)/flow/eco.tcl \
		$(SRC_COPY)/flow/eco.mk $(SRC_COPY)/flow/port_registers.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SRC_COPY)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
		ECO_SOURCE=$(FLOW_RESULTS) ECO_SPEF=$(ECO_SPEF) ECO_EDIT_ODB=$@ ECO_NETS=$(ECO_NETS) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_HOLD_SWAPS=$(ECO_HOLD_SWAPS)

$(ECO_RESULTS)/5_route.odb: $(ECO_EDIT_ODB) $(SRC_COPY)/flow/eco_route.tcl $(SRC_COPY)/flow/detail_route.mk
	$(ROUTE_MALLOC) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SRC_COPY)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route \
		ECO_SOURCE=$(FLOW_RESULTS) ECO_EDIT_ODB=$< ECO_NETS=$(ECO_NETS) ECO_ROUTE_THREADS=$(ROUTE_THREADS)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds

flow-final: flow-eco
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# The design that is handed off is the ECO stage's. The chain trace, the
# pictures, the final checks and the hand-off views read it.
FINAL_VARIANT := $(ECO_VARIANT)
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/tmon/$(FINAL_VARIANT)
FINAL_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FINAL_VARIANT) \
	NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

# The scan chains are traced on the final database, which gives the chain
# description for hand-off.
HANDOFF  := build/handoff
SCAN_ODB ?= $(FINAL_RESULTS)/6_final.odb
flow-scan: flow-final
	mkdir -p $(HANDOFF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_chains.tcl RUN_LOG_NAME_STEM=6_scan_chains \
		CHECK_ODB=$(SCAN_ODB) SCAN_DESCRIPTION=$(CURDIR)/$(HANDOFF)/tmon_scan_chains.txt

# The chain check must fail on a database in which chain 0 ends three
# flops early, a lockup latch is bypassed and a scan flop takes its scan
# enable from test_mode.
SCAN_BAD_ODB := $(FLOW_RESULTS)/scan_chains_bad.odb
flow-scan-test: flow-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_chains_bad.tcl RUN_LOG_NAME_STEM=3_8_scan_bad \
		CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(SCAN_BAD_ODB)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_chains.tcl RUN_LOG_NAME_STEM=3_9_scan_chains_bad \
		CHECK_ODB=$(SCAN_BAD_ODB) SCAN_DESCRIPTION=$(FLOW_RESULTS)/scan_chains_bad.txt
	grep -q "^FAIL: 16 chains of .* differ by one flop at most" $(FLOW_LOGS)/3_9_scan_chains_bad.log
	grep -q "^FAIL: chain 0 .*" $(FLOW_LOGS)/3_9_scan_chains_bad.log
	grep -q "^FAIL: chain .* without a lockup latch" $(FLOW_LOGS)/3_9_scan_chains_bad.log
	grep -q "^FAIL: every one of .* scan flops takes SE from scan_en through buffers, 1 not" $(FLOW_LOGS)/3_9_scan_chains_bad.log

# HAND-OFF VIEWS
# GDS, netlist, parasitics, constraints by mode, pin order, scan chain
# description and TAP instruction list (the interface document's TAP
# section), with a timing view for each corner and the LEF abstract.
.PHONY: handoff
handoff: flow-final flow-scan
	mkdir -p $(HANDOFF)
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/tmon.gds
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF)/tmon.v
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/tmon.spef
	cp flow/pin_order.cfg $(HANDOFF)/tmon_pin_order.cfg
	awk '/^TAP$$/ { keep = 1 } /^Requests that meet$$/ { keep = 0 } keep' doc/interface.rst > $(HANDOFF)/tmon_tap_instructions.rst
	grep -q "MBIST_STATUS" $(HANDOFF)/tmon_tap_instructions.rst
	sed '/set_driving_cell/d' constraints/tmon_func.sdc > $(HANDOFF)/tmon_abstract.sdc
	for corner in slow fast; do \
		$(FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner CORNERS=$$corner \
			ABSTRACT_SDC=$(CURDIR)/$(HANDOFF)/tmon_abstract.sdc HANDOFF_DIR=$(CURDIR)/$(HANDOFF) || exit 1; \
	done
	rm $(HANDOFF)/tmon_abstract.sdc
	$(MAKE) --no-print-directory handoff-sdc handoff-liberty handoff-lef

# Each view read back and held to the design (mk/handoff_timing.mk,
# mk/handoff_layout.mk).
.PHONY: handoff-check
handoff-check: handoff-lef-check handoff-timing-check

# The committed pictures carry no date, so a rebuild that draws the same
# layout leaves them as they are.
flow-image: flow-place flow-final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=3_6_image IMAGE_STAGE=3_place
	convert $(FLOW_REPORTS)/3_place.png -resize 800x -colors 64 -define png:exclude-chunks=date,time runs/tmon_placed.png
	$(FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=6_image IMAGE_STAGE=6_final
	convert $(FLOW_WORK)/reports/asap7/tmon/$(FINAL_VARIANT)/6_final.png -resize 800x -colors 64 -define png:exclude-chunks=date,time runs/tmon_routed.png

flow-paths: flow-place flow-final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/paths.tcl RUN_LOG_NAME_STEM=3_8_paths PATHS_STAGE=3_place
	$(FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/paths.tcl RUN_LOG_NAME_STEM=6_paths PATHS_STAGE=6_final

# The placed design is held to the utilization band of the flow settings,
# and the final one to 52% within two points.
flow-check: flow-place flow-final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_7_check_floorplan \
		CHECK_ODB=$(FLOW_RESULTS)/3_place.odb
	$(FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
		CHECK_ODB=$(FINAL_RESULTS)/6_final.odb UTILIZATION_TOLERANCE=2

# CI
# Synthesis through global placement in its own variant, held to the
# constraint, macro and supply checks and to the floorplan check. To keep
# the run near ten minutes, synthesis maps with ABC's single-pass script,
# the floorplan skips its wire-load timing repair, and placement is neither
# timing nor routability driven. None of the checks depends on these.
CI_VARIANT := ci
CI_RESULTS := $(FLOW_WORK)/results/asap7/tmon/$(CI_VARIANT)
CI_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(CI_VARIANT) \
	NUM_CORES=$(CI_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	ABC_AREA=1 REMOVE_ABC_BUFFERS=1 CORNERS=slow GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 $(FLOW_ARGS)

flow-ci: sources
	$(CI_ORFS) synth
	$(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci.tcl RUN_LOG_NAME_STEM=3_ci_place
	$(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks \
		CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb
	$(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_ci_check_floorplan \
		CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb
	$(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_chains.tcl RUN_LOG_NAME_STEM=3_ci_scan_chains \
		CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb SCAN_DESCRIPTION=$(CI_RESULTS)/tmon_scan_chains.txt

# The floorplan check must fail on a database with two north pins swapped,
# an SRAM moved out of its column and a third of the cells made SLVT, and
# on the placed design held to 75% utilization.
FLOW_BAD_ODB := $(FLOW_RESULTS)/check_floorplan_bad.odb
flow-check-test: flow-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/check_floorplan_bad.tcl RUN_LOG_NAME_STEM=3_8_make_bad \
		CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_BAD_ODB)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan_bad \
		CHECK_ODB=$(FLOW_BAD_ODB)
	grep -q "^FAIL: north pins west to east" $(FLOW_LOGS)/3_9_check_floorplan_bad.log
	grep -q "^FAIL: .*wr_wheel.* lies in the column of port 0" $(FLOW_LOGS)/3_9_check_floorplan_bad.log
	grep -q "^FAIL: SLVT .* (28% at most)" $(FLOW_LOGS)/3_9_check_floorplan_bad.log
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan_dense \
		CHECK_ODB=$(FLOW_RESULTS)/3_place.odb TARGET_UTILIZATION=75
	grep -q "^FAIL: utilization .* (75 +- 10)" $(FLOW_LOGS)/3_9_check_floorplan_dense.log

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/tmon/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/tmon/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/tmon/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/tmon/$(FLOW_VARIANT)

# GENERATED SETTINGS
flow/pin_order.cfg: scripts/pin_order.tcl
	tclsh scripts/pin_order.tcl > $@

flow/power_sources.toml: flow/power_sources.tcl flow/bumps.tcl flow/config.mk
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power_sources.tcl RUN_LOG_NAME_STEM=power_sources

# SIMULATION AND MODELS
.PHONY: sim
sim:
	scripts/sim.sh build/sim

include model/model.mk

# SIGN-OFF
SIGNOFF_CONFIG := signoff/tmon.toml
SIGNOFF_THREADS := 4
CI_EARLY_THREADS := 10

.PHONY: ci ci-function ci-layout ci-early
# CI runs the functional checks of the RTL beside the flow to global
# placement, and holds the placed database to the constraints and taps as
# soon as it exists.
ci:
	$(MAKE) -j2 ci-function ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/ci-function

ci-layout: flow-ci

# Its twelve timing sessions take two minutes on eight cores, and its four
# slow-corner audits about five minutes each. The pin access check of the
# committed abstract follows, on the same cores.
ci-early: ci-layout
	signoff run $(SIGNOFF_CONFIG) --early $(CI_RESULTS)/3_3_place_gp.odb -j $(CI_EARLY_THREADS) --out build/signoff/ci-early
	$(MAKE) handoff-access handoff-access-test

# FULL SIGN-OFF
# From a clean checkout: the design to GDS through the ECO stage, the
# hand-off views, the sign-off command in every mode, IR in BIST mode with
# the BIST run as the second workload, and the project's own checks (chains,
# floorplan, utilization and SLVT share in the flow; four-state reset
# simulation; scan shift through every chain of the routed netlist; the
# proofs behind two mutants that the bench cannot reach; the reconnection
# race, and the same race with the reconnection hold taken out, where it
# must fail). Every step runs, and make fails at the end if any step failed.
.PHONY: signoff signoff-run signoff-bist-ir
# After the flow and the hand-off views, which sign-off compares with their
# committed copies, the sign-off run takes 11 cores, and the checks of the
# views and the other steps run beside it on the rest.
signoff:
	$(MAKE) -k flow handoff; flow=$$?; \
	$(MAKE) -k -j 2 signoff-run signoff-rest && exit $$flow

.PHONY: signoff-rest
signoff-rest:
	$(MAKE) -k handoff-check signoff-bist-ir xcheck scan-shift mutant-proofs reconnect-race reconnect-race-test \
		tap-test tap-test-bad \
		handoff-lef-test handoff-timing-test HANDOFF_JOBS=2

# SIGNOFF_ARGS=--record renews runs/signoff.csv, after a change that moves
# the main figures.
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 11 --out build/signoff/tmon $(SIGNOFF_ARGS)

signoff-bist-ir:
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D workload=test=bist -D power_mode=bist -j 4 --out build/signoff/bist-ir

include mk/xcheck.mk
include mk/handoff_timing.mk
include mk/handoff_layout.mk
include mk/handoff_tap.mk
include mk/handoff_access.mk
include tests/proofs/proofs.mk
include tests/reconnect/reconnect.mk
