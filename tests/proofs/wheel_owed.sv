// The write wheel with ~|armed stuck at 0 in its idle term matches the original while that one owes nothing when idle.
module wheel_owed_proof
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
  input logic                       retire,
  input logic [5:0]                 retire_entry,
  input logic [BIST_STEP_WIDTH-1:0] bist_step
);

  typedef struct packed {
    logic       expire;
    logic [5:0] expire_entry;
    logic       bist_fail;
    logic       bist_fail_first;
    logic [5:0] bist_fail_addr;
  } wheel_pins_t;

  localparam int ENTRIES = 48;                   // the design's table size

  // BOTH WHEELS
  wheel_pins_t original;
  wheel_pins_t mutant;

  tmon_timer_wheel #(.ENTRIES(ENTRIES)) u_original (
    .clk, .rst_n, .test_mode, .tick, .base, .per, .issue, .issue_entry, .issue_units(9'd1), .done, .retire,
    .retire_entry, .bist_step,
    .expire(original.expire), .expire_entry(original.expire_entry), .bist_fail(original.bist_fail),
    .bist_fail_first(original.bist_fail_first), .bist_fail_addr(original.bist_fail_addr)
  );

  tmon_timer_wheel_mutant #(.ENTRIES(ENTRIES)) u_mutant (
    .clk, .rst_n, .test_mode, .tick, .base, .per, .issue, .issue_entry, .issue_units(9'd1), .done, .retire,
    .retire_entry, .bist_step,
    .expire(mutant.expire), .expire_entry(mutant.expire_entry), .bist_fail(mutant.bist_fail),
    .bist_fail_first(mutant.bist_fail_first), .bist_fail_addr(mutant.bist_fail_addr)
  );

  // ENVIRONMENT
  // Both start from reset and read equal macros. Retirement is left free. The owed_idle proof shows that,
  // under the write table's rules, the original owes nothing and takes no B with an issue whenever it is idle.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assume (issue_entry < 6'(ENTRIES) && retire_entry < 6'(ENTRIES));
    assume (u_original.u_sram.macro_rdata == u_mutant.u_sram.macro_rdata);
    if (started && rst_n && u_original.idle) begin
      assume (u_original.owed == 15'd0);
      assume (!(issue && done));
    end
  end

  // EQUAL PINS AND STATE
  always_comb begin
    if (started) begin
      assert (original == mutant);
      assert (u_original.u_sram.macro_ren == u_mutant.u_sram.macro_ren);
      assert (u_original.u_sram.macro_raddr == u_mutant.u_sram.macro_raddr);
      assert (u_original.u_sram.macro_wen == u_mutant.u_sram.macro_wen);
      assert (u_original.u_sram.macro_waddr == u_mutant.u_sram.macro_waddr);
      assert (u_original.u_sram.macro_wdata == u_mutant.u_sram.macro_wdata);
      assert (u_original.u_sram.macro_wmask == u_mutant.u_sram.macro_wmask);
      assert (u_original.owed == u_mutant.owed);
      assert (u_original.stage_valid == u_mutant.stage_valid);
      assert (u_original.stage_entry == u_mutant.stage_entry);
      assert (u_original.stage_sum == u_mutant.stage_sum);
      assert (u_original.armed == u_mutant.armed);
      for (int e = 0; e < ENTRIES; e++) assert (u_original.due[e] == u_mutant.due[e]);
      assert (u_original.pointer == u_mutant.pointer);
      assert (u_original.clear_pending == u_mutant.clear_pending);
      assert (u_original.write_slot == u_mutant.write_slot);
      assert (u_original.write_mask == u_mutant.write_mask);
    end
  end

endmodule
