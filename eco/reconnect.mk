# RECONNECTION ECO
# The frozen RTL stays as it is. Its patch is applied to a copy under
# build/eco, which is rewritten only when its content differs, and that
# copy is synthesized in a flow variant of its own.
RECONNECT_VARIANT := reconnect
RECONNECT_RTL     := build/eco/rtl
RECONNECT_RESULTS := $(FLOW_WORK)/results/asap7/tmon/$(RECONNECT_VARIANT)
RECONNECT_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(RECONNECT_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(sort $(addprefix $(CURDIR)/$(RECONNECT_RTL)/,$(notdir $(wildcard rtl/*.sv))))' $(FLOW_ARGS)

.PHONY: eco-rtl eco-synth
# The sign-off run and the BIST IR run each make the copy, side by side, so
# every run patches in a folder of its own.
eco-rtl:
	mkdir -p $(RECONNECT_RTL)/sim
	patched=$$(mktemp -d build/eco/patched.XXXXXX) && \
	cp -r rtl $$patched/ && \
	patch -s -p1 -d $$patched < eco/reconnect.patch && \
	for file in $$(cd $$patched && find rtl -name '*.sv'); do \
		cmp -s $$patched/$$file build/eco/$$file || mv -f $$patched/$$file build/eco/$$file; \
	done; \
	status=$$?; rm -rf $$patched; exit $$status

eco-synth: sources eco-rtl
	$(RECONNECT_ORFS) synth

# The sign-off configuration of the ECO reads the design through a copy of
# design.json that names the patched files.
RECONNECT_DESIGN := build/eco/design.json
$(RECONNECT_DESIGN): design.json eco-rtl
	copy=$$(mktemp $@.XXXXXX) && \
	sed 's|"rtl/|"$(RECONNECT_RTL)/|' design.json > $$copy && \
	{ cmp -s $$copy $@ || mv -f $$copy $@; }; \
	status=$$?; rm -f $$copy; exit $$status

# FUNCTIONAL PATCH
# The patch is computed from the frozen design's final netlist and the
# synthesized patched RTL, and simulated against the latter before it is
# written. It replaces the file only when its content differs, so that a
# change to the scripts alone edits and routes nothing again. It is made on the frozen design's routed database, the touched
# nets are routed again in a session of their own, and the flow's
# finishing stage writes 6_final and the GDS in the ECO's variant.
RECONNECT_PATCH := $(RECONNECT_RESULTS)/reconnect_patch.tcl
RECONNECT_EDIT  := $(RECONNECT_RESULTS)/5_5_eco_edit.odb
RECONNECT_NETS  := $(RECONNECT_RESULTS)/5_5_eco_nets.txt
RECONNECT_LOGS  := $(FLOW_WORK)/logs/asap7/tmon/$(RECONNECT_VARIANT)

.PHONY: flow-reconnect
flow-reconnect: flow-final eco-synth
	$(MAKE) --no-print-directory $(RECONNECT_RESULTS)/6_final.gds

$(RECONNECT_PATCH): $(ECO_RESULTS)/6_final.v $(RECONNECT_RESULTS)/1_2_yosys.v eco/reconnect_patch.py eco/netlist.py
	mkdir -p $(RECONNECT_LOGS)
	python3 eco/reconnect_patch.py $(ECO_RESULTS)/6_final.v $(RECONNECT_RESULTS)/1_2_yosys.v $@.new \
		> $(RECONNECT_LOGS)/5_4_reconnect_patch.log 2>&1 || { tail -3 $(RECONNECT_LOGS)/5_4_reconnect_patch.log; exit 1; }
	tail -1 $(RECONNECT_LOGS)/5_4_reconnect_patch.log
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(RECONNECT_EDIT): $(ECO_RESULTS)/5_route.odb $(RECONNECT_PATCH) eco/reconnect.tcl
	$(RECONNECT_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/reconnect.tcl RUN_LOG_NAME_STEM=5_5_reconnect \
		RECONNECT_SOURCE=$(ECO_RESULTS) RECONNECT_PATCH=$(RECONNECT_PATCH) \
		ECO_EDIT_ODB=$@ ECO_NETS=$(RECONNECT_NETS)

$(RECONNECT_RESULTS)/5_route.odb: $(RECONNECT_EDIT) $(SRC_COPY)/flow/eco_route.tcl $(SRC_COPY)/flow/detail_route.mk
	$(ROUTE_MALLOC) $(RECONNECT_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SRC_COPY)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_reconnect_route \
		ECO_SOURCE=$(ECO_RESULTS) ECO_EDIT_ODB=$< ECO_NETS=$(RECONNECT_NETS) ECO_ROUTE_THREADS=$(ROUTE_THREADS)

$(RECONNECT_RESULTS)/6_final.gds: $(RECONNECT_RESULTS)/5_route.odb
	$(RECONNECT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(RECONNECT_ORFS) do-gds

# The patch script must refuse the frozen design's own synthesis as the
# patched RTL, which the final netlist already matches.
.PHONY: reconnect-patch-test
reconnect-patch-test:
	mkdir -p build/eco/patch-bad
	! python3 eco/reconnect_patch.py $(ECO_RESULTS)/6_final.v $(FLOW_RESULTS)/1_2_yosys.v build/eco/patch-bad/patch.tcl \
		> build/eco/patch-bad/patch.log 2>&1
	grep -q "^before the patch: 0 of [0-9]* points differ" build/eco/patch-bad/patch.log
	grep -q "^RECONNECT PATCH FAIL: the final netlist already equals the synthesized patched RTL" build/eco/patch-bad/patch.log
	test ! -e build/eco/patch-bad/patch.tcl
