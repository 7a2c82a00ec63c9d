// A request that leaves its input slice in the cycle of reconnection, swept over a few cycles on port 1.
module tmon_reconnect_tb;
  import tmon_tb_pkg::*;

  localparam int PORT = 1;
  localparam int RESET_LEN = 600;
  localparam int WINDOW = 4;
  localparam int WATCH = 1000;

  // The router's AR or AW issued at the negative edge RESET_LEN + ISSUE_LEAD cycles after tgt_rst_req
  // rises reaches the port's slice output in the cycle that the port reconnects.
  localparam int ISSUE_LEAD = -4;

  // PINS OF THE BLOCK

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        tck;
  logic        trst_n;
  logic        fault_irq;
  logic [2:0]  fault_severed;
  logic [2:0]  tgt_rst_req;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [3:0]  ring_node_id;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_en;
  logic        test_mode;

  ax_t  s_ar[3];
  logic s_arvalid[3];
  logic s_arready[3];
  ax_t  s_aw[3];
  logic s_awvalid[3];
  logic s_awready[3];
  w_t   s_w[3];
  logic s_wvalid[3];
  logic s_wready[3];
  r_t   s_r[3];
  logic s_rvalid[3];
  logic s_rready[3];
  b_t   s_b[3];
  logic s_bvalid[3];
  logic s_bready[3];

  ax_t  m_ar[3];
  logic m_arvalid[3];
  logic m_arready[3];
  ax_t  m_aw[3];
  logic m_awvalid[3];
  logic m_awready[3];
  w_t   m_w[3];
  logic m_wvalid[3];
  logic m_wready[3];
  r_t   m_r[3];
  logic m_rvalid[3];
  logic m_rready[3];
  b_t   m_b[3];
  logic m_bvalid[3];
  logic m_bready[3];

  `define LINK_PINS(P) \
    logic [7:0] s``P``_axi_arid; logic [39:0] s``P``_axi_araddr; logic [7:0] s``P``_axi_arlen; \
    logic [2:0] s``P``_axi_arsize; logic [1:0] s``P``_axi_arburst; logic s``P``_axi_arlock; \
    logic [3:0] s``P``_axi_arcache; logic [2:0] s``P``_axi_arprot; logic [3:0] s``P``_axi_arqos; \
    logic [3:0] s``P``_axi_arregion; logic s``P``_axi_arvalid; logic s``P``_axi_arready; \
    logic [7:0] s``P``_axi_awid; logic [39:0] s``P``_axi_awaddr; logic [7:0] s``P``_axi_awlen; \
    logic [2:0] s``P``_axi_awsize; logic [1:0] s``P``_axi_awburst; logic s``P``_axi_awlock; \
    logic [3:0] s``P``_axi_awcache; logic [2:0] s``P``_axi_awprot; logic [3:0] s``P``_axi_awqos; \
    logic [3:0] s``P``_axi_awregion; logic s``P``_axi_awvalid; logic s``P``_axi_awready; \
    logic [63:0] s``P``_axi_wdata; logic [7:0] s``P``_axi_wstrb; logic s``P``_axi_wlast; \
    logic s``P``_axi_wvalid; logic s``P``_axi_wready; \
    logic [7:0] s``P``_axi_bid; logic [1:0] s``P``_axi_bresp; logic s``P``_axi_bvalid; logic s``P``_axi_bready; \
    logic [7:0] s``P``_axi_rid; logic [63:0] s``P``_axi_rdata; logic [1:0] s``P``_axi_rresp; \
    logic s``P``_axi_rlast; logic s``P``_axi_rvalid; logic s``P``_axi_rready; \
    logic [7:0] m``P``_axi_arid; logic [39:0] m``P``_axi_araddr; logic [7:0] m``P``_axi_arlen; \
    logic [2:0] m``P``_axi_arsize; logic [1:0] m``P``_axi_arburst; logic m``P``_axi_arlock; \
    logic [3:0] m``P``_axi_arcache; logic [2:0] m``P``_axi_arprot; logic [3:0] m``P``_axi_arqos; \
    logic [3:0] m``P``_axi_arregion; logic m``P``_axi_arvalid; logic m``P``_axi_arready; \
    logic [7:0] m``P``_axi_awid; logic [39:0] m``P``_axi_awaddr; logic [7:0] m``P``_axi_awlen; \
    logic [2:0] m``P``_axi_awsize; logic [1:0] m``P``_axi_awburst; logic m``P``_axi_awlock; \
    logic [3:0] m``P``_axi_awcache; logic [2:0] m``P``_axi_awprot; logic [3:0] m``P``_axi_awqos; \
    logic [3:0] m``P``_axi_awregion; logic m``P``_axi_awvalid; logic m``P``_axi_awready; \
    logic [63:0] m``P``_axi_wdata; logic [7:0] m``P``_axi_wstrb; logic m``P``_axi_wlast; \
    logic m``P``_axi_wvalid; logic m``P``_axi_wready; \
    logic [7:0] m``P``_axi_bid; logic [1:0] m``P``_axi_bresp; logic m``P``_axi_bvalid; logic m``P``_axi_bready; \
    logic [7:0] m``P``_axi_rid; logic [63:0] m``P``_axi_rdata; logic [1:0] m``P``_axi_rresp; \
    logic m``P``_axi_rlast; logic m``P``_axi_rvalid; logic m``P``_axi_rready; \
    assign {s``P``_axi_arid, s``P``_axi_araddr, s``P``_axi_arlen, s``P``_axi_arsize, s``P``_axi_arburst, \
            s``P``_axi_arlock, s``P``_axi_arcache, s``P``_axi_arprot, s``P``_axi_arqos, s``P``_axi_arregion} = s_ar[P]; \
    assign s``P``_axi_arvalid = s_arvalid[P]; \
    assign s_arready[P] = s``P``_axi_arready; \
    assign {s``P``_axi_awid, s``P``_axi_awaddr, s``P``_axi_awlen, s``P``_axi_awsize, s``P``_axi_awburst, \
            s``P``_axi_awlock, s``P``_axi_awcache, s``P``_axi_awprot, s``P``_axi_awqos, s``P``_axi_awregion} = s_aw[P]; \
    assign s``P``_axi_awvalid = s_awvalid[P]; \
    assign s_awready[P] = s``P``_axi_awready; \
    assign {s``P``_axi_wdata, s``P``_axi_wstrb, s``P``_axi_wlast} = s_w[P]; \
    assign s``P``_axi_wvalid = s_wvalid[P]; \
    assign s_wready[P] = s``P``_axi_wready; \
    assign s_r[P] = {s``P``_axi_rid, s``P``_axi_rdata, s``P``_axi_rresp, s``P``_axi_rlast}; \
    assign s_rvalid[P] = s``P``_axi_rvalid; \
    assign s``P``_axi_rready = s_rready[P]; \
    assign s_b[P] = {s``P``_axi_bid, s``P``_axi_bresp}; \
    assign s_bvalid[P] = s``P``_axi_bvalid; \
    assign s``P``_axi_bready = s_bready[P]; \
    assign m_ar[P] = {m``P``_axi_arid, m``P``_axi_araddr, m``P``_axi_arlen, m``P``_axi_arsize, m``P``_axi_arburst, \
                      m``P``_axi_arlock, m``P``_axi_arcache, m``P``_axi_arprot, m``P``_axi_arqos, m``P``_axi_arregion}; \
    assign m_arvalid[P] = m``P``_axi_arvalid; \
    assign m``P``_axi_arready = m_arready[P]; \
    assign m_aw[P] = {m``P``_axi_awid, m``P``_axi_awaddr, m``P``_axi_awlen, m``P``_axi_awsize, m``P``_axi_awburst, \
                      m``P``_axi_awlock, m``P``_axi_awcache, m``P``_axi_awprot, m``P``_axi_awqos, m``P``_axi_awregion}; \
    assign m_awvalid[P] = m``P``_axi_awvalid; \
    assign m``P``_axi_awready = m_awready[P]; \
    assign m_w[P] = {m``P``_axi_wdata, m``P``_axi_wstrb, m``P``_axi_wlast}; \
    assign m_wvalid[P] = m``P``_axi_wvalid; \
    assign m``P``_axi_wready = m_wready[P]; \
    assign {m``P``_axi_rid, m``P``_axi_rdata, m``P``_axi_rresp, m``P``_axi_rlast} = m_r[P]; \
    assign m``P``_axi_rvalid = m_rvalid[P]; \
    assign m_rready[P] = m``P``_axi_rready; \
    assign {m``P``_axi_bid, m``P``_axi_bresp} = m_b[P]; \
    assign m``P``_axi_bvalid = m_bvalid[P]; \
    assign m_bready[P] = m``P``_axi_bready;

  `LINK_PINS(0)
  `LINK_PINS(1)
  `LINK_PINS(2)

  // DESIGN

  tmon dut (.*);

  // ROUTERS, TARGETS, RING AND TAP

  logic link_rst = '0;
  logic target_bench_reset = '0;

  for (genvar p = 0; p < 3; p++) begin : gen_link
    tmon_router u_router (
      .clk, .link_rst,
      .ar(s_ar[p]), .arvalid(s_arvalid[p]), .arready(s_arready[p]),
      .aw(s_aw[p]), .awvalid(s_awvalid[p]), .awready(s_awready[p]),
      .w(s_w[p]), .wvalid(s_wvalid[p]), .wready(s_wready[p]),
      .r(s_r[p]), .rvalid(s_rvalid[p]), .rready(s_rready[p]),
      .b(s_b[p]), .bvalid(s_bvalid[p]), .bready(s_bready[p])
    );

    tmon_target u_target (
      .clk, .target_reset(tgt_rst_req[p]), .bench_reset(target_bench_reset),
      .ar(m_ar[p]), .arvalid(m_arvalid[p]), .arready(m_arready[p]),
      .aw(m_aw[p]), .awvalid(m_awvalid[p]), .awready(m_awready[p]),
      .w(m_w[p]), .wvalid(m_wvalid[p]), .wready(m_wready[p]),
      .r(m_r[p]), .rvalid(m_rvalid[p]), .rready(m_rready[p]),
      .b(m_b[p]), .bvalid(m_bvalid[p]), .bready(m_bready[p])
    );

    tmon_axi_checks u_checks (
      .clk, .rst_n, .port(p),
      .s_arready(s_arready[p]), .s_awready(s_awready[p]), .s_wready(s_wready[p]),
      .s_r(s_r[p]), .s_rvalid(s_rvalid[p]), .s_rready(s_rready[p]),
      .s_b(s_b[p]), .s_bvalid(s_bvalid[p]), .s_bready(s_bready[p]),
      .m_ar(m_ar[p]), .m_arvalid(m_arvalid[p]), .m_arready(m_arready[p]),
      .m_aw(m_aw[p]), .m_awvalid(m_awvalid[p]), .m_awready(m_awready[p]),
      .m_w(m_w[p]), .m_wvalid(m_wvalid[p]), .m_wready(m_wready[p]),
      .m_rready(m_rready[p]), .m_bready(m_bready[p]),
      .fault_severed(fault_severed[p]), .tgt_rst_req(tgt_rst_req[p])
    );
  end

  tmon_ring_ctrl u_ring (
    .ring_clk, .ring_rst_n, .node_id(ring_node_id),
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data
  );

  tmon_tap_drv u_tap (.trst_n, .tck, .tms, .tdi, .tdo);

  // CLOCKS

  real    period_ns = 1.176;
  longint watchdog_cycles = 200000;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3ns;
    forever #5ns ring_clk = !ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // WATCHDOG AND VERDICT

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      tb_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // PROBES
  // Signals inside port 1 give the cycle of reconnection and the cycles in which the request waits at
  // and leaves its input slice. They only place each case in the sweep, and every verdict is taken at
  // the pins.
  logic probe_reconnect;
  logic probe_ar_waiting;
  logic probe_aw_waiting;
  logic probe_ar_take;
  logic probe_aw_take;

  assign probe_reconnect = dut.u_port1.u_fault.reconnect_go;
  assign probe_ar_waiting = dut.u_port1.ar_req_valid;
  assign probe_aw_waiting = dut.u_port1.aw_req_valid;
  assign probe_ar_take = dut.u_port1.ar_take;
  assign probe_aw_take = dut.u_port1.aw_take;

  // SCOREBOARD OF PORT 1

  typedef struct {
    logic [7:0] id;
    logic [7:0] len;
    longint     taken;
    int         beats;
  } request_t;

  request_t reads_open[256][$];
  request_t writes_open[256][$];
  bit       watching = 0;
  longint   reconnect_at = -1;
  longint   slice_left_at = -1;
  bit       raced = 0;
  longint   resever_at = -1;
  longint   w_credit = 0;
  longint   w_orphans[$];
  int       responder_answers = 0;
  int       target_answers = 0;
  longint   reset_rise_at = -1;
  logic     severed_q = 0;
  logic     tgt_rst_q = 0;

  function automatic void clear_scoreboard();
    for (int id = 0; id < 256; id++) begin
      reads_open[id].delete();
      writes_open[id].delete();
    end
    reconnect_at = -1;
    reset_rise_at = -1;
    slice_left_at = -1;
    raced = 0;
    resever_at = -1;
    w_credit = 0;
    w_orphans.delete();
    responder_answers = 0;
    target_answers = 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && watching) begin

      // Sever, reconnection and the slice
      if (tgt_rst_req[PORT] && !tgt_rst_q && reset_rise_at < 0) reset_rise_at = cycle;
      if (probe_reconnect) begin
        reconnect_at = cycle;
        if (probe_ar_waiting || probe_aw_waiting) raced = 1'b1;
      end
      if ((probe_ar_take || probe_aw_take) && slice_left_at < 0) slice_left_at = cycle;
      if (fault_severed[PORT] && !severed_q && reconnect_at >= 0 && resever_at < 0) resever_at = cycle;

      // Requests from the router
      if (s_arvalid[PORT] && s_arready[PORT])
        reads_open[s_ar[PORT].id].push_back('{s_ar[PORT].id, s_ar[PORT].len, cycle, 0});
      if (s_awvalid[PORT] && s_awready[PORT])
        writes_open[s_aw[PORT].id].push_back('{s_aw[PORT].id, s_aw[PORT].len, cycle, 0});

      // Answers to the router, each exactly once
      if (s_rvalid[PORT] && s_rready[PORT]) begin
        if (reads_open[s_r[PORT].id].size() == 0) begin
          tb_error($sformatf("R beat id %02h to the router at cycle %0d with no read of that ID open",
                             s_r[PORT].id, cycle));
        end else begin
          bit last;
          last = reads_open[s_r[PORT].id][0].beats == int'(reads_open[s_r[PORT].id][0].len);
          if (s_r[PORT].last != last)
            tb_error($sformatf("R beat %0d of read id %02h has rlast %0b", reads_open[s_r[PORT].id][0].beats,
                               s_r[PORT].id, s_r[PORT].last));
          reads_open[s_r[PORT].id][0].beats++;
          if (last) begin
            void'(reads_open[s_r[PORT].id].pop_front());
            if (s_r[PORT].resp == RESP_SLVERR && s_r[PORT].data == 64'h0) responder_answers++;
            else target_answers++;
          end
        end
      end
      if (s_bvalid[PORT] && s_bready[PORT]) begin
        if (writes_open[s_b[PORT].id].size() == 0) begin
          tb_error($sformatf("B id %02h to the router at cycle %0d with no write of that ID open", s_b[PORT].id,
                             cycle));
        end else begin
          void'(writes_open[s_b[PORT].id].pop_front());
          if (s_b[PORT].resp == RESP_SLVERR) responder_answers++;
          else target_answers++;
        end
      end

      // W beats at the target against the AW bursts that it has taken
      if (m_awvalid[PORT] && m_awready[PORT]) begin
        w_credit += longint'(m_aw[PORT].len) + 1;
        while (w_credit > 0 && w_orphans.size() > 0) begin
          void'(w_orphans.pop_front());
          w_credit--;
        end
      end
      if (m_wvalid[PORT] && m_wready[PORT]) begin
        if (w_credit > 0) w_credit--;
        else w_orphans.push_back(cycle);
      end
    end
    severed_q = fault_severed[PORT];
    tgt_rst_q = tgt_rst_req[PORT];
  end

  // COMMON STEPS

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_connected(int limit = 400);
    longint deadline;
    deadline = cycle + limit;
    while (tgt_rst_req != 3'b000 && cycle < deadline) @(posedge clk);
    if (tgt_rst_req != 3'b000) tb_error($sformatf("ports not connected %0d cycles after core reset", limit));
    @(posedge clk);
  endtask

  // The resets fall after time zero, so that every asynchronous reset sees its edge
  task automatic bring_up();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #0.1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    link_rst = 1'b1;
    target_bench_reset = 1'b1;
    ring_node_id = 4'h5;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    wait_cycles(12);
    trst_n = 1'b1;
    fork
      u_tap.test_logic_reset();
    join_none
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    link_rst <= 1'b0;
    target_bench_reset <= 1'b0;
    wait_connected();
  endtask

  // Core reset with the router links and the targets, so that every case starts from empty tables
  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    link_rst = 1'b1;
    target_bench_reset = 1'b1;
    wait_cycles(4);
    gen_link[PORT].u_router.clear();
    @(posedge clk);
    rst_n <= 1'b1;
    link_rst <= 1'b0;
    target_bench_reset <= 1'b0;
    wait_connected();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int status;
    u_ring.access(1'b0, addr, 32'h0, data, status);
    if (status != RING_OK) tb_error($sformatf("ring read of %03h: status %0d", addr, status));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    int status;
    u_ring.access(1'b1, addr, data, unused, status);
    if (status != RING_OK) tb_error($sformatf("ring write of %03h: status %0d", addr, status));
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      KIND_AR_UNSTABLE:  return "AR_UNSTABLE";
      KIND_AW_UNSTABLE:  return "AW_UNSTABLE";
      KIND_W_UNSTABLE:   return "W_UNSTABLE";
      KIND_W_LAST:       return "W_LAST";
      KIND_R_UNSTABLE:   return "R_UNSTABLE";
      KIND_R_UNEXPECTED: return "R_UNEXPECTED";
      KIND_R_LAST:       return "R_LAST";
      KIND_B_UNSTABLE:   return "B_UNSTABLE";
      KIND_B_UNEXPECTED: return "B_UNEXPECTED";
      KIND_TIMEOUT_AR:   return "TIMEOUT_AR";
      KIND_TIMEOUT_AW:   return "TIMEOUT_AW";
      KIND_TIMEOUT_W:    return "TIMEOUT_W";
      KIND_TIMEOUT_R:    return "TIMEOUT_R";
      KIND_TIMEOUT_B:    return "TIMEOUT_B";
      KIND_FORCED:       return "FORCED";
      default:           return $sformatf("%0h", kind);
    endcase
  endfunction

  // RACE CASE
  // The port is forced off with its tables empty and RECONNECT is written during the target reset, so
  // the port reconnects in the cycle that the reset ends. The request is issued at offset from that cycle.

  int hits[2] = '{0, 0};

  task automatic race_case(bit write, int offset);
    string       what;
    string       place;
    ax_t         request;
    longint      rise;
    longint      asked;
    longint      deadline;
    logic [31:0] info;

    what = write ? "write" : "read";
    restart();
    clear_scoreboard();
    reg_write(port_reg(PORT, REG_TGT_RST_LEN), 32'(RESET_LEN));
    watching = 1'b1;

    // Sever and ask
    reg_write(port_reg(PORT, REG_CTRL), 32'h2);
    wait_cycles(8);
    rise = reset_rise_at;
    if (rise < 0 || !fault_severed[PORT]) begin
      tb_error($sformatf("%s at offset %0d: port %0d not severed by FORCE_SEVER", what, offset, PORT));
      watching = 1'b0;
      return;
    end
    reg_write(port_reg(PORT, REG_CTRL), 32'h1);
    asked = cycle;

    // Issue
    request = make_ax(8'(write ? 8'h90 + offset + WINDOW : 8'h50 + offset + WINDOW), rnd_addr(), 8'h1);
    if (asked >= rise + RESET_LEN + ISSUE_LEAD + offset - 10) begin
      tb_error($sformatf("%s at offset %0d: RECONNECT written at cycle %0d, too late for the issue", what, offset,
                         asked));
      watching = 1'b0;
      return;
    end
    while (cycle < rise + RESET_LEN + ISSUE_LEAD + offset) @(posedge clk);
    @(negedge clk);
    if (write) gen_link[PORT].u_router.push_write(request);
    else gen_link[PORT].u_router.push_read(request);

    // Answers and severs
    deadline = cycle + 2 * RESET_LEN;
    while (cycle < deadline && (reconnect_at < 0 || fault_severed[PORT])) @(posedge clk);
    if (reconnect_at < 0 || fault_severed[PORT]) begin
      tb_error($sformatf("%s at offset %0d: port %0d not reconnected by cycle %0d", what, offset, PORT, cycle));
      watching = 1'b0;
      return;
    end
    deadline = reconnect_at + WATCH;
    while (cycle < deadline) @(posedge clk);
    watching = 1'b0;

    // Verdict
    if (raced) begin
      hits[write]++;
      place = $sformatf("was at the output of its input slice in the reconnection cycle %0d and left it at cycle %0d",
                        reconnect_at, slice_left_at);
    end else begin
      place = $sformatf("left its input slice at cycle %0d, and the port reconnected at cycle %0d", slice_left_at,
                        reconnect_at);
    end
    tb_note($sformatf("offset %0d, %s id %02h %s. Target answers %0d, responder answers %0d.", offset, what,
                      request.id, place, target_answers, responder_answers));
    for (int id = 0; id < 256; id++) begin
      foreach (reads_open[id][i])
        tb_error($sformatf("read id %02h taken from the router at cycle %0d never answered. It %s.", id,
                           reads_open[id][i].taken, place));
      foreach (writes_open[id][i])
        tb_error($sformatf("write id %02h taken from the router at cycle %0d never answered. It %s.", id,
                           writes_open[id][i].taken, place));
    end
    foreach (w_orphans[i])
      tb_error($sformatf("W beat taken by the target at cycle %0d without its AW. Write id %02h %s.", w_orphans[i],
                         request.id, place));
    if (resever_at >= 0) begin
      reg_read(port_reg(PORT, REG_FAULT_INFO), info);
      tb_error($sformatf("port %0d severed again at cycle %0d with kind %s, %0d cycles after reconnection. %s id %02h %s.",
                         PORT, resever_at, kind_name(int'(info[27:24])), resever_at - reconnect_at,
                         write ? "Write" : "Read", request.id, place));
    end
  endtask

  // RUN

  initial begin
    int seed;
    test_name = "reconnect_race";
    error_limit = 200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_seed(seed);
    bring_up();
    for (int write = 0; write < 2; write++)
      for (int offset = -WINDOW; offset <= WINDOW; offset++) race_case(1'(write), offset);
    if (hits[0] == 0) tb_error("the sweep missed the race: no read was at its slice output in the reconnection cycle");
    if (hits[1] == 0) tb_error("the sweep missed the race: no write was at its slice output in the reconnection cycle");
    finish_run();
  end

endmodule
