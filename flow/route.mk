# REPAIR MARGINS
include $(TMON_FLOW)/repair.mk

# CLOCK TREE
# The tree is built on BUFx12 with clock wires estimated on M5. Timing is
# repaired after the tree in flow/cts.tcl, with the SDC read again.
export POST_CTS_TCL           = $(TMON_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export TMON_FLOW_SDC          = $(TMON_ROOT)/build/src/constraints/tmon_func.sdc
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TMON_FLOW)/global_route.tcl

# GDS
# The register file has no layout in the kit.
export GDS_ALLOW_EMPTY = fakeregfile.*
