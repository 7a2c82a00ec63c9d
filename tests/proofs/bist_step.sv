// The BIST step that reaches a collar never asks for a write behind with an address advance.
module bist_step_proof
  import tmon_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_mode,
  input logic                       start_tck,
  input logic [11:0]                mask_tck,
  input logic [2:0]                 ports_empty,
  input logic [11:0]                fail,
  input logic [11:0]                fail_first,
  input logic [71:0]                fail_addr,
  input port_cfg_t                  cfg,
  input logic [AX_WIDTH-1:0]        s_ar,
  input logic                       s_arvalid,
  input logic [AX_WIDTH-1:0]        s_aw,
  input logic                       s_awvalid,
  input logic [W_WIDTH-1:0]         s_w,
  input logic                       s_wvalid,
  input logic                       s_bready,
  input logic                       s_rready,
  input logic                       m_arready,
  input logic                       m_awready,
  input logic                       m_wready,
  input logic [B_WIDTH-1:0]         m_b,
  input logic                       m_bvalid,
  input logic [R_WIDTH-1:0]         m_r,
  input logic                       m_rvalid,
  input logic                       reconnect_req,
  input logic                       force_sever,
  input logic                       bist_hold
);

  // SEQUENCER AND ONE PORT
  // The top level wires the sequencer's step to the bist_step input of every port.
  logic [BIST_STEP_WIDTH-1:0] step;

  tmon_mbist_seq u_mbist (
    .clk, .rst_n, .test_mode, .start_tck, .mask_tck, .hold(), .ports_empty, .step,
    .fail, .fail_first, .fail_addr, .done(), .running(), .fail_flags(), .first_addr(), .first_macro()
  );

  tmon_port #(.ENTRIES(48)) u_port (
    .clk, .rst_n, .test_mode, .cfg,
    .s_axi_arid(s_ar[76:69]), .s_axi_araddr(s_ar[68:29]), .s_axi_arlen(s_ar[28:21]), .s_axi_arsize(s_ar[20:18]),
    .s_axi_arburst(s_ar[17:16]), .s_axi_arlock(s_ar[15]), .s_axi_arcache(s_ar[14:11]), .s_axi_arprot(s_ar[10:8]),
    .s_axi_arqos(s_ar[7:4]), .s_axi_arregion(s_ar[3:0]), .s_axi_arvalid(s_arvalid), .s_axi_arready(),
    .s_axi_awid(s_aw[76:69]), .s_axi_awaddr(s_aw[68:29]), .s_axi_awlen(s_aw[28:21]), .s_axi_awsize(s_aw[20:18]),
    .s_axi_awburst(s_aw[17:16]), .s_axi_awlock(s_aw[15]), .s_axi_awcache(s_aw[14:11]), .s_axi_awprot(s_aw[10:8]),
    .s_axi_awqos(s_aw[7:4]), .s_axi_awregion(s_aw[3:0]), .s_axi_awvalid(s_awvalid), .s_axi_awready(),
    .s_axi_wdata(s_w[72:9]), .s_axi_wstrb(s_w[8:1]), .s_axi_wlast(s_w[0]), .s_axi_wvalid(s_wvalid), .s_axi_wready(),
    .s_axi_bid(), .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(s_bready),
    .s_axi_rid(), .s_axi_rdata(), .s_axi_rresp(), .s_axi_rlast(), .s_axi_rvalid(), .s_axi_rready(s_rready),
    .m_axi_arid(), .m_axi_araddr(), .m_axi_arlen(), .m_axi_arsize(), .m_axi_arburst(), .m_axi_arlock(),
    .m_axi_arcache(), .m_axi_arprot(), .m_axi_arqos(), .m_axi_arregion(), .m_axi_arvalid(), .m_axi_arready(m_arready),
    .m_axi_awid(), .m_axi_awaddr(), .m_axi_awlen(), .m_axi_awsize(), .m_axi_awburst(), .m_axi_awlock(),
    .m_axi_awcache(), .m_axi_awprot(), .m_axi_awqos(), .m_axi_awregion(), .m_axi_awvalid(), .m_axi_awready(m_awready),
    .m_axi_wdata(), .m_axi_wstrb(), .m_axi_wlast(), .m_axi_wvalid(), .m_axi_wready(m_wready),
    .m_axi_bid(m_b[9:2]), .m_axi_bresp(m_b[1:0]), .m_axi_bvalid(m_bvalid), .m_axi_bready(),
    .m_axi_rid(m_r[74:67]), .m_axi_rdata(m_r[66:3]), .m_axi_rresp(m_r[2:1]), .m_axi_rlast(m_r[0]),
    .m_axi_rvalid(m_rvalid), .m_axi_rready(),
    .reconnect_req, .reconnected(), .force_sever, .status(), .fault(), .fault_new(), .severed(), .tgt_rst_req(),
    .bist_hold, .ports_empty(), .bist_step(step), .bist_fail(), .bist_fail_first(), .bist_fail_addr()
  );

  // PROPERTY
  // Judged from the cycle after the first reset, as the mutation analysis is.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) reset_seen <= reset_seen | ~rst_n;

  function automatic bit write_behind_advance(logic [BIST_STEP_WIDTH-1:0] value);
    return value[7:5] == 3'd6 && value[0];
  endfunction

  always_comb begin
    if (reset_seen) begin
      assert (!write_behind_advance(step));
      assert (!write_behind_advance(u_port.u_rd_table.u_sram.u_collar.bist_step));
      assert (!write_behind_advance(u_port.u_rd_wheel.u_sram.u_collar.bist_step));
      assert (!write_behind_advance(u_port.u_wr_table.u_sram.u_collar.bist_step));
      assert (!write_behind_advance(u_port.u_wr_wheel.u_sram.u_collar.bist_step));
    end
  end

endmodule
