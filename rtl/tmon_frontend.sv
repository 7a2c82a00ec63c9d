// Payload stability checks and target wait timers of one port.
module tmon_frontend
  import tmon_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,             // port cut off, timers idle
  input  logic [15:0]         ar_wait,
  input  logic [15:0]         aw_wait,
  input  logic [15:0]         base_w,
  input  logic [7:0]          beat_w,

  // router side
  input  logic                s_arvalid,
  input  logic                s_arready,
  input  logic [AX_WIDTH-1:0] s_ar,
  input  logic                s_awvalid,
  input  logic                s_awready,
  input  logic [AX_WIDTH-1:0] s_aw,
  input  logic                s_wvalid,
  input  logic                s_wready,
  input  logic [W_WIDTH-1:0]  s_w,
  input  logic                s_rvalid,
  input  logic                s_rready,
  input  logic                s_bvalid,
  input  logic                s_bready,

  // target side
  input  logic                m_arvalid,
  input  logic                m_arready,
  input  logic [7:0]          m_arid,
  input  logic [5:0]          m_ar_entry,
  input  logic                m_awvalid,
  input  logic                m_awready,
  input  logic [7:0]          m_awid,
  input  logic [5:0]          m_aw_entry,
  input  logic                m_wvalid,
  input  logic                m_wready,
  input  logic                m_wlast,
  input  logic                m_w_ahead,         // the target completed more W bursts than it took AWs
  input  logic [5:0]          m_w_entry,
  input  logic [7:0]          m_w_len,
  input  logic                m_rvalid,
  input  logic                m_rready,
  input  logic [R_WIDTH-1:0]  m_r,
  input  logic                m_bvalid,
  input  logic                m_bready,
  input  logic [B_WIDTH-1:0]  m_b,

  // violations and timeouts, registered
  output logic                ar_unstable,
  output logic                aw_unstable,
  output logic                w_unstable,
  output logic                r_unstable,
  output logic [7:0]          r_unstable_id,
  output logic                b_unstable,
  output logic [7:0]          b_unstable_id,
  output logic                ar_timeout,
  output logic [7:0]          ar_timeout_id,
  output logic [5:0]          ar_timeout_entry,
  output logic                aw_timeout,
  output logic [7:0]          aw_timeout_id,
  output logic [5:0]          aw_timeout_entry,
  output logic                w_timeout,
  output logic [5:0]          w_timeout_entry
);

  // STALL FLAGS
  logic ar_stall;
  logic aw_stall;
  logic w_stall;
  logic r_stall;
  logic b_stall;
  logic ar_stall_q;
  logic aw_stall_q;
  logic w_stall_q;
  logic r_stall_q;
  logic b_stall_q;

  assign ar_stall = s_arvalid & ~s_arready;
  assign aw_stall = s_awvalid & ~s_awready;
  assign w_stall = s_wvalid & ~s_wready;
  assign r_stall = m_rvalid & ~m_rready;
  assign b_stall = m_bvalid & ~m_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_stall_q <= 1'b0;
      aw_stall_q <= 1'b0;
      w_stall_q <= 1'b0;
      r_stall_q <= 1'b0;
      b_stall_q <= 1'b0;
    end else begin
      ar_stall_q <= ar_stall;
      aw_stall_q <= aw_stall;
      w_stall_q <= w_stall;
      r_stall_q <= r_stall;
      b_stall_q <= b_stall;
    end
  end

  // STORED PAYLOADS
  logic [AX_WIDTH-1:0] ar_copy_q;
  logic [AX_WIDTH-1:0] aw_copy_q;
  logic [W_WIDTH-1:0]  w_copy_q;
  logic [R_WIDTH-1:0]  r_copy_q;
  logic [B_WIDTH-1:0]  b_copy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_copy_q <= '0;
    end else if (ar_stall) begin
      ar_copy_q <= s_ar;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_copy_q <= '0;
    end else if (aw_stall) begin
      aw_copy_q <= s_aw;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_copy_q <= '0;
    end else if (w_stall) begin
      w_copy_q <= s_w;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_copy_q <= '0;
    end else if (r_stall) begin
      r_copy_q <= m_r;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_copy_q <= '0;
    end else if (b_stall) begin
      b_copy_q <= m_b;
    end
  end

  // STABILITY CHECKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_unstable <= 1'b0;
      aw_unstable <= 1'b0;
      w_unstable <= 1'b0;
      r_unstable <= 1'b0;
      b_unstable <= 1'b0;
      r_unstable_id <= '0;
      b_unstable_id <= '0;
    end else begin
      ar_unstable <= ar_stall_q & (~s_arvalid | (s_ar != ar_copy_q));
      aw_unstable <= aw_stall_q & (~s_awvalid | (s_aw != aw_copy_q));
      w_unstable <= w_stall_q & (~s_wvalid | (s_w != w_copy_q));
      r_unstable <= r_stall_q & (~m_rvalid | (m_r != r_copy_q));
      b_unstable <= b_stall_q & (~m_bvalid | (m_b != b_copy_q));
      r_unstable_id <= r_copy_q[R_WIDTH-1 -: 8];
      b_unstable_id <= b_copy_q[B_WIDTH-1 -: 8];
    end
  end

  // CHARGED CYCLES
  // A cycle in which the router holds a response is not charged to the target.
  logic read_charged;
  logic write_charged;

  assign read_charged = ~(s_rvalid & ~s_rready);
  assign write_charged = ~(s_bvalid & ~s_bready);

  // WAIT LIMITS
  // A wait times out on its limit-th charged cycle, so the count is compared with the
  // limit less one, kept in local flops away from the register block. A limit of 0 acts as 1.
  logic [15:0] ar_limit_q;
  logic [15:0] aw_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_limit_q <= '0;
      aw_limit_q <= '0;
    end else begin
      ar_limit_q <= (ar_wait == 16'd0) ? 16'd0 : ar_wait - 16'd1;
      aw_limit_q <= (aw_wait == 16'd0) ? 16'd0 : aw_wait - 16'd1;
    end
  end

  // AR WAIT
  logic        ar_waiting;
  logic [15:0] ar_count_q;
  logic        ar_count_full;
  logic        ar_reached;

  assign ar_waiting = m_arvalid & ~m_arready;
  assign ar_count_full = &ar_count_q;
  assign ar_reached = ar_count_q >= ar_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_count_q <= '0;
    end else if (clear | ~ar_waiting) begin
      ar_count_q <= '0;
    end else if (read_charged & ~ar_count_full) begin
      ar_count_q <= ar_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_timeout <= 1'b0;
      ar_timeout_id <= '0;
      ar_timeout_entry <= '0;
    end else begin
      ar_timeout <= ~clear & ar_waiting & read_charged & ar_reached;
      ar_timeout_id <= m_arid;
      ar_timeout_entry <= m_ar_entry;
    end
  end

  // AW WAIT
  logic        aw_waiting;
  logic [15:0] aw_count_q;
  logic        aw_count_full;
  logic        aw_reached;

  // A target may wait for WVALID before it raises AWREADY. A waiting cycle is therefore
  // counted only while a W beat is valid at the target or once the target has taken the
  // whole burst, and the count holds while the router withholds the data.
  logic        aw_charged;

  assign aw_waiting = m_awvalid & ~m_awready;
  assign aw_charged = write_charged & (m_wvalid | m_w_ahead);
  assign aw_count_full = &aw_count_q;
  assign aw_reached = aw_count_q >= aw_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_count_q <= '0;
    end else if (clear | ~aw_waiting) begin
      aw_count_q <= '0;
    end else if (aw_charged & ~aw_count_full) begin
      aw_count_q <= aw_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_timeout <= 1'b0;
      aw_timeout_id <= '0;
      aw_timeout_entry <= '0;
    end else begin
      aw_timeout <= ~clear & aw_waiting & aw_charged & aw_reached;
      aw_timeout_id <= m_awid;
      aw_timeout_entry <= m_aw_entry;
    end
  end

  // W PHASE BUDGET
  // The budget takes two stages from the burst length at the pins, so a compare is
  // made only once the budget belongs to the burst being written.
  logic [16:0] w_base_q;
  logic [15:0] w_product_q;
  logic [7:0]  w_len_q;
  logic [16:0] w_budget_q;
  logic [7:0]  w_budget_len_q;
  logic        w_budget_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_base_q <= '0;
      w_product_q <= '0;
      w_len_q <= '0;
      w_budget_q <= '0;
      w_budget_len_q <= '0;
    end else begin
      w_base_q <= {1'b0, base_w} + {9'd0, beat_w};
      w_product_q <= beat_w * m_w_len;
      w_len_q <= m_w_len;
      w_budget_q <= w_base_q + {1'b0, w_product_q};
      w_budget_len_q <= w_len_q;
    end
  end

  assign w_budget_current = w_budget_len_q == m_w_len;

  // W PHASE COUNT
  logic        w_waiting;
  logic        w_burst_done;
  logic [16:0] w_count_q;
  logic        w_count_full;

  assign w_waiting = m_wvalid & ~m_wready;
  assign w_burst_done = m_wvalid & m_wready & m_wlast;
  assign w_count_full = &w_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_count_q <= '0;
    end else if (clear | w_burst_done) begin
      w_count_q <= '0;
    end else if (w_waiting & write_charged & ~w_count_full) begin
      w_count_q <= w_count_q + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_timeout <= 1'b0;
      w_timeout_entry <= '0;
    end else begin
      w_timeout <= ~clear & w_waiting & write_charged & w_budget_current & (w_count_q >= w_budget_q);
      w_timeout_entry <= m_w_entry;
    end
  end

endmodule
