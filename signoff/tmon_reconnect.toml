include = ["signoff/tmon.limits.toml", "flow/power_sources.toml", "signoff/tmon_checks.toml"]
name = "tmon-reconnect"
design = "build/eco/design.json"
patience = 4

# The reconnection ECO: the frozen RTL with eco/reconnect.patch applied,
# synthesized in variant reconnect, and its netlist change made on the
# frozen design's final database by eco/reconnect.tcl. Workloads and
# databases are selected as in tmon.toml.
[vars]
workload = "test=workload"
power_mode = "func"
final = "6_final"

[power]
workload = "$workload"
mode = "$power_mode"

[files]
synth = "build/flow/results/asap7/tmon/reconnect/1_2_yosys.v"
odb = "build/flow/results/asap7/tmon/reconnect/$final.odb"
gds = "build/flow/results/asap7/tmon/reconnect/6_final.gds"

# FROZEN DESIGN
# The ECO adds the request-gate cells of each port and moves seven loads of
# the BIST hold register onto them, so its logic and netlist differ from the
# frozen design's, and the nets that it touches are routed again.
[frozen]
start = "build/flow/results/asap7/tmon/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the logic, netlist and wires change by the ECO's patch; every cell of the frozen design keeps its place"

# The ECO's own targets: the 34 gates of the patch, and no cell of the
# frozen design removed or moved.
[[goal]]
figure = "cells_added"
max = 34

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# HAND-OFF VIEWS
# make handoff writes the timing models and the LEF abstract from the
# ECO's final database, and their committed copies must equal them.
[[rebuilt]]
committed = "handoff/tmon_*.lib"
built = "build/handoff/tmon_*.lib"

[[rebuilt]]
committed = "handoff/tmon.lef"
built = "build/handoff/tmon.lef"
