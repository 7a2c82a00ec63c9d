# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmon_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tmon_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tmon_bist.sdc"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the chains are stitched in the placed design, and until then the scan outputs are tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from ring_clk to clk, open while the launching clock is low"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_fault_pkg.sv", "rtl/sim/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes a reset only while its clock is stopped"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "the node number is a strap that never changes while the ring runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.req_hold", "u_ring_cdc.ack_hold", "u_rst_core.released", "u_tap.ctrl[0]", "u_mbist.done", "u_mbist.hold"]
reason = "handshake requests and acknowledges, the core reset seen by the ring side, and BIST start, done and running (which synthesis merges into u_mbist.hold), each through tmon_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.write_hold", "u_ring_cdc.addr_hold", "u_ring_cdc.wdata_hold", "u_ring_cdc.rdata_hold", "u_ring_cdc.error_hold"]
reason = "register access data is held from the request until its synchronized acknowledge, and read data from the acknowledge until the synchronized request falls"

[[crossing]]
scheme = "qualified"
from = ["u_tap.ctrl", "u_mbist.fail_flags", "u_mbist.first_addr", "u_mbist.first_macro"]
reason = "the BIST mask is taken on the synchronized start, and the results are read only behind the synchronized done, while the other side holds them"

# COVERAGE
[[coverage.exclude]]
module = "tmon_ring_cdc"
text = ["default: begin"]
reason = "ring_state and core_state are two-bit registers that reset to their idle code and are only ever loaded with one of their three named codes, so the fourth code that the default items catch never occurs"
