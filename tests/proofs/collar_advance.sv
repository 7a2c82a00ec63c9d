// The collar with write_behind stuck at 0 in its advance term matches the original for every step the sequencer sends.
module collar_advance_proof
  import tmon_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_mode,
  input logic [BIST_STEP_WIDTH-1:0] bist_step,
  input logic                       ren,
  input logic [5:0]                 raddr,
  input logic                       wen,
  input logic [5:0]                 waddr,
  input logic [63:0]                wdata,
  input logic [63:0]                wmask,
  input logic [63:0]                macro_rdata
);

  typedef struct packed {
    logic        macro_ren;
    logic [5:0]  macro_raddr;
    logic        macro_wen;
    logic [5:0]  macro_waddr;
    logic [63:0] macro_wdata;
    logic [63:0] macro_wmask;
    logic        bist_fail;
    logic        bist_fail_first;
    logic [5:0]  bist_fail_addr;
  } collar_pins_t;

  // BOTH COLLARS
  // They share every input, including the read data, because equal macro pins give equal reads.
  collar_pins_t original;
  collar_pins_t mutant;

  tmon_mbist_collar u_original (
    .clk, .rst_n, .test_mode, .bist_step, .ren, .raddr, .wen, .waddr, .wdata, .wmask, .macro_rdata,
    .macro_ren(original.macro_ren), .macro_raddr(original.macro_raddr), .macro_wen(original.macro_wen),
    .macro_waddr(original.macro_waddr), .macro_wdata(original.macro_wdata), .macro_wmask(original.macro_wmask),
    .bist_fail(original.bist_fail), .bist_fail_first(original.bist_fail_first), .bist_fail_addr(original.bist_fail_addr)
  );

  tmon_mbist_collar_mutant u_mutant (
    .clk, .rst_n, .test_mode, .bist_step, .ren, .raddr, .wen, .waddr, .wdata, .wmask, .macro_rdata,
    .macro_ren(mutant.macro_ren), .macro_raddr(mutant.macro_raddr), .macro_wen(mutant.macro_wen),
    .macro_waddr(mutant.macro_waddr), .macro_wdata(mutant.macro_wdata), .macro_wmask(mutant.macro_wmask),
    .bist_fail(mutant.bist_fail), .bist_fail_first(mutant.bist_fail_first), .bist_fail_addr(mutant.bist_fail_addr)
  );

  // ENVIRONMENT
  // Both start from reset. The step is any value the sequencer can send, which the step proof bounds.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assume (!(bist_step[7:5] == 3'd6 && bist_step[0]));
  end

  // EQUAL PINS AND STATE
  always_comb begin
    if (started) begin
      assert (original == mutant);
      assert (u_original.address == u_mutant.address);
      assert (u_original.down == u_mutant.down);
      assert (u_original.owns == u_mutant.owns);
      assert (u_original.compare == u_mutant.compare);
    end
  end

endmodule
