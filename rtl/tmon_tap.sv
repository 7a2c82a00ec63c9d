// IEEE 1149.1 test access port with the memory BIST control and status registers.
module tmon_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  output logic [11:0] mbist_mask,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [11:0] mbist_fail,
  input  logic [5:0]  mbist_first_addr,
  input  logic [3:0]  mbist_first_macro
);

  // States carry the encoding of the standard's state diagram.
  localparam logic [3:0] TAP_EXIT2_DR   = 4'h0;
  localparam logic [3:0] TAP_EXIT1_DR   = 4'h1;
  localparam logic [3:0] TAP_SHIFT_DR   = 4'h2;
  localparam logic [3:0] TAP_PAUSE_DR   = 4'h3;
  localparam logic [3:0] TAP_SELECT_IR  = 4'h4;
  localparam logic [3:0] TAP_UPDATE_DR  = 4'h5;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'h6;
  localparam logic [3:0] TAP_SELECT_DR  = 4'h7;
  localparam logic [3:0] TAP_EXIT2_IR   = 4'h8;
  localparam logic [3:0] TAP_EXIT1_IR   = 4'h9;
  localparam logic [3:0] TAP_SHIFT_IR   = 4'hA;
  localparam logic [3:0] TAP_PAUSE_IR   = 4'hB;
  localparam logic [3:0] TAP_IDLE       = 4'hC;
  localparam logic [3:0] TAP_UPDATE_IR  = 4'hD;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'hE;
  localparam logic [3:0] TAP_RESET      = 4'hF;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE          = 32'h17E0A001;

  // STATE MACHINE
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TAP_RESET:      state_next = tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       state_next = tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  state_next = tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: state_next = tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   state_next = tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   state_next = tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   state_next = tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   state_next = tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  state_next = tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  state_next = tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: state_next = tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   state_next = tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   state_next = tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   state_next = tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   state_next = tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR:  state_next = tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TAP_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IR_CAPTURE;
      ir       <= IR_IDCODE;
    end else begin
      if (state == TAP_CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end
      if (state == TAP_SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TAP_UPDATE_IR) begin
        ir <= ir_shift;
      end
      if (state == TAP_RESET) begin
        ir <= IR_IDCODE;
      end
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_status;
  logic select_bypass;

  assign select_idcode = ir == IR_IDCODE;
  assign select_ctrl   = ir == IR_MBIST_CTRL;
  assign select_status = ir == IR_MBIST_STATUS;
  assign select_bypass = ~(select_idcode | select_ctrl | select_status);

  // STATUS CROSSING
  // The results are held by the core while DONE is set, so they are read only
  // behind the synchronized DONE.
  logic        done;
  logic        running;
  logic [23:0] status;

  tmon_sync #(.WIDTH(2)) u_status_sync (
    .clk (tck),
    .d   ({mbist_running, mbist_done}),
    .q   ({running, done})
  );

  assign status = done ? {mbist_first_macro, mbist_first_addr, mbist_fail, running, done} : {22'd0, running, done};

  // DATA REGISTERS
  // One shift register serves every instruction. Shifting enters tdi at the
  // top bit of the selected register's length, and tdo leaves from bit 0.
  logic [12:0] ctrl;
  logic [31:0] dr;
  logic [31:0] dr_shifted;

  always_comb begin
    dr_shifted = {tdi, dr[31:1]};
    if (select_ctrl) begin
      dr_shifted[12] = tdi;
    end
    if (select_status) begin
      dr_shifted[23] = tdi;
    end
    if (select_bypass) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr <= '0;
    end else begin
      if (state == TAP_CAPTURE_DR) begin
        dr <= '0;
        if (select_idcode) begin
          dr <= IDCODE;
        end
        if (select_ctrl) begin
          dr[12:0] <= ctrl;
        end
        if (select_status) begin
          dr[23:0] <= status;
        end
      end
      if (state == TAP_SHIFT_DR) begin
        dr <= dr_shifted;
      end
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else begin
      if (state == TAP_UPDATE_DR && select_ctrl) begin
        ctrl <= dr[12:0];
      end
      if (state == TAP_RESET) begin
        ctrl <= '0;
      end
    end
  end

  assign mbist_start = ctrl[0];
  assign mbist_mask  = ctrl[12:1];

  // TEST DATA OUT
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= 1'b0;
      if (state == TAP_SHIFT_IR) begin
        tdo <= ir_shift[0];
      end
      if (state == TAP_SHIFT_DR) begin
        tdo <= dr[0];
      end
    end
  end

endmodule
