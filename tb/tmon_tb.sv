module tmon_tb;
  import tmon_tb_pkg::*;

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

  // router side of port 0
  logic [7:0] s0_axi_arid;
  logic [39:0] s0_axi_araddr;
  logic [7:0] s0_axi_arlen;
  logic [2:0] s0_axi_arsize;
  logic [1:0] s0_axi_arburst;
  logic s0_axi_arlock;
  logic [3:0] s0_axi_arcache;
  logic [2:0] s0_axi_arprot;
  logic [3:0] s0_axi_arqos;
  logic [3:0] s0_axi_arregion;
  logic s0_axi_arvalid;
  logic s0_axi_arready;
  logic [7:0] s0_axi_awid;
  logic [39:0] s0_axi_awaddr;
  logic [7:0] s0_axi_awlen;
  logic [2:0] s0_axi_awsize;
  logic [1:0] s0_axi_awburst;
  logic s0_axi_awlock;
  logic [3:0] s0_axi_awcache;
  logic [2:0] s0_axi_awprot;
  logic [3:0] s0_axi_awqos;
  logic [3:0] s0_axi_awregion;
  logic s0_axi_awvalid;
  logic s0_axi_awready;
  logic [63:0] s0_axi_wdata;
  logic [7:0] s0_axi_wstrb;
  logic s0_axi_wlast;
  logic s0_axi_wvalid;
  logic s0_axi_wready;
  logic [7:0] s0_axi_rid;
  logic [63:0] s0_axi_rdata;
  logic [1:0] s0_axi_rresp;
  logic s0_axi_rlast;
  logic s0_axi_rvalid;
  logic s0_axi_rready;
  logic [7:0] s0_axi_bid;
  logic [1:0] s0_axi_bresp;
  logic s0_axi_bvalid;
  logic s0_axi_bready;
  // target side of port 0
  logic [7:0] m0_axi_arid;
  logic [39:0] m0_axi_araddr;
  logic [7:0] m0_axi_arlen;
  logic [2:0] m0_axi_arsize;
  logic [1:0] m0_axi_arburst;
  logic m0_axi_arlock;
  logic [3:0] m0_axi_arcache;
  logic [2:0] m0_axi_arprot;
  logic [3:0] m0_axi_arqos;
  logic [3:0] m0_axi_arregion;
  logic m0_axi_arvalid;
  logic m0_axi_arready;
  logic [7:0] m0_axi_awid;
  logic [39:0] m0_axi_awaddr;
  logic [7:0] m0_axi_awlen;
  logic [2:0] m0_axi_awsize;
  logic [1:0] m0_axi_awburst;
  logic m0_axi_awlock;
  logic [3:0] m0_axi_awcache;
  logic [2:0] m0_axi_awprot;
  logic [3:0] m0_axi_awqos;
  logic [3:0] m0_axi_awregion;
  logic m0_axi_awvalid;
  logic m0_axi_awready;
  logic [63:0] m0_axi_wdata;
  logic [7:0] m0_axi_wstrb;
  logic m0_axi_wlast;
  logic m0_axi_wvalid;
  logic m0_axi_wready;
  logic [7:0] m0_axi_rid;
  logic [63:0] m0_axi_rdata;
  logic [1:0] m0_axi_rresp;
  logic m0_axi_rlast;
  logic m0_axi_rvalid;
  logic m0_axi_rready;
  logic [7:0] m0_axi_bid;
  logic [1:0] m0_axi_bresp;
  logic m0_axi_bvalid;
  logic m0_axi_bready;
  // router side of port 1
  logic [7:0] s1_axi_arid;
  logic [39:0] s1_axi_araddr;
  logic [7:0] s1_axi_arlen;
  logic [2:0] s1_axi_arsize;
  logic [1:0] s1_axi_arburst;
  logic s1_axi_arlock;
  logic [3:0] s1_axi_arcache;
  logic [2:0] s1_axi_arprot;
  logic [3:0] s1_axi_arqos;
  logic [3:0] s1_axi_arregion;
  logic s1_axi_arvalid;
  logic s1_axi_arready;
  logic [7:0] s1_axi_awid;
  logic [39:0] s1_axi_awaddr;
  logic [7:0] s1_axi_awlen;
  logic [2:0] s1_axi_awsize;
  logic [1:0] s1_axi_awburst;
  logic s1_axi_awlock;
  logic [3:0] s1_axi_awcache;
  logic [2:0] s1_axi_awprot;
  logic [3:0] s1_axi_awqos;
  logic [3:0] s1_axi_awregion;
  logic s1_axi_awvalid;
  logic s1_axi_awready;
  logic [63:0] s1_axi_wdata;
  logic [7:0] s1_axi_wstrb;
  logic s1_axi_wlast;
  logic s1_axi_wvalid;
  logic s1_axi_wready;
  logic [7:0] s1_axi_rid;
  logic [63:0] s1_axi_rdata;
  logic [1:0] s1_axi_rresp;
  logic s1_axi_rlast;
  logic s1_axi_rvalid;
  logic s1_axi_rready;
  logic [7:0] s1_axi_bid;
  logic [1:0] s1_axi_bresp;
  logic s1_axi_bvalid;
  logic s1_axi_bready;
  // target side of port 1
  logic [7:0] m1_axi_arid;
  logic [39:0] m1_axi_araddr;
  logic [7:0] m1_axi_arlen;
  logic [2:0] m1_axi_arsize;
  logic [1:0] m1_axi_arburst;
  logic m1_axi_arlock;
  logic [3:0] m1_axi_arcache;
  logic [2:0] m1_axi_arprot;
  logic [3:0] m1_axi_arqos;
  logic [3:0] m1_axi_arregion;
  logic m1_axi_arvalid;
  logic m1_axi_arready;
  logic [7:0] m1_axi_awid;
  logic [39:0] m1_axi_awaddr;
  logic [7:0] m1_axi_awlen;
  logic [2:0] m1_axi_awsize;
  logic [1:0] m1_axi_awburst;
  logic m1_axi_awlock;
  logic [3:0] m1_axi_awcache;
  logic [2:0] m1_axi_awprot;
  logic [3:0] m1_axi_awqos;
  logic [3:0] m1_axi_awregion;
  logic m1_axi_awvalid;
  logic m1_axi_awready;
  logic [63:0] m1_axi_wdata;
  logic [7:0] m1_axi_wstrb;
  logic m1_axi_wlast;
  logic m1_axi_wvalid;
  logic m1_axi_wready;
  logic [7:0] m1_axi_rid;
  logic [63:0] m1_axi_rdata;
  logic [1:0] m1_axi_rresp;
  logic m1_axi_rlast;
  logic m1_axi_rvalid;
  logic m1_axi_rready;
  logic [7:0] m1_axi_bid;
  logic [1:0] m1_axi_bresp;
  logic m1_axi_bvalid;
  logic m1_axi_bready;
  // router side of port 2
  logic [7:0] s2_axi_arid;
  logic [39:0] s2_axi_araddr;
  logic [7:0] s2_axi_arlen;
  logic [2:0] s2_axi_arsize;
  logic [1:0] s2_axi_arburst;
  logic s2_axi_arlock;
  logic [3:0] s2_axi_arcache;
  logic [2:0] s2_axi_arprot;
  logic [3:0] s2_axi_arqos;
  logic [3:0] s2_axi_arregion;
  logic s2_axi_arvalid;
  logic s2_axi_arready;
  logic [7:0] s2_axi_awid;
  logic [39:0] s2_axi_awaddr;
  logic [7:0] s2_axi_awlen;
  logic [2:0] s2_axi_awsize;
  logic [1:0] s2_axi_awburst;
  logic s2_axi_awlock;
  logic [3:0] s2_axi_awcache;
  logic [2:0] s2_axi_awprot;
  logic [3:0] s2_axi_awqos;
  logic [3:0] s2_axi_awregion;
  logic s2_axi_awvalid;
  logic s2_axi_awready;
  logic [63:0] s2_axi_wdata;
  logic [7:0] s2_axi_wstrb;
  logic s2_axi_wlast;
  logic s2_axi_wvalid;
  logic s2_axi_wready;
  logic [7:0] s2_axi_rid;
  logic [63:0] s2_axi_rdata;
  logic [1:0] s2_axi_rresp;
  logic s2_axi_rlast;
  logic s2_axi_rvalid;
  logic s2_axi_rready;
  logic [7:0] s2_axi_bid;
  logic [1:0] s2_axi_bresp;
  logic s2_axi_bvalid;
  logic s2_axi_bready;
  // target side of port 2
  logic [7:0] m2_axi_arid;
  logic [39:0] m2_axi_araddr;
  logic [7:0] m2_axi_arlen;
  logic [2:0] m2_axi_arsize;
  logic [1:0] m2_axi_arburst;
  logic m2_axi_arlock;
  logic [3:0] m2_axi_arcache;
  logic [2:0] m2_axi_arprot;
  logic [3:0] m2_axi_arqos;
  logic [3:0] m2_axi_arregion;
  logic m2_axi_arvalid;
  logic m2_axi_arready;
  logic [7:0] m2_axi_awid;
  logic [39:0] m2_axi_awaddr;
  logic [7:0] m2_axi_awlen;
  logic [2:0] m2_axi_awsize;
  logic [1:0] m2_axi_awburst;
  logic m2_axi_awlock;
  logic [3:0] m2_axi_awcache;
  logic [2:0] m2_axi_awprot;
  logic [3:0] m2_axi_awqos;
  logic [3:0] m2_axi_awregion;
  logic m2_axi_awvalid;
  logic m2_axi_awready;
  logic [63:0] m2_axi_wdata;
  logic [7:0] m2_axi_wstrb;
  logic m2_axi_wlast;
  logic m2_axi_wvalid;
  logic m2_axi_wready;
  logic [7:0] m2_axi_rid;
  logic [63:0] m2_axi_rdata;
  logic [1:0] m2_axi_rresp;
  logic m2_axi_rlast;
  logic m2_axi_rvalid;
  logic m2_axi_rready;
  logic [7:0] m2_axi_bid;
  logic [1:0] m2_axi_bresp;
  logic m2_axi_bvalid;
  logic m2_axi_bready;

  // BENCH VIEW OF THE LINKS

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

  assign {s0_axi_arid, s0_axi_araddr, s0_axi_arlen, s0_axi_arsize, s0_axi_arburst, s0_axi_arlock, s0_axi_arcache, s0_axi_arprot, s0_axi_arqos, s0_axi_arregion} = s_ar[0];
  assign s0_axi_arvalid = s_arvalid[0];
  assign s_arready[0] = s0_axi_arready;
  assign {s0_axi_awid, s0_axi_awaddr, s0_axi_awlen, s0_axi_awsize, s0_axi_awburst, s0_axi_awlock, s0_axi_awcache, s0_axi_awprot, s0_axi_awqos, s0_axi_awregion} = s_aw[0];
  assign s0_axi_awvalid = s_awvalid[0];
  assign s_awready[0] = s0_axi_awready;
  assign {s0_axi_wdata, s0_axi_wstrb, s0_axi_wlast} = s_w[0];
  assign s0_axi_wvalid = s_wvalid[0];
  assign s_wready[0] = s0_axi_wready;
  assign s_r[0] = {s0_axi_rid, s0_axi_rdata, s0_axi_rresp, s0_axi_rlast};
  assign s_rvalid[0] = s0_axi_rvalid;
  assign s0_axi_rready = s_rready[0];
  assign s_b[0] = {s0_axi_bid, s0_axi_bresp};
  assign s_bvalid[0] = s0_axi_bvalid;
  assign s0_axi_bready = s_bready[0];
  assign m_ar[0] = {m0_axi_arid, m0_axi_araddr, m0_axi_arlen, m0_axi_arsize, m0_axi_arburst, m0_axi_arlock, m0_axi_arcache, m0_axi_arprot, m0_axi_arqos, m0_axi_arregion};
  assign m_arvalid[0] = m0_axi_arvalid;
  assign m0_axi_arready = m_arready[0];
  assign m_aw[0] = {m0_axi_awid, m0_axi_awaddr, m0_axi_awlen, m0_axi_awsize, m0_axi_awburst, m0_axi_awlock, m0_axi_awcache, m0_axi_awprot, m0_axi_awqos, m0_axi_awregion};
  assign m_awvalid[0] = m0_axi_awvalid;
  assign m0_axi_awready = m_awready[0];
  assign m_w[0] = {m0_axi_wdata, m0_axi_wstrb, m0_axi_wlast};
  assign m_wvalid[0] = m0_axi_wvalid;
  assign m0_axi_wready = m_wready[0];
  assign {m0_axi_rid, m0_axi_rdata, m0_axi_rresp, m0_axi_rlast} = m_r[0];
  assign m0_axi_rvalid = m_rvalid[0];
  assign m_rready[0] = m0_axi_rready;
  assign {m0_axi_bid, m0_axi_bresp} = m_b[0];
  assign m0_axi_bvalid = m_bvalid[0];
  assign m_bready[0] = m0_axi_bready;
  assign {s1_axi_arid, s1_axi_araddr, s1_axi_arlen, s1_axi_arsize, s1_axi_arburst, s1_axi_arlock, s1_axi_arcache, s1_axi_arprot, s1_axi_arqos, s1_axi_arregion} = s_ar[1];
  assign s1_axi_arvalid = s_arvalid[1];
  assign s_arready[1] = s1_axi_arready;
  assign {s1_axi_awid, s1_axi_awaddr, s1_axi_awlen, s1_axi_awsize, s1_axi_awburst, s1_axi_awlock, s1_axi_awcache, s1_axi_awprot, s1_axi_awqos, s1_axi_awregion} = s_aw[1];
  assign s1_axi_awvalid = s_awvalid[1];
  assign s_awready[1] = s1_axi_awready;
  assign {s1_axi_wdata, s1_axi_wstrb, s1_axi_wlast} = s_w[1];
  assign s1_axi_wvalid = s_wvalid[1];
  assign s_wready[1] = s1_axi_wready;
  assign s_r[1] = {s1_axi_rid, s1_axi_rdata, s1_axi_rresp, s1_axi_rlast};
  assign s_rvalid[1] = s1_axi_rvalid;
  assign s1_axi_rready = s_rready[1];
  assign s_b[1] = {s1_axi_bid, s1_axi_bresp};
  assign s_bvalid[1] = s1_axi_bvalid;
  assign s1_axi_bready = s_bready[1];
  assign m_ar[1] = {m1_axi_arid, m1_axi_araddr, m1_axi_arlen, m1_axi_arsize, m1_axi_arburst, m1_axi_arlock, m1_axi_arcache, m1_axi_arprot, m1_axi_arqos, m1_axi_arregion};
  assign m_arvalid[1] = m1_axi_arvalid;
  assign m1_axi_arready = m_arready[1];
  assign m_aw[1] = {m1_axi_awid, m1_axi_awaddr, m1_axi_awlen, m1_axi_awsize, m1_axi_awburst, m1_axi_awlock, m1_axi_awcache, m1_axi_awprot, m1_axi_awqos, m1_axi_awregion};
  assign m_awvalid[1] = m1_axi_awvalid;
  assign m1_axi_awready = m_awready[1];
  assign m_w[1] = {m1_axi_wdata, m1_axi_wstrb, m1_axi_wlast};
  assign m_wvalid[1] = m1_axi_wvalid;
  assign m1_axi_wready = m_wready[1];
  assign {m1_axi_rid, m1_axi_rdata, m1_axi_rresp, m1_axi_rlast} = m_r[1];
  assign m1_axi_rvalid = m_rvalid[1];
  assign m_rready[1] = m1_axi_rready;
  assign {m1_axi_bid, m1_axi_bresp} = m_b[1];
  assign m1_axi_bvalid = m_bvalid[1];
  assign m_bready[1] = m1_axi_bready;
  assign {s2_axi_arid, s2_axi_araddr, s2_axi_arlen, s2_axi_arsize, s2_axi_arburst, s2_axi_arlock, s2_axi_arcache, s2_axi_arprot, s2_axi_arqos, s2_axi_arregion} = s_ar[2];
  assign s2_axi_arvalid = s_arvalid[2];
  assign s_arready[2] = s2_axi_arready;
  assign {s2_axi_awid, s2_axi_awaddr, s2_axi_awlen, s2_axi_awsize, s2_axi_awburst, s2_axi_awlock, s2_axi_awcache, s2_axi_awprot, s2_axi_awqos, s2_axi_awregion} = s_aw[2];
  assign s2_axi_awvalid = s_awvalid[2];
  assign s_awready[2] = s2_axi_awready;
  assign {s2_axi_wdata, s2_axi_wstrb, s2_axi_wlast} = s_w[2];
  assign s2_axi_wvalid = s_wvalid[2];
  assign s_wready[2] = s2_axi_wready;
  assign s_r[2] = {s2_axi_rid, s2_axi_rdata, s2_axi_rresp, s2_axi_rlast};
  assign s_rvalid[2] = s2_axi_rvalid;
  assign s2_axi_rready = s_rready[2];
  assign s_b[2] = {s2_axi_bid, s2_axi_bresp};
  assign s_bvalid[2] = s2_axi_bvalid;
  assign s2_axi_bready = s_bready[2];
  assign m_ar[2] = {m2_axi_arid, m2_axi_araddr, m2_axi_arlen, m2_axi_arsize, m2_axi_arburst, m2_axi_arlock, m2_axi_arcache, m2_axi_arprot, m2_axi_arqos, m2_axi_arregion};
  assign m_arvalid[2] = m2_axi_arvalid;
  assign m2_axi_arready = m_arready[2];
  assign m_aw[2] = {m2_axi_awid, m2_axi_awaddr, m2_axi_awlen, m2_axi_awsize, m2_axi_awburst, m2_axi_awlock, m2_axi_awcache, m2_axi_awprot, m2_axi_awqos, m2_axi_awregion};
  assign m_awvalid[2] = m2_axi_awvalid;
  assign m2_axi_awready = m_awready[2];
  assign m_w[2] = {m2_axi_wdata, m2_axi_wstrb, m2_axi_wlast};
  assign m_wvalid[2] = m2_axi_wvalid;
  assign m2_axi_wready = m_wready[2];
  assign {m2_axi_rid, m2_axi_rdata, m2_axi_rresp, m2_axi_rlast} = m_r[2];
  assign m2_axi_rvalid = m_rvalid[2];
  assign m_rready[2] = m2_axi_rready;
  assign {m2_axi_bid, m2_axi_bresp} = m_b[2];
  assign m2_axi_bvalid = m_bvalid[2];
  assign m_bready[2] = m2_axi_bready;

  // DESIGN

  tmon dut (.*);

  // ROUTER, TARGETS, RING AND TAP

  logic link_rst = '0;                 // router links, reset together with the core
  logic target_bench_reset = '0;

  tmon_router u_router0 (
    .clk, .link_rst,
    .ar(s_ar[0]), .arvalid(s_arvalid[0]), .arready(s_arready[0]),
    .aw(s_aw[0]), .awvalid(s_awvalid[0]), .awready(s_awready[0]),
    .w(s_w[0]), .wvalid(s_wvalid[0]), .wready(s_wready[0]),
    .r(s_r[0]), .rvalid(s_rvalid[0]), .rready(s_rready[0]),
    .b(s_b[0]), .bvalid(s_bvalid[0]), .bready(s_bready[0])
  );

  tmon_router u_router1 (
    .clk, .link_rst,
    .ar(s_ar[1]), .arvalid(s_arvalid[1]), .arready(s_arready[1]),
    .aw(s_aw[1]), .awvalid(s_awvalid[1]), .awready(s_awready[1]),
    .w(s_w[1]), .wvalid(s_wvalid[1]), .wready(s_wready[1]),
    .r(s_r[1]), .rvalid(s_rvalid[1]), .rready(s_rready[1]),
    .b(s_b[1]), .bvalid(s_bvalid[1]), .bready(s_bready[1])
  );

  tmon_router u_router2 (
    .clk, .link_rst,
    .ar(s_ar[2]), .arvalid(s_arvalid[2]), .arready(s_arready[2]),
    .aw(s_aw[2]), .awvalid(s_awvalid[2]), .awready(s_awready[2]),
    .w(s_w[2]), .wvalid(s_wvalid[2]), .wready(s_wready[2]),
    .r(s_r[2]), .rvalid(s_rvalid[2]), .rready(s_rready[2]),
    .b(s_b[2]), .bvalid(s_bvalid[2]), .bready(s_bready[2])
  );

  tmon_target u_target0 (
    .clk, .target_reset(tgt_rst_req[0]), .bench_reset(target_bench_reset),
    .ar(m_ar[0]), .arvalid(m_arvalid[0]), .arready(m_arready[0]),
    .aw(m_aw[0]), .awvalid(m_awvalid[0]), .awready(m_awready[0]),
    .w(m_w[0]), .wvalid(m_wvalid[0]), .wready(m_wready[0]),
    .r(m_r[0]), .rvalid(m_rvalid[0]), .rready(m_rready[0]),
    .b(m_b[0]), .bvalid(m_bvalid[0]), .bready(m_bready[0])
  );

  tmon_target u_target1 (
    .clk, .target_reset(tgt_rst_req[1]), .bench_reset(target_bench_reset),
    .ar(m_ar[1]), .arvalid(m_arvalid[1]), .arready(m_arready[1]),
    .aw(m_aw[1]), .awvalid(m_awvalid[1]), .awready(m_awready[1]),
    .w(m_w[1]), .wvalid(m_wvalid[1]), .wready(m_wready[1]),
    .r(m_r[1]), .rvalid(m_rvalid[1]), .rready(m_rready[1]),
    .b(m_b[1]), .bvalid(m_bvalid[1]), .bready(m_bready[1])
  );

  tmon_target u_target2 (
    .clk, .target_reset(tgt_rst_req[2]), .bench_reset(target_bench_reset),
    .ar(m_ar[2]), .arvalid(m_arvalid[2]), .arready(m_arready[2]),
    .aw(m_aw[2]), .awvalid(m_awvalid[2]), .awready(m_awready[2]),
    .w(m_w[2]), .wvalid(m_wvalid[2]), .wready(m_wready[2]),
    .r(m_r[2]), .rvalid(m_rvalid[2]), .rready(m_rready[2]),
    .b(m_b[2]), .bvalid(m_bvalid[2]), .bready(m_bready[2])
  );

  tmon_ring_ctrl u_ring (
    .ring_clk, .ring_rst_n, .node_id(ring_node_id),
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data
  );

  tmon_tap_drv u_tap (.trst_n, .tck, .tms, .tdi, .tdo);

  // MODEL AND CHECKS

  tmon_ref u_ref (
    .clk, .rst_n,
    .s_ar, .s_arvalid, .s_arready, .s_aw, .s_awvalid, .s_awready, .s_w, .s_wvalid, .s_wready,
    .s_r, .s_rvalid, .s_rready, .s_b, .s_bvalid, .s_bready,
    .m_ar, .m_arvalid, .m_arready, .m_aw, .m_awvalid, .m_awready, .m_w, .m_wvalid, .m_wready,
    .m_r, .m_rvalid, .m_rready, .m_b, .m_bvalid, .m_bready,
    .fault_severed, .tgt_rst_req, .fault_irq
  );

  for (genvar p = 0; p < 3; p++) begin : gen_checks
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

  `define ROUTER(P, ACTION) case (P) 0: u_router0.ACTION; 1: u_router1.ACTION; default: u_router2.ACTION; endcase
  `define TARGET(P, ACTION) case (P) 0: u_target0.ACTION; 1: u_target1.ACTION; default: u_target2.ACTION; endcase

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

  // The scan outputs are not judged here. The RTL ties them low, but in the
  // stitched netlist each carries its chain's last flop, which holds
  // functional state while scan_en is low. The scan shift simulation checks
  // the chains on the routed netlist.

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

  task automatic router_defaults(int p);
    `ROUTER(p, ar_gap_pct = 0)
    `ROUTER(p, aw_gap_pct = 0)
    `ROUTER(p, w_gap_pct = 0)
    `ROUTER(p, ar_pause = 0)
    `ROUTER(p, aw_pause = 0)
    `ROUTER(p, w_pause = 0)
    `ROUTER(p, w_after_aw = 0)
    `ROUTER(p, aw_start_on_arready = 0)
    `ROUTER(p, rready_pct = 100)
    `ROUTER(p, bready_pct = 100)
    `ROUTER(p, rready_hold = 0)
    `ROUTER(p, bready_hold = 0)
    `ROUTER(p, rready_every = 0)
    `ROUTER(p, bready_every = 0)
    `ROUTER(p, inject_armed = 0)
  endtask

  task automatic target_defaults(int p);
    `TARGET(p, arready_pct = 100)
    `TARGET(p, awready_pct = 100)
    `TARGET(p, wready_pct = 100)
    `TARGET(p, arready_hold = 0)
    `TARGET(p, awready_hold = 0)
    `TARGET(p, wready_hold = 0)
    `TARGET(p, aw_waits_for_w = 0)
    `TARGET(p, read_latency_min = 4)
    `TARGET(p, read_latency_max = 4)
    `TARGET(p, write_latency_min = 4)
    `TARGET(p, write_latency_max = 4)
    `TARGET(p, r_gap_pct = 0)
    `TARGET(p, b_gap_pct = 0)
    `TARGET(p, r_stop = 0)
    `TARGET(p, b_stop = 0)
    `TARGET(p, interleave = 0)
    `TARGET(p, read_throttle = 0)
    `TARGET(p, write_throttle = 0)
    `TARGET(p, late_responses = 0)
    `TARGET(p, inject_armed = 0)
    `TARGET(p, bad_len_min = 3)
    `TARGET(p, ar_accept_limit = -1)
    `TARGET(p, aw_accept_limit = -1)
    `TARGET(p, w_accept_limit = -1)
    `TARGET(p, b_error_id = -1)
    `TARGET(p, r_change_at = -1)
    `TARGET(p, r_change_on_ready = 0)
    `TARGET(p, r_change_done = 0)
    `TARGET(p, r_change_taken = -1)
    `TARGET(p, b_change_at = -1)
    `TARGET(p, b_change_on_ready = 0)
    `TARGET(p, b_change_done = 0)
    `TARGET(p, b_change_taken = -1)
  endtask

  function automatic bit router_idle(int p);
    case (p)
      0: return u_router0.idle();
      1: return u_router1.idle();
      default: return u_router2.idle();
    endcase
  endfunction

  function automatic bit target_idle(int p);
    case (p)
      0: return u_target0.idle();
      1: return u_target1.idle();
      default: return u_target2.idle();
    endcase
  endfunction

  function automatic longint router_count(int p, string what);
    case (p)
      0: return what == "ar" ? u_router0.ar_count : what == "aw" ? u_router0.aw_count : u_router0.w_count;
      1: return what == "ar" ? u_router1.ar_count : what == "aw" ? u_router1.aw_count : u_router1.w_count;
      default: return what == "ar" ? u_router2.ar_count : what == "aw" ? u_router2.aw_count : u_router2.w_count;
    endcase
  endfunction

  function automatic longint target_count(int p, string what);
    case (p)
      0: return what == "ar" ? u_target0.ar_count : what == "aw" ? u_target0.aw_count : what == "w" ? u_target0.w_count
                : what == "b" ? u_target0.b_count : u_target0.r_count;
      1: return what == "ar" ? u_target1.ar_count : what == "aw" ? u_target1.aw_count : what == "w" ? u_target1.w_count
                : what == "b" ? u_target1.b_count : u_target1.r_count;
      default: return what == "ar" ? u_target2.ar_count : what == "aw" ? u_target2.aw_count : what == "w" ? u_target2.w_count
                : what == "b" ? u_target2.b_count : u_target2.r_count;
    endcase
  endfunction

  // Responses of one ID as the router takes them
  int         watch_port = -1;
  logic [7:0] watch_id = '0;
  r_t         watch_r[$];
  b_t         watch_b[$];

  always @(posedge clk) begin
    if (watch_port >= 0 && s_rvalid[watch_port] && s_rready[watch_port] && s_r[watch_port].id == watch_id)
      watch_r.push_back(s_r[watch_port]);
    if (watch_port >= 0 && s_bvalid[watch_port] && s_bready[watch_port] && s_b[watch_port].id == watch_id)
      watch_b.push_back(s_b[watch_port]);
  end

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      RESP_OKAY:   return "OKAY";
      RESP_EXOKAY: return "EXOKAY";
      RESP_SLVERR: return "SLVERR";
      default:     return "DECERR";
    endcase
  endfunction

  function automatic string watched_b();
    string text;
    text = "";
    foreach (watch_b[i]) text = {text, i == 0 ? "" : ", ", resp_name(watch_b[i].resp)};
    return text;
  endfunction

  function automatic string watched_r();
    string text;
    text = "";
    foreach (watch_r[i])
      text = {text, i == 0 ? "" : ", ", $sformatf("%s %016h%s", resp_name(watch_r[i].resp), watch_r[i].data,
                                                   watch_r[i].last ? " last" : "")};
    return text;
  endfunction

  function automatic bit target_injected(int p, output longint at, output logic [7:0] id);
    case (p)
      0: begin at = u_target0.inject_cycle; id = u_target0.inject_id; return u_target0.inject_done; end
      1: begin at = u_target1.inject_cycle; id = u_target1.inject_id; return u_target1.inject_done; end
      default: begin at = u_target2.inject_cycle; id = u_target2.inject_id; return u_target2.inject_done; end
    endcase
  endfunction

  function automatic bit router_injected(int p);
    case (p)
      0: return u_router0.inject_done;
      1: return u_router1.inject_done;
      default: return u_router2.inject_done;
    endcase
  endfunction

  // Every open transaction of the port answered and nothing left at either end
  task automatic wait_idle(int p, int limit = 5000, string where = "drain");
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && !(router_idle(p) && u_ref.outstanding(p) == 0
                              && (fault_severed[p] || target_idle(p)))) @(posedge clk);
    if (cycle >= deadline)
      tb_error($sformatf("port %0d: %s not finished after %0d cycles (%0d open at the router)", p, where,
                         limit, u_ref.outstanding(p)));
    wait_cycles(8);
    u_ref.check_drained(p, where);
  endtask

  task automatic wait_all_idle(int limit = 5000, string where = "drain");
    fork
      wait_idle(0, limit, where);
      wait_idle(1, limit, where);
      wait_idle(2, limit, where);
    join
  endtask

  // Random requests: IDs from id_base, lengths up to max_len
  task automatic traffic(int p, int reads, int writes, logic [7:0] id_base, int ids, int max_len);
    for (int i = 0; i < reads; i++)
      `ROUTER(p, push_read(make_ax(id_base + 8'(rnd_range(0, ids - 1)), rnd_addr(), 8'(rnd_range(0, max_len)))))
    for (int i = 0; i < writes; i++)
      `ROUTER(p, push_write(make_ax(id_base + 8'(rnd_range(0, ids - 1)), rnd_addr(), 8'(rnd_range(0, max_len)))))
  endtask

  // REGISTER ACCESS

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int want_status = RING_OK);
    int status;
    u_ring.access(1'b0, addr, 32'h0, data, status);
    if (status != want_status)
      tb_error($sformatf("ring read of %03h: status %0d, expected %0d", addr, status, want_status));
    if (status != RING_OK && data != 0)
      tb_error($sformatf("ring read of %03h with status %0d returned data %08h", addr, status, data));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int want_status = RING_OK);
    logic [31:0] unused;
    int status;
    u_ring.access(1'b1, addr, data, unused, status);
    if (status != want_status)
      tb_error($sformatf("ring write of %03h: status %0d, expected %0d", addr, status, want_status));
    if (status == RING_OK) u_ref.note_write(addr, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      tb_error($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  // Compare with the register model where the value does not depend on traffic
  task automatic reg_check(logic [11:0] addr);
    logic [31:0] value;
    bit judged;
    value = u_ref.expected_value(addr, judged);
    if (judged) reg_expect(addr, value);
  endtask

  task automatic set_budgets(int p, int prescale, int base_r, int beat_r, int base_b, int resp_b);
    reg_write(port_reg(p, REG_PRESCALE), 32'(prescale));
    reg_write(port_reg(p, REG_BUDGET_R), 32'(base_r) | (32'(beat_r) << 8));
    reg_write(port_reg(p, REG_BUDGET_B), 32'(base_b) | (32'(resp_b) << 8));
  endtask

  // SEVER AND RECONNECT

  task automatic wait_severed(int p, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!fault_severed[p] && cycle < deadline) @(posedge clk);
    if (!fault_severed[p]) tb_error($sformatf("port %0d not severed within %0d cycles", p, limit));
  endtask

  task automatic check_record(int p);
    logic [31:0] info;
    logic [31:0] addr_lo;
    logic [31:0] addr_hi;
    logic [31:0] irq;
    wait_cycles(10);
    reg_read(port_reg(p, REG_FAULT_INFO), info);
    reg_read(port_reg(p, REG_FAULT_LO), addr_lo);
    reg_read(port_reg(p, REG_FAULT_HI), addr_hi);
    tb_note($sformatf("port %0d fault record %08h address %02h_%08h", p, info, addr_hi[7:0], addr_lo));
    u_ref.check_fault_record(p, info, addr_lo, addr_hi);
    reg_read(REG_IRQ_STATUS, irq);
    if (!irq[p]) tb_error($sformatf("IRQ_STATUS %08h lacks bit %0d after the sever", irq, p));
    if (!fault_irq) tb_error("fault_irq low with an enabled IRQ_STATUS bit set");
  endtask

  // Release the port's holds, let everything drain and reconnect it
  task automatic recover(int p, string where);
    logic [31:0] info;
    logic [31:0] ctrl;
    router_defaults(p);
    target_defaults(p);
    wait_idle(p, 6000, {where, " drain"});
    reg_write(port_reg(p, REG_CTRL), 32'h1);
    begin
      longint deadline;
      deadline = cycle + 2000;
      while (fault_severed[p] && cycle < deadline) @(posedge clk);
    end
    if (fault_severed[p]) begin
      tb_error($sformatf("port %0d still severed after RECONNECT (%s)", p, where));
    end else begin
      reg_read(port_reg(p, REG_CTRL), ctrl);
      if (ctrl[1:0] != 0) tb_error($sformatf("CTRL reads %08h after reconnection", ctrl));
      reg_read(port_reg(p, REG_FAULT_INFO), info);
      if (info != 0) tb_error($sformatf("FAULT_INFO %08h not cleared by reconnection", info));
    end
    reg_write(REG_IRQ_STATUS, 32'(1 << p));
    u_ref.check_drained(p, {where, " after reconnection"});
  endtask

  // Ordinary traffic on a port, checked end to end
  task automatic prove_port(int p, string where);
    int severs_before;
    severs_before = u_ref.severs(p);
    traffic(p, 12, 12, 8'h40, 4, 3);
    wait_idle(p, 3000, where);
    if (u_ref.severs(p) != severs_before) begin
      logic [31:0] info;
      tb_error($sformatf("port %0d severed during traffic after %s", p, where));
      reg_read(port_reg(p, REG_FAULT_INFO), info);
      tb_note($sformatf("port %0d fault record of that sever %08h", p, info));
    end
  endtask

  int severs_seen[3] = '{default: 0};

  task automatic note_severs();
    for (int p = 0; p < 3; p++) severs_seen[p] = u_ref.severs(p);
  endtask

  // TAP OPERATIONS

  task automatic tap_write_ctrl(bit start, logic [11:0] mask);
    logic [31:0] captured;
    u_tap.instruction(4'b1000);
    u_tap.data_register(13, {19'h0, mask, start}, captured);
  endtask

  task automatic tap_read_ctrl(output logic [12:0] value);
    logic [31:0] captured;
    u_tap.instruction(4'b1000);
    u_tap.data_register(13, 32'h0, captured);
    value = captured[12:0];
    u_tap.data_register(13, {19'h0, value}, captured);
  endtask

  task automatic tap_read_status(output logic [23:0] status);
    logic [31:0] captured;
    u_tap.instruction(4'b1001);
    u_tap.data_register(24, 32'h0, captured);
    status = captured[23:0];
  endtask

  task automatic tap_idcode();
    logic [31:0] captured;
    u_tap.instruction(4'b0001);
    u_tap.data_register(32, 32'h0, captured);
    if (captured != IDCODE_VALUE) tb_error($sformatf("IDCODE %08h, expected %08h", captured, IDCODE_VALUE));
  endtask

  // While BIST holds the ports each takes at most two more AR and two more AW from the router, and none
  // reaches a target before the test has run (1,643 cycles from START with the tables empty)
  bit     bist_hold = 1'b0;
  longint bist_hold_start = 0;
  longint bist_tables_empty = 0;     // earliest cycle at which the tables can have been empty
  int     bist_taken_ar[3] = '{default: 0};
  int     bist_taken_aw[3] = '{default: 0};

  always @(posedge clk) begin
    if (bist_hold) begin
      for (int p = 0; p < 3; p++) begin
        if (s_arvalid[p] && s_arready[p]) bist_taken_ar[p]++;
        if (s_awvalid[p] && s_awready[p]) bist_taken_aw[p]++;
        if (((s_arvalid[p] && s_arready[p] && bist_taken_ar[p] == 3) || (s_awvalid[p] && s_awready[p] && bist_taken_aw[p] == 3))
            && (cycle < bist_hold_start + 1643 || cycle < bist_tables_empty + 1643))
          tb_error($sformatf("port %0d took a third AR or AW from the router while memory BIST holds the ports", p));
        if ((m_arvalid[p] && m_arready[p]) || (m_awvalid[p] && m_awready[p])) begin
          if (cycle < bist_hold_start + 1643 || cycle < bist_tables_empty + 1643)
            tb_error($sformatf("port %0d passed a request to its target %0d cycles after BIST started", p,
                               cycle - bist_hold_start));
        end
      end
    end
  end

  task automatic bist_start(logic [11:0] mask);
    tap_write_ctrl(1'b1, mask);
    // the driver returns a few TCK periods after Update-DR, so count from the update itself
    bist_hold_start = cycle - longint'(($realtime - u_tap.last_update_time) / period_ns) - 1;
    bist_tables_empty = bist_hold_start;
    bist_taken_ar = '{default: 0};
    bist_taken_aw = '{default: 0};
    bist_hold = 1'b1;
  endtask

  task automatic bist_stop();
    bist_hold = 1'b0;
    tap_write_ctrl(1'b0, 12'h000);
  endtask

  task automatic bist_wait_done(output logic [23:0] status, input int polls = 12);
    for (int i = 0; i < polls; i++) begin
      tap_read_status(status);
      if (status[0]) break;
    end
    if (!status[0]) tb_error($sformatf("memory BIST not done after %0d status reads (status %06h)", polls, status));
    tb_note($sformatf("taken from the router between START and the DONE read: AR %0d %0d %0d, AW %0d %0d %0d",
                      bist_taken_ar[0], bist_taken_ar[1], bist_taken_ar[2], bist_taken_aw[0], bist_taken_aw[1],
                      bist_taken_aw[2]));
    bist_hold = 1'b0;
    if (status[1]) tb_error($sformatf("MBIST_STATUS %06h shows RUNNING with DONE", status));
  endtask

  // WORKLOAD

  // One phase of one-beat reads and writes on all ports; returns the lowest rate of the six tables
  task automatic workload_phase(int ids, int latency, int count, int settle, int window, inout int lowest);
    longint reads_before[3];
    longint writes_before[3];
    longint ar_before[3];
    longint aw_before[3];
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, read_latency_min = latency)
      `TARGET(p, read_latency_max = latency)
      `TARGET(p, write_latency_min = latency)
      `TARGET(p, write_latency_max = latency)
      for (int i = 0; i < count; i++) begin
        `ROUTER(p, push_read(make_ax(8'(16 * p + (i % ids)), rnd_addr(), 8'h00)))
        `ROUTER(p, push_write(make_ax(8'(8'h80 + 16 * p + ((i * 3) % ids)), rnd_addr(), 8'h00)))
      end
    end
    wait_cycles(settle);
    for (int p = 0; p < 3; p++) begin
      reads_before[p] = u_ref.count(p, "r_last");
      writes_before[p] = u_ref.count(p, "b");
      ar_before[p] = router_count(p, "ar");
      aw_before[p] = router_count(p, "aw");
    end
    wait_cycles(window);
    for (int p = 0; p < 3; p++) begin
      longint reads;
      longint writes;
      longint allocated_reads;
      longint allocated_writes;
      reads = (u_ref.count(p, "r_last") - reads_before[p]) * 100 / window;
      writes = (u_ref.count(p, "b") - writes_before[p]) * 100 / window;
      allocated_reads = (router_count(p, "ar") - ar_before[p]) * 100 / window;
      allocated_writes = (router_count(p, "aw") - aw_before[p]) * 100 / window;
      tb_note($sformatf("port %0d, %0d IDs, latency %0d: per 100 cycles %0d reads and %0d writes retired, %0d and %0d allocated",
                        p, ids, latency, reads, writes, allocated_reads, allocated_writes));
      if (int'(reads) < lowest) lowest = int'(reads);
      if (int'(writes) < lowest) lowest = int'(writes);
    end
    wait_all_idle(count * 4, "workload phase");
  endtask

  task automatic test_workload();
    int lowest;
    watchdog_cycles = 40000;
    lowest = 100;
    workload_phase(4, 6, 2500, 400, 2000, lowest);
    workload_phase(8, 30, 2500, 400, 2000, lowest);
    $display("FIGURE sustained_pct %0d", lowest);
    for (int p = 0; p < 3; p++)
      if (u_ref.severs(p) != 0) tb_error($sformatf("port %0d severed during the workload", p));
  endtask

  // HANDSHAKE FAULTS FROM THE ROUTER

  task automatic router_case(int p, int channel, int mode, string label);
    longint deadline;
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    `TARGET(p, read_latency_min = 30)
    `TARGET(p, read_latency_max = 30)
    `TARGET(p, write_latency_min = 30)
    `TARGET(p, write_latency_max = 30)
    traffic(p, 4, 4, 8'h10, 3, 3);
    wait_cycles(12);
    case (channel)
      CH_AR: begin
        `TARGET(p, arready_hold = 1)
        for (int i = 0; i < 8; i++) `ROUTER(p, push_read(make_ax(8'h20 + 8'(i % 2), rnd_addr(), 8'h1)))
      end
      CH_AW: begin
        `TARGET(p, awready_hold = 1)
        for (int i = 0; i < 8; i++) `ROUTER(p, push_write(make_ax(8'h20 + 8'(i % 2), rnd_addr(), 8'h1)))
      end
      default: begin
        `TARGET(p, wready_hold = 1)
        for (int i = 0; i < 4; i++) `ROUTER(p, push_write(make_ax(8'h20 + 8'(i % 2), rnd_addr(), 8'h3)))
      end
    endcase
    `ROUTER(p, inject_channel = channel)
    `ROUTER(p, inject_mode = mode)
    `ROUTER(p, inject_done = 0)
    `ROUTER(p, inject_armed = 1)
    deadline = cycle + 400;
    while (!router_injected(p) && cycle < deadline) @(posedge clk);
    if (!router_injected(p)) tb_error($sformatf("%s: the router found no stalled transfer to break", label));
    wait_severed(p, 20);
    check_record(p);
    recover(p, label);
    prove_port(p, label);
  endtask

  task automatic wlast_case(int p, bit early, string label);
    ax_t request;
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    traffic(p, 2, 2, 8'h10, 2, 3);
    wait_cycles(40);
    request = make_ax(8'h33, rnd_addr(), 8'h3);
    if (early) `ROUTER(p, push_write(request, 1, 0))
    else `ROUTER(p, push_write(request, -1, 1))
    wait_severed(p, 100);
    check_record(p);
    recover(p, label);
    prove_port(p, label);
  endtask

  task automatic test_router_faults();
    int    channels[6] = '{CH_AR, CH_AR, CH_AW, CH_AW, CH_W, CH_W};
    string labels[6] = '{"AR valid dropped", "AR payload changed", "AW valid dropped", "AW payload changed",
                         "W valid dropped", "W payload changed"};
    watchdog_cycles = 150000;
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 6; i++) router_case(p, channels[i], 1 + i % 2, labels[i]);
      wlast_case(p, 1'b1, "WLAST early");
      wlast_case(p, 1'b0, "WLAST missing");
    end
  endtask

  // HANDSHAKE FAULTS FROM THE TARGET

  task automatic target_case(int p, int kind, string label, int stall = 0);
    longint deadline;
    longint at;
    logic [7:0] id;
    longint responder_before;
    longint router_r_before;
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    `TARGET(p, inject_kind = kind == 10 ? 9 : kind)
    `TARGET(p, inject_done = 0)
    responder_before = u_ref.count(p, "responder_r");
    case (kind)
      1, 2: begin
        `ROUTER(p, rready_hold = 1)
        for (int i = 0; i < 8; i++) `ROUTER(p, push_read(make_ax(8'h30 + 8'(i % 2), rnd_addr(), 8'h3)))
      end
      6, 7: begin
        `ROUTER(p, bready_hold = 1)
        for (int i = 0; i < 10; i++) `ROUTER(p, push_write(make_ax(8'h30 + 8'(i % 2), rnd_addr(), 8'h0)))
      end
      8: begin
        for (int i = 0; i < 2; i++) `ROUTER(p, push_write(make_ax(8'h30, rnd_addr(), 8'h1)))
      end
      9: begin
        `ROUTER(p, w_pause = 1)
        `ROUTER(p, push_write(make_ax(8'h34, rnd_addr(), 8'h7)))
        deadline = cycle + 100;
        while (target_count(p, "aw") == 0 && cycle < deadline) @(posedge clk);
      end
      10: begin
        // the early B comes for the second write of an ID, once the first one has been answered
        longint aw_before;
        longint b_before;
        aw_before = target_count(p, "aw");
        b_before = target_count(p, "b");
        `ROUTER(p, push_write(make_ax(8'h35, rnd_addr(), 8'h0)))
        `ROUTER(p, push_write(make_ax(8'h35, rnd_addr(), 8'h3)))
        pause_w_after(p, 1);
        deadline = cycle + 200;
        while ((target_count(p, "aw") < aw_before + 2 || target_count(p, "b") == b_before) && cycle < deadline)
          @(posedge clk);
        if (cycle >= deadline) tb_error($sformatf("%s: the first write of ID 35 was not answered", label));
        wait_cycles(8);
      end
      default: begin
        if (stall > 0) `ROUTER(p, rready_hold = 1)
        `ROUTER(p, push_read(make_ax(8'h31, rnd_addr(), 8'h3)))
        if (stall == 0) `ROUTER(p, push_read(make_ax(8'h32, rnd_addr(), 8'h3)))
      end
    endcase
    `TARGET(p, inject_armed = 1)
    if (stall > 0) begin
      wait_cycles(stall);
      `ROUTER(p, rready_hold = 0)
    end
    deadline = cycle + 400;
    while (!target_injected(p, at, id) && cycle < deadline) @(posedge clk);
    if (!target_injected(p, at, id)) tb_error($sformatf("%s: the target never injected its fault", label));
    wait_severed(p, 40);
    check_record(p);
    recover(p, label);
    if (stall > 0) begin
      // one four-beat read: the first beat from the target, the other three from the responder
      if (u_ref.count(p, "responder_r") - responder_before != 3)
        tb_error($sformatf("%s: %0d error beats completed the read, expected 3", label,
                           u_ref.count(p, "responder_r") - responder_before));
    end
    prove_port(p, label);
  endtask

  // A response for the second request of an ID before the target has accepted that request (for a
  // write, its last W beat), with the second request in every entry of the table. Each case takes
  // two entries from the free list, so one extra request halfway through moves the second request
  // onto the entries of the other parity.
  task automatic early_response_sweep_case(int p, bit write);
    string label;
    label = write ? "B before the last W beat of the second write, in every entry"
                  : "R beat before the second read is accepted, in every entry";
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    reg_write(port_reg(p, REG_TGT_RST_LEN), 32'd1);
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      longint taken;
      longint answered;
      longint deadline;
      router_defaults(p);
      target_defaults(p);
      if (i == TABLE_DEPTH / 2) begin
        if (write) `ROUTER(p, push_write(make_ax(8'h36, rnd_addr(), 8'h0)))
        else `ROUTER(p, push_read(make_ax(8'h36, rnd_addr(), 8'h0)))
        wait_idle(p, 400, label);
      end
      if (write) begin
        `TARGET(p, inject_kind = 9)
        `TARGET(p, inject_done = 0)
        taken = target_count(p, "aw");
        answered = target_count(p, "b");
        `ROUTER(p, push_write(make_ax(8'h35, rnd_addr(), 8'h0)))
        `ROUTER(p, push_write(make_ax(8'h35, rnd_addr(), 8'h3)))
        pause_w_after(p, 1);
      end else begin
        taken = target_count(p, "ar");
        answered = target_count(p, "r");
        `TARGET(p, ar_accept_limit = taken + 1)
        `ROUTER(p, push_read(make_ax(8'h35, rnd_addr(), 8'h0)))
        `ROUTER(p, push_read(make_ax(8'h35, rnd_addr(), 8'h0)))
      end
      deadline = cycle + 200;
      while (cycle < deadline && !(write ? target_count(p, "aw") == taken + 2 && target_count(p, "b") != answered
                                         : m_arvalid[p] && target_count(p, "r") != answered))
        @(posedge clk);
      if (cycle >= deadline) tb_error($sformatf("%s: the first request of ID 35 was not answered", label));
      wait_cycles(8);
      if (write) `TARGET(p, inject_armed = 1)
      else `TARGET(p, r_manual.push_back('{8'h35, rnd64(), RESP_OKAY, 1'b1}))
      wait_severed(p, 40);
      `ROUTER(p, w_pause = 0)
      wait_idle(p, 400, label);
      reg_write(port_reg(p, REG_CTRL), 32'h1);
      deadline = cycle + 400;
      while (fault_severed[p] && cycle < deadline) @(posedge clk);
      if (fault_severed[p]) tb_error($sformatf("port %0d still severed after RECONNECT (%s)", p, label));
    end
    reg_write(REG_IRQ_STATUS, 32'(1 << p));
    reg_write(port_reg(p, REG_TGT_RST_LEN), 32'h40);
    router_defaults(p);
    target_defaults(p);
    prove_port(p, label);
  endtask

  task automatic test_target_faults();
    int    kinds[12] = '{1, 2, 3, 4, 5, 3, 5, 6, 7, 8, 9, 10};
    int    stalls[12] = '{0, 0, 0, 0, 0, 20, 20, 0, 0, 0, 0, 0};
    string labels[12] = '{"R valid dropped", "R payload changed", "RLAST on beat 2 of 4", "RLAST missing",
                          "R beat of an unknown ID", "RLAST early while the router stalls R",
                          "unknown R ID while the router stalls R", "B valid dropped", "B payload changed",
                          "B of an unknown ID", "B before the last W beat",
                          "B before the last W beat of the second write of an ID"};
    watchdog_cycles = 200000;
    for (int p = 0; p < 3; p++)
      for (int i = 0; i < 12; i++) target_case(p, kinds[i], labels[i], stalls[i]);
    fork
      begin
        early_response_sweep_case(0, 1'b1);
        early_response_sweep_case(0, 1'b0);
      end
      begin
        early_response_sweep_case(1, 1'b1);
        early_response_sweep_case(1, 1'b0);
      end
      begin
        early_response_sweep_case(2, 1'b1);
        early_response_sweep_case(2, 1'b0);
      end
    join
  endtask

  // TIMEOUTS

  // Cycle at which the named target-side condition first holds, or -1
  task automatic wait_for(int p, string what, int limit, output longint at);
    longint deadline;
    deadline = cycle + limit;
    at = -1;
    while (cycle < deadline) begin
      @(posedge clk);
      if (what == "ar_stall" && m_arvalid[p] && !m_arready[p]) break;
      if (what == "aw_stall" && m_awvalid[p] && !m_awready[p]) break;
      if (what == "w_stall" && m_wvalid[p] && !m_wready[p]) break;
      if (what == "ar_taken" && m_arvalid[p] && m_arready[p]) break;
      if (what == "wlast_taken" && m_wvalid[p] && m_wready[p] && m_w[p].last) break;
    end
    if (cycle < deadline) at = cycle;
    else tb_error($sformatf("port %0d: %s not seen within %0d cycles", p, what, limit));
  endtask

  task automatic timeout_case(int p, int kind, string label);
    ax_t    request;
    longint start;
    longint low;
    longint high;
    longint w_base;
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    request = make_ax(8'h40 + 8'(kind), rnd_addr(), 8'h3);
    case (kind)
      KIND_TIMEOUT_AR: begin
        reg_write(port_reg(p, REG_ADDR_WAIT), {16'd1024, 16'd100});
        `TARGET(p, arready_hold = 1)
        u_ref.announce(p, kind, cycle, cycle + 100000, request.id, 1, 1'b0, request.addr);
        `ROUTER(p, push_read(request))
        wait_for(p, "ar_stall", 100, start);
        low = start + 100 - 2;
        high = start + 100 + 8 + 1;
      end
      KIND_TIMEOUT_AW: begin
        reg_write(port_reg(p, REG_ADDR_WAIT), {16'd100, 16'd1024});
        `TARGET(p, awready_hold = 1)
        w_base = target_count(p, "w");
        u_ref.announce(p, kind, cycle, cycle + 100000, request.id, 1, 1'b1, request.addr);
        `ROUTER(p, push_write(request))
        wait_for(p, "aw_stall", 100, start);
        low = start + 100 - 2;
        high = start + 100 + 8 + 1;
      end
      KIND_TIMEOUT_W: begin
        reg_write(port_reg(p, REG_BUDGET_W), 32'd20 | (32'd2 << 16));
        `TARGET(p, wready_hold = 1)
        u_ref.announce(p, kind, cycle, cycle + 100000, request.id, 1, 1'b1, request.addr);
        `ROUTER(p, push_write(request))
        wait_for(p, "w_stall", 100, start);
        low = start + 28 - 1;
        high = start + 29 + 8 + 1;
      end
      KIND_TIMEOUT_R: begin
        set_budgets(p, 2, 2, 4, 10, 1);
        `TARGET(p, r_stop = 1)
        u_ref.announce(p, kind, cycle, cycle + 100000, request.id, 1, 1'b0, request.addr);
        `ROUTER(p, push_read(request))
        wait_for(p, "ar_taken", 100, start);
        low = start + (18 - 1) * 4;
        high = start + (18 + 2) * 4 + 4 + 8 + 1;
      end
      default: begin
        set_budgets(p, 2, 10, 1, 2, 16);
        `TARGET(p, b_stop = 1)
        u_ref.announce(p, kind, cycle, cycle + 100000, request.id, 1, 1'b1, request.addr);
        `ROUTER(p, push_write(request))
        wait_for(p, "wlast_taken", 100, start);
        low = start + (18 - 1) * 4;
        high = start + (18 + 2) * 4 + 4 + 8 + 1;
      end
    endcase
    u_ref.announce(p, kind, low, high, request.id, 1, kind == KIND_TIMEOUT_AR || kind == KIND_TIMEOUT_R ? 1'b0 : 1'b1,
                   request.addr);
    wait_severed(p, int'(high - cycle) + 20);
    if (kind == KIND_TIMEOUT_AW) begin
      if (!fault_severed[p])
        tb_error($sformatf("%s: port %0d not timed out by cycle %0d, AW waiting at the target since %0d", label, p,
                           cycle, start));
      if (target_count(p, "w") != w_base + int'(request.len) + 1)
        tb_error($sformatf("%s: setup: the target took %0d of the %0d W beats before the timeout", label,
                           target_count(p, "w") - w_base, int'(request.len) + 1));
    end
    check_record(p);
    recover(p, label);
    reg_write(port_reg(p, REG_ADDR_WAIT), 32'h04000400);
    reg_write(port_reg(p, REG_BUDGET_W), 32'h00100100);
    set_budgets(p, 4, 16, 1, 16, 1);
    prove_port(p, label);
  endtask

  // The target holds AWREADY and WREADY low with the burst's W data at its pins, so every waiting
  // cycle counts. BUDGET_W is raised so that the W data phase cannot time out first.
  task automatic aw_wait_w_offered_case(int p);
    string  label;
    ax_t    request;
    longint start;
    longint w_base;
    int     offered;
    label = "AW wait with the W data offered";
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    reg_write(port_reg(p, REG_ADDR_WAIT), {16'd100, 16'd1024});
    reg_write(port_reg(p, REG_BUDGET_W), 32'h00FFFFFF);
    `TARGET(p, awready_hold = 1)
    `TARGET(p, wready_hold = 1)
    w_base = target_count(p, "w");
    request = make_ax(8'h4C, rnd_addr(), 8'h3);
    u_ref.announce(p, KIND_TIMEOUT_AW, cycle, cycle + 100000, request.id, 1, 1'b1, request.addr);
    `ROUTER(p, push_write(request))
    wait_for(p, "aw_stall", 100, start);
    u_ref.announce(p, KIND_TIMEOUT_AW, start + 100 - 2, start + 100 + 8 + 1, request.id, 1, 1'b1, request.addr);

    offered = 0;
    while (!fault_severed[p] && cycle < start + 100 + 30) begin
      @(posedge clk);
      if (m_awvalid[p] && !m_awready[p] && m_wvalid[p]) offered++;
    end
    if (!fault_severed[p])
      tb_error($sformatf("%s: port %0d not timed out by cycle %0d, AW waiting at the target since %0d", label, p,
                         cycle, start));
    if (offered < 90)
      tb_error($sformatf("%s: setup: W data at the target in only %0d cycles of the AW wait", label, offered));
    if (target_count(p, "w") != w_base)
      tb_error($sformatf("%s: setup: the target took %0d W beats", label, target_count(p, "w") - w_base));
    check_record(p);
    recover(p, label);
    reg_write(port_reg(p, REG_ADDR_WAIT), 32'h04000400);
    reg_write(port_reg(p, REG_BUDGET_W), 32'h00100100);
    prove_port(p, label);
  endtask

  // The target holds AWREADY low until the burst's W data is at its pins, and the router sends that
  // data 1,224 cycles after the AW reached the target. At the reset AW_WAIT of 1,024 the write must
  // complete with the target's own response.
  task automatic aw_waits_for_w_case(int p, int beats);
    string       label;
    ax_t         request;
    longint      start;
    longint      aw_base;
    longint      w_base;
    int          severs_before;
    int          early;
    logic [31:0] info;
    label = $sformatf("target waits for W before AWREADY, %0d-beat write held back 1224 cycles", beats);
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    `TARGET(p, aw_waits_for_w = 1)
    `ROUTER(p, w_pause = 1)
    severs_before = u_ref.severs(p);
    aw_base = target_count(p, "aw");
    w_base = target_count(p, "w");
    request = make_ax(8'h4D, rnd_addr(), 8'(beats - 1));
    watch_port = p;
    watch_id = request.id;
    watch_b.delete();
    `ROUTER(p, push_write(request))
    wait_for(p, "aw_stall", 100, start);

    // W held back by the router
    early = 0;
    while (cycle < start + 1224) begin
      @(posedge clk);
      if (m_wvalid[p] || m_awready[p]) early++;
    end
    if (early != 0)
      tb_error($sformatf("%s: setup: WVALID or AWREADY high at the target in %0d cycles of the hold", label, early));
    `ROUTER(p, w_pause = 0)
    wait_idle(p, 1000, label);
    watch_port = -1;

    // no fault, and the target's response
    if (u_ref.severs(p) != severs_before || fault_severed[p])
      tb_error($sformatf("%s: port %0d severed, AW waiting at the target since cycle %0d", label, p, start));
    reg_read(port_reg(p, REG_FAULT_INFO), info);
    if (info != 0) tb_error($sformatf("%s: port %0d recorded a fault, FAULT_INFO %08h", label, p, info));
    if (target_count(p, "aw") != aw_base + 1 || target_count(p, "w") != w_base + beats)
      tb_error($sformatf("%s: the target took %0d AW and %0d W beats, expected 1 and %0d", label,
                         target_count(p, "aw") - aw_base, target_count(p, "w") - w_base, beats));
    if (watch_b.size() != 1 || watch_b[0].resp == RESP_SLVERR)
      tb_error($sformatf("%s: the router got %0d B of ID %02h (%s), expected the target's response", label,
                         watch_b.size(), request.id, watched_b()));
    if (fault_severed[p]) recover(p, label);
    router_defaults(p);
    target_defaults(p);
  endtask

  // A write whose budget starts while a later burst is still being written: only the first is owed
  // by the target, so its budget is BASE_B + RESP_B ticks
  task automatic write_budget_case(int p);
    ax_t    request;
    ax_t    other;
    longint start;
    longint low;
    longint high;
    tb_note($sformatf("case write response with a later burst half written on port %0d", p));
    router_defaults(p);
    target_defaults(p);
    set_budgets(p, 2, 10, 1, 2, 16);
    `TARGET(p, b_stop = 1)
    request = make_ax(8'h4E, rnd_addr(), 8'h3);
    other = make_ax(8'h4F, rnd_addr(), 8'h7);
    u_ref.announce(p, KIND_TIMEOUT_B, cycle, cycle + 100000, request.id, 1, 1'b1, request.addr);
    `ROUTER(p, push_write(request))
    `ROUTER(p, push_write(other))
    fork
      wait_for(p, "wlast_taken", 100, start);
      pause_w_after(p, 7);
    join
    low = start + (18 - 1) * 4;
    high = start + (18 + 2) * 4 + 4 + 8 + 1;
    u_ref.announce(p, KIND_TIMEOUT_B, low, high, request.id, 1, 1'b1, request.addr);
    wait_severed(p, int'(high - cycle) + 20);
    check_record(p);
    recover(p, "write response with a later burst half written");
    set_budgets(p, 4, 16, 1, 16, 1);
    prove_port(p, "write response with a later burst half written");
  endtask

  // Short address waits on an idle port and under healthy traffic never time out
  task automatic short_waits_case(int p);
    int severs_before;
    tb_note($sformatf("case short address waits on port %0d", p));
    severs_before = u_ref.severs(p);
    router_defaults(p);
    target_defaults(p);

    // an AR and an AW held 60 cycles under the default waits, then the waits lowered on the idle port
    `TARGET(p, arready_hold = 1)
    `TARGET(p, awready_hold = 1)
    `ROUTER(p, push_read(make_ax(8'h47, rnd_addr(), 8'h0)))
    `ROUTER(p, push_write(make_ax(8'h47, rnd_addr(), 8'h0)))
    wait_cycles(60);
    `TARGET(p, arready_hold = 0)
    `TARGET(p, awready_hold = 0)
    wait_idle(p, 400, "long address waits");
    for (int limit = 0; limit < 3; limit++) begin
      reg_write(port_reg(p, REG_ADDR_WAIT), {16'(limit), 16'(limit)});
      wait_cycles(200);
    end
    reg_write(port_reg(p, REG_ADDR_WAIT), {16'd24, 16'd24});
    wait_cycles(400);
    `TARGET(p, arready_pct = 70)
    `TARGET(p, awready_pct = 70)
    traffic(p, 40, 40, 8'h48, 4, 3);
    wait_idle(p, 4000, "short address waits");
    wait_cycles(400);
    if (u_ref.severs(p) != severs_before)
      tb_error($sformatf("port %0d timed out with short AR_WAIT and AW_WAIT and no request held that long", p));
    reg_write(port_reg(p, REG_ADDR_WAIT), 32'h04000400);
    target_defaults(p);
  endtask

  // Budgets started on almost every cycle at PRESCALE 0, so that every slot of both wheels is armed,
  // checked and cleared many times over; a slot left dirty gives a timeout on a healthy target
  task automatic busy_wheel_case();
    tb_note("case busy timer wheels at PRESCALE 0");
    note_severs();
    for (int p = 0; p < 3; p++) begin
      set_budgets(p, 0, 48, 0, 48, 0);
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, read_latency_min = 1)
      `TARGET(p, read_latency_max = 20)
      `TARGET(p, write_latency_min = 1)
      `TARGET(p, write_latency_max = 20)
      `TARGET(p, interleave = 1)
      `ROUTER(p, ar_gap_pct = 40)
      `ROUTER(p, aw_gap_pct = 40)
      traffic(p, 400, 400, 8'h18, 8, 0);
    end
    wait_all_idle(6000, "busy timer wheels");
    for (int p = 0; p < 3; p++) begin
      if (u_ref.severs(p) != severs_seen[p]) tb_error($sformatf("port %0d timed out with busy timer wheels", p));
      set_budgets(p, 4, 16, 1, 16, 1);
    end
  endtask

  // A one-tick budget on one open read (write) at a time, TABLE_DEPTH times over, so that the free
  // list hands every entry of the table to a transaction that times out
  task automatic entry_sweep_case(int p, bit write);
    int     kind;
    ax_t    request;
    longint start;
    string  label;
    kind = write ? KIND_TIMEOUT_B : KIND_TIMEOUT_R;
    label = write ? "write response timeout in every entry" : "read data timeout in every entry";
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    set_budgets(p, 0, 1, 0, 1, 0);
    reg_write(port_reg(p, REG_TGT_RST_LEN), 32'd1);
    if (write) `TARGET(p, b_stop = 1)
    else `TARGET(p, r_stop = 1)
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      longint deadline;
      request = make_ax(8'h58 + 8'(i % 4), rnd_addr(), 8'(i % 3));
      u_ref.announce(p, kind, cycle, cycle + 100000, request.id, 1, write, request.addr);
      if (write) `ROUTER(p, push_write(request))
      else `ROUTER(p, push_read(request))
      wait_for(p, write ? "wlast_taken" : "ar_taken", 100, start);

      // With one counted cycle per tick the budget expires within three ticks and four cycles, and the
      // sever follows within eight more
      u_ref.announce(p, kind, start, start + 3 + 4 + 8 + 1, request.id, 1, write, request.addr);
      wait_severed(p, 40);
      wait_idle(p, 400, label);
      reg_write(port_reg(p, REG_CTRL), 32'h1);
      deadline = cycle + 400;
      while (fault_severed[p] && cycle < deadline) @(posedge clk);
      if (fault_severed[p]) tb_error($sformatf("port %0d still severed after RECONNECT (%s)", p, label));
    end
    reg_write(REG_IRQ_STATUS, 32'(1 << p));
    set_budgets(p, 4, 16, 1, 16, 1);
    reg_write(port_reg(p, REG_TGT_RST_LEN), 32'h40);
    target_defaults(p);
    prove_port(p, label);
  endtask

  task automatic test_timeouts();
    logic [31:0] info_before;
    logic [31:0] info_after;
    longint start;
    watchdog_cycles = 200000;

    // Every kind on every port. The budgets of the read and write cases hang on the owed count, so a
    // count left over from the sever before shows as a late timeout.
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 6; i++) begin
        int kind;
        kind = i == 5 ? KIND_TIMEOUT_B : KIND_TIMEOUT_AR + i;
        timeout_case(p, kind, kind == KIND_TIMEOUT_AR ? "AR wait" : kind == KIND_TIMEOUT_AW ?
                     "AW wait after the W burst was taken" : kind == KIND_TIMEOUT_W ? "W data phase" :
                     kind == KIND_TIMEOUT_R ? "read data" : "write response");
      end
    end

    // AW waits against the W channel
    for (int p = 0; p < 3; p++) begin
      aw_wait_w_offered_case(p);
      aw_waits_for_w_case(p, 1 + 3 * p);
      aw_waits_for_w_case(p, 8 - 3 * p);
    end
    for (int p = 0; p < 3; p++) begin
      write_budget_case(p);
      short_waits_case(p);
    end
    busy_wheel_case();
    fork
      begin
        entry_sweep_case(0, 1'b1);
        entry_sweep_case(0, 1'b0);
      end
      begin
        entry_sweep_case(1, 1'b1);
        entry_sweep_case(1, 1'b0);
      end
      begin
        entry_sweep_case(2, 1'b1);
        entry_sweep_case(2, 1'b0);
      end
    join

    // Deep same-ID queues of long bursts on a slow but healthy target
    tb_note("slow healthy target with deep same-ID queues");
    note_severs();
    set_budgets(2, 1, 16, 1, 16, 1);
    router_defaults(2);
    target_defaults(2);
    `TARGET(2, read_latency_min = 20)
    `TARGET(2, read_latency_max = 20)
    `TARGET(2, write_latency_min = 20)
    `TARGET(2, write_latency_max = 20)
    for (int i = 0; i < 6; i++) begin
      `ROUTER(2, push_read(make_ax(8'h51, rnd_addr(), 8'h7)))
      `ROUTER(2, push_write(make_ax(8'h52, rnd_addr(), 8'h7)))
    end
    for (int i = 0; i < 3; i++) `ROUTER(2, push_read(make_ax(8'h53, rnd_addr(), 8'h7)))
    wait_idle(2, 3000, "deep queues");
    if (u_ref.severs(2) != severs_seen[2]) tb_error("slow healthy target with deep queues was cut off");

    // The same load on a hung target: the oldest read times out first
    begin
      ax_t first;
      tb_note("hung target with deep same-ID queues");
      `TARGET(2, r_stop = 1)
      first = make_ax(8'h51, rnd_addr(), 8'h7);
      u_ref.announce(2, KIND_TIMEOUT_R, cycle, cycle + 100000, first.id, 1, 1'b0, first.addr);
      `ROUTER(2, push_read(first))
      for (int i = 0; i < 5; i++) `ROUTER(2, push_read(make_ax(8'h51, rnd_addr(), 8'h7)))
      wait_for(2, "ar_taken", 100, start);
      u_ref.announce(2, KIND_TIMEOUT_R, start + (24 - 1) * 2, start + (24 + 2) * 2 + 4 + 8 + 1, first.id, 1, 1'b0,
                     first.addr);
      wait_severed(2, 200);
      check_record(2);

      // A later fault and FORCE_SEVER on a severed port leave the record alone
      reg_read(port_reg(2, REG_FAULT_INFO), info_before);
      reg_write(port_reg(2, REG_CTRL), 32'h2);
      reg_read(port_reg(2, REG_FAULT_INFO), info_after);
      if (info_after != info_before)
        tb_error($sformatf("FAULT_INFO changed from %08h to %08h by FORCE_SEVER on a severed port", info_before,
                           info_after));
      recover(2, "hung target");
      set_budgets(2, 4, 16, 1, 16, 1);
      prove_port(2, "hung target");
    end

    // Congested router, healthy target: router backpressure stops the budgets
    tb_note("router takes one R beat and one B in four");
    note_severs();
    set_budgets(0, 1, 8, 1, 8, 1);
    router_defaults(0);
    target_defaults(0);
    `ROUTER(0, rready_every = 4)
    `ROUTER(0, bready_every = 4)
    traffic(0, 24, 24, 8'h60, 4, 3);
    wait_idle(0, 6000, "congested router");
    if (u_ref.severs(0) != severs_seen[0]) tb_error("healthy target cut off under a congested router");
    set_budgets(0, 4, 16, 1, 16, 1);

    // Router holds BREADY (RREADY) for thousands of cycles while the target lowers AWREADY and
    // WREADY (ARREADY) behind its full response queue
    tb_note("router holds BREADY and RREADY for 3000 cycles");
    note_severs();
    router_defaults(0);
    target_defaults(0);
    router_defaults(1);
    target_defaults(1);
    `ROUTER(1, bready_hold = 1)
    `TARGET(1, write_throttle = 2)
    `ROUTER(0, rready_hold = 1)
    `TARGET(0, read_throttle = 3)
    traffic(1, 0, 24, 8'h70, 4, 3);
    traffic(0, 24, 0, 8'h70, 4, 3);
    wait_cycles(3000);
    `ROUTER(1, bready_hold = 0)
    `ROUTER(0, rready_hold = 0)
    wait_idle(0, 3000, "held RREADY");
    wait_idle(1, 3000, "held BREADY");
    for (int p = 0; p < 2; p++)
      if (u_ref.severs(p) != severs_seen[p]) tb_error($sformatf("port %0d timed out under router backpressure", p));
  endtask

  // ROUTER BACKPRESSURE

  task automatic test_backpressure();
    watchdog_cycles = 120000;
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, read_latency_min = 1)
      `TARGET(p, read_latency_max = 24)
      `TARGET(p, write_latency_min = 1)
      `TARGET(p, write_latency_max = 24)
      `TARGET(p, interleave = 1)
      `TARGET(p, arready_pct = 80)
      `TARGET(p, awready_pct = 80)
      `TARGET(p, wready_pct = 80)
      `TARGET(p, r_gap_pct = 10)
      `TARGET(p, b_gap_pct = 10)
      `ROUTER(p, rready_pct = 50)
      `ROUTER(p, bready_pct = 50)
      `ROUTER(p, ar_gap_pct = 20)
      `ROUTER(p, aw_gap_pct = 20)
      `ROUTER(p, w_gap_pct = 20)
      traffic(p, 250, 250, 8'h50 + 8'(p), 3, 7);
    end
    wait_all_idle(40000, "random backpressure");

    // Same-ID one-beat responses back to back while the router stalls
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, read_latency_min = 1)
      `TARGET(p, read_latency_max = 3)
      `TARGET(p, write_latency_min = 1)
      `TARGET(p, write_latency_max = 3)
      `ROUTER(p, rready_pct = 30 + 20 * p)
      `ROUTER(p, bready_pct = 30 + 20 * p)
      for (int i = 0; i < 300; i++) begin
        `ROUTER(p, push_read(make_ax(8'h05, rnd_addr(), 8'h0)))
        `ROUTER(p, push_write(make_ax(8'h05, rnd_addr(), 8'h0)))
      end
    end
    wait_all_idle(20000, "same-ID back to back");

    // Bursts of one ID with a regular router stall
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, read_latency_min = 2)
      `TARGET(p, read_latency_max = 6)
      `ROUTER(p, rready_every = 2 + p)
      `ROUTER(p, bready_every = 3)
      traffic(p, 60, 60, 8'h07, 1, 7);
    end
    wait_all_idle(20000, "regular stall");
    for (int p = 0; p < 3; p++)
      if (u_ref.severs(p) != 0) tb_error($sformatf("port %0d severed under router backpressure", p));
  endtask

  // ERROR RESPONSES AND RECONNECTION

  task automatic pause_w_after(int p, int beats);
    longint deadline;
    longint base;
    base = router_count(p, "w");
    deadline = cycle + 500;
    while (router_count(p, "w") < base + beats && cycle < deadline) @(negedge clk);
    `ROUTER(p, w_pause = 1)
    if (router_count(p, "w") != base + beats)
      tb_error($sformatf("port %0d: W paused after %0d beats, wanted %0d", p, router_count(p, "w") - base, beats));
  endtask

  // The responder answers the last open write in the cycle that the wheel reads its due slot again, with
  // RECONNECT already waiting. That slot was cleared after the first expiry, so the port must reconnect with
  // no second timeout. The writes of the first ID hold the lower ID slot and are answered first, two cycles
  // apart, which sets the moment. RECONNECT counts only on a severed port, so it is sent as the port severs
  // and must land while the responder drains: the port then reconnects right behind the last B.
  task automatic late_answer_case(int p, int budget, int ahead, int hold);
    ax_t    first;
    ax_t    late;
    longint start;
    longint deadline;
    longint last_b;
    tb_note($sformatf("case write answered a wheel turn after its timeout on port %0d, %0d ahead, held %0d",
                      p, ahead, hold));
    `TARGET(p, b_stop = 1)
    `TARGET(p, w_accept_limit = target_count(p, "w") + 1)
    first = make_ax(8'h30, rnd_addr(), 8'h0);
    late = make_ax(8'h31, rnd_addr(), 8'h0);
    u_ref.announce(p, KIND_TIMEOUT_B, cycle, cycle + 100000, first.id, 1, 1'b1, first.addr);
    `ROUTER(p, push_write(first))
    `ROUTER(p, push_write(late))
    for (int i = 0; i < ahead; i++) `ROUTER(p, push_write(make_ax(first.id, rnd_addr(), 8'h0)))
    wait_for(p, "wlast_taken", 100, start);
    wait_cycles(hold);
    `TARGET(p, w_accept_limit = -1)
    u_ref.announce(p, KIND_TIMEOUT_B, start + budget - 1, start + budget + 2 + 4 + 8 + 1, first.id, 1, 1'b1,
                   first.addr);
    wait_severed(p, budget + 20);
    fork
      reg_write(port_reg(p, REG_CTRL), 32'h1);
    join_none

    last_b = -1;
    deadline = cycle + 1000;
    while (fault_severed[p] && cycle < deadline) begin
      @(posedge clk);
      if (s_bvalid[p] && s_bready[p]) last_b = cycle;
    end
    if (fault_severed[p])
      tb_error($sformatf("port %0d still severed after its tables emptied (%0d ahead, held %0d)", p, ahead, hold));
    else if (cycle > last_b + 4)
      tb_error($sformatf("port %0d reconnected %0d cycles after its last B (%0d ahead, held %0d): RECONNECT came after the tables emptied",
                         p, cycle - last_b, ahead, hold));
    wait_idle(p, 1000, "write answered a wheel turn late");
    reg_expect(port_reg(p, REG_FAULT_INFO), 32'h0);
    reg_write(REG_IRQ_STATUS, 32'(1 << p));
    target_defaults(p);
  endtask

  task automatic test_sever();
    logic [31:0] value;
    longint      start;
    longint      deadline;
    ax_t         request;
    watchdog_cycles = 60000;

    // Port 0: writes answered a wheel turn after their timeout at PRESCALE 0, with the moment the tables
    // empty swept over six cycles
    router_defaults(0);
    target_defaults(0);
    set_budgets(0, 0, 16, 1, 40, 0);
    reg_write(port_reg(0, REG_TGT_RST_LEN), 32'd1);
    for (int ahead = 28; ahead <= 30; ahead++) begin
      late_answer_case(0, 40, ahead, 0);
      late_answer_case(0, 40, ahead, 1);
    end
    set_budgets(0, 4, 16, 1, 16, 1);
    reg_write(port_reg(0, REG_TGT_RST_LEN), 32'h40);
    prove_port(0, "writes answered a wheel turn late");

    // Port 1: forced sever with reads part delivered and a write part written
    tb_note("forced sever with open reads and writes");
    reg_write(port_reg(1, REG_TGT_RST_LEN), 32'd20);
    router_defaults(1);
    target_defaults(1);
    `TARGET(1, read_latency_min = 20)
    `TARGET(1, read_latency_max = 40)
    `TARGET(1, write_latency_min = 40)
    `TARGET(1, write_latency_max = 60)
    `TARGET(1, r_gap_pct = 70)
    `ROUTER(1, push_write(make_ax(8'h61, rnd_addr(), 8'h7)))
    pause_w_after(1, 3);
    traffic(1, 8, 0, 8'h62, 3, 7);
    for (int i = 0; i < 4; i++) `ROUTER(1, push_write(make_ax(8'h65, rnd_addr(), 8'h3)))
    wait_cycles(45);
    u_ref.announce(1, KIND_FORCED, cycle, cycle + 1000, 8'h00, 0, 1'b0, '0);
    reg_write(port_reg(1, REG_CTRL), 32'h2);
    wait_severed(1, 8);
    check_record(1);
    reg_expect(port_reg(1, REG_CTRL), 32'h0, 32'h3);
    reg_expect(port_reg(1, REG_STATUS), 32'h1, 32'h5);

    // New requests while severed are answered by the error responder
    traffic(1, 4, 4, 8'h68, 2, 2);
    wait_cycles(100);

    // RECONNECT waits for the open write
    reg_write(port_reg(1, REG_CTRL), 32'h1);
    reg_expect(port_reg(1, REG_CTRL), 32'h1, 32'h1);
    if (!fault_severed[1]) tb_error("port 1 reconnected with a write still open");

    // Interrupt enable and W1C
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    wait_cycles(4);
    if (fault_irq) tb_error("fault_irq high with its IRQ_STATUS bit disabled");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    wait_cycles(4);
    if (!fault_irq) tb_error("fault_irq low with an enabled IRQ_STATUS bit set");

    // The rest of the write is taken and answered after its WLAST
    `ROUTER(1, w_pause = 0)
    deadline = cycle + 3000;
    while (fault_severed[1] && cycle < deadline) @(posedge clk);
    if (fault_severed[1]) tb_error("port 1 did not reconnect after its tables emptied");
    wait_idle(1, 2000, "error responses");
    reg_expect(port_reg(1, REG_CTRL), 32'h0, 32'h3);
    reg_expect(port_reg(1, REG_FAULT_INFO), 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
    wait_cycles(4);
    if (fault_irq) tb_error("fault_irq high after IRQ_STATUS was cleared");
    if (u_ref.count(1, "responder_r") == 0 || u_ref.count(1, "responder_b") == 0)
      tb_error("no error responses seen on port 1");
    note_severs();
    router_defaults(1);
    target_defaults(1);
    traffic(1, 30, 30, 8'h6A, 4, 5);
    wait_idle(1, 4000, "traffic after reconnection");
    if (u_ref.severs(1) != severs_seen[1]) tb_error("port 1 severed after reconnection");

    // Port 2: a read timeout in the middle of an 8-beat write
    tb_note("read timeout with a write burst three beats in");
    router_defaults(2);
    target_defaults(2);
    set_budgets(2, 2, 6, 1, 16, 1);
    `ROUTER(2, push_write(make_ax(8'h71, rnd_addr(), 8'h7)))
    pause_w_after(2, 3);
    `TARGET(2, r_stop = 1)
    request = make_ax(8'h72, rnd_addr(), 8'h0);
    u_ref.announce(2, KIND_TIMEOUT_R, cycle, cycle + 100000, request.id, 1, 1'b0, request.addr);
    `ROUTER(2, push_read(request))
    wait_for(2, "ar_taken", 100, start);
    u_ref.announce(2, KIND_TIMEOUT_R, start + (7 - 1) * 4, start + (7 + 2) * 4 + 13, request.id, 1, 1'b0,
                   request.addr);
    wait_severed(2, 100);
    check_record(2);
    wait_cycles(50);
    `ROUTER(2, w_pause = 0)
    recover(2, "timeout in a write burst");
    set_budgets(2, 4, 16, 1, 16, 1);
    prove_port(2, "timeout in a write burst");
  endtask

  // RESETS

  // Ring reset with nothing pending (delay -1), between the header and the data word of a read of A
  // (delay -2), with a packet whose header the node misses in reset and whose data word comes in its
  // first cycle (delay -3), or a number of ring cycles after the data word of a read of A; then a read
  // of B whose header arrives gap cycles after the first cycle in which the node can take it
  bit ring_dead = 0;

  task automatic ring_reset_read(int delay, int gap, bit first_b);
    logic [11:0] b_addr;
    logic [31:0] b_value;
    logic [31:0] value;
    int          status;
    string       label;
    b_addr = first_b ? port_reg(1, REG_ADDR_WAIT) : port_reg(2, REG_ADDR_WAIT);
    b_value = first_b ? 32'h0ABC0DEF : 32'h0DEF0ABC;
    if (delay == -1) label = "ring reset with no access pending";
    else if (delay == -2) label = "ring reset between the header and the data word of a read of A";
    else if (delay == -3) label = "packet cut by the release of the ring reset";
    else label = $sformatf("ring reset %0d ring cycles after the request data of a read of A", delay);
    label = {label, $sformatf(", header of a read of B %0d cycles after the first it can take", gap)};
    if (delay >= 0) begin
      u_ring.start(1'b0, port_reg(0, REG_BUDGET_W), 32'h0);
      while (!u_ring.data_sent) @(posedge ring_clk);
      repeat (delay) @(posedge ring_clk);
      #(1ns * (delay % 7));
    end else if (delay == -2) begin
      // header driven on the first edge and taken on the second; the data word follows in reset
      @(negedge ring_clk);
      u_ring.start(1'b0, port_reg(0, REG_BUDGET_W), 32'h0);
      repeat (2) @(posedge ring_clk);
      #(2ns);
    end else begin
      @(posedge ring_clk);
      #(2ns);
    end
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);

    // Release clear of an edge. The node leaves reset on the second edge after it, and a header
    // driven on that edge arrives in the first cycle the node serves.
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (delay == -3) u_ring.send_tail(u_ring.header(1'b0, port_reg(0, REG_BUDGET_W), 4'h5), 32'h0000_0000);
    @(posedge ring_clk);
    repeat (gap) @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.start(1'b0, b_addr, 32'h0);
    u_ring.finish(value, status);
    if (status != RING_OK || value != b_value) begin
      tb_error($sformatf("%s: status %0d data %08h, expected %08h", label, status, value, b_value));
      repeat (40) @(posedge ring_clk);
      u_ring.access(1'b0, b_addr, 32'h0, value, status);
      if (status != RING_OK || value != b_value) begin
        tb_error($sformatf("%s: a second read 40 ring cycles later gives status %0d data %08h", label, status, value));
        ring_dead = 1'b1;
      end
    end
  endtask

  // A word for another node driven on one ring edge is forwarded on the next; with ring_rst_n falling
  // shortly before that edge nothing may come out
  task automatic ring_reset_at_forward(realtime lead);
    tb_note($sformatf("case ring reset %0t before the edge of a forwarded word", lead));
    for (int cut = 0; cut < 2; cut++) begin
      @(negedge ring_clk);
      u_ring.drive_words.push_back(u_ring.header(1'b0, 12'h104, 4'h3));
      u_ring.drive_forward.push_back(2);
      @(posedge ring_clk);
      #(10ns - lead);
      if (cut == 1) ring_rst_n = 1'b0;
      for (int edge_count = 0; edge_count < 4; edge_count++) begin
        @(posedge ring_clk);
        #(1ns);
        if (cut == 0 && edge_count == 0 && !(ring_out_valid === 1'b1 && ring_out_data === 32'h3000_0104))
          tb_error($sformatf("ring word not forwarded (valid %b data %08h)", ring_out_valid, ring_out_data));
        if (cut == 1 && ring_out_valid !== 1'b0)
          tb_error($sformatf("ring_out_valid is %b %0d ring edges after ring_rst_n fell", ring_out_valid,
                             edge_count + 1));
      end
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
    end
    reg_check(REG_ID);
  endtask

  // rst_n falling shortly before a clk edge: the request readies of every port are low from that edge on
  task automatic core_reset_at_edge(realtime lead);
    tb_note($sformatf("case core reset %0t before a clock edge", lead));
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
    end
    wait_all_idle(2000, "before a core reset at an edge");
    @(posedge clk);
    for (int p = 0; p < 3; p++)
      if (!s_arready[p] || !s_awready[p])
        tb_note($sformatf("port %0d readies before the reset: ar %b aw %b", p, s_arready[p], s_awready[p]));
    #(period_ns * 1ns - lead);
    rst_n = 1'b0;
    link_rst = 1'b1;
    for (int edge_count = 0; edge_count < 3; edge_count++) begin
      @(posedge clk);
      #(period_ns * 0.25 * 1ns);
      for (int p = 0; p < 3; p++)
        if (s_arready[p] !== 1'b0 || s_awready[p] !== 1'b0 || s_wready[p] !== 1'b0)
          tb_error($sformatf("port %0d readies ar %b aw %b w %b %0d edges after rst_n fell", p, s_arready[p],
                             s_awready[p], s_wready[p], edge_count + 1));
    end
    @(posedge clk);
    rst_n <= 1'b1;
    link_rst <= 1'b0;
    wait_connected();
  endtask

  // A ring read of ID met by a core reset at a swept delay after the read is queued, either on a
  // settled ring or in the first cycles after a ring reset, when the request waits for the old
  // acknowledge to be seen low. A read queued with rst_n already low must be refused.
  task automatic ring_core_reset_case(bit after_ring_reset);
    int interrupted;
    int completed;
    tb_note($sformatf("case core reset during a ring read%s", after_ring_reset ? " just after a ring reset" : ""));
    interrupted = 0;
    completed = 0;
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
    end
    wait_all_idle(2000, "before core resets during ring reads");
    for (int delay = 0; delay < 100; delay += 6) begin
      logic [31:0] value;
      int          status;
      if (after_ring_reset) begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
      end
      @(negedge ring_clk);

      // rst_n changes on a falling edge of clk, clear of the edges that sample it
      if (delay == 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        link_rst = 1'b1;
      end
      u_ring.start(1'b0, REG_ID, 32'h0);
      if (delay > 0) begin
        #(1ns * delay);
        @(negedge clk);
        rst_n = 1'b0;
        link_rst = 1'b1;
      end
      u_ring.finish(value, status);
      if (status == RING_OK && value == ID_VALUE) begin
        completed++;
      end else if (status == RING_CORE_RESET && value == 32'h0) begin
        interrupted++;
      end else begin
        tb_error($sformatf("ring read of ID with a core reset %0d ns after it: status %0d data %08h", delay, status,
                           value));
      end
      if (delay == 0 && status != RING_CORE_RESET)
        tb_error($sformatf("ring read of ID queued with rst_n low answered with status %0d", status));
      wait_cycles(3);
      @(posedge clk);
      rst_n <= 1'b1;
      link_rst <= 1'b0;
      wait_connected();
      reg_check(REG_ID);
      reg_check(port_reg(1, REG_PRESCALE));
    end
    tb_note($sformatf("ring reads met by a core reset: %0d completed, %0d answered CORE_RESET", completed, interrupted));
    if (completed == 0) tb_error("no ring read completed ahead of the core reset in the sweep");
  endtask

  // Targets that keep RVALID and BVALID high through a core reset of the given length, with traffic
  // on every port. From the first edge after rst_n falls until the core leaves reset, on the second
  // edge after rst_n rises, no port may take an R beat or a B.
  task automatic core_reset_responses_case(int length);
    string label;
    int    taken[3];
    int    first_taken[3];
    int    unoffered[3];
    label = $sformatf("target responses in a core reset of %0d cycles", length);
    tb_note($sformatf("case %s", label));
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, read_latency_min = 6)
      `TARGET(p, read_latency_max = 14)
      `TARGET(p, write_latency_min = 6)
      `TARGET(p, write_latency_max = 14)
      `TARGET(p, late_responses = 1)
      traffic(p, 10, 10, 8'h12, 3, 5);
    end
    wait_cycles(30 + length);

    // Fall away from the edge. Beats answering nothing are queued at once, so that every target has
    // R and B valid from the first edge on.
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    link_rst = 1'b1;
    for (int p = 0; p < 3; p++) begin
      `TARGET(p, r_manual.push_back('{8'h7E, rnd64(), RESP_OKAY, 1'b1}))
      `TARGET(p, b_manual.push_back('{8'h7E, RESP_OKAY}))
      taken[p] = 0;
      unoffered[p] = 0;
    end

    // Cycles after edges 1 to length + 2, rst_n rising in the cycle after edge length
    for (int edge_count = 1; edge_count <= length + 2; edge_count++) begin
      @(posedge clk);
      if (edge_count == 2) begin
        for (int p = 0; p < 3; p++) begin
          `ROUTER(p, clear())
          router_defaults(p);
        end
      end
      @(negedge clk);
      for (int p = 0; p < 3; p++) begin
        if (m_rready[p] !== 1'b0 || m_bready[p] !== 1'b0) begin
          if (taken[p] == 0) first_taken[p] = edge_count;
          taken[p]++;
        end
        if (!m_rvalid[p] || !m_bvalid[p]) unoffered[p]++;
      end
      if (edge_count == length) begin
        rst_n = 1'b1;
        link_rst = 1'b0;
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (taken[p] != 0)
        tb_error($sformatf("%s: port %0d rready or bready high in %0d of %0d cycles, first after edge %0d from the fall",
                           label, p, taken[p], length + 2, first_taken[p]));
      if (taken[p] == 0 && unoffered[p] != 0)
        tb_error($sformatf("%s: setup: target %0d without R or B valid in %0d cycles", label, p, unoffered[p]));
    end

    // drained and discarded in the target reset, then stopped
    wait_cycles(30);
    for (int p = 0; p < 3; p++) `TARGET(p, late_responses = 0)
    wait_connected();
    wait_all_idle(2000, label);
  endtask

  task automatic test_resets();
    longint      fall[3];
    longint      first_ar;
    logic [31:0] value;
    logic [31:0] a_value;
    logic [31:0] b_value;
    int          status;
    int          reset_lengths[4] = '{5, 12, 21, 30};
    watchdog_cycles = 150000;

    // RESETS AT A CLOCK EDGE
    core_reset_at_edge(50ps);
    core_reset_at_edge(300ps);
    ring_reset_at_forward(200ps);
    ring_reset_at_forward(2ns);
    ring_core_reset_case(1'b0);
    ring_core_reset_case(1'b1);

    // CORE RESET ALONE
    tb_note("core reset in mid-traffic");
    reg_write(port_reg(0, REG_PRESCALE), 32'h7);
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, read_latency_min = 20)
      `TARGET(p, read_latency_max = 30)
      `TARGET(p, write_latency_min = 20)
      `TARGET(p, write_latency_max = 30)
      `TARGET(p, late_responses = 1)
    end
    `ROUTER(0, push_write(make_ax(8'h11, rnd_addr(), 8'h7)))
    pause_w_after(0, 2);
    for (int p = 0; p < 3; p++) traffic(p, 10, 10, 8'h12, 3, 7);
    wait_cycles(25);

    // asynchronous assertion, away from the clock edge
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    link_rst = 1'b1;
    wait_cycles(2);
    for (int p = 0; p < 3; p++) begin
      `ROUTER(p, clear())
      router_defaults(p);
    end

    // a ring access while the core is in reset
    reg_read(REG_ID, value, RING_CORE_RESET);

    // requests waiting for the first cycle after connection
    `ROUTER(0, push_write(make_ax(8'h21, rnd_addr(), 8'h3)))
    `ROUTER(0, push_read(make_ax(8'h22, rnd_addr(), 8'h1)))
    `ROUTER(1, aw_pause = 1)
    `ROUTER(1, push_write(make_ax(8'h23, rnd_addr(), 8'h3)))
    `ROUTER(2, aw_start_on_arready = 1)
    `ROUTER(2, push_write(make_ax(8'h24, rnd_addr(), 8'h1)))
    @(posedge clk);
    rst_n <= 1'b1;
    link_rst <= 1'b0;
    wait_cycles(10);
    `ROUTER(1, aw_pause = 0)
    fall = '{-1, -1, -1};
    first_ar = -1;
    begin
      longint deadline;
      deadline = cycle + 400;
      while (cycle < deadline && (fall[0] < 0 || fall[1] < 0 || fall[2] < 0 || first_ar < 0)) begin
        @(posedge clk);
        for (int p = 0; p < 3; p++) if (fall[p] < 0 && !tgt_rst_req[p]) fall[p] = cycle;
        if (first_ar < 0 && s_arvalid[0] && s_arready[0]) first_ar = cycle;
      end
    end
    tb_note($sformatf("after core reset: ports connected at %0d %0d %0d, first AR taken at %0d", fall[0], fall[1],
                      fall[2], first_ar));
    if (first_ar < 0 || first_ar > fall[0] + 2)
      tb_error($sformatf("AR waiting at connection taken at cycle %0d, port connected at %0d", first_ar, fall[0]));
    wait_all_idle(3000, "first requests after core reset");
    reg_check(port_reg(0, REG_PRESCALE));
    for (int p = 0; p < 3; p++) begin
      `TARGET(p, late_responses = 0)
      prove_port(p, "after core reset");
    end

    // TARGET RESPONSES IN CORE RESET
    foreach (reset_lengths[i]) core_reset_responses_case(reset_lengths[i]);
    for (int p = 0; p < 3; p++) prove_port(p, "after core resets with responses waiting");

    // TAP RESET ALONE
    tb_note("TAP reset during a status read and during BIST");
    for (int p = 0; p < 3; p++) traffic(p, 100, 100, 8'h30, 4, 3);
    fork
      begin
        logic [23:0] discarded;
        tap_read_status(discarded);
      end
      begin
        #(40ns * 20 + 7ns);
        trst_n = 1'b0;
      end
    join
    #(33ns);
    trst_n = 1'b1;

    // TMS high on the two edges that take the TAP out of reset, then an access at once
    u_tap.leave_reset();
    tap_idcode();
    u_tap.test_logic_reset();
    tap_idcode();

    bist_start(12'hFFF);
    wait_cycles(300);
    trst_n = 1'b0;
    bist_hold = 1'b0;
    for (int p = 0; p < 3; p++) begin
      longint taken;
      `ROUTER(p, push_read(make_ax(8'h3F, rnd_addr(), 8'h0)))
      wait_for(p, "ar_taken", 60, taken);
    end
    #(25ns);
    trst_n = 1'b1;
    u_tap.leave_reset();
    begin
      logic [23:0] status_word;
      logic [12:0] control;
      tap_read_status(status_word);
      if (status_word != 0) tb_error($sformatf("MBIST_STATUS %06h after trst_n, expected zero", status_word));
      tap_read_ctrl(control);
      if (control != 0) tb_error($sformatf("MBIST_CTRL %04h after trst_n, expected zero", control));
    end

    // TAP reset during a status read after a completed test
    begin
      logic [23:0] status_word;
      bist_start(12'hFFF);
      bist_wait_done(status_word);
      fork
        begin
          logic [23:0] discarded;
          tap_read_status(discarded);
        end
        begin
          #(40ns * 22 + 3ns);
          trst_n = 1'b0;
        end
      join
      bist_hold = 1'b0;
      #(20ns);
      trst_n = 1'b1;
      u_tap.test_logic_reset();
      wait_cycles(10);
      tap_read_status(status_word);
      if (status_word != 0) tb_error($sformatf("MBIST_STATUS %06h after trst_n in a status read", status_word));
    end
    wait_all_idle(8000, "traffic across TAP resets");
    for (int p = 0; p < 3; p++)
      if (u_ref.severs(p) != 0) tb_error($sformatf("port %0d severed across TAP resets", p));
    // RING RESET ALONE
    tb_note("ring reset in mid-traffic");
    reg_write(port_reg(0, REG_BUDGET_W), 32'h00123456);
    reg_write(port_reg(1, REG_ADDR_WAIT), 32'h0ABC0DEF);
    reg_write(port_reg(2, REG_ADDR_WAIT), 32'h0DEF0ABC);
    for (int p = 0; p < 3; p++) begin
      target_defaults(p);
      `TARGET(p, read_latency_max = 12)
      `ROUTER(p, rready_pct = 80)
      traffic(p, 150, 150, 8'h30, 4, 3);
    end
    // reads of B a few cycles after the node leaves reset first, then in its first cycle
    for (int step = 0; step < 22 && !ring_dead; step++) begin
      int delay;
      int gap;
      delay = step == 0 || step == 6 ? -1 : step == 1 || step == 7 ? -2 : step == 2 || step == 8 ? -3
              : step < 6 ? 3 * step - 8 : step - 9;
      gap = step < 6 ? 4 : delay == -3 ? 2 : 0;
      ring_reset_read(delay, gap, step % 2 == 0);
    end
    if (ring_dead) tb_error("register ring sweep stopped: the node no longer answers after a ring reset");
    else reg_expect(port_reg(0, REG_BUDGET_W), 32'h00123456);
    wait_all_idle(6000, "traffic across ring resets");
    for (int p = 0; p < 3; p++)
      if (u_ref.severs(p) != 0) tb_error($sformatf("port %0d severed across ring resets", p));

  endtask

  // REGISTERS

  task automatic check_all_registers();
    reg_check(REG_ID);
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_IRQ_ENABLE);
    for (int p = 0; p < 3; p++)
      for (int offset = 'h8; offset <= 'h1C; offset += 4) reg_check(port_reg(p, 12'(offset)));
  endtask

  task automatic reconnect_wait_case(int p);
    longint deadline;
    longint reset_end;
    tb_note($sformatf("case RECONNECT during a long target reset on port %0d", p));
    reg_write(port_reg(p, REG_TGT_RST_LEN), 32'd3000);
    u_ref.announce(p, KIND_FORCED, cycle, cycle + 1000, 8'h00, 0, 1'b0, '0);
    reg_write(port_reg(p, REG_CTRL), 32'h2);
    wait_severed(p, 8);
    reg_write(port_reg(p, REG_CTRL), 32'h1);
    reg_expect(port_reg(p, REG_CTRL), 32'h1, 32'h3);
    reg_expect(port_reg(p, REG_STATUS), 32'h1B);
    reset_end = -1;
    deadline = cycle + 4000;
    while (fault_severed[p] && cycle < deadline) begin
      @(posedge clk);
      if (reset_end < 0 && !tgt_rst_req[p]) reset_end = cycle;
    end
    if (fault_severed[p]) tb_error($sformatf("port %0d not reconnected after its target reset", p));
    else if (reset_end < 0) tb_error($sformatf("port %0d reconnected with tgt_rst_req still high", p));
    reg_expect(port_reg(p, REG_CTRL), 32'h0, 32'h3);
    reg_expect(port_reg(p, REG_STATUS), 32'h1C);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(port_reg(p, REG_TGT_RST_LEN), 32'h40);
  endtask

  task automatic test_registers();
    logic [11:0] bad_addresses[$];
    logic [31:0] value;
    watchdog_cycles = 120000;

    // reset values
    check_all_registers();
    for (int p = 0; p < 3; p++) begin
      reg_expect(port_reg(p, REG_CTRL), 32'h0);
      reg_expect(port_reg(p, REG_STATUS), 32'h1C);
      reg_expect(port_reg(p, REG_FAULT_INFO), 32'h0);
      reg_expect(port_reg(p, REG_FAULT_LO), 32'h0);
      reg_expect(port_reg(p, REG_FAULT_HI), 32'h0);
    end

    // writes and read-only registers
    for (int p = 0; p < 3; p++) begin
      for (int offset = 'h8; offset <= 'h1C; offset += 4) begin
        reg_write(port_reg(p, 12'(offset)), 32'hFFFFFFFF);
        reg_check(port_reg(p, 12'(offset)));
        reg_write(port_reg(p, 12'(offset)), rnd());
        reg_check(port_reg(p, 12'(offset)));
      end
      reg_write(port_reg(p, REG_STATUS), 32'hFFFFFFFF);
      reg_write(port_reg(p, REG_FAULT_INFO), 32'hFFFFFFFF);
      reg_write(port_reg(p, REG_FAULT_LO), 32'hFFFFFFFF);
      reg_write(port_reg(p, REG_FAULT_HI), 32'hFFFFFFFF);
      reg_expect(port_reg(p, REG_STATUS), 32'h1C);
      reg_expect(port_reg(p, REG_FAULT_INFO), 32'h0);
      reg_expect(port_reg(p, REG_FAULT_LO), 32'h0);
      reg_expect(port_reg(p, REG_FAULT_HI), 32'h0);
    end
    reg_write(REG_ID, 32'hFFFFFFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFF8);
    reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
    check_all_registers();
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // addresses with no register
    bad_addresses = '{12'h00C, 12'h010, 12'h0FC, 12'h12C, 12'h1FC, 12'h22C, 12'h400, 12'h42C, 12'h800, 12'hFFC};
    foreach (bad_addresses[i]) begin
      reg_read(bad_addresses[i], value, RING_DECODE_ERROR);
      reg_write(bad_addresses[i], 32'hFFFFFFFF, RING_DECODE_ERROR);
    end
    check_all_registers();

    // traffic of other nodes passes through
    u_ring.send_foreign(u_ring.header(1'b0, 12'h104, 4'h3), 32'h12345678);
    u_ring.send_foreign(u_ring.header(1'b1, 12'h008, 4'hF), 32'hCAFEF00D);
    u_ring.send_foreign(u_ring.header(1'b0, 12'h000, 4'h5, 1'b1), 32'h544D0100);
    u_ring.send_foreign(u_ring.header(1'b1, 12'h204, 4'h0, 1'b1, 2'b01), 32'h00000000);
    wait_cycles(40);
    if (u_ring.forwarded_words != 8) tb_error($sformatf("%0d ring words forwarded, expected 8", u_ring.forwarded_words));

    // the budgets back to their reset values for traffic
    for (int p = 0; p < 3; p++) begin
      set_budgets(p, 4, 16, 1, 16, 1);
      reg_write(port_reg(p, REG_BUDGET_W), 32'h00100100);
      reg_write(port_reg(p, REG_ADDR_WAIT), 32'h04000400);
      reg_write(port_reg(p, REG_TGT_RST_LEN), 32'h40);
    end

    // STATUS counts open transactions
    router_defaults(0);
    target_defaults(0);
    `TARGET(0, r_stop = 1)
    `TARGET(0, b_stop = 1)
    for (int i = 0; i < 5; i++) `ROUTER(0, push_read(make_ax(8'h02 + 8'(i % 2), rnd_addr(), 8'h1)))
    for (int i = 0; i < 3; i++) `ROUTER(0, push_write(make_ax(8'h04, rnd_addr(), 8'h0)))
    wait_cycles(60);
    reg_expect(port_reg(0, REG_STATUS), 32'h00030504);
    `TARGET(0, r_stop = 0)
    `TARGET(0, b_stop = 0)
    wait_idle(0, 2000, "STATUS counts");
    reg_expect(port_reg(0, REG_STATUS), 32'h1C);

    // FORCE_SEVER, interrupt masking and W1C on port 2, target reset length 0 acting as 1
    reg_write(port_reg(2, REG_TGT_RST_LEN), 32'h0);
    u_ref.announce(2, KIND_FORCED, cycle, cycle + 1000, 8'h00, 0, 1'b0, '0);
    reg_write(port_reg(2, REG_CTRL), 32'h2);
    wait_severed(2, 8);
    check_record(2);
    reg_expect(port_reg(2, REG_CTRL), 32'h0, 32'h3);
    reg_expect(port_reg(2, REG_STATUS), 32'h19);
    reg_expect(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    wait_cycles(4);
    if (fault_irq) tb_error("fault_irq high with IRQ_ENABLE bit 2 cleared");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    wait_cycles(4);
    if (!fault_irq) tb_error("fault_irq low with IRQ_ENABLE bit 2 set");
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    wait_cycles(4);
    if (fault_irq) tb_error("fault_irq high after W1C of IRQ_STATUS");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    recover(2, "forced sever");

    // RECONNECT written early waits for the target reset, on every port
    for (int p = 0; p < 3; p++) reconnect_wait_case(p);
    for (int p = 0; p < 3; p++) prove_port(p, "register run");
  endtask

  // MEMORY BIST

  task automatic test_bist();
    logic [31:0] captured;
    logic [3:0]  ir;
    logic [23:0] status;
    logic [12:0] control;
    longint      start;
    watchdog_cycles = 150000;

    // instruction register, IDCODE, BYPASS and an unlisted code
    tap_idcode();
    u_tap.test_logic_reset();
    u_tap.data_register(32, 32'h0, captured);
    if (captured != IDCODE_VALUE) tb_error($sformatf("IDCODE after Test-Logic-Reset reads %08h", captured));
    u_tap.instruction(4'b1111);
    u_tap.data_register(8, 32'h000000A5, captured);
    if (captured[7:0] != 8'h4A) tb_error($sformatf("BYPASS returned %02h for A5, expected 4A", captured[7:0]));
    u_tap.instruction(4'b0101);
    u_tap.data_register(8, 32'h0000005C, captured);
    if (captured[7:0] != 8'hB8) tb_error($sformatf("unlisted code returned %02h for 5C, expected B8", captured[7:0]));

    // MBIST_CTRL captures its value, MBIST_STATUS ignores Update-DR
    tap_write_ctrl(1'b0, 12'hA5A);
    tap_read_ctrl(control);
    if (control != {12'hA5A, 1'b0}) tb_error($sformatf("MBIST_CTRL reads %04h, expected %04h", control, {12'hA5A, 1'b0}));
    tap_read_status(status);
    if (status != 0) tb_error($sformatf("MBIST_STATUS %06h before any test", status));
    u_tap.instruction(4'b1001);
    u_tap.data_register(24, 32'hFFFFFF, captured);
    tap_read_status(status);
    if (status != 0) tb_error($sformatf("MBIST_STATUS %06h after an Update-DR of ones", status));

    // Pause-IR and Pause-DR in the middle of a shift
    u_tap.instruction_paused(4'b0001, 1);
    u_tap.data_register_paused(32, 13, 32'h0, captured);
    if (captured != IDCODE_VALUE) tb_error($sformatf("IDCODE read through Pause-DR %08h", captured));
    u_tap.instruction_paused(4'b1000, 2);
    u_tap.data_register_paused(13, 5, {19'h0, 12'h3C5, 1'b0}, captured);
    if (captured[12:0] != {12'hA5A, 1'b0})
      tb_error($sformatf("MBIST_CTRL captured %04h through Pause-DR, expected %04h", captured[12:0], {12'hA5A, 1'b0}));
    tap_read_ctrl(control);
    if (control != {12'h3C5, 1'b0})
      tb_error($sformatf("MBIST_CTRL reads %04h after a write through Pause-DR, expected %04h", control, {12'h3C5, 1'b0}));

    // Capture straight to Update leaves MBIST_CTRL as it was and loads the IR with its capture value 0001
    u_tap.capture_and_update(1'b0);
    tap_read_ctrl(control);
    if (control != {12'h3C5, 1'b0})
      tb_error($sformatf("MBIST_CTRL reads %04h after Capture-DR to Update-DR, expected %04h", control, {12'h3C5, 1'b0}));
    u_tap.instruction(4'b1111);
    u_tap.capture_and_update(1'b1);
    u_tap.data_register(32, 32'h0, captured);
    if (captured != IDCODE_VALUE)
      tb_error($sformatf("data register after Capture-IR to Update-IR reads %08h, expected IDCODE", captured));
    tap_write_ctrl(1'b0, 12'h000);

    // all twelve memories, with four reads and four writes per port arriving during the test
    start = cycle;
    bist_start(12'hFFF);
    wait_cycles(20);
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
      traffic(p, 4, 4, 8'h4C, 2, 1);
    end
    bist_wait_done(status);
    tb_note($sformatf("BIST of all twelve memories: status %06h after %0d cycles", status, cycle - start));
    if (status[13:2] != 0) tb_error($sformatf("BIST of healthy memories reports failures %03h", status[13:2]));
    bist_stop();
    wait_cycles(10);
    tap_read_status(status);
    if (status[1:0] != 0) tb_error($sformatf("MBIST_STATUS %06h after START cleared", status));
    wait_all_idle(3000, "requests that arrived during BIST");
    for (int p = 0; p < 3; p++) prove_port(p, "after BIST");

    // BIST requested in the middle of a W burst, with reads and writes open
    tb_note("BIST requested in the middle of a write burst");
    for (int p = 0; p < 3; p++) begin
      router_defaults(p);
      target_defaults(p);
    end
    `TARGET(1, read_latency_min = 60)
    `TARGET(1, read_latency_max = 60)
    `ROUTER(0, push_write(make_ax(8'h41, rnd_addr(), 8'h7)))
    pause_w_after(0, 3);
    traffic(1, 6, 2, 8'h42, 2, 3);
    wait_cycles(10);
    bist_start(12'hFFF);
    for (int p = 0; p < 3; p++) traffic(p, 4, 4, 8'h43, 2, 1);
    wait_cycles(100);
    `ROUTER(0, w_pause = 0)
    bist_tables_empty = cycle;
    bist_wait_done(status);
    if (status[13:2] != 0) tb_error($sformatf("BIST after a write burst reports failures %03h", status[13:2]));
    bist_stop();
    wait_all_idle(3000, "requests held during BIST");
    for (int p = 0; p < 3; p++)
      if (u_ref.severs(p) != 0) tb_error($sformatf("port %0d severed around BIST", p));

    // START set while the core is in reset: the test runs when the core leaves reset
    tb_note("START set during core reset");
    #(period_ns * 0.4 * 1ns);
    rst_n = 1'b0;
    link_rst = 1'b1;
    wait_cycles(2);
    for (int p = 0; p < 3; p++) begin
      `ROUTER(p, clear())
      router_defaults(p);
    end
    tap_write_ctrl(1'b1, 12'hFFF);
    @(posedge clk);
    rst_n <= 1'b1;
    link_rst <= 1'b0;
    bist_hold_start = cycle;
    bist_tables_empty = cycle;
    bist_taken_ar = '{default: 0};
    bist_taken_aw = '{default: 0};
    bist_hold = 1'b1;
    for (int p = 0; p < 3; p++) traffic(p, 2, 2, 8'h48, 2, 1);
    bist_wait_done(status);
    if (status[13:2] != 0) tb_error($sformatf("BIST started by the core reset reports failures %03h", status[13:2]));
    bist_stop();
    wait_all_idle(3000, "requests held during the BIST after core reset");
    for (int p = 0; p < 3; p++)
      if (u_ref.severs(p) != 0) tb_error($sformatf("port %0d severed around the BIST after core reset", p));
  endtask

  task automatic test_bist_fault();
    logic [23:0] status;
    watchdog_cycles = 150000;

    // stuck-at-one in macros 2 to 11
    fakeregfile_fault_pkg::fault_enable = 1'b1;
    fakeregfile_fault_pkg::fault_addr = 6'h2A;
    fakeregfile_fault_pkg::fault_bit = 17;
    fakeregfile_fault_pkg::fault_value = 1'b1;
    bist_start(12'hFFC);
    bist_wait_done(status);
    tb_note($sformatf("BIST with bit 17 of address 2A stuck at one: status %06h", status));
    if (status[13:2] != 12'hFFC) tb_error($sformatf("failing macros %03h, expected FFC", status[13:2]));
    if (status[19:14] != 6'h2A) tb_error($sformatf("first failing address %02h, expected 2A", status[19:14]));
    if (status[23:20] != 4'd2) tb_error($sformatf("first failing macro %0d, expected 2", status[23:20]));
    bist_stop();

    // stuck-at-zero in macro 11 only
    fakeregfile_fault_pkg::fault_addr = 6'h3F;
    fakeregfile_fault_pkg::fault_bit = 63;
    fakeregfile_fault_pkg::fault_value = 1'b0;
    bist_start(12'h800);
    bist_wait_done(status);
    tb_note($sformatf("BIST with bit 63 of address 3F stuck at zero: status %06h", status));
    if (status[13:2] != 12'h800) tb_error($sformatf("failing macros %03h, expected 800", status[13:2]));
    if (status[19:14] != 6'h3F) tb_error($sformatf("first failing address %02h, expected 3F", status[19:14]));
    if (status[23:20] != 4'd11) tb_error($sformatf("first failing macro %0d, expected 11", status[23:20]));
    bist_stop();

    // healthy again
    fakeregfile_fault_pkg::fault_enable = 1'b0;
    bist_start(12'hFFF);
    bist_wait_done(status);
    if (status[13:2] != 0) tb_error($sformatf("BIST without the fault reports failures %03h", status[13:2]));
    bist_stop();
    for (int p = 0; p < 3; p++) prove_port(p, "after the faulty-macro BIST");
  endtask

  // TABLE AND ID LIMITS

  // Requests taken from the router and passed to the target since the counts in base
  task automatic check_held(int p, string what, longint router_base, longint target_base, int allowed, string label);
    longint taken;
    longint passed;
    taken = router_count(p, what) - router_base;
    passed = target_count(p, what) - target_base;
    if (taken < allowed || taken > allowed + 2)
      tb_error($sformatf("port %0d took %0d %s requests %s, expected %0d to %0d", p, taken, what, label, allowed,
                         allowed + 2));
    if (passed != allowed)
      tb_error($sformatf("port %0d passed %0d %s requests to its target %s, expected %0d", p, passed, what, label,
                         allowed));
  endtask

  task automatic test_limits();
    longint router_ar[3];
    longint router_aw[3];
    longint target_ar[3];
    longint target_aw[3];
    watchdog_cycles = 60000;

    // Seven read IDs and seven write IDs live, then four new IDs of each back to back
    for (int p = 0; p < 3; p++) begin
      set_budgets(p, 4, 62, 1, 62, 1);
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, r_stop = 1)
      `TARGET(p, b_stop = 1)
      router_ar[p] = router_count(p, "ar");
      router_aw[p] = router_count(p, "aw");
      target_ar[p] = target_count(p, "ar");
      target_aw[p] = target_count(p, "aw");
      for (int i = 1; i <= 7; i++) begin
        `ROUTER(p, push_read(make_ax(8'(8'h10 * i + 1 + p), rnd_addr(), 8'h0)))
        `ROUTER(p, push_write(make_ax(8'(8'h10 * i + 2 + p), rnd_addr(), 8'h0)))
      end
    end
    wait_cycles(30);
    for (int p = 0; p < 3; p++) begin
      for (int i = 8; i <= 11; i++) begin
        `ROUTER(p, push_read(make_ax(8'(8'h10 * i + 1 + p), rnd_addr(), 8'h0)))
        `ROUTER(p, push_write(make_ax(8'(8'h10 * i + 2 + p), rnd_addr(), 8'h0)))
      end
    end
    wait_cycles(150);
    for (int p = 0; p < 3; p++) begin
      check_held(p, "ar", router_ar[p], target_ar[p], 8, "on eleven read IDs");
      check_held(p, "aw", router_aw[p], target_aw[p], 8, "on eleven write IDs");
      `TARGET(p, r_stop = 0)
      `TARGET(p, b_stop = 0)
    end
    wait_all_idle(4000, "ID limits");
    for (int p = 0; p < 3; p++) reg_expect(port_reg(p, REG_STATUS), 32'h1C);

    // Tables filled by back-to-back requests of two IDs
    for (int p = 0; p < 3; p++) begin
      `TARGET(p, r_stop = 1)
      `TARGET(p, b_stop = 1)
      router_ar[p] = router_count(p, "ar");
      router_aw[p] = router_count(p, "aw");
      target_ar[p] = target_count(p, "ar");
      target_aw[p] = target_count(p, "aw");
      for (int i = 0; i < TABLE_DEPTH + 6; i++) begin
        `ROUTER(p, push_read(make_ax(8'hA0 + 8'(i % 2), rnd_addr(), 8'h0)))
        `ROUTER(p, push_write(make_ax(8'hB0 + 8'(i % 2), rnd_addr(), 8'h0)))
      end
    end
    wait_cycles(150);
    for (int p = 0; p < 3; p++) begin
      check_held(p, "ar", router_ar[p], target_ar[p], TABLE_DEPTH, "with the read table full");
      check_held(p, "aw", router_aw[p], target_aw[p], TABLE_DEPTH, "with the write table full");
    end
    tb_note($sformatf("taken from the router with the tables full: %0d %0d %0d AR, %0d %0d %0d AW",
                      router_count(0, "ar") - router_ar[0], router_count(1, "ar") - router_ar[1],
                      router_count(2, "ar") - router_ar[2], router_count(0, "aw") - router_aw[0],
                      router_count(1, "aw") - router_aw[1], router_count(2, "aw") - router_aw[2]));

    for (int p = 0; p < 3; p++) begin
      `TARGET(p, r_stop = 0)
      `TARGET(p, b_stop = 0)
    end
    wait_all_idle(4000, "table limits");
    for (int p = 0; p < 3; p++) begin
      if (u_ref.severs(p) != 0) tb_error($sformatf("port %0d severed at its limits", p));
      set_budgets(p, 4, 16, 1, 16, 1);
      prove_port(p, "after the limits");
    end
  endtask

  // CORNER CASES OF THE PROTOCOL MODELS

  // Largest number of beats the port takes from the target while the router holds R (B)
  task automatic response_capacity(int p, bit write, output int capacity);
    longint start_count;
    start_count = target_count(p, write ? "b" : "r");
    for (int i = 0; i < 8; i++) begin
      if (write) `TARGET(p, b_manual.push_back('{8'h24, RESP_OKAY}))
      else `TARGET(p, r_manual.push_back('{8'h24, rnd64(), RESP_OKAY, 1'b1}))
    end
    wait_cycles(40);
    capacity = int'(target_count(p, write ? "b" : "r") - start_count);
  endtask

  // A response for the second of two same-ID requests, returned before the target accepts that request
  // and queued behind the first one's, is unexpected, although the target accepts the request while the
  // response still waits in the port. The responses ahead of it reach the router, and the error responder
  // answers the second request.
  task automatic stray_case(int p, bit write);
    int        capacity;
    int        fillers;
    int        severs_before;
    longint    base;
    longint    deadline;
    r_t        first_r;
    r_t        stray_r;
    string     label;
    label = write ? "stray B queued behind another" : "stray R beat queued behind another";
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    severs_before = u_ref.severs(p);

    // filler requests of ID 24 to learn how many responses the port holds
    if (write) begin
      `TARGET(p, b_stop = 1)
      `ROUTER(p, bready_hold = 1)
      for (int i = 0; i < 8; i++) `ROUTER(p, push_write(make_ax(8'h24, rnd_addr(), 8'h0)))
    end else begin
      `TARGET(p, r_stop = 1)
      `ROUTER(p, rready_hold = 1)
      for (int i = 0; i < 8; i++) `ROUTER(p, push_read(make_ax(8'h24, rnd_addr(), 8'h0)))
    end
    wait_cycles(40);
    response_capacity(p, write, capacity);
    tb_note($sformatf("port %0d holds %0d %s with the router stalled", p, capacity, write ? "B responses" : "R beats"));
    `ROUTER(p, rready_hold = 0)
    `ROUTER(p, bready_hold = 0)
    wait_cycles(40);
    if (write) `TARGET(p, forget_writes())
    else `TARGET(p, forget_reads())
    wait_idle(p, 2000, {label, " capacity"});
    if (capacity < 3 || capacity > 8) begin
      tb_error($sformatf("%s: port %0d holds %0d responses, the case needs 3 to 7", label, p, capacity));
      return;
    end
    fillers = capacity - 2;

    // fillers, then A and B of ID 20; the target takes the fillers and A only
    if (write) begin
      `ROUTER(p, bready_hold = 1)
      base = target_count(p, "aw");
      `TARGET(p, aw_accept_limit = base + fillers + 1)
      `TARGET(p, w_accept_limit = target_count(p, "w") + fillers + 1)
      for (int i = 0; i < fillers; i++) `ROUTER(p, push_write(make_ax(8'h24, rnd_addr(), 8'h0)))
      `ROUTER(p, push_write(make_ax(8'h20, rnd_addr(), 8'h0)))
      `ROUTER(p, push_write(make_ax(8'h20, rnd_addr(), 8'h0)))
      deadline = cycle + 200;
      while (cycle < deadline && !(target_count(p, "aw") == base + fillers + 1 && m_awvalid[p] && m_aw[p].id == 8'h20))
        @(posedge clk);
    end else begin
      `ROUTER(p, rready_hold = 1)
      base = target_count(p, "ar");
      `TARGET(p, ar_accept_limit = base + fillers + 1)
      for (int i = 0; i < fillers; i++) `ROUTER(p, push_read(make_ax(8'h24, rnd_addr(), 8'h0)))
      `ROUTER(p, push_read(make_ax(8'h20, rnd_addr(), 8'h0)))
      `ROUTER(p, push_read(make_ax(8'h20, rnd_addr(), 8'h0)))
      deadline = cycle + 200;
      while (cycle < deadline && !(target_count(p, "ar") == base + fillers + 1 && m_arvalid[p] && m_ar[p].id == 8'h20))
        @(posedge clk);
    end
    if (cycle >= deadline) tb_error($sformatf("%s: the second request of ID 20 never waited at the target", label));
    wait_cycles(4);

    // responses of the fillers and A, then the stray one of ID 20, all inside the port
    watch_port = p;
    watch_id = 8'h20;
    watch_r.delete();
    watch_b.delete();
    first_r = '{8'h20, rnd64(), RESP_OKAY, 1'b1};
    stray_r = '{8'h20, rnd64(), RESP_OKAY, 1'b1};
    base = target_count(p, write ? "b" : "r");
    for (int i = 0; i < fillers; i++) begin
      if (write) `TARGET(p, b_manual.push_back('{8'h24, RESP_OKAY}))
      else `TARGET(p, r_manual.push_back('{8'h24, rnd64(), RESP_OKAY, 1'b1}))
    end
    if (write) begin
      `TARGET(p, b_manual.push_back('{8'h20, RESP_OKAY}))
      `TARGET(p, b_manual.push_back('{8'h20, RESP_EXOKAY}))
    end else begin
      `TARGET(p, r_manual.push_back(first_r))
      `TARGET(p, r_manual.push_back(stray_r))
    end
    wait_cycles(30);
    if (target_count(p, write ? "b" : "r") != base + capacity)
      tb_error($sformatf("%s: port %0d took %0d of the %0d responses", label, p,
                         target_count(p, write ? "b" : "r") - base, capacity));

    // now the target accepts the second request, and the router drains
    if (write) begin
      `TARGET(p, aw_accept_limit = -1)
      `TARGET(p, w_accept_limit = -1)
    end else begin
      `TARGET(p, ar_accept_limit = -1)
    end
    wait_cycles(20);
    `ROUTER(p, rready_hold = 0)
    `ROUTER(p, bready_hold = 0)
    wait_cycles(40);
    if (write) `TARGET(p, forget_writes())
    else `TARGET(p, forget_reads())
    wait_idle(p, 2000, label);
    watch_port = -1;

    if (u_ref.severs(p) == severs_before) begin
      tb_error($sformatf("%s: port %0d not severed, though the stray response crossed the pins before the target accepted the second request",
                         label, p));
    end else begin
      check_record(p);
      recover(p, label);
      if (write && (watch_b.size() != 2 || watch_b[0].resp != RESP_OKAY || watch_b[1].resp != RESP_SLVERR))
        tb_error($sformatf("%s: the router got %0d B of ID 20 (%s), expected OKAY, then SLVERR from the error responder",
                           label, watch_b.size(), watched_b()));
      if (!write && (watch_r.size() != 2 || watch_r[0] != first_r || watch_r[1].resp != RESP_SLVERR || watch_r[1].data != 0))
        tb_error($sformatf("%s: the router got %0d R beats of ID 20 (%s), expected the first read's, then an error beat",
                           label, watch_r.size(), watched_r()));
    end
    router_defaults(p);
    target_defaults(p);
    prove_port(p, label);
  endtask

  // Requests held in the target-side slices at a sever never reach the target
  task automatic held_requests_case(int p);
    longint ar_before;
    longint aw_before;
    longint w_before;
    longint deadline;
    string  label;
    label = "requests held at the target at a sever";
    tb_note($sformatf("case %s on port %0d", label, p));
    router_defaults(p);
    target_defaults(p);
    `TARGET(p, arready_hold = 1)
    `TARGET(p, aw_accept_limit = target_count(p, "aw") + 1)
    `TARGET(p, w_accept_limit = target_count(p, "w") + 3)
    `ROUTER(p, push_write(make_ax(8'h61, rnd_addr(), 8'h7)))
    `ROUTER(p, push_write(make_ax(8'h62, rnd_addr(), 8'h1)))
    `ROUTER(p, push_read(make_ax(8'h63, rnd_addr(), 8'h1)))
    `ROUTER(p, push_read(make_ax(8'h64, rnd_addr(), 8'h0)))
    deadline = cycle + 200;
    while (cycle < deadline && !(m_arvalid[p] && m_awvalid[p] && m_wvalid[p])) @(posedge clk);
    if (cycle >= deadline)
      tb_error($sformatf("%s: AR, AW and W not all waiting at the target (%0b %0b %0b)", label, m_arvalid[p],
                         m_awvalid[p], m_wvalid[p]));
    wait_cycles(10);
    u_ref.announce(p, KIND_FORCED, cycle, cycle + 1000, 8'h00, 0, 1'b0, '0);
    reg_write(port_reg(p, REG_CTRL), 32'h2);
    wait_severed(p, 8);
    check_record(p);
    ar_before = target_count(p, "ar");
    aw_before = target_count(p, "aw");
    w_before = target_count(p, "w");
    recover(p, label);

    // the target is ready again; nothing of the old requests may come out
    wait_cycles(200);
    if (target_count(p, "ar") != ar_before || target_count(p, "aw") != aw_before || target_count(p, "w") != w_before)
      tb_error($sformatf("%s: after reconnection the target took %0d AR, %0d AW and %0d W with none sent", label,
                         target_count(p, "ar") - ar_before, target_count(p, "aw") - aw_before,
                         target_count(p, "w") - w_before));
    prove_port(p, label);
  endtask

  // One-beat reads of one ID answered in the cycle after each AR, so that a beat retires in
  // every allocation cycle and the chain of the ID is popped and appended at once
  task automatic chain_case(int p);
    int severs_before;
    tb_note($sformatf("case back-to-back one-beat reads of one ID on port %0d", p));
    severs_before = u_ref.severs(p);
    for (int latency = 0; latency < 4; latency++) begin
      router_defaults(p);
      target_defaults(p);
      `TARGET(p, read_latency_min = latency == 3 ? 0 : latency)
      `TARGET(p, read_latency_max = latency == 3 ? 2 : latency)
      for (int i = 0; i < 150; i++) `ROUTER(p, push_read(make_ax(8'h0C, rnd_addr(), 8'h0)))
      wait_idle(p, 3000, "one-beat reads of one ID");
    end
    if (u_ref.severs(p) != severs_before)
      tb_error($sformatf("port %0d severed on back-to-back one-beat reads of one ID", p));
  endtask

  // A ring write to a port's register meets a sever of that port
  task automatic ring_write_sever_case(int p);
    logic [31:0] rdata;
    int          status;
    tb_note($sformatf("case ring write meeting a sever on port %0d", p));
    for (int offset = 0; offset < 40; offset += 4) begin
      logic [31:0] value;
      value = 32'((offset / 4) % 15 + 1);
      router_defaults(p);
      target_defaults(p);
      u_ring.start(1'b1, port_reg(p, REG_PRESCALE), value);
      while (!u_ring.data_sent) @(posedge clk);
      wait_cycles(offset);
      `TARGET(p, r_manual.push_back('{8'hEE, rnd64(), RESP_OKAY, 1'b1}))
      u_ring.finish(rdata, status);
      if (status != RING_OK) tb_error($sformatf("ring write of PRESCALE at a sever: status %0d", status));
      else u_ref.note_write(port_reg(p, REG_PRESCALE), value);
      wait_severed(p, 100);
      check_record(p);
      reg_check(port_reg(p, REG_PRESCALE));
      recover(p, "ring write at a sever");
    end
    reg_write(port_reg(p, REG_PRESCALE), 32'h4);
    prove_port(p, "ring write at a sever");
  endtask

  task automatic test_corners();
    watchdog_cycles = 150000;
    for (int p = 0; p < 3; p++) begin
      stray_case(p, 1'b0);
      stray_case(p, 1'b1);
      held_requests_case(p);
      chain_case(p);
    end
    ring_write_sever_case(2);
  endtask

  // RESPONSE CHECKS, FAULT RECORDS AND RECONNECTION

  // Each case starts from a core reset of its own, so that a case that fails leaves nothing behind for
  // the next one. Every verdict line of a case starts with CASE and the case's name.
  string  case_name = "";
  string  case_detail = "";
  int     case_errors_before = 0;
  int     case_failures = 0;
  longint sever_rise = -1;          // first cycle with fault_severed high on the watched port

  always @(posedge clk) begin
    if (watch_port >= 0 && sever_rise < 0 && fault_severed[watch_port]) sever_rise = cycle;
  end

  task automatic restart_core();
    @(negedge clk);
    rst_n = 1'b0;
    link_rst = 1'b1;
    target_bench_reset = 1'b1;
    watch_port = -1;
    wait_cycles(2);
    for (int p = 0; p < 3; p++) begin
      `ROUTER(p, clear())
      router_defaults(p);
      target_defaults(p);
    end
    @(posedge clk);
    rst_n <= 1'b1;
    link_rst <= 1'b0;
    target_bench_reset <= 1'b0;
    wait_connected();
  endtask

  task automatic case_begin(int p, string name, string detail, logic [7:0] id);
    restart_core();
    case_name = name;
    case_detail = detail;
    case_errors_before = errors;
    watch_port = p;
    watch_id = id;
    watch_r.delete();
    watch_b.delete();
    sever_rise = -1;
    $display("CASE %s (%s): cycle %0d", name, detail, cycle);
  endtask

  function automatic void case_fail(string message);
    tb_error($sformatf("CASE %s (%s): %s", case_name, case_detail, message));
  endfunction

  function automatic void case_note(string message);
    $display("CASE %s (%s): %s", case_name, case_detail, message);
  endfunction

  task automatic case_end();
    if (errors == case_errors_before) begin
      case_note("passed");
    end else begin
      case_failures++;
      case_note($sformatf("FAILED with %0d errors", errors - case_errors_before));
    end
  endtask

  // Falling edge inside the given cycle, which must lie ahead
  task automatic to_cycle(longint target_cycle);
    @(negedge clk);
    while (cycle < target_cycle) @(negedge clk);
    if (cycle != target_cycle) tb_error($sformatf("bench: cycle %0d already past at %0d", target_cycle, cycle));
  endtask

  // fault_severed must be high by limit cycles after the offending transfer at cycle start
  task automatic expect_severed_by(longint start, int limit, string what);
    longint deadline;
    to_cycle(start + limit + 1);
    if (sever_rise >= 0 && sever_rise <= start + limit) return;
    deadline = cycle + 400;
    while (sever_rise < 0 && cycle < deadline) @(negedge clk);
    if (sever_rise < 0)
      case_fail($sformatf("fault_severed still low %0d cycles after %s at cycle %0d", cycle - start, what, start));
    else
      case_fail($sformatf("fault_severed rose at cycle %0d, %0d cycles after %s at cycle %0d, limit %0d", sever_rise,
                          sever_rise - start, what, start, limit));
  endtask

  // Cycle of the next transfer of the given kind at the target pins, or -1
  task automatic next_transfer(int p, string what, logic [7:0] id, int limit, output longint at);
    longint deadline;
    deadline = cycle + limit;
    at = -1;
    while (cycle < deadline && at < 0) begin
      @(posedge clk);
      if (what == "r" && m_rvalid[p] && m_rready[p] && m_r[p].id == id) at = cycle;
      if (what == "b" && m_bvalid[p] && m_bready[p] && m_b[p].id == id) at = cycle;
      if (what == "ar" && m_arvalid[p] && m_arready[p] && m_ar[p].id == id) at = cycle;
      if (what == "aw" && m_awvalid[p] && m_awready[p] && m_aw[p].id == id) at = cycle;
      if (what == "wlast" && m_wvalid[p] && m_wready[p] && m_w[p].last) at = cycle;
    end
    if (at < 0) case_fail($sformatf("setup: no %s transfer of ID %02h at the target within %0d cycles", what, id, limit));
  endtask

  task automatic wait_target_count(int p, string what, longint count, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (target_count(p, what) < count && cycle < deadline) @(negedge clk);
    if (target_count(p, what) < count)
      case_fail($sformatf("setup: the target took %0d %s transfers, expected %0d", target_count(p, what), what, count));
  endtask

  // The target's record of the beat it changed
  function automatic void target_change(int p, bit write, output bit done, output longint at, output longint taken,
                                        output r_t new_r, output b_t new_b);
    case (p)
      0: begin
        done = write ? u_target0.b_change_done : u_target0.r_change_done;
        at = write ? u_target0.b_change_cycle : u_target0.r_change_cycle;
        taken = write ? u_target0.b_change_taken : u_target0.r_change_taken;
        new_r = u_target0.r_changed;
        new_b = u_target0.b_changed;
      end
      1: begin
        done = write ? u_target1.b_change_done : u_target1.r_change_done;
        at = write ? u_target1.b_change_cycle : u_target1.r_change_cycle;
        taken = write ? u_target1.b_change_taken : u_target1.r_change_taken;
        new_r = u_target1.r_changed;
        new_b = u_target1.b_changed;
      end
      default: begin
        done = write ? u_target2.b_change_done : u_target2.r_change_done;
        at = write ? u_target2.b_change_cycle : u_target2.r_change_cycle;
        taken = write ? u_target2.b_change_taken : u_target2.r_change_taken;
        new_r = u_target2.r_changed;
        new_b = u_target2.b_changed;
      end
    endcase
  endfunction

  // RECONNECT written while the port is connected has no effect, so a later sever holds with its record
  task automatic reconnect_unsevered_case(int p, bit forced);
    logic [31:0] value;
    longint      deadline;
    longint      fell;
    case_begin(p, "reconnect_unsevered", forced ? "RECONNECT on a connected port, FORCE_SEVER 100 cycles later"
                                                : "RECONNECT on a connected port, an R beat of an unknown ID 100 cycles later",
               8'hEE);
    reg_write(port_reg(p, REG_CTRL), 32'h1);
    reg_read(port_reg(p, REG_CTRL), value);
    if (value[0]) case_fail($sformatf("CTRL reads %08h after RECONNECT on a connected port, expected 0", value));
    wait_cycles(100);
    if (forced) begin
      u_ref.announce(p, KIND_FORCED, cycle, cycle + 1000, 8'h00, 0, 1'b0, '0);
      reg_write(port_reg(p, REG_CTRL), 32'h2);
    end else begin
      `TARGET(p, r_manual.push_back('{8'hEE, rnd64(), RESP_OKAY, 1'b1}))
    end
    wait_severed(p, 100);

    // well past the target reset, with both tables empty
    fell = -1;
    deadline = cycle + 400;
    while (cycle < deadline) begin
      @(posedge clk);
      if (fell < 0 && !fault_severed[p]) fell = cycle;
    end
    if (fell >= 0)
      case_fail($sformatf("port reconnected by itself at cycle %0d, %0d cycles after the sever, with no RECONNECT written since",
                          fell, fell - sever_rise));
    reg_read(port_reg(p, REG_FAULT_INFO), value);
    if (!value[31]) case_fail($sformatf("FAULT_INFO reads %08h 400 cycles after the sever: the record is gone unread", value));
    else check_record(p);

    // RECONNECT after the sever
    reg_write(REG_IRQ_STATUS, 32'(1 << p));
    reg_write(port_reg(p, REG_CTRL), 32'h1);
    deadline = cycle + 400;
    while (fault_severed[p] && cycle < deadline) @(posedge clk);
    if (fault_severed[p]) case_fail("port still severed after RECONNECT written on the severed port");
    reg_read(port_reg(p, REG_CTRL), value);
    if (value[1:0] != 0) case_fail($sformatf("CTRL reads %08h after reconnection, expected 0", value));
    reg_read(port_reg(p, REG_FAULT_INFO), value);
    if (value != 0) case_fail($sformatf("FAULT_INFO reads %08h after reconnection, expected 0", value));
    case_end();
  endtask

  // An R beat or B response that the target changes while it waits never reaches the router, nor does
  // anything the target sends after it. With lead 0 the change comes in the first cycle in which the
  // target's ready is high again, so the block takes the changed beat at once; otherwise it comes while
  // the ready is still low, lead cycles before the block takes it. lag is the number of cycles from the
  // router's release to the first cycle with the target's ready high, measured in the lead 0 case.
  task automatic unstable_response_case(int p, bit write, int lead, inout int lag);
    logic [7:0] id;
    longint     release_at;
    longint     change_at;
    longint     deadline;
    longint     taken;
    longint     changed;
    bit         done;
    r_t         new_r;
    b_t         new_b;
    int         first_error;
    string      beat;
    id = write ? 8'h41 : 8'h21;
    beat = write ? "B (SLVERR to OKAY)" : "R beat 4 of 16";
    case_begin(p, "unstable_response", $sformatf("%s changed %0d cycles before the block takes it", beat, lead), id);
    if (write) begin
      `ROUTER(p, bready_hold = 1)
      `TARGET(p, b_error_id = id)
      for (int i = 0; i < 4; i++) `ROUTER(p, push_write(make_ax(8'h40, rnd_addr(), 8'h0)))
      `ROUTER(p, push_write(make_ax(id, rnd_addr(), 8'h0)))
    end else begin
      `ROUTER(p, rready_hold = 1)
      `ROUTER(p, push_read(make_ax(id, rnd_addr(), 8'd15)))
    end

    // a beat waits at the pins with the target's ready low
    deadline = cycle + 200;
    while (cycle < deadline && !(write ? m_bvalid[p] && !m_bready[p] && m_b[p].id == id : m_rvalid[p] && !m_rready[p]))
      @(negedge clk);
    if (cycle >= deadline) case_fail("setup: no beat waits at the target pins");
    to_cycle(cycle + 4);

    if (lead == 0) begin
      release_at = cycle + 2;
      if (write) `TARGET(p, b_change_on_ready = 1)
      else `TARGET(p, r_change_on_ready = 1)
    end else begin
      change_at = cycle + 2 + lag;
      release_at = change_at + lead - lag;
      if (write) `TARGET(p, b_change_at = change_at)
      else `TARGET(p, r_change_at = change_at)
    end
    if (write) `TARGET(p, b_change_mask = '{8'h00, 2'b10})
    else `TARGET(p, r_change_mask = '{8'h00, 64'h1, 2'b00, 1'b0})
    to_cycle(release_at);
    `ROUTER(p, rready_hold = 0)
    `ROUTER(p, bready_hold = 0)

    // the changed beat at the pins; one changed lead cycles ahead of its take may meet the cut instead
    deadline = cycle + 100;
    done = 1'b0;
    taken = -1;
    while (cycle < deadline && (!done || taken < 0 && cycle < changed + lead + 2)) begin
      @(negedge clk);
      target_change(p, write, done, changed, taken, new_r, new_b);
    end
    if (!done) begin
      case_fail("setup: the target never changed its waiting beat");
    end else begin
      if (taken < 0) case_note($sformatf("beat changed at cycle %0d, then cut off at the pins", changed));
      else case_note($sformatf("beat changed at cycle %0d, taken at %0d", changed, taken));
      if (lead == 0) lag = int'(changed - release_at);
      if (taken >= 0 && taken - changed != lead)
        case_fail($sformatf("setup: beat changed at cycle %0d and taken at %0d, wanted %0d cycles apart", changed, taken,
                            lead));
      expect_severed_by(changed, 8, write ? "the changed B" : "the changed R beat");
    end
    wait_idle(p, 2000, case_name);

    // what the router got
    if (write) begin
      if (watch_b.size() != 1 || watch_b[0].resp != RESP_SLVERR)
        case_fail($sformatf("the router got %0d B of ID %02h (%s), expected one SLVERR from the error responder",
                            watch_b.size(), id, watched_b()));
      foreach (watch_b[i])
        if (watch_b[i] == new_b) case_fail($sformatf("the changed B (%s) reached the router", resp_name(new_b.resp)));
    end else begin
      first_error = -1;
      foreach (watch_r[i]) begin
        bit responder;
        responder = watch_r[i].resp == RESP_SLVERR && watch_r[i].data == 0;
        if (watch_r[i] == new_r) case_fail($sformatf("the changed R beat (data %016h) reached the router as beat %0d", new_r.data, i));
        if (responder && first_error < 0) first_error = i;
        if (!responder && first_error >= 0)
          case_fail($sformatf("R beat %0d to the router came from the target after error beat %0d", i, first_error));
      end
      if (watch_r.size() != 16 || first_error < 0 || first_error > 4)
        case_fail($sformatf("the router got %0d beats of the read, the first error beat at %0d, expected 16 with beats 4 on from the error responder",
                            watch_r.size(), first_error));
    end
    if (sever_rise >= 0) check_record(p);
    case_end();
  endtask

  // TIMEOUT_R that meets the read's own last beat, with every entry taken and one more read waiting for
  // an entry. The record names the read that timed out (or a later read if the beat counted as arrived).
  task automatic timeout_record_case(int p, int delay);
    ax_t         first;
    ax_t         waiting;
    ax_t         held[$];
    longint      start;
    logic [31:0] info;
    logic [31:0] addr_lo;
    logic [31:0] addr_hi;
    logic [39:0] addr;
    logic [7:0]  id;
    bit          found;
    case_begin(p, "timeout_record", $sformatf("last beat %0d cycles after the AR", delay), 8'h11);
    set_budgets(p, 2, 10, 0, 16, 1);
    `TARGET(p, r_stop = 1)
    first = make_ax(8'h11, rnd_addr(), 8'h0);
    `ROUTER(p, push_read(first))
    for (int i = 0; i < TABLE_DEPTH - 1; i++) begin
      held.push_back(make_ax(8'h22, rnd_addr(), 8'h0));
      `ROUTER(p, push_read(held[i]))
    end
    waiting = make_ax(8'h33, rnd_addr(), 8'h0);
    `ROUTER(p, push_read(waiting))
    next_transfer(p, "ar", 8'h11, 100, start);
    u_ref.announce(p, KIND_TIMEOUT_R, start + 30, start + 400, 8'h11, 2, 1'b0, first.addr);
    to_cycle(start + delay - 1);
    `TARGET(p, r_manual.push_back('{8'h11, rnd64(), RESP_OKAY, 1'b1}))
    wait_severed(p, 400);
    wait_cycles(12);
    reg_read(port_reg(p, REG_FAULT_INFO), info);
    reg_read(port_reg(p, REG_FAULT_LO), addr_lo);
    reg_read(port_reg(p, REG_FAULT_HI), addr_hi);
    id = info[23:16];
    addr = {addr_hi[7:0], addr_lo};
    case_note($sformatf("severed at cycle %0d (AR at %0d), FAULT_INFO %08h, FAULT_ADDR %010h", sever_rise, start, info, addr));
    if (!info[31] || int'(info[27:24]) != KIND_TIMEOUT_R || !info[6] || info[7])
      case_fail($sformatf("FAULT_INFO %08h, expected TIMEOUT_R with a read entry", info));
    found = 1'b0;
    if (id == first.id) begin
      found = addr == first.addr;
    end else if (id == 8'h22) begin
      foreach (held[i]) if (held[i].addr == addr) found = 1'b1;
      if (watch_r.size() == 0 || watch_r[0].resp == RESP_SLVERR)
        case_fail("a read of ID 22 is recorded, but the read of ID 11 did not get the target's beat");
    end
    if (!found)
      case_fail($sformatf("TIMEOUT_R recorded with ID %02h and address %010h%s", id, addr,
                          id == waiting.id && addr == waiting.addr ? ", those of the read that waited for a free entry"
                                                                   : ", which belong to no read that timed out"));
    wait_idle(p, 3000, case_name);
    case_end();
  endtask

  // A B response while the AW of its write still waits at the target, after both W beats
  task automatic b_before_aw_case(int p);
    ax_t    request;
    longint base;
    longint taken;
    longint deadline;
    case_begin(p, "b_before_aw", "B of a two-beat write with its AW held at the target", 8'h4B);
    base = target_count(p, "w");
    `TARGET(p, awready_hold = 1)
    `TARGET(p, b_stop = 1)
    request = make_ax(8'h4B, rnd_addr(), 8'h1);
    `ROUTER(p, push_write(request))
    deadline = cycle + 200;
    while (cycle < deadline && !(target_count(p, "w") == base + 2 && m_awvalid[p] && !m_awready[p])) @(negedge clk);
    if (cycle >= deadline) case_fail("setup: the target did not take both W beats with the AW waiting");
    wait_cycles(2);
    `TARGET(p, b_manual.push_back('{8'h4B, RESP_OKAY}))
    next_transfer(p, "b", 8'h4B, 40, taken);
    expect_severed_by(taken, 8, "the B");
    if (sever_rise >= 0) check_record(p);
    deadline = cycle + 300;
    while (cycle < deadline && watch_b.size() == 0) @(negedge clk);
    if (watch_b.size() != 1 || watch_b[0].resp != RESP_SLVERR)
      case_fail($sformatf("the router got %0d B of ID 4B (%s), expected one SLVERR from the error responder",
                          watch_b.size(), watched_b()));
    case_end();
  endtask

  // The last error beat of a read moves in the tick in which the read's budget runs out, so the expiry
  // falls in the cycle in which the severed port reconnects. It belongs to the severed connection, and the
  // port must reconnect with an empty record and no new interrupt. The router holds R from the start, so
  // the wheel stops once the first beat waits in the port, and the target's latency sets the cycles counted
  // before that. At PRESCALE 0 a slot is checked on every counted cycle, so each step of the latency moves
  // the expiry by one counted cycle against the drain. On the delivered RTL the last beat meets the expiry
  // at latency 3 in the first sweep and at 16 in the second.
  task automatic reconnect_expiry_case(int p, int base, int latency, int gap);
    ax_t         request;
    ax_t         later;
    longint      start;
    longint      deadline;
    longint      last_beat;
    bit          reset_again;
    logic [31:0] value;
    case_begin(p, "reconnect_expiry", $sformatf("BASE_R %0d, first beat %0d cycles after the AR, router ready every %0d cycles",
                                                base, latency, gap), 8'h51);
    set_budgets(p, 0, base, 0, 16, 1);
    `ROUTER(p, rready_hold = 1)
    `TARGET(p, read_latency_min = latency)
    `TARGET(p, read_latency_max = latency)
    request = make_ax(8'h51, rnd_addr(), 8'd31);
    `ROUTER(p, push_read(request))
    next_transfer(p, "ar", 8'h51, 100, start);
    deadline = cycle + 200;
    while (cycle < deadline && !(m_rvalid[p] && !m_rready[p])) @(negedge clk);
    if (cycle >= deadline) case_fail("setup: no R beat waits at the target pins");

    u_ref.announce(p, KIND_FORCED, cycle, cycle + 1000, 8'h00, 0, 1'b0, '0);
    reg_write(port_reg(p, REG_CTRL), 32'h2);
    wait_severed(p, 8);
    reg_write(REG_IRQ_STATUS, 32'(1 << p));
    reg_write(port_reg(p, REG_CTRL), 32'h1);
    while (tgt_rst_req[p]) @(negedge clk);

    // the drain, from the same phase of the router's ready pattern in every case
    to_cycle(cycle + 1);
    while (cycle % gap != 0) @(negedge clk);
    `ROUTER(p, rready_every = gap)
    `ROUTER(p, rready_hold = 0)
    reset_again = 1'b0;
    last_beat = -1;
    deadline = cycle + 1000;
    while (cycle < deadline && (watch_r.size() < 32 || cycle < last_beat + 20)) begin
      @(posedge clk);
      if (tgt_rst_req[p]) reset_again = 1'b1;
      if (last_beat < 0 && watch_r.size() == 32) last_beat = cycle;
    end
    case_note($sformatf("AR at cycle %0d, last beat to the router at %0d, fault_severed %0b", start, last_beat,
                        fault_severed[p]));
    if (watch_r.size() != 32) case_fail($sformatf("the router got %0d beats of the 32-beat read", watch_r.size()));
    if (fault_severed[p]) case_fail("port still severed 20 cycles after the last error beat, with RECONNECT pending");
    if (reset_again) case_fail("tgt_rst_req rose again after RECONNECT was written");
    reg_read(REG_IRQ_STATUS, value);
    if (value[p]) case_fail($sformatf("IRQ_STATUS reads %08h: a new interrupt at reconnection", value));
    reg_read(port_reg(p, REG_FAULT_INFO), value);
    if (value != 0) case_fail($sformatf("FAULT_INFO reads %08h after the reconnection, expected 0", value));

    // a new read reaches the target
    if (!fault_severed[p]) begin
      `ROUTER(p, rready_every = 0)
      watch_id = 8'h52;
      watch_r.delete();
      later = make_ax(8'h52, rnd_addr(), 8'h0);
      `ROUTER(p, push_read(later))
      wait_idle(p, 400, case_name);
      if (watch_r.size() != 1 || watch_r[0].resp == RESP_SLVERR && watch_r[0].data == 0)
        case_fail("a read after the reconnection was answered by the error responder");
    end
    case_end();
  endtask

  // A failing response taken behind held ones, or a W beat with a wrong WLAST taken behind one that waits,
  // is checked within the sever limit whatever waits ahead of it
  task automatic late_check_case(int p, int channel);
    longint base;
    longint taken;
    longint deadline;
    ax_t    request;
    string  detail;
    detail = channel == CH_R ? "R beat of ID EE behind three held beats" :
             channel == CH_B ? "B of ID EE behind three held B" : "WLAST on beat 3 of 5 behind two beats held at the target";
    case_begin(p, "late_check", detail, 8'hEE);
    case (channel)
      CH_R: begin
        `ROUTER(p, rready_hold = 1)
        base = target_count(p, "r");
        for (int i = 0; i < 3; i++) `ROUTER(p, push_read(make_ax(8'h31, rnd_addr(), 8'h0)))
        wait_target_count(p, "r", base + 3, 200);
        wait_cycles(4);
        `TARGET(p, r_manual.push_back('{8'hEE, rnd64(), RESP_OKAY, 1'b1}))
        next_transfer(p, "r", 8'hEE, 40, taken);
      end
      CH_B: begin
        `ROUTER(p, bready_hold = 1)
        base = target_count(p, "b");
        for (int i = 0; i < 3; i++) `ROUTER(p, push_write(make_ax(8'h32, rnd_addr(), 8'h0)))
        wait_target_count(p, "b", base + 3, 200);
        wait_cycles(4);
        `TARGET(p, b_manual.push_back('{8'hEE, RESP_OKAY}))
        next_transfer(p, "b", 8'hEE, 40, taken);
      end
      default: begin
        `TARGET(p, wready_hold = 1)
        request = make_ax(8'h3A, rnd_addr(), 8'h4);
        `ROUTER(p, push_write(request, 3))
        base = 0;
        taken = -1;
        deadline = cycle + 200;
        while (taken < 0 && cycle < deadline) begin
          @(posedge clk);
          if (s_wvalid[p] && s_wready[p]) begin
            if (base == 3) taken = cycle;
            base++;
          end
        end
        wait_cycles(2);
        if (taken < 0 || !(s_wvalid[p] && !s_wready[p]))
          case_fail("setup: beat 3 not taken behind beat 2, or beat 4 not waiting at the router pins");
      end
    endcase
    fork
      begin
        to_cycle(taken + 40);
        `ROUTER(p, rready_hold = 0)
        `ROUTER(p, bready_hold = 0)
        `TARGET(p, wready_hold = 0)
      end
      expect_severed_by(taken, 8, channel == CH_W ? "beat 3 at the router pins" : "the beat of ID EE at the target pins");
    join
    wait_severed(p, 100);
    check_record(p);
    wait_idle(p, 2000, case_name);
    if (channel == CH_R) foreach (watch_r[i]) case_fail("the R beat of ID EE reached the router");
    if (channel == CH_B) foreach (watch_b[i]) case_fail("the B of ID EE reached the router");
    case_end();
  endtask

  // A response that crosses the pins before the target has accepted its request (for a write, its AW and
  // last W beat), or in the very cycle of that handshake, while earlier responses wait in the port. The
  // acceptance follows one cycle later (same_cycle 0) or comes in the response's own cycle (same_cycle 1).
  task automatic early_response_case(int p, bit write, bit before_aw, bit same_cycle);
    ax_t    request;
    longint base;
    longint aw_base;
    longint w_base;
    longint deadline;
    longint at;
    longint accepted;
    string  detail;
    if (!write) detail = same_cycle ? "R beat in the cycle of its AR handshake" : "R beat one cycle before its AR handshake";
    else if (before_aw) detail = same_cycle ? "B after both W beats, in the cycle of its AW handshake"
                                            : "B after both W beats, one cycle before its AW handshake";
    else detail = same_cycle ? "B in the cycle of its last W handshake" : "B one cycle before its last W handshake";
    case_begin(p, "early_response", {detail, ", behind three held responses"}, 8'h70);
    if (write) begin
      `ROUTER(p, bready_hold = 1)
      base = target_count(p, "b");
      aw_base = target_count(p, "aw");
      w_base = target_count(p, "w");
      if (before_aw) `TARGET(p, aw_accept_limit = aw_base + 3)
      else `TARGET(p, w_accept_limit = w_base + 4)
      for (int i = 0; i < 3; i++) `ROUTER(p, push_write(make_ax(8'h05, rnd_addr(), 8'h0)))
      request = make_ax(8'h70, rnd_addr(), 8'h1);
      `ROUTER(p, push_write(request))
      wait_target_count(p, "b", base + 3, 200);
      deadline = cycle + 200;
      while (cycle < deadline && !(before_aw ? m_awvalid[p] && !m_awready[p] && target_count(p, "w") == w_base + 5
                                             : m_wvalid[p] && !m_wready[p] && m_w[p].last
                                               && target_count(p, "aw") == aw_base + 4))
        @(negedge clk);
      if (cycle >= deadline) case_fail("setup: the write of ID 70 is not held at the target");
      `TARGET(p, b_stop = 1)
    end else begin
      `ROUTER(p, rready_hold = 1)
      base = target_count(p, "r");
      `TARGET(p, ar_accept_limit = target_count(p, "ar") + 1)
      `ROUTER(p, push_read(make_ax(8'h05, rnd_addr(), 8'h2)))
      request = make_ax(8'h70, rnd_addr(), 8'h0);
      `ROUTER(p, push_read(request))
      wait_target_count(p, "r", base + 3, 200);
      deadline = cycle + 200;
      while (cycle < deadline && !(m_arvalid[p] && !m_arready[p])) @(negedge clk);
      if (cycle >= deadline) case_fail("setup: the AR of ID 70 is not held at the target");
      `TARGET(p, r_stop = 1)
    end
    wait_cycles(3);

    // response valid in cycle at, the acceptance one cycle later or in the same cycle, the router's
    // ready high from cycle at + 4
    at = cycle + 2;
    to_cycle(at - 1);
    if (write) `TARGET(p, b_manual.push_back('{8'h70, RESP_OKAY}))
    else `TARGET(p, r_manual.push_back('{8'h70, rnd64(), RESP_OKAY, 1'b1}))
    if (!same_cycle) to_cycle(at);
    if (!write) `TARGET(p, ar_accept_limit = -1)
    else if (before_aw) `TARGET(p, aw_accept_limit = -1)
    else `TARGET(p, w_accept_limit = -1)
    fork
      begin
        longint taken;
        next_transfer(p, write ? "b" : "r", 8'h70, 10, taken);
        if (taken != at) case_fail($sformatf("setup: the response crossed the pins at cycle %0d, not %0d", taken, at));
      end
      begin
        next_transfer(p, !write ? "ar" : before_aw ? "aw" : "wlast", 8'h70, 10, accepted);
        if (accepted != at + (same_cycle ? 0 : 1))
          case_fail($sformatf("setup: the request was accepted at cycle %0d, not %0d", accepted, at + (same_cycle ? 0 : 1)));
      end
      begin
        to_cycle(at + 3);
        `ROUTER(p, rready_hold = 0)
        `ROUTER(p, bready_hold = 0)
      end
    join
    expect_severed_by(at, 8, write ? "the B" : "the R beat");
    if (sever_rise >= 0) check_record(p);
    deadline = cycle + 400;
    while (cycle < deadline && watch_r.size() + watch_b.size() == 0) @(negedge clk);
    if (write && (watch_b.size() != 1 || watch_b[0].resp != RESP_SLVERR))
      case_fail($sformatf("the router got %0d B of ID 70 (%s), expected one SLVERR from the error responder", watch_b.size(),
                          watched_b()));
    if (!write && (watch_r.size() != 1 || watch_r[0].resp != RESP_SLVERR || watch_r[0].data != 0))
      case_fail($sformatf("the router got %0d R beats of ID 70 (%s), expected one error beat", watch_r.size(), watched_r()));
    case_end();
  endtask

  task automatic test_fault_cases();
    int r_lag;
    int b_lag;
    watchdog_cycles = 400000;
    error_limit = 2000;

    for (int i = 0; i < 2; i++) reconnect_unsevered_case(0, i == 0);

    r_lag = 0;
    b_lag = 0;
    for (int lead = 0; lead < 4; lead++) unstable_response_case(0, 1'b0, lead, r_lag);
    for (int lead = 0; lead < 4; lead++) unstable_response_case(0, 1'b1, lead, b_lag);

    // on every port, since each port holds its own read table while a record waits for its word
    for (int p = 0; p < 3; p++)
      for (int delay = 35; delay <= 50; delay++) timeout_record_case(p, delay);

    b_before_aw_case(0);

    for (int latency = 0; latency <= 12; latency++) reconnect_expiry_case(0, 62, latency, 2);
    for (int latency = 10; latency <= 22; latency++) reconnect_expiry_case(0, 50, latency, 3);

    late_check_case(0, CH_R);
    late_check_case(0, CH_B);
    late_check_case(0, CH_W);

    early_response_case(0, 1'b0, 1'b0, 1'b0);
    early_response_case(0, 1'b0, 1'b0, 1'b1);
    for (int i = 0; i < 4; i++) early_response_case(0, 1'b1, i < 2, i % 2 == 1);

    $display("CASES: %0d failed", case_failures);
  endtask

  // RUN SELECTION

  // Each test has its own process, which keeps the simulator's code for each one small. A run names a
  // test, or several joined by '+' that run one after the other.
  string run_part = "";
  bit    run_done = 0;
  event  run_start;

  initial begin
    string name;
    string parts[$];
    int    seed;
    int    from;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_name = name;
    rng_seed(seed);
    from = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == "+") begin
        parts.push_back(name.substr(from, i - 1));
        from = i + 1;
      end
    end
    bist_hold = 1'b0;
    bring_up();
    note_severs();
    foreach (parts[i]) begin
      if (!(parts[i] inside {"workload", "router_faults", "target_faults", "timeouts", "backpressure", "sever", "resets", "registers", "bist", "bist_fault", "limits", "corners", "fault_cases"})) begin
        tb_error($sformatf("unknown test %s", parts[i]));
        break;
      end
      run_done = 1'b0;
      run_part = parts[i];
      ->run_start;
      while (!run_done) @(posedge clk);
    end
    finish_run();
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "router_faults") begin
      test_router_faults();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "target_faults") begin
      test_target_faults();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "timeouts") begin
      test_timeouts();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "backpressure") begin
      test_backpressure();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "sever") begin
      test_sever();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "resets") begin
      test_resets();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "registers") begin
      test_registers();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "bist") begin
      test_bist();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "bist_fault") begin
      test_bist_fault();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "limits") begin
      test_limits();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "corners") begin
      test_corners();
      run_done = 1'b1;
    end
  end

  initial forever begin
    @(run_start);
    @(posedge clk);
    if (run_part == "fault_cases") begin
      test_fault_cases();
      run_done = 1'b1;
    end
  end

endmodule
