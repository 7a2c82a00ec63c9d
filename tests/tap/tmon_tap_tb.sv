// Memory BIST through the TAP pins as a tester runs it, with stuck cells placed in single macros.
module tmon_tap_tb;

  // PINS OF THE BLOCK

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        fault_irq;
  logic [2:0]  fault_severed;
  logic [2:0]  tgt_rst_req;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [3:0]  ring_node_id = 4'h5;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  // Router-side inputs start idle with the response readies high, and every
  // target accepts requests at once and returns nothing.
  `define LINK_PINS(P) \
    logic [7:0] s``P``_axi_arid = '0; logic [39:0] s``P``_axi_araddr = '0; logic [7:0] s``P``_axi_arlen = '0; \
    logic [2:0] s``P``_axi_arsize = 3'd3; logic [1:0] s``P``_axi_arburst = 2'd1; logic s``P``_axi_arlock = 1'b0; \
    logic [3:0] s``P``_axi_arcache = '0; logic [2:0] s``P``_axi_arprot = '0; logic [3:0] s``P``_axi_arqos = '0; \
    logic [3:0] s``P``_axi_arregion = '0; logic s``P``_axi_arvalid = 1'b0; logic s``P``_axi_arready; \
    logic [7:0] s``P``_axi_awid = '0; logic [39:0] s``P``_axi_awaddr = '0; logic [7:0] s``P``_axi_awlen = '0; \
    logic [2:0] s``P``_axi_awsize = 3'd3; logic [1:0] s``P``_axi_awburst = 2'd1; logic s``P``_axi_awlock = 1'b0; \
    logic [3:0] s``P``_axi_awcache = '0; logic [2:0] s``P``_axi_awprot = '0; logic [3:0] s``P``_axi_awqos = '0; \
    logic [3:0] s``P``_axi_awregion = '0; logic s``P``_axi_awvalid = 1'b0; logic s``P``_axi_awready; \
    logic [63:0] s``P``_axi_wdata = '0; logic [7:0] s``P``_axi_wstrb = '0; logic s``P``_axi_wlast = 1'b0; \
    logic s``P``_axi_wvalid = 1'b0; logic s``P``_axi_wready; \
    logic [7:0] s``P``_axi_bid; logic [1:0] s``P``_axi_bresp; logic s``P``_axi_bvalid; logic s``P``_axi_bready = 1'b1; \
    logic [7:0] s``P``_axi_rid; logic [63:0] s``P``_axi_rdata; logic [1:0] s``P``_axi_rresp; \
    logic s``P``_axi_rlast; logic s``P``_axi_rvalid; logic s``P``_axi_rready = 1'b1; \
    logic [7:0] m``P``_axi_arid; logic [39:0] m``P``_axi_araddr; logic [7:0] m``P``_axi_arlen; \
    logic [2:0] m``P``_axi_arsize; logic [1:0] m``P``_axi_arburst; logic m``P``_axi_arlock; \
    logic [3:0] m``P``_axi_arcache; logic [2:0] m``P``_axi_arprot; logic [3:0] m``P``_axi_arqos; \
    logic [3:0] m``P``_axi_arregion; logic m``P``_axi_arvalid; logic m``P``_axi_arready = 1'b1; \
    logic [7:0] m``P``_axi_awid; logic [39:0] m``P``_axi_awaddr; logic [7:0] m``P``_axi_awlen; \
    logic [2:0] m``P``_axi_awsize; logic [1:0] m``P``_axi_awburst; logic m``P``_axi_awlock; \
    logic [3:0] m``P``_axi_awcache; logic [2:0] m``P``_axi_awprot; logic [3:0] m``P``_axi_awqos; \
    logic [3:0] m``P``_axi_awregion; logic m``P``_axi_awvalid; logic m``P``_axi_awready = 1'b1; \
    logic [63:0] m``P``_axi_wdata; logic [7:0] m``P``_axi_wstrb; logic m``P``_axi_wlast; \
    logic m``P``_axi_wvalid; logic m``P``_axi_wready = 1'b1; \
    logic [7:0] m``P``_axi_bid = '0; logic [1:0] m``P``_axi_bresp = '0; logic m``P``_axi_bvalid = 1'b0; \
    logic m``P``_axi_bready; \
    logic [7:0] m``P``_axi_rid = '0; logic [63:0] m``P``_axi_rdata = '0; logic [1:0] m``P``_axi_rresp = '0; \
    logic m``P``_axi_rlast = 1'b0; logic m``P``_axi_rvalid = 1'b0; logic m``P``_axi_rready;

  `LINK_PINS(0)
  `LINK_PINS(1)
  `LINK_PINS(2)

  tmon dut (.*);

  // CLOCKS
  realtime clk_period = 1.176ns;
  realtime tck_period = 40ns;

  initial begin
    real period;
    if ($value$plusargs("clk_ns=%f", period)) clk_period = period * 1ns;
    if ($value$plusargs("tck_ns=%f", period)) tck_period = period * 1ns;
    #0.4ns;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial #1.3ns forever #5ns ring_clk = ~ring_clk;

  // VERDICT
  int errors = 0;
  int checked = 0;

  function automatic void fail(string message);
    $display("FAIL: %s", message);
    errors++;
  endfunction

  // ONE TCK PERIOD
  // TMS and TDI change while TCK is low, and TDO is sampled just before the
  // rising edge, as a tester strobes it.
  longint tck_edges = 0;

  task automatic tck_cycle(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(tck_period / 2);
    sampled = tdo;
    tck = 1'b1;
    tck_edges++;
    #(tck_period / 2);
    tck = 1'b0;
  endtask

  // Every sequence of TMS alone passes states outside Shift-IR and Shift-DR,
  // where TDO must be zero.
  task automatic tms_sequence(input string modes);
    logic sampled;
    for (int i = 0; i < modes.len(); i++) begin
      tck_cycle(modes[i] == "1", 1'b0, sampled);
      if (sampled !== 1'b0) fail($sformatf("TDO %b in TCK %0d of TMS sequence %s", sampled, i + 1, modes));
    end
  endtask

  // PROCEDURE STEPS
  // Every scan starts and ends in Run-Test/Idle, and bits go in and come out
  // least significant first.
  task automatic test_logic_reset();
    tms_sequence("111110");
  endtask

  task automatic run_test_idle(input int count);
    repeat (count) tms_sequence("0");
  endtask

  task automatic ir_scan(input logic [3:0] code);
    logic [3:0] captured;
    tms_sequence("1100");
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, code[i], captured[i]);
    tms_sequence("10");
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic dr_scan(input int length, input logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    tms_sequence("100");
    for (int i = 0; i < length; i++) tck_cycle(i == length - 1, data[i], captured[i]);
    tms_sequence("10");
  endtask

  task automatic write_ctrl(input logic [11:0] mask, input logic start);
    logic [63:0] unused;
    ir_scan(4'b1000);
    dr_scan(13, {mask, start}, unused);
  endtask

  task automatic read_ctrl(output logic [12:0] value);
    logic [63:0] captured;
    ir_scan(4'b1000);
    dr_scan(13, '0, captured);
    value = captured[12:0];
    dr_scan(13, 64'(value), captured);
  endtask

  task automatic read_status(output logic [23:0] value);
    logic [63:0] captured;
    ir_scan(4'b1001);
    dr_scan(24, '0, captured);
    value = captured[23:0];
  endtask

  // The length of the data register is the number of shifts that a single
  // one takes from TDI to TDO after the register is flushed with zeros.
  task automatic dr_length(input logic [3:0] code, output int length, output logic [63:0] captured);
    logic sampled;
    ir_scan(code);
    tms_sequence("100");
    for (int i = 0; i < 64; i++) begin
      tck_cycle(1'b0, 1'b0, sampled);
      captured[i] = sampled;
    end
    length = -1;
    for (int i = 0; i <= 64; i++) begin
      tck_cycle(i == 64, i == 0, sampled);
      if (length < 0 && i > 0 && sampled === 1'b1) length = i;
    end
    tms_sequence("10");
    if (length > 0 && length < 64) captured &= (64'd1 << length) - 1;
  endtask

  // STUCK CELLS
  // A stuck cell is set again in the model's array on every falling edge of
  // clk, after the write of the rising edge, so each read returns its stuck
  // value whatever was written.
  typedef struct {
    bit       enable;
    bit [5:0] address;
    bit [5:0] position;
    bit       value;
  } stuck_t;

  stuck_t stuck[12];

  `define STUCK_CELL(NUMBER, PORT, UNIT) \
    always @(negedge clk) \
      if (stuck[NUMBER].enable) \
        dut.PORT.UNIT.u_sram.u_macro.memory[stuck[NUMBER].address][stuck[NUMBER].position] = stuck[NUMBER].value;

  `STUCK_CELL(0, u_port0, u_rd_table)
  `STUCK_CELL(1, u_port0, u_rd_wheel)
  `STUCK_CELL(2, u_port0, u_wr_table)
  `STUCK_CELL(3, u_port0, u_wr_wheel)
  `STUCK_CELL(4, u_port1, u_rd_table)
  `STUCK_CELL(5, u_port1, u_rd_wheel)
  `STUCK_CELL(6, u_port1, u_wr_table)
  `STUCK_CELL(7, u_port1, u_wr_wheel)
  `STUCK_CELL(8, u_port2, u_rd_table)
  `STUCK_CELL(9, u_port2, u_rd_wheel)
  `STUCK_CELL(10, u_port2, u_wr_table)
  `STUCK_CELL(11, u_port2, u_wr_wheel)

  task automatic place_stuck(input int number, input bit [5:0] address, input bit [5:0] position, input bit value);
    stuck[number] = '{1'b1, address, position, value};
  endtask

  task automatic clear_stuck();
    foreach (stuck[i]) stuck[i] = '{1'b0, 6'd0, 6'd0, 1'b0};
  endtask

  // TIMING PROBES
  // These read nets inside the block only to time the test. Every verdict is
  // taken at the pins.
  realtime start_at = 0;
  realtime start_core_at = 0;
  realtime done_core_at = 0;
  longint  start_edge = -1;
  longint  done_edge = -1;
  longint  capture_edge = -1;

  always @(posedge dut.mbist_start) begin
    start_at = $realtime;
    start_edge = tck_edges;
    done_edge = -1;
  end

  always @(posedge dut.u_mbist.start) start_core_at = $realtime;

  always @(posedge dut.u_mbist.done) done_core_at = $realtime;

  always @(posedge dut.u_tap.done) if (done_edge < 0) done_edge = tck_edges;

  // 4'h6 is Capture-DR in the TAP's state encoding.
  always @(posedge tck) begin
    if (dut.u_tap.state == 4'h6 && dut.u_tap.select_status && capture_edge < start_edge) capture_edge = tck_edges;
  end

  function automatic longint core_cycles(realtime from, realtime to);
    return longint'((to - from) / clk_period);
  endfunction

  // EXPECTED VALUES
  // One line per result: its name and the value expected, hexadecimal for
  // registers and decimal for lengths.
  string expected[string];

  task automatic read_expected(input string path);
    int    file;
    string line;
    string name;
    string value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%s %s", name, value) != 2) begin
        fail($sformatf("line not understood in %s: %s", path, line));
        continue;
      end
      expected[name] = value.tolower();
    end
    $fclose(file);
  endtask

  task automatic judge(input string name, input string measured);
    if (!expected.exists(name)) begin
      fail($sformatf("%s reads %s, and no value is expected", name, measured));
      return;
    end
    if (measured != expected[name]) begin
      fail($sformatf("%s reads %s, expected %s", name, measured, expected[name]));
    end else begin
      $display("pass: %s %s", name, measured);
    end
    checked++;
    expected.delete(name);
  endtask

  function automatic string hex(input logic [23:0] value);
    return $sformatf("%06h", value);
  endfunction

  // CASES
  // Every status read follows the documented wait in Run-Test/Idle after the
  // Update-DR that sets START.
  int wait_tck = 100;

  task automatic run_bist(input string name, input logic [11:0] mask);
    logic [23:0] status;
    write_ctrl(mask, 1'b1);
    run_test_idle(wait_tck);
    read_status(status);
    judge(name, hex(status));
    write_ctrl(12'h000, 1'b0);
    read_status(status);
    judge({name, "_cleared"}, hex(status));
  endtask

  task automatic case_registers();
    logic [63:0] captured;
    logic [12:0] control;
    logic [23:0] status;
    int          length;
    test_logic_reset();
    dr_scan(32, '0, captured);
    judge("idcode_after_reset", $sformatf("%08h", captured[31:0]));
    for (int code = 0; code < 16; code++) begin
      dr_length(4'(code), length, captured);
      judge($sformatf("length_%04b", code), $sformatf("%0d", length));
      judge($sformatf("capture_%04b", code), $sformatf("%0h", captured));
    end
    write_ctrl(12'hFFF, 1'b0);
    read_ctrl(control);
    judge("ctrl_mask_only", $sformatf("%04h", control));
    write_ctrl(12'h000, 1'b0);
    read_status(status);
    judge("status_idle", hex(status));
  endtask

  task automatic case_timing();
    logic [23:0] status;
    write_ctrl(12'hFFF, 1'b1);
    run_test_idle(wait_tck);
    read_status(status);
    judge("status_pass", hex(status));
    $display("FIGURE tap_start_to_core_start_cycles %0d", core_cycles(start_at, start_core_at));
    $display("FIGURE core_start_to_done_cycles %0d", core_cycles(start_core_at, done_core_at));
    $display("FIGURE tap_start_to_done_cycles %0d", core_cycles(start_at, done_core_at));
    $display("FIGURE tap_start_to_done_ns %0.1f", (done_core_at - start_at) / 1ns);
    $display("FIGURE tck_update_to_tap_done %0d", done_edge - start_edge);
    $display("FIGURE tck_update_to_status_capture %0d", capture_edge - start_edge);
    write_ctrl(12'h000, 1'b0);
    read_status(status);
    judge("status_cleared", hex(status));

    // A read during the test shows RUNNING, and the next read after the wait shows DONE.
    write_ctrl(12'hFFF, 1'b1);
    run_test_idle(5);
    read_status(status);
    judge("status_running", hex(status));
    run_test_idle(wait_tck);
    read_status(status);
    judge("status_running_then_done", hex(status));
    write_ctrl(12'h000, 1'b0);
  endtask

  task automatic case_faults();
    clear_stuck();
    place_stuck(5, 6'h13, 6'd6, 1'b0);
    run_bist("stuck_macro_5", 12'hFFF);
    run_bist("stuck_macro_5_masked", 12'hFDF);

    // Macro 9 fails in the first read element and macro 2 only in the second.
    clear_stuck();
    place_stuck(2, 6'h30, 6'd0, 1'b1);
    place_stuck(9, 6'h05, 6'd0, 1'b1);
    run_bist("stuck_macros_2_9", 12'hFFF);

    clear_stuck();
    place_stuck(3, 6'h2A, 6'd17, 1'b1);
    place_stuck(10, 6'h2A, 6'd17, 1'b1);
    run_bist("stuck_macros_3_10", 12'hFFF);

    clear_stuck();
    place_stuck(11, 6'h3F, 6'd63, 1'b0);
    run_bist("stuck_macro_11", 12'hFFF);
    clear_stuck();
  endtask

  // A read of sixteen beats is open on port 0 and the router holds rready
  // low, so the table cannot empty and the test waits without running.
  bit     hold_target_r = 1'b0;
  int     beats_sent = 0;
  longint reads_accepted = 0;

  always @(posedge clk) begin
    if (m0_axi_arvalid && m0_axi_arready) reads_accepted <= reads_accepted + 1;
    if (m0_axi_rvalid && m0_axi_rready) begin
      beats_sent <= beats_sent + 1;
      m0_axi_rvalid <= beats_sent < 15;
      m0_axi_rlast <= beats_sent == 14;
    end
    if (hold_target_r && !m0_axi_rvalid && beats_sent == 0 && reads_accepted > 0) begin
      m0_axi_rvalid <= 1'b1;
      m0_axi_rid <= 8'h21;
      m0_axi_rlast <= 1'b0;
    end
  end

  task automatic case_tables_open();
    logic [23:0] status;
    @(negedge clk);
    s0_axi_rready = 1'b0;
    s0_axi_arid = 8'h21;
    s0_axi_araddr = 40'h12_3456_7800;
    s0_axi_arlen = 8'd15;
    s0_axi_arvalid = 1'b1;
    do @(posedge clk); while (!s0_axi_arready);
    @(negedge clk);
    s0_axi_arvalid = 1'b0;
    hold_target_r = 1'b1;
    repeat (40) @(posedge clk);
    write_ctrl(12'hFFF, 1'b1);
    run_test_idle(wait_tck);
    read_status(status);
    judge("status_table_open", hex(status));
    run_test_idle(wait_tck);
    read_status(status);
    judge("status_table_open_again", hex(status));
    @(negedge clk);
    s0_axi_rready = 1'b1;
    run_test_idle(wait_tck);
    read_status(status);
    judge("status_table_drained", hex(status));
    write_ctrl(12'h000, 1'b0);
    if (beats_sent != 16) fail($sformatf("port 0 target sent %0d of 16 beats", beats_sent));
    if (fault_severed != 0) fail($sformatf("fault_severed %b after the held read", fault_severed));
    hold_target_r = 1'b0;
  endtask

  task automatic case_core_reset();
    logic [23:0] status;
    logic [12:0] control;
    @(negedge clk);
    rst_n = 1'b0;
    write_ctrl(12'hFFF, 1'b1);
    run_test_idle(wait_tck);
    read_status(status);
    judge("status_core_reset", hex(status));
    @(negedge clk);
    rst_n = 1'b1;
    run_test_idle(wait_tck);
    read_status(status);
    judge("status_after_core_reset", hex(status));

    // Five TMS ones on the way to the status read stop the test.
    write_ctrl(12'h000, 1'b0);
    write_ctrl(12'hFFF, 1'b1);
    run_test_idle(5);
    test_logic_reset();
    run_test_idle(wait_tck);
    read_status(status);
    judge("status_after_test_logic_reset", hex(status));
    read_ctrl(control);
    judge("ctrl_after_test_logic_reset", $sformatf("%04h", control));
  endtask

  // SEQUENCE
  initial begin
    string path;
    if (!$value$plusargs("expected=%s", path)) begin
      fail("no +expected= file given");
      $display("TAP TEST FAIL: no expected values");
      $finish;
    end
    void'($value$plusargs("wait_tck=%d", wait_tck));
    read_expected(path);
    clear_stuck();

    #0.1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #100ns;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    tms_sequence("11");
    test_logic_reset();

    case_registers();
    case_timing();
    case_faults();
    case_tables_open();
    case_core_reset();

    foreach (expected[name]) fail($sformatf("%s is expected but was never read", name));
    if (fault_severed != 0) fail($sformatf("fault_severed %b at the end", fault_severed));
    if (errors == 0 && checked > 0) begin
      $display("TAP TEST PASS: %0d values", checked);
    end else begin
      $display("TAP TEST FAIL: %0d of %0d values", errors, checked);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("TAP TEST FAIL: time-out");
    $finish;
  end

endmodule
