kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000 instances

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times full-load power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 1.176           # one core period on every crossing and asynchronous input

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
uncertainty_ns = [0.008, 0.035]

# PORTS

[[timing.port]]
name = ["*_axi_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["fault_*", "tgt_rst_*"]
modes = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 0.64]
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_sustained_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 41314                    # outline frozen at RTL freeze: 347.76 x 118.80 um die for 52% utilization
