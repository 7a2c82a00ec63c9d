// Four-state reset check: every control output of the block is known after reset.
`timescale 1ns/1ps

module tmon_xcheck_tb;

  localparam realtime CLK_PERIOD      = 1.176ns;
  localparam realtime RING_CLK_PERIOD = 10ns;
  localparam realtime TCK_PERIOD      = 40ns;
  localparam realtime RESET_TIME      = 200ns;   // 5 tck, 20 ring_clk and 170 clk cycles
  localparam int      CHECK_CYCLES    = 600;

  // PINS OF THE BLOCK
  // Inputs start at their idle values: no requests, every ready high.
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        fault_irq;
  logic [2:0]  fault_severed;
  logic [2:0]  tgt_rst_req;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [3:0]  ring_node_id = 4'h3;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

`define XCHECK_PORT_PINS(p) \
  logic [7:0]  s``p``_axi_arid = '0; \
  logic [39:0] s``p``_axi_araddr = '0; \
  logic [7:0]  s``p``_axi_arlen = '0; \
  logic [2:0]  s``p``_axi_arsize = '0; \
  logic [1:0]  s``p``_axi_arburst = '0; \
  logic        s``p``_axi_arlock = '0; \
  logic [3:0]  s``p``_axi_arcache = '0; \
  logic [2:0]  s``p``_axi_arprot = '0; \
  logic [3:0]  s``p``_axi_arqos = '0; \
  logic [3:0]  s``p``_axi_arregion = '0; \
  logic        s``p``_axi_arvalid = 1'b0; \
  logic        s``p``_axi_arready; \
  logic [7:0]  s``p``_axi_awid = '0; \
  logic [39:0] s``p``_axi_awaddr = '0; \
  logic [7:0]  s``p``_axi_awlen = '0; \
  logic [2:0]  s``p``_axi_awsize = '0; \
  logic [1:0]  s``p``_axi_awburst = '0; \
  logic        s``p``_axi_awlock = '0; \
  logic [3:0]  s``p``_axi_awcache = '0; \
  logic [2:0]  s``p``_axi_awprot = '0; \
  logic [3:0]  s``p``_axi_awqos = '0; \
  logic [3:0]  s``p``_axi_awregion = '0; \
  logic        s``p``_axi_awvalid = 1'b0; \
  logic        s``p``_axi_awready; \
  logic [63:0] s``p``_axi_wdata = '0; \
  logic [7:0]  s``p``_axi_wstrb = '0; \
  logic        s``p``_axi_wlast = 1'b0; \
  logic        s``p``_axi_wvalid = 1'b0; \
  logic        s``p``_axi_wready; \
  logic [7:0]  s``p``_axi_bid; \
  logic [1:0]  s``p``_axi_bresp; \
  logic        s``p``_axi_bvalid; \
  logic        s``p``_axi_bready = 1'b1; \
  logic [7:0]  s``p``_axi_rid; \
  logic [63:0] s``p``_axi_rdata; \
  logic [1:0]  s``p``_axi_rresp; \
  logic        s``p``_axi_rlast; \
  logic        s``p``_axi_rvalid; \
  logic        s``p``_axi_rready = 1'b1; \
  logic [7:0]  m``p``_axi_arid; \
  logic [39:0] m``p``_axi_araddr; \
  logic [7:0]  m``p``_axi_arlen; \
  logic [2:0]  m``p``_axi_arsize; \
  logic [1:0]  m``p``_axi_arburst; \
  logic        m``p``_axi_arlock; \
  logic [3:0]  m``p``_axi_arcache; \
  logic [2:0]  m``p``_axi_arprot; \
  logic [3:0]  m``p``_axi_arqos; \
  logic [3:0]  m``p``_axi_arregion; \
  logic        m``p``_axi_arvalid; \
  logic        m``p``_axi_arready = 1'b1; \
  logic [7:0]  m``p``_axi_awid; \
  logic [39:0] m``p``_axi_awaddr; \
  logic [7:0]  m``p``_axi_awlen; \
  logic [2:0]  m``p``_axi_awsize; \
  logic [1:0]  m``p``_axi_awburst; \
  logic        m``p``_axi_awlock; \
  logic [3:0]  m``p``_axi_awcache; \
  logic [2:0]  m``p``_axi_awprot; \
  logic [3:0]  m``p``_axi_awqos; \
  logic [3:0]  m``p``_axi_awregion; \
  logic        m``p``_axi_awvalid; \
  logic        m``p``_axi_awready = 1'b1; \
  logic [63:0] m``p``_axi_wdata; \
  logic [7:0]  m``p``_axi_wstrb; \
  logic        m``p``_axi_wlast; \
  logic        m``p``_axi_wvalid; \
  logic        m``p``_axi_wready = 1'b1; \
  logic [7:0]  m``p``_axi_bid = '0; \
  logic [1:0]  m``p``_axi_bresp = '0; \
  logic        m``p``_axi_bvalid = 1'b0; \
  logic        m``p``_axi_bready; \
  logic [7:0]  m``p``_axi_rid = '0; \
  logic [63:0] m``p``_axi_rdata = '0; \
  logic [1:0]  m``p``_axi_rresp = '0; \
  logic        m``p``_axi_rlast = 1'b0; \
  logic        m``p``_axi_rvalid = 1'b0; \
  logic        m``p``_axi_rready;

  `XCHECK_PORT_PINS(0)
  `XCHECK_PORT_PINS(1)
  `XCHECK_PORT_PINS(2)

  tmon dut (.*);

  // CLOCKS
  // The three clocks start at different phases, as they are asynchronous.
  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial #0.3ns forever #(RING_CLK_PERIOD / 2) ring_clk = ~ring_clk;
  initial #1.1ns forever #(TCK_PERIOD / 2) tck = ~tck;

  // CHECKS
  int    failures = 0;
  int    idle_unknown = 0;    // samples of a payload with unknown bits while its valid is low
  int    cycles = 0;
  string reported[$];         // outputs already named in a failure line

  // Each output is named once, at its first unknown sample.
  task automatic fail(input string name, input string what);
    failures++;
    foreach (reported[i]) begin
      if (reported[i] == name) return;
    end
    reported.push_back(name);
    $display("XCHECK FAIL: %s %s at %0.3f ns, cycle %0d after reset", name, what, $realtime, cycles);
  endtask

  task automatic check_control(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      fail(name, "unknown");
    end
  endtask

  // A payload must be known while its valid is high. The interface follows
  // AXI4, which gives no meaning to a payload while its valid is low.
  task automatic check_payload(input string name, input logic valid, input logic [127:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      fail(name, "payload unknown while valid");
    end else if ($isunknown(value)) begin
      idle_unknown++;
    end
  endtask

`define XCHECK_PORT_CHECKS(p) \
  check_control(`"s``p``_axi_arready`", s``p``_axi_arready); \
  check_control(`"s``p``_axi_awready`", s``p``_axi_awready); \
  check_control(`"s``p``_axi_wready`", s``p``_axi_wready); \
  check_control(`"s``p``_axi_bvalid`", s``p``_axi_bvalid); \
  check_control(`"s``p``_axi_rvalid`", s``p``_axi_rvalid); \
  check_control(`"m``p``_axi_arvalid`", m``p``_axi_arvalid); \
  check_control(`"m``p``_axi_awvalid`", m``p``_axi_awvalid); \
  check_control(`"m``p``_axi_wvalid`", m``p``_axi_wvalid); \
  check_control(`"m``p``_axi_bready`", m``p``_axi_bready); \
  check_control(`"m``p``_axi_rready`", m``p``_axi_rready); \
  check_payload(`"s``p``_axi_b`", s``p``_axi_bvalid, {s``p``_axi_bid, s``p``_axi_bresp}); \
  check_payload(`"s``p``_axi_r`", s``p``_axi_rvalid, {s``p``_axi_rid, s``p``_axi_rdata, s``p``_axi_rresp, s``p``_axi_rlast}); \
  check_payload(`"m``p``_axi_ar`", m``p``_axi_arvalid, {m``p``_axi_arid, m``p``_axi_araddr, m``p``_axi_arlen, \
    m``p``_axi_arsize, m``p``_axi_arburst, m``p``_axi_arlock, m``p``_axi_arcache, m``p``_axi_arprot, \
    m``p``_axi_arqos, m``p``_axi_arregion}); \
  check_payload(`"m``p``_axi_aw`", m``p``_axi_awvalid, {m``p``_axi_awid, m``p``_axi_awaddr, m``p``_axi_awlen, \
    m``p``_axi_awsize, m``p``_axi_awburst, m``p``_axi_awlock, m``p``_axi_awcache, m``p``_axi_awprot, \
    m``p``_axi_awqos, m``p``_axi_awregion}); \
  check_payload(`"m``p``_axi_w`", m``p``_axi_wvalid, {m``p``_axi_wdata, m``p``_axi_wstrb, m``p``_axi_wlast});

  // Outputs are sampled at the falling edge of clk, away from the edges that
  // change them. The other clocks are slower, so every one of their cycles
  // is seen too.
  task automatic check_outputs();
    `XCHECK_PORT_CHECKS(0)
    `XCHECK_PORT_CHECKS(1)
    `XCHECK_PORT_CHECKS(2)
    check_control("fault_irq", fault_irq);
    check_control("fault_severed", fault_severed);
    check_control("tgt_rst_req", tgt_rst_req);
    check_control("ring_out_valid", ring_out_valid);
    check_control("tdo", tdo);
    check_control("scan_out", scan_out);
    check_payload("ring_out_data", ring_out_valid, ring_out_data);
  endtask

  // RESET, THEN CHECK EVERY CYCLE
  // TMS stays high, so the TAP remains in Test-Logic-Reset after trst_n.
  initial begin
    #(RESET_TIME);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs();
      cycles++;
    end

    if (idle_unknown > 0) begin
      $display("XCHECK NOTE: %0d samples of an idle payload with unknown bits", idle_unknown);
    end
    if (failures == 0) begin
      $display("XCHECK PASS: control outputs known for %0d cycles after reset", cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples in %0d cycles after reset", failures, cycles);
    end
    $finish;
  end

`undef XCHECK_PORT_PINS
`undef XCHECK_PORT_CHECKS

endmodule
