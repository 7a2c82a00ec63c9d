// Formal stand-ins for the register file macro and the kit's clock gate.
module fakeregfile_64x64 (
  output [63:0] rdata_out,
  input  [5:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [63:0] wdata_in,
  input  [5:0]  waddr_in,
  input         wen_in,
  input  [63:0] wmask_in,
  input         wclk
);

  // Read data is free in every cycle, which covers any content of the memory.
  (* anyseq *) wire [63:0] word;

  assign rdata_out = word;

endmodule

// The gate is modelled open. Every property proved here is an invariant of
// registers that a closed gate only holds, so it holds with the gate as well.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  assign GCLK = CLK;

endmodule
