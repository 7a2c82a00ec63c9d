// One monitored AXI4 link: slices, tables, wheels, checks and sever.
module tmon_port
  import tmon_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  port_cfg_t    cfg,

  // router side
  input  logic [7:0]   s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic [3:0]   s_axi_arregion,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic [3:0]   s_axi_awregion,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [63:0]  s_axi_wdata,
  input  logic [7:0]   s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [7:0]   s_axi_rid,
  output logic [63:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // target side
  output logic [7:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic [3:0]   m_axi_arregion,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [7:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic [3:0]   m_axi_awregion,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_wdata,
  output logic [7:0]   m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [7:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [7:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // registers
  input  logic         reconnect_req,
  output logic         reconnected,
  input  logic         force_sever,
  output port_status_t status,
  output fault_rec_t   fault,
  output logic         fault_new,
  output logic         severed,
  output logic         tgt_rst_req,

  // memory BIST
  input  logic         bist_hold,
  output logic         ports_empty,
  input  logic [BIST_STEP_WIDTH-1:0] bist_step,
  output logic [3:0]   bist_fail,
  output logic [3:0]   bist_fail_first,
  output logic [23:0]  bist_fail_addr
);

  // PAYLOADS
  // Request fields from the top: id 76:69, addr 68:29, len 28:21, size 20:18, burst 17:16.
  logic [AX_WIDTH-1:0] s_ar;
  logic [AX_WIDTH-1:0] s_aw;
  logic [W_WIDTH-1:0]  s_w;
  logic [R_WIDTH-1:0]  m_r;
  logic [B_WIDTH-1:0]  m_b;

  assign s_ar = {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock,
                 s_axi_arcache, s_axi_arprot, s_axi_arqos, s_axi_arregion};
  assign s_aw = {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock,
                 s_axi_awcache, s_axi_awprot, s_axi_awqos, s_axi_awregion};
  assign s_w = {s_axi_wdata, s_axi_wstrb, s_axi_wlast};
  assign m_r = {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast};
  assign m_b = {m_axi_bid, m_axi_bresp};

  // PORT STATE
  logic       severed_q;
  logic       linked;
  logic [7:0] cut;
  logic       r_active;
  logic       b_active;

  // BIST PIPELINE AND REQUEST GATE
  // The request readies stay low until the port has linked after reset and while memory
  // BIST holds new requests.
  logic [BIST_STEP_WIDTH-1:0] bist_step_q;
  logic                       bist_hold_q;
  logic                       request_open_q;
  logic                       request_hold;
  logic                       reconnecting;
  logic                       rd_empty;
  logic                       wr_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_step_q <= '0;
      bist_hold_q <= 1'b0;
      request_open_q <= 1'b0;
      ports_empty <= 1'b0;
    end else begin
      bist_step_q <= bist_step;
      bist_hold_q <= bist_hold;
      request_open_q <= linked & ~request_hold;
      ports_empty <= rd_empty & wr_empty;
    end
  end

  // The gate also holds in the cycle in which a severed port reconnects. A request
  // taken then would be allocated as on the severed port but never answered.
  assign request_hold = bist_hold_q | reconnecting;

  // While a fault record waits for its entry's table word, that table allocates
  // nothing, so the entry cannot be freed and taken by another request before the read.
  logic rd_record_hold;
  logic wr_record_hold;

  // TABLE SIGNALS
  logic        rd_req_room;
  logic [5:0]  rd_req_entry;
  logic        rd_rsp_ok;
  logic        rd_rsp_unexpected;
  logic        rd_rsp_last_error;
  logic [5:0]  rd_rsp_entry;
  logic        rd_rsp_live;
  logic        rd_err_valid;
  logic [7:0]  rd_err_id;
  logic        rd_err_last;
  logic        rd_retire;
  logic [5:0]  rd_retire_entry;
  logic [6:0]  rd_open;
  logic        rd_addr_req;
  logic        rd_addr_valid;
  logic [47:0] rd_addr_data;
  logic [5:0]  addr_entry;

  logic        wr_req_room;
  logic [5:0]  wr_req_entry;
  logic        wr_w_burst;
  logic [5:0]  wr_w_entry;
  logic [7:0]  wr_w_len;
  logic        wr_w_last_error;
  logic        wr_rsp_ok;
  logic        wr_rsp_unexpected;
  logic        wr_rsp_last_error;
  logic        wr_err_valid;
  logic [7:0]  wr_err_id;
  logic        wr_retire;
  logic [5:0]  wr_retire_entry;
  logic [6:0]  wr_open;
  logic        wr_addr_req;
  logic        wr_addr_valid;
  logic [47:0] wr_addr_data;

  // FRONT END FLAGS
  logic       ar_unstable;
  logic       aw_unstable;
  logic       w_unstable;
  logic       r_unstable;
  logic [7:0] r_unstable_id;
  logic       b_unstable;
  logic [7:0] b_unstable_id;
  logic       ar_timeout;
  logic [7:0] ar_timeout_id;
  logic [5:0] ar_timeout_entry;
  logic       aw_timeout;
  logic [7:0] aw_timeout_id;
  logic [5:0] aw_timeout_entry;
  logic       w_timeout;
  logic [5:0] w_timeout_entry;

  // AR CHANNEL
  logic                  ar_in_ready;
  logic                  ar_req_valid;
  logic [AX_WIDTH-1:0]   ar_req;
  logic                  ar_take;
  logic                  ar_out_ready;
  logic                  ar_out_valid;
  logic [AX_WIDTH+5:0]   ar_out;
  logic [AX_WIDTH-1:0]   m_ar;

  assign s_axi_arready = ar_in_ready & request_open_q;

  tmon_axi_slice #(.WIDTH(AX_WIDTH)) u_ar_slice_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (s_axi_arvalid & request_open_q),
    .in_ready (ar_in_ready),
    .in_data  (s_ar),
    .out_valid(ar_req_valid),
    .out_ready(ar_take),
    .out_data (ar_req)
  );

  // A severed port allocates the request and drops it, so the responder answers it.
  assign ar_take = ar_req_valid & rd_req_room & (ar_out_ready | severed_q) & ~request_hold & ~rd_record_hold & linked;

  tmon_axi_slice #(.WIDTH(AX_WIDTH + 6)) u_ar_slice_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (ar_take & ~severed_q),
    .in_ready (ar_out_ready),
    .in_data  ({rd_req_entry, ar_req}),
    .out_valid(ar_out_valid),
    .out_ready(m_axi_arready | cut[0]),
    .out_data (ar_out)
  );

  assign m_axi_arvalid = ar_out_valid & ~cut[0];
  assign m_ar = ar_out[AX_WIDTH-1:0] & {AX_WIDTH{~cut[0]}};
  assign {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
          m_axi_arcache, m_axi_arprot, m_axi_arqos, m_axi_arregion} = m_ar;

  // AW CHANNEL
  logic                  aw_in_ready;
  logic                  aw_req_valid;
  logic [AX_WIDTH-1:0]   aw_req;
  logic                  aw_take;
  logic                  aw_out_ready;
  logic                  aw_out_valid;
  logic [AX_WIDTH+5:0]   aw_out;
  logic [AX_WIDTH-1:0]   m_aw;

  assign s_axi_awready = aw_in_ready & request_open_q;

  tmon_axi_slice #(.WIDTH(AX_WIDTH)) u_aw_slice_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (s_axi_awvalid & request_open_q),
    .in_ready (aw_in_ready),
    .in_data  (s_aw),
    .out_valid(aw_req_valid),
    .out_ready(aw_take),
    .out_data (aw_req)
  );

  assign aw_take = aw_req_valid & wr_req_room & (aw_out_ready | severed_q) & ~request_hold & ~wr_record_hold & linked;

  tmon_axi_slice #(.WIDTH(AX_WIDTH + 6)) u_aw_slice_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (aw_take & ~severed_q),
    .in_ready (aw_out_ready),
    .in_data  ({wr_req_entry, aw_req}),
    .out_valid(aw_out_valid),
    .out_ready(m_axi_awready | cut[1]),
    .out_data (aw_out)
  );

  assign m_axi_awvalid = aw_out_valid & ~cut[1];
  assign m_aw = aw_out[AX_WIDTH-1:0] & {AX_WIDTH{~cut[1]}};
  assign {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
          m_axi_awcache, m_axi_awprot, m_axi_awqos, m_axi_awregion} = m_aw;

  // W CREDIT
  // W beats are taken from the router only against AW bursts that hold a table entry,
  // so that every beat finds its burst when it is checked. The allocation is registered
  // first, so the pin path is a short compare. While a fault record waits for the write
  // table's read port, no W beat is taken, so the record's read is not held off for long.
  logic        aw_alloc_q;
  logic [7:0]  aw_alloc_len_q;
  logic [15:0] w_credit_q;
  logic [15:0] w_credit_sum;
  logic [15:0] w_credit_less;
  logic        w_accepted;
  logic        w_allow_q;
  logic        wr_addr_busy;

  assign w_credit_sum = w_credit_q + (aw_alloc_q ? {8'd0, aw_alloc_len_q} + 16'd1 : 16'd0);
  assign w_credit_less = w_credit_sum - 16'd1;
  assign w_accepted = s_axi_wvalid & s_axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_alloc_q <= 1'b0;
      aw_alloc_len_q <= '0;
      w_credit_q <= '0;
      w_allow_q <= 1'b0;
    end else begin
      aw_alloc_q <= aw_take;
      aw_alloc_len_q <= aw_req[28:21];
      w_credit_q <= w_accepted ? w_credit_less : w_credit_sum;
      w_allow_q <= linked & ~wr_addr_busy & ((w_credit_sum > 16'd1) | ((w_credit_sum == 16'd1) & ~w_accepted));
    end
  end

  // W CHANNEL
  // Stage 1 holds each beat for exactly the cycle after it crossed the router pins.
  // It checks wlast against the oldest burst in AW order and counts the beat there,
  // then the beat goes on to the target queue or, once the port has failed, is dropped.
  logic                 w_room;
  logic                 w_arrive;
  logic                 w_s1_valid;
  logic [W_WIDTH-1:0]   w_s1;
  logic                 w_take;
  logic                 w_push;
  logic                 w_fail_q;
  logic                 w_out_valid;
  logic [W_WIDTH+13:0]  w_out;
  logic [W_WIDTH-1:0]   m_w;
  logic [5:0]           w_out_entry;
  logic [7:0]           w_out_len;

  assign s_axi_wready = w_room & w_allow_q;
  assign w_arrive = s_axi_wvalid & s_axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_s1_valid <= 1'b0;
    end else begin
      w_s1_valid <= w_arrive;
    end
  end

  // Payload flops carry no reset: nothing reads them while their valid is low.
  always_ff @(posedge clk) begin
    w_s1 <= s_w;
  end

  // Every beat is counted on its burst, so a router that broke the wlast rule still
  // ends its bursts by length.
  assign w_take = w_s1_valid & wr_w_burst;
  assign w_push = w_take & ~severed_q & ~wr_w_last_error & ~w_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_fail_q <= 1'b0;
    end else begin
      w_fail_q <= ~severed_q & (w_fail_q | (w_take & wr_w_last_error));
    end
  end

  tmon_beat_queue #(.WIDTH(W_WIDTH + 14)) u_w_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .arrive     (w_arrive),
    .stage_valid(w_s1_valid),
    .room       (w_room),
    .push       (w_push),
    .push_data  ({wr_w_len, wr_w_entry, w_s1}),
    .out_valid  (w_out_valid),
    .out_ready  (m_axi_wready | cut[3]),
    .out_data   (w_out)
  );

  assign w_out_len = w_out[W_WIDTH+13 -: 8];
  assign w_out_entry = w_out[W_WIDTH+5 -: 6];
  assign m_axi_wvalid = w_out_valid & ~cut[3];
  assign m_w[W_WIDTH-1:W_WIDTH-32] = w_out[W_WIDTH-1:W_WIDTH-32] & {32{~cut[2]}};
  assign m_w[W_WIDTH-33:0] = w_out[W_WIDTH-33:0] & {(W_WIDTH-32){~cut[3]}};
  assign {m_axi_wdata, m_axi_wstrb, m_axi_wlast} = m_w;

  // TARGET ACCEPTANCE
  // Registered here and applied to the tables a cycle later, so that a response is
  // judged against the requests accepted before the cycle in which it crossed the pins.
  // A write counts as accepted once the target has taken both its AW and its last W
  // beat, in either order. Both go in AW order, so a signed count of AWs taken ahead
  // of completed W bursts tells which of the two completes a write.
  logic       rd_issue_q;
  logic [5:0] rd_issue_entry_q;
  logic [8:0] rd_issue_units_q;
  logic       wr_issue_q;
  logic [5:0] wr_issue_entry_q;
  logic       aw_taken;
  logic       w_done;
  logic [7:0] aw_lead_q;          // AWs taken by the target less W bursts it completed
  logic       aw_lead_pos;
  logic       aw_lead_zero;
  logic       wr_issue_by_w;
  logic       wr_issue_by_aw;

  assign aw_taken = m_axi_awvalid & m_axi_awready;
  assign w_done = m_axi_wvalid & m_axi_wready & m_axi_wlast;
  assign aw_lead_pos = ~aw_lead_q[7] & (aw_lead_q != 8'd0);
  assign aw_lead_zero = aw_lead_q == 8'd0;
  assign wr_issue_by_w = w_done & (aw_lead_pos | (aw_lead_zero & aw_taken));
  assign wr_issue_by_aw = aw_taken & aw_lead_q[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_issue_q <= 1'b0;
      rd_issue_entry_q <= '0;
      rd_issue_units_q <= '0;
      wr_issue_q <= 1'b0;
      wr_issue_entry_q <= '0;
      aw_lead_q <= '0;
    end else begin
      rd_issue_q <= m_axi_arvalid & m_axi_arready;
      rd_issue_entry_q <= ar_out[AX_WIDTH+5 -: 6];
      rd_issue_units_q <= {1'b0, ar_out[28:21]} + 9'd1;
      wr_issue_q <= wr_issue_by_w | wr_issue_by_aw;
      wr_issue_entry_q <= wr_issue_by_w ? w_out_entry : aw_out[AX_WIDTH+5 -: 6];
      // The cut empties both slices towards nobody, so the count starts again at zero.
      aw_lead_q <= cut[1] ? 8'd0 : aw_lead_q + 8'(aw_taken) - 8'(w_done);
    end
  end

  // RESPONDER BEATS
  logic       err_r_valid;
  logic [7:0] err_r_id;
  logic       err_r_last;
  logic       err_b_valid;
  logic [7:0] err_b_id;

  // R CHANNEL
  // Stage 1 holds each beat for exactly the cycle after it crossed the target pins,
  // where it is checked against the read table, counted and passed to the queue. A
  // beat that fails any check, its stability check included, stops the channel, and
  // every later beat from the target is dropped until the cut.
  logic                r_room;
  logic                r_arrive;
  logic                r_s1_valid;
  logic [R_WIDTH-1:0]  r_s1;
  logic                r_s1_pins_q;   // stage 1 was loaded from the target pins
  logic                r_s1_unstable;
  logic                r_take;
  logic                r_fails;
  logic                r_fail_q;

  // TARGET-SIDE READIES IN RESET
  // The cut replicas are high in reset, so the R and B readies are gated by flops of
  // their own that are low from the first clock edge of a core reset until the core
  // leaves it, and no response is taken while the tables are in reset. Each flop has
  // its own process marked keep, so that the equal flops stay apart by their slices.
  logic [1:0] rsp_open_q;         // 0: R, 1: B

  for (genvar i = 0; i < 2; i++) begin : g_rsp_open
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_open_q[i] <= 1'b0;
      end else begin
        rsp_open_q[i] <= 1'b1;
      end
    end
  end

  assign m_axi_rready = (r_room | cut[4]) & rsp_open_q[0];
  assign r_arrive = cut[4] ? err_r_valid : m_axi_rvalid & r_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_s1_valid <= 1'b0;
      r_s1_pins_q <= 1'b0;
    end else begin
      r_s1_valid <= r_arrive;
      r_s1_pins_q <= ~cut[4];
    end
  end

  always_ff @(posedge clk) begin
    r_s1 <= cut[5] ? {err_r_id, 64'd0, tmon_pkg::RESP_SLVERR, err_r_last} : m_r;
  end

  // The stability result of a beat taken at the pins arrives with it in stage 1.
  assign r_s1_unstable = r_unstable & r_s1_pins_q;
  assign r_fails = (r_s1_valid & (rd_rsp_unexpected | rd_rsp_last_error)) | r_s1_unstable;
  assign r_take = r_s1_valid & rd_rsp_ok & ~r_fail_q & ~r_s1_unstable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_fail_q <= 1'b0;
    end else begin
      r_fail_q <= (r_fail_q & ~(cut[4] & ~r_s1_valid)) | r_fails;
    end
  end

  tmon_beat_queue #(.WIDTH(R_WIDTH)) u_r_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .arrive     (r_arrive),
    .stage_valid(r_s1_valid),
    .room       (r_room),
    .push       (r_take),
    .push_data  (r_s1),
    .out_valid  (s_axi_rvalid),
    .out_ready  (s_axi_rready),
    .out_data   ({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast})
  );

  // B CHANNEL
  logic                b_room;
  logic                b_arrive;
  logic                b_s1_valid;
  logic [B_WIDTH-1:0]  b_s1;
  logic                b_s1_pins_q;
  logic                b_s1_unstable;
  logic                b_take;
  logic                b_fails;
  logic                b_fail_q;

  assign m_axi_bready = (b_room | cut[6]) & rsp_open_q[1];
  assign b_arrive = cut[6] ? err_b_valid : m_axi_bvalid & b_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_s1_valid <= 1'b0;
      b_s1_pins_q <= 1'b0;
    end else begin
      b_s1_valid <= b_arrive;
      b_s1_pins_q <= ~cut[6];
    end
  end

  always_ff @(posedge clk) begin
    b_s1 <= cut[6] ? {err_b_id, tmon_pkg::RESP_SLVERR} : m_b;
  end

  assign b_s1_unstable = b_unstable & b_s1_pins_q;
  assign b_fails = (b_s1_valid & (wr_rsp_unexpected | wr_rsp_last_error)) | b_s1_unstable;
  assign b_take = b_s1_valid & wr_rsp_ok & ~b_fail_q & ~b_s1_unstable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_fail_q <= 1'b0;
    end else begin
      b_fail_q <= (b_fail_q & ~(cut[6] & ~b_s1_valid)) | b_fails;
    end
  end

  tmon_beat_queue #(.WIDTH(B_WIDTH)) u_b_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .arrive     (b_arrive),
    .stage_valid(b_s1_valid),
    .room       (b_room),
    .push       (b_take),
    .push_data  (b_s1),
    .out_valid  (s_axi_bvalid),
    .out_ready  (s_axi_bready),
    .out_data   ({s_axi_bid, s_axi_bresp})
  );

  // READ TABLE
  logic [15:0] unused_rd_w;
  logic unused_rd_addr_busy;
  logic rd_bist_fail;
  logic rd_bist_fail_first;
  logic [5:0] rd_bist_fail_addr;

  tmon_ot_table #(.WRITE(1'b0), .ENTRIES(ENTRIES)) u_rd_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .req_valid      (ar_req_valid),
    .req_id         (ar_req[76:69]),
    .req_addr       (ar_req[68:29]),
    .req_len        (ar_req[28:21]),
    .req_size       (ar_req[20:18]),
    .req_burst      (ar_req[17:16]),
    .req_room       (rd_req_room),
    .req_entry      (rd_req_entry),
    .req_take       (ar_take),
    .issue          (rd_issue_q),
    .issue_entry    (rd_issue_entry_q),
    .w_valid        (1'b0),
    .w_last         (1'b0),
    .w_burst        (unused_rd_w[0]),
    .w_entry        (unused_rd_w[6:1]),
    .w_len          (unused_rd_w[14:7]),
    .w_last_error   (unused_rd_w[15]),
    .w_take         (1'b0),
    .rsp_valid      (r_s1_valid),
    .rsp_id         (r_s1[R_WIDTH-1 -: 8]),
    .rsp_last       (r_s1[0]),
    .rsp_ok         (rd_rsp_ok),
    .rsp_unexpected (rd_rsp_unexpected),
    .rsp_last_error (rd_rsp_last_error),
    .rsp_entry      (rd_rsp_entry),
    .rsp_live       (rd_rsp_live),
    .rsp_take       (r_take),
    .severed        (r_active),
    .err_valid      (rd_err_valid),
    .err_id         (rd_err_id),
    .err_last       (rd_err_last),
    .retire         (rd_retire),
    .retire_entry   (rd_retire_entry),
    .empty          (rd_empty),
    .open_count     (rd_open),
    .addr_req       (rd_addr_req),
    .addr_entry     (addr_entry),
    .addr_valid     (rd_addr_valid),
    .addr_data      (rd_addr_data),
    .addr_busy      (unused_rd_addr_busy),
    .bist_step      (bist_step_q),
    .bist_fail      (rd_bist_fail),
    .bist_fail_first(rd_bist_fail_first),
    .bist_fail_addr (rd_bist_fail_addr)
  );

  // WRITE TABLE
  logic [5:0] wr_rsp_entry;
  logic       wr_rsp_live;
  logic unused_wr_err_last;
  logic wr_bist_fail;
  logic wr_bist_fail_first;
  logic [5:0] wr_bist_fail_addr;

  tmon_ot_table #(.WRITE(1'b1), .ENTRIES(ENTRIES)) u_wr_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .req_valid      (aw_req_valid),
    .req_id         (aw_req[76:69]),
    .req_addr       (aw_req[68:29]),
    .req_len        (aw_req[28:21]),
    .req_size       (aw_req[20:18]),
    .req_burst      (aw_req[17:16]),
    .req_room       (wr_req_room),
    .req_entry      (wr_req_entry),
    .req_take       (aw_take),
    .issue          (wr_issue_q),
    .issue_entry    (wr_issue_entry_q),
    .w_valid        (w_s1_valid),
    .w_last         (w_s1[0]),
    .w_burst        (wr_w_burst),
    .w_entry        (wr_w_entry),
    .w_len          (wr_w_len),
    .w_last_error   (wr_w_last_error),
    .w_take         (w_take),
    .rsp_valid      (b_s1_valid),
    .rsp_id         (b_s1[B_WIDTH-1 -: 8]),
    .rsp_last       (1'b1),
    .rsp_ok         (wr_rsp_ok),
    .rsp_unexpected (wr_rsp_unexpected),
    .rsp_last_error (wr_rsp_last_error),
    .rsp_entry      (wr_rsp_entry),
    .rsp_live       (wr_rsp_live),
    .rsp_take       (b_take),
    .severed        (b_active),
    .err_valid      (wr_err_valid),
    .err_id         (wr_err_id),
    .err_last       (unused_wr_err_last),
    .retire         (wr_retire),
    .retire_entry   (wr_retire_entry),
    .empty          (wr_empty),
    .open_count     (wr_open),
    .addr_req       (wr_addr_req),
    .addr_entry     (addr_entry),
    .addr_valid     (wr_addr_valid),
    .addr_data      (wr_addr_data),
    .addr_busy      (wr_addr_busy),
    .bist_step      (bist_step_q),
    .bist_fail      (wr_bist_fail),
    .bist_fail_first(wr_bist_fail_first),
    .bist_fail_addr (wr_bist_fail_addr)
  );

  // PRESCALERS
  // A cycle in which the router holds a response is not counted by that table's wheel.
  logic r_held_q;
  logic b_held_q;
  logic rd_tick;
  logic wr_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_held_q <= 1'b0;
      b_held_q <= 1'b0;
    end else begin
      r_held_q <= s_axi_rvalid & ~s_axi_rready;
      b_held_q <= s_axi_bvalid & ~s_axi_bready;
    end
  end

  tmon_prescaler u_rd_prescaler (
    .clk  (clk),
    .rst_n(rst_n),
    .shift(cfg.prescale),
    .stop (r_held_q),
    .tick (rd_tick)
  );

  tmon_prescaler u_wr_prescaler (
    .clk  (clk),
    .rst_n(rst_n),
    .shift(cfg.prescale),
    .stop (b_held_q),
    .tick (wr_tick)
  );

  // TIMER WHEELS
  logic       rd_expire;
  logic [5:0] rd_expire_entry;
  logic       wr_expire;
  logic [5:0] wr_expire_entry;
  logic       rd_wheel_bist_fail;
  logic       rd_wheel_bist_fail_first;
  logic [5:0] rd_wheel_bist_fail_addr;
  logic       wr_wheel_bist_fail;
  logic       wr_wheel_bist_fail_first;
  logic [5:0] wr_wheel_bist_fail_addr;

  tmon_timer_wheel #(.ENTRIES(ENTRIES)) u_rd_wheel (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tick           (rd_tick),
    .base           (cfg.base_r),
    .per            (cfg.beat_r),
    .issue          (rd_issue_q),
    .issue_entry    (rd_issue_entry_q),
    .issue_units    (rd_issue_units_q),
    .done           (r_take),
    .retire         (rd_retire),
    .retire_entry   (rd_retire_entry),
    .expire         (rd_expire),
    .expire_entry   (rd_expire_entry),
    .bist_step      (bist_step_q),
    .bist_fail      (rd_wheel_bist_fail),
    .bist_fail_first(rd_wheel_bist_fail_first),
    .bist_fail_addr (rd_wheel_bist_fail_addr)
  );

  tmon_timer_wheel #(.ENTRIES(ENTRIES)) u_wr_wheel (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .tick           (wr_tick),
    .base           (cfg.base_b),
    .per            (cfg.resp_b),
    .issue          (wr_issue_q),
    .issue_entry    (wr_issue_entry_q),
    .issue_units    (9'd1),
    .done           (b_take),
    .retire         (wr_retire),
    .retire_entry   (wr_retire_entry),
    .expire         (wr_expire),
    .expire_entry   (wr_expire_entry),
    .bist_step      (bist_step_q),
    .bist_fail      (wr_wheel_bist_fail),
    .bist_fail_first(wr_wheel_bist_fail_first),
    .bist_fail_addr (wr_wheel_bist_fail_addr)
  );

  // BIST RESULTS
  // Macro order within the port: read table, read wheel, write table, write wheel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
      bist_fail_first <= '0;
      bist_fail_addr <= '0;
    end else begin
      bist_fail <= {wr_wheel_bist_fail, wr_bist_fail, rd_wheel_bist_fail, rd_bist_fail};
      bist_fail_first <= {wr_wheel_bist_fail_first, wr_bist_fail_first, rd_wheel_bist_fail_first, rd_bist_fail_first};
      bist_fail_addr <= {wr_wheel_bist_fail_addr, wr_bist_fail_addr, rd_wheel_bist_fail_addr, rd_bist_fail_addr};
    end
  end

  // FRONT END
  tmon_frontend u_frontend (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (cut[7]),
    .ar_wait         (cfg.ar_wait),
    .aw_wait         (cfg.aw_wait),
    .base_w          (cfg.base_w),
    .beat_w          (cfg.beat_w),
    .s_arvalid       (s_axi_arvalid),
    .s_arready       (s_axi_arready),
    .s_ar            (s_ar),
    .s_awvalid       (s_axi_awvalid),
    .s_awready       (s_axi_awready),
    .s_aw            (s_aw),
    .s_wvalid        (s_axi_wvalid),
    .s_wready        (s_axi_wready),
    .s_w             (s_w),
    .s_rvalid        (s_axi_rvalid),
    .s_rready        (s_axi_rready),
    .s_bvalid        (s_axi_bvalid),
    .s_bready        (s_axi_bready),
    .m_arvalid       (m_axi_arvalid),
    .m_arready       (m_axi_arready),
    .m_arid          (m_axi_arid),
    .m_ar_entry      (ar_out[AX_WIDTH+5 -: 6]),
    .m_awvalid       (m_axi_awvalid),
    .m_awready       (m_axi_awready),
    .m_awid          (m_axi_awid),
    .m_aw_entry      (aw_out[AX_WIDTH+5 -: 6]),
    .m_wvalid        (m_axi_wvalid),
    .m_wready        (m_axi_wready),
    .m_wlast         (m_axi_wlast),
    .m_w_ahead       (aw_lead_q[7]),
    .m_w_entry       (w_out_entry),
    .m_w_len         (w_out_len),
    .m_rvalid        (m_axi_rvalid),
    .m_rready        (m_axi_rready),
    .m_r             (m_r),
    .m_bvalid        (m_axi_bvalid),
    .m_bready        (m_axi_bready),
    .m_b             (m_b),
    .ar_unstable     (ar_unstable),
    .aw_unstable     (aw_unstable),
    .w_unstable      (w_unstable),
    .r_unstable      (r_unstable),
    .r_unstable_id   (r_unstable_id),
    .b_unstable      (b_unstable),
    .b_unstable_id   (b_unstable_id),
    .ar_timeout      (ar_timeout),
    .ar_timeout_id   (ar_timeout_id),
    .ar_timeout_entry(ar_timeout_entry),
    .aw_timeout      (aw_timeout),
    .aw_timeout_id   (aw_timeout_id),
    .aw_timeout_entry(aw_timeout_entry),
    .w_timeout       (w_timeout),
    .w_timeout_entry (w_timeout_entry)
  );

  // RESPONSE AND W CHECK FLAGS
  logic       w_last_flag_q;
  logic [5:0] w_last_entry_q;
  logic       r_unexpected_flag_q;
  logic       r_last_flag_q;
  logic [7:0] r_flag_id_q;
  logic [5:0] r_flag_entry_q;
  logic       r_flag_live_q;
  logic       b_unexpected_flag_q;
  logic [7:0] b_flag_id_q;
  logic [5:0] b_flag_entry_q;
  logic       b_flag_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_last_flag_q <= 1'b0;
      w_last_entry_q <= '0;
      r_unexpected_flag_q <= 1'b0;
      r_last_flag_q <= 1'b0;
      r_flag_id_q <= '0;
      r_flag_entry_q <= '0;
      r_flag_live_q <= 1'b0;
      b_unexpected_flag_q <= 1'b0;
      b_flag_id_q <= '0;
      b_flag_entry_q <= '0;
      b_flag_live_q <= 1'b0;
    end else begin
      w_last_flag_q <= w_take & wr_w_last_error;
      w_last_entry_q <= wr_w_entry;
      r_unexpected_flag_q <= r_s1_valid & rd_rsp_unexpected;
      r_last_flag_q <= r_s1_valid & rd_rsp_last_error;
      r_flag_id_q <= r_s1[R_WIDTH-1 -: 8];
      r_flag_entry_q <= rd_rsp_entry;
      r_flag_live_q <= rd_rsp_live;
      b_unexpected_flag_q <= b_s1_valid & wr_rsp_unexpected;
      b_flag_id_q <= b_s1[B_WIDTH-1 -: 8];
      b_flag_entry_q <= wr_rsp_entry;
      b_flag_live_q <= wr_rsp_live;
    end
  end

  // FAULT CONTROL
  logic [15:1]      flag;
  logic [15:1][7:0] flag_id;
  logic [15:1][5:0] flag_entry;
  logic [15:1]      flag_entry_valid;

  always_comb begin
    flag = '0;
    flag_id = '0;
    flag_entry = '0;
    flag_entry_valid = '0;

    flag[KIND_AR_UNSTABLE] = ar_unstable;
    flag[KIND_AW_UNSTABLE] = aw_unstable;
    flag[KIND_W_UNSTABLE] = w_unstable;

    flag[KIND_W_LAST] = w_last_flag_q;
    flag_entry[KIND_W_LAST] = w_last_entry_q;
    flag_entry_valid[KIND_W_LAST] = 1'b1;

    flag[KIND_R_UNSTABLE] = r_unstable;
    flag_id[KIND_R_UNSTABLE] = r_unstable_id;

    flag[KIND_R_UNEXPECTED] = r_unexpected_flag_q;
    flag_id[KIND_R_UNEXPECTED] = r_flag_id_q;
    flag_entry[KIND_R_UNEXPECTED] = r_flag_entry_q;
    flag_entry_valid[KIND_R_UNEXPECTED] = r_flag_live_q;

    flag[KIND_R_LAST] = r_last_flag_q;
    flag_id[KIND_R_LAST] = r_flag_id_q;
    flag_entry[KIND_R_LAST] = r_flag_entry_q;
    flag_entry_valid[KIND_R_LAST] = 1'b1;

    flag[KIND_B_UNSTABLE] = b_unstable;
    flag_id[KIND_B_UNSTABLE] = b_unstable_id;

    flag[KIND_B_UNEXPECTED] = b_unexpected_flag_q;
    flag_id[KIND_B_UNEXPECTED] = b_flag_id_q;
    flag_entry[KIND_B_UNEXPECTED] = b_flag_entry_q;
    flag_entry_valid[KIND_B_UNEXPECTED] = b_flag_live_q;

    flag[KIND_TIMEOUT_AR] = ar_timeout;
    flag_id[KIND_TIMEOUT_AR] = ar_timeout_id;
    flag_entry[KIND_TIMEOUT_AR] = ar_timeout_entry;
    flag_entry_valid[KIND_TIMEOUT_AR] = 1'b1;

    flag[KIND_TIMEOUT_AW] = aw_timeout;
    flag_id[KIND_TIMEOUT_AW] = aw_timeout_id;
    flag_entry[KIND_TIMEOUT_AW] = aw_timeout_entry;
    flag_entry_valid[KIND_TIMEOUT_AW] = 1'b1;

    flag[KIND_TIMEOUT_W] = w_timeout;
    flag_entry[KIND_TIMEOUT_W] = w_timeout_entry;
    flag_entry_valid[KIND_TIMEOUT_W] = 1'b1;

    flag[KIND_TIMEOUT_R] = rd_expire;
    flag_entry[KIND_TIMEOUT_R] = rd_expire_entry;
    flag_entry_valid[KIND_TIMEOUT_R] = 1'b1;

    flag[KIND_TIMEOUT_B] = wr_expire;
    flag_entry[KIND_TIMEOUT_B] = wr_expire_entry;
    flag_entry_valid[KIND_TIMEOUT_B] = 1'b1;

    flag[KIND_FORCED] = force_sever;
  end

  logic tgt_rst_int;

  tmon_fault_ctrl u_fault (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .tgt_rst_len     (cfg.tgt_rst_len),
    .flag            (flag),
    .flag_id         (flag_id),
    .flag_entry      (flag_entry),
    .flag_entry_valid(flag_entry_valid),
    .reconnect_req   (reconnect_req),
    .reconnecting    (reconnecting),
    .reconnected     (reconnected),
    .rd_empty        (rd_empty),
    .wr_empty        (wr_empty),
    .rd_addr_req     (rd_addr_req),
    .wr_addr_req     (wr_addr_req),
    .addr_entry      (addr_entry),
    .rd_addr_valid   (rd_addr_valid),
    .rd_addr_data    (rd_addr_data),
    .wr_addr_valid   (wr_addr_valid),
    .wr_addr_data    (wr_addr_data),
    .rd_record_hold  (rd_record_hold),
    .wr_record_hold  (wr_record_hold),
    .severed         (severed_q),
    .linked          (linked),
    .sever_copy_q    (cut),
    .tgt_rst_req     (tgt_rst_int),
    .fault           (fault),
    .fault_new       (fault_new)
  );

  // ERROR RESPONDER
  tmon_err_resp u_err (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .severed       (severed_q),
    .cut           (cut[7]),
    .r_room        (r_room),
    .r_stage1_valid(r_s1_valid),
    .r_stage2_valid(s_axi_rvalid),
    .rd_err_valid  (rd_err_valid),
    .rd_err_id     (rd_err_id),
    .rd_err_last   (rd_err_last),
    .r_active      (r_active),
    .r_valid       (err_r_valid),
    .r_id          (err_r_id),
    .r_last        (err_r_last),
    .b_room        (b_room),
    .b_stage1_valid(b_s1_valid),
    .b_stage2_valid(s_axi_bvalid),
    .wr_err_valid  (wr_err_valid),
    .wr_err_id     (wr_err_id),
    .b_active      (b_active),
    .b_valid       (err_b_valid),
    .b_id          (err_b_id)
  );

  // STATUS
  assign severed = severed_q;
  assign tgt_rst_req = tgt_rst_int;
  assign status.severed = severed_q;
  assign status.tgt_rst = tgt_rst_int;
  assign status.connected = linked & ~severed_q;
  assign status.rd_empty = rd_empty;
  assign status.wr_empty = wr_empty;
  assign status.rd_open = rd_open;
  assign status.wr_open = wr_open;

endmodule
