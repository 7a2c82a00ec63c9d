// Memory BIST sequencer: broadcasts the March steps to every collar and collects the results.
module tmon_mbist_seq
  import tmon_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       start_tck,
  input  logic [11:0]                mask_tck,
  output logic                       hold,
  input  logic [2:0]                 ports_empty,
  output logic [BIST_STEP_WIDTH-1:0] step,
  input  logic [11:0]                fail,
  input  logic [11:0]                fail_first,
  input  logic [71:0]                fail_addr,
  output logic                       done,
  output logic                       running,
  output logic [11:0]                fail_flags,
  output logic [5:0]                 first_addr,
  output logic [3:0]                 first_macro
);

  // STEP FORMAT
  // Bits 7 to 5 hold the operation, bit 4 selects the checkerboard background,
  // bit 3 inverts the data, bits 2 and 1 select the write mask, and bit 0 moves
  // the address on after the operation (on LOAD it selects counting down).
  // tmon_mbist_collar uses the same codes.
  localparam logic [2:0] OP_IDLE         = 3'd0;
  localparam logic [2:0] OP_CLEAR        = 3'd1;
  localparam logic [2:0] OP_LOAD         = 3'd2;
  localparam logic [2:0] OP_READ         = 3'd3;
  localparam logic [2:0] OP_WRITE        = 3'd4;
  localparam logic [2:0] OP_READ_WRITE   = 3'd5;
  localparam logic [2:0] OP_WRITE_BEHIND = 3'd6;
  localparam logic [1:0] MASK_ALL        = 2'd0;
  localparam logic [1:0] MASK_CHECKER    = 2'd1;
  localparam logic [1:0] MASK_INVERSE    = 2'd2;

  // Cycles from the last step to its result at our inputs: the ports' step
  // register, the collar's issue and compare stages and result flops, the
  // ports' result register, and one spare.
  localparam logic [2:0] DRAIN_LAST = 3'd6;

  // Cycles allowed for hold to reach every port's request gate before the
  // empty flags are trusted.
  localparam logic [3:0] GUARD_LAST = 4'd15;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_WAIT,
    SEQ_RUN,
    SEQ_DRAIN,
    SEQ_DONE
  } seq_state_t;

  typedef enum logic [1:0] {
    KIND_WRITE,          // one write per address
    KIND_READ,           // one read per address
    KIND_READ_WRITE,     // read, then write the inverse
    KIND_READ_BEHIND     // read while writing the previous address
  } element_kind_t;

  // START CROSSING
  // The mask is held by the TAP while START is set, so it is sampled once the
  // synchronized START has risen.
  logic start;

  tmon_sync u_start_sync (
    .clk (clk),
    .d   (start_tck),
    .q   (start)
  );

  // GATED CLOCK
  // Runs in reset, while a test is pending or running, and for the edge that
  // follows each change of START.
  seq_state_t state;
  logic       seq_clk;

  tmon_clock_gate u_gate (
    .clk     (clk),
    .en      (~rst_n | (start ^ (state != SEQ_IDLE)) | running),
    .test_en (test_mode),
    .gclk    (seq_clk)
  );

  // ELEMENT TABLE
  // Elements 0 to 5 and 6 to 11 are March C- on the checkerboard and the solid
  // background. Element 12 writes ones through a checkerboard mask, and 13
  // reads the checkerboard and writes its inverse through the inverse mask,
  // which leaves ones. Element 14 reads each word while writing zeros to the
  // previous one, and 15 reads the zeros. Neighbouring checkerboard words are
  // inverses of each other, so the read-behind element uses solid data to keep
  // the written word different from the one being read.
  function automatic logic [6:0] element_entry(input logic [3:0] number);
    case (number)
      4'd0:    element_entry = {KIND_WRITE,       1'b0, 1'b1, 1'b0, MASK_ALL};        // up w0
      4'd1:    element_entry = {KIND_READ_WRITE,  1'b0, 1'b1, 1'b0, MASK_ALL};        // up r0 w1
      4'd2:    element_entry = {KIND_READ_WRITE,  1'b0, 1'b1, 1'b1, MASK_ALL};        // up r1 w0
      4'd3:    element_entry = {KIND_READ_WRITE,  1'b1, 1'b1, 1'b0, MASK_ALL};        // down r0 w1
      4'd4:    element_entry = {KIND_READ_WRITE,  1'b1, 1'b1, 1'b1, MASK_ALL};        // down r1 w0
      4'd5:    element_entry = {KIND_READ,        1'b0, 1'b1, 1'b0, MASK_ALL};        // up r0
      4'd6:    element_entry = {KIND_WRITE,       1'b0, 1'b0, 1'b0, MASK_ALL};
      4'd7:    element_entry = {KIND_READ_WRITE,  1'b0, 1'b0, 1'b0, MASK_ALL};
      4'd8:    element_entry = {KIND_READ_WRITE,  1'b0, 1'b0, 1'b1, MASK_ALL};
      4'd9:    element_entry = {KIND_READ_WRITE,  1'b1, 1'b0, 1'b0, MASK_ALL};
      4'd10:   element_entry = {KIND_READ_WRITE,  1'b1, 1'b0, 1'b1, MASK_ALL};
      4'd11:   element_entry = {KIND_READ,        1'b0, 1'b0, 1'b0, MASK_ALL};
      4'd12:   element_entry = {KIND_WRITE,       1'b0, 1'b0, 1'b1, MASK_CHECKER};    // up masked w1
      4'd13:   element_entry = {KIND_READ_WRITE,  1'b0, 1'b1, 1'b0, MASK_INVERSE};    // up r0, masked w1
      4'd14:   element_entry = {KIND_READ_BEHIND, 1'b0, 1'b0, 1'b1, MASK_ALL};        // up r1 while writing 0 behind
      default: element_entry = {KIND_READ,        1'b0, 1'b0, 1'b0, MASK_ALL};        // up r0
    endcase
  endfunction

  logic [3:0]    element;
  logic [6:0]    entry;
  element_kind_t kind;
  logic          down;
  logic          checkerboard;
  logic          invert;
  logic [1:0]    mask;

  assign entry        = element_entry(element);
  assign kind         = element_kind_t'(entry[6:5]);
  assign down         = entry[4];
  assign checkerboard = entry[3];
  assign invert       = entry[2];
  assign mask         = entry[1:0];

  // STEP OF THE CURRENT POSITION
  logic [5:0]                 index;      // addresses done in the element
  logic                       second;     // the write of a read-write pair is next
  logic                       tail;       // the last write of the read-behind element is next
  logic                       loading;    // the element starts with a LOAD
  logic [BIST_STEP_WIDTH-1:0] next_step;
  logic                       address_done;
  logic                       element_done;

  always_comb begin
    next_step    = {OP_WRITE, checkerboard, invert, mask, 1'b1};
    address_done = 1'b1;
    if (kind == KIND_READ) begin
      next_step = {OP_READ, checkerboard, invert, MASK_ALL, 1'b1};
    end
    if (kind == KIND_READ_WRITE) begin
      next_step    = second ? {OP_WRITE, checkerboard, ~invert, mask, 1'b1} : {OP_READ, checkerboard, invert, MASK_ALL, 1'b0};
      address_done = second;
    end
    if (kind == KIND_READ_BEHIND) begin
      next_step = (index == 6'd0) ? {OP_READ, checkerboard, invert, MASK_ALL, 1'b1} : {OP_READ_WRITE, checkerboard, invert, mask, 1'b1};
      if (tail) begin
        next_step = {OP_WRITE_BEHIND, checkerboard, invert, mask, 1'b0};
      end
    end
    if (loading) begin
      next_step    = {OP_LOAD, 4'd0, down};
      address_done = 1'b0;
    end
  end

  assign element_done = (kind == KIND_READ_BEHIND) ? tail : (address_done & (index == 6'd63));

  // CONTROL
  logic [3:0] guard;
  logic [2:0] drain;
  logic [11:0] mask_core;

  always_ff @(posedge seq_clk) begin
    if (!rst_n || !start) begin
      state      <= SEQ_IDLE;
      mask_core  <= '0;
      hold       <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      step       <= {OP_IDLE, 5'd0};
      guard      <= '0;
      drain      <= '0;
      element    <= '0;
      index      <= '0;
      second     <= 1'b0;
      tail       <= 1'b0;
      loading    <= 1'b0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          state     <= SEQ_WAIT;
          mask_core <= mask_tck;
          hold      <= 1'b1;
          running   <= 1'b1;
          guard     <= '0;
        end
        SEQ_WAIT: begin
          if (guard != GUARD_LAST) begin
            guard <= guard + 4'd1;
          end else if (&ports_empty) begin
            state   <= SEQ_RUN;
            step    <= {OP_CLEAR, 5'd0};
            element <= '0;
            index   <= '0;
            second  <= 1'b0;
            tail    <= 1'b0;
            loading <= 1'b1;
          end
        end
        SEQ_RUN: begin
          step    <= next_step;
          loading <= 1'b0;
          if (kind == KIND_READ_WRITE && !loading) begin
            second <= ~second;
          end
          if (address_done) begin
            index <= index + 6'd1;
          end
          if (kind == KIND_READ_BEHIND && address_done && index == 6'd63) begin
            tail <= 1'b1;
          end
          if (element_done && !loading) begin
            element <= element + 4'd1;
            index   <= '0;
            tail    <= 1'b0;
            loading <= 1'b1;
            if (element == 4'd15) begin
              state <= SEQ_DRAIN;
              drain <= '0;
            end
          end
        end
        SEQ_DRAIN: begin
          step  <= {OP_LOAD, 5'd0};
          drain <= drain + 3'd1;
          if (drain == DRAIN_LAST) begin
            state   <= SEQ_DONE;
            step    <= {OP_IDLE, 5'd0};
            hold    <= 1'b0;
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
        default: begin
          // done, held until START falls
        end
      endcase
    end
  end

  // RESULTS
  // Every collar runs, because the step is one broadcast, and the mask selects
  // the macros whose results count. Collars move in lockstep, so the lowest
  // macro among the first-failure pulses of one cycle is the earliest failure.
  logic [11:0] first_hit;
  logic        found;
  logic [3:0]  hit_macro;

  assign first_hit = fail_first & mask_core;

  always_comb begin
    hit_macro = '0;
    for (int i = 11; i >= 0; i--) begin
      if (first_hit[i]) begin
        hit_macro = 4'(i);
      end
    end
  end

  always_ff @(posedge seq_clk) begin
    if (!rst_n || !start || state == SEQ_WAIT) begin
      fail_flags  <= '0;
      found       <= 1'b0;
      first_addr  <= '0;
      first_macro <= '0;
    end else begin
      if (state == SEQ_DRAIN && drain == DRAIN_LAST) begin
        fail_flags <= fail & mask_core;
      end
      if (!found && (|first_hit)) begin
        found       <= 1'b1;
        first_addr  <= fail_addr[hit_macro * 6 +: 6];
        first_macro <= hit_macro;
      end
    end
  end

endmodule
