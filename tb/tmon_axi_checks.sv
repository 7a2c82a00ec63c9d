module tmon_axi_checks
  import tmon_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  int   port,

  input  logic s_arready,
  input  logic s_awready,
  input  logic s_wready,
  input  r_t   s_r,
  input  logic s_rvalid,
  input  logic s_rready,
  input  b_t   s_b,
  input  logic s_bvalid,
  input  logic s_bready,

  input  ax_t  m_ar,
  input  logic m_arvalid,
  input  logic m_arready,
  input  ax_t  m_aw,
  input  logic m_awvalid,
  input  logic m_awready,
  input  w_t   m_w,
  input  logic m_wvalid,
  input  logic m_wready,
  input  logic m_rready,
  input  logic m_bready,

  input  logic fault_severed,
  input  logic tgt_rst_req
);

  bit   rst_q = 0;
  bit   core_window = 0;          // from core reset until the port connects
  int   high_edges = 0;           // edges seen with rst_n high since it was last low
  int   severed_edges = 0;
  int   reported = 0;

  bit   s_r_stalled = 0;
  r_t   s_r_held = '0;
  bit   s_b_stalled = 0;
  b_t   s_b_held = '0;
  bit   m_ar_stalled = 0;
  ax_t  m_ar_held = '0;
  bit   m_aw_stalled = 0;
  ax_t  m_aw_held = '0;
  bit   m_w_stalled = 0;
  w_t   m_w_held = '0;

  function automatic void fail(string message);
    if (reported < 10) tb_error($sformatf("port %0d: %s", port, message));
    reported++;
  endfunction

  bit seen_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) seen_reset = 1'b1;
    if (!rst_n) high_edges = 0;
    else if (high_edges < 4) high_edges++;

    // CORE RESET AND TARGET RESET TIME

    if (!rst_n && rst_q) begin
      if (s_arready || s_awready || s_wready)
        fail($sformatf("router readies high in core reset (ar %0b aw %0b w %0b)", s_arready, s_awready, s_wready));
      if (s_rvalid || s_bvalid) fail("R or B valid to the router in core reset");
      if (m_arvalid || m_awvalid || m_wvalid) fail("request valid to the target in core reset");
      if (!tgt_rst_req) fail("tgt_rst_req low in core reset");
      if (fault_severed) fail("fault_severed high in core reset");
    end
    if (!rst_n) core_window = 1'b1;
    else if (!tgt_rst_req) core_window = 1'b0;

    // The core leaves reset on the second edge after rst_n rises. The third edge seen here with
    // rst_n high still samples the readies of that cycle, so they must be low up to it.
    if (rst_q || (rst_n && core_window && high_edges <= 3)) begin
      if (m_rready || m_bready)
        fail($sformatf("target responses taken in core reset (rready %0b bready %0b, %s)", m_rready, m_bready,
                       rst_n ? $sformatf("edge %0d after rst_n rose", high_edges) : "rst_n low"));
    end
    if (rst_n && core_window && !rst_q) begin
      if (s_arready || s_awready || s_wready)
        fail("router readies high before the port connected after core reset");
      if (high_edges > 3 && (!m_rready || !m_bready))
        fail("target responses not taken before the port connected");
      if (m_arvalid || m_awvalid || m_wvalid) fail("request valid to the target before the port connected");
    end

    // OUTPUT STABILITY

    if (rst_n && !rst_q && seen_reset) begin
      if (s_r_stalled && (!s_rvalid || s_r != s_r_held))
        fail($sformatf("R to the router dropped or changed while stalled (held %p, now valid %0b %p)",
                       s_r_held, s_rvalid, s_r));
      if (s_b_stalled && (!s_bvalid || s_b != s_b_held))
        fail("B to the router dropped or changed while stalled");
      if (!fault_severed) begin
        if (m_ar_stalled && (!m_arvalid || m_ar != m_ar_held))
          fail("AR to the target dropped or changed while stalled");
        if (m_aw_stalled && (!m_awvalid || m_aw != m_aw_held))
          fail("AW to the target dropped or changed while stalled");
        if (m_w_stalled && (!m_wvalid || m_w != m_w_held))
          fail("W to the target dropped or changed while stalled");
      end
    end
    s_r_stalled = s_rvalid && !s_rready;
    s_r_held = s_r;
    s_b_stalled = s_bvalid && !s_bready;
    s_b_held = s_b;
    m_ar_stalled = m_arvalid && !m_arready;
    m_ar_held = m_ar;
    m_aw_stalled = m_awvalid && !m_awready;
    m_aw_held = m_aw;
    m_w_stalled = m_wvalid && !m_wready;
    m_w_held = m_w;

    // CUT-OFF OF A SEVERED PORT

    if (rst_n && seen_reset && fault_severed) severed_edges++;
    else severed_edges = 0;
    if (severed_edges > 8) begin
      if (m_arvalid || m_awvalid || m_wvalid)
        fail("request valid to the target more than 8 cycles after fault_severed rose");
      if (m_ar != 0 || m_aw != 0 || m_w != 0)
        fail("target-side payload not zero on a severed port");
      if (!m_rready || !m_bready)
        fail("target responses not taken on a severed port");
    end

    rst_q = !rst_n;
  end

endmodule
