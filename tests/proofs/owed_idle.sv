// Under the write table's rules the write wheel owes nothing, and takes no B with an issue, whenever it is idle.
module owed_idle_proof
  import tmon_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_mode,
  input logic                       tick,
  input logic [5:0]                 base,
  input logic [5:0]                 per,
  input logic                       issue,
  input logic [5:0]                 issue_entry,
  input logic                       done,
  input logic [5:0]                 done_entry,
  input logic [BIST_STEP_WIDTH-1:0] bist_step
);

  localparam int ENTRIES = 48;                   // the design's table size

  // RETIREMENT
  // The write table retires the head of a B taken in one cycle in the next.
  logic       retire;
  logic [5:0] retire_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
      retire_entry <= '0;
    end else begin
      retire <= done;
      retire_entry <= done_entry;
    end
  end

  // WHEEL
  tmon_timer_wheel #(.ENTRIES(ENTRIES)) u_wheel (
    .clk, .rst_n, .test_mode, .tick, .base, .per, .issue, .issue_entry, .issue_units(9'd1), .done, .retire,
    .retire_entry, .expire(), .expire_entry(), .bist_step, .bist_fail(), .bist_fail_first(), .bist_fail_addr()
  );

  // ENVIRONMENT
  logic        started = 1'b0;
  logic [63:0] pending;                          // issued, B not yet taken

  always_ff @(posedge clk) started <= 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (done) pending[done_entry] <= 1'b0;
      if (issue) pending[issue_entry] <= 1'b1;
    end
  end

  // These are the write table's rules on the patched RTL. The target takes the last W beat of a write once,
  // and a retired entry is allocated again two cycles later at the earliest. A B for a head that the wheel
  // has not seen issued is taken only while the error responder drives the B channel, which starts after
  // the cut and stops only once the tables are empty. The request gate holds in the cycle of reconnection,
  // so no write is allocated that the responder could mark issued in its last active cycle, as it can on
  // the frozen RTL (design review, Mutation survivors).
  always_comb begin
    if (!started) assume (!rst_n);
    assume (issue_entry < 6'(ENTRIES) && done_entry < 6'(ENTRIES));
    if (issue) begin
      assume (!pending[issue_entry]);
      assume (!(retire && retire_entry == issue_entry));
    end
    if (done && !pending[done_entry]) assume (!issue);
  end

  // PENDING COUNT
  // A flat count of 64 bits is too hard for the solver to carry from one cycle to the next, so the pending
  // entries are counted in a tree of registers. Each node moves with pending and is checked against its
  // two halves.
  logic       taken;                             // B taken for a pending entry
  logic [6:0] subtotal [1:6][32];

  assign taken = done && pending[done_entry];

  always_ff @(posedge clk) begin
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        if (!rst_n) begin
          subtotal[level][node] <= '0;
        end else begin
          subtotal[level][node] <= subtotal[level][node] + 7'(issue && (issue_entry >> level) == 6'(node))
                                 - 7'(taken && (done_entry >> level) == 6'(node));
        end
      end
    end
  end

  // PROPERTY
  // Every pending entry is armed or arming, and the count never exceeds the pending entries, so nothing is
  // owed when the wheel is idle.
  always_comb begin
    if (started) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (pending[e]) assert (u_wheel.armed[e] || (u_wheel.stage_valid && u_wheel.stage_entry == 6'(e)));
      end
      for (int e = ENTRIES; e < 64; e++) assert (!pending[e]);
      if (u_wheel.stage_valid) assert (u_wheel.stage_entry < 6'(ENTRIES));
      if (retire) assert (!pending[retire_entry]);
      for (int node = 0; node < 32; node++) begin
        assert (subtotal[1][node] == 7'(pending[2 * node]) + 7'(pending[2 * node + 1]));
      end
      for (int level = 2; level <= 6; level++) begin
        for (int node = 0; node < (64 >> level); node++) begin
          assert (subtotal[level][node] == subtotal[level - 1][2 * node] + subtotal[level - 1][2 * node + 1]);
        end
      end
      assert (u_wheel.owed <= 15'(subtotal[6][0]));
      if (rst_n && u_wheel.idle) begin
        assert (u_wheel.owed == 15'd0);
        assert (!(issue && done));
      end
    end
  end

endmodule
