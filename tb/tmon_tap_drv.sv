module tmon_tap_drv
  import tmon_tb_pkg::*;
(
  input  logic trst_n,
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  realtime    half_period = 20ns;
  bit         trace = $test$plusargs("tap_trace");
  tap_state_t state = TLR;
  longint     tck_edges = 0;
  realtime    last_update_time = 0;

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TLR:      return mode ? TLR : RTI;
      RTI:      return mode ? SEL_DR : RTI;
      SEL_DR:   return mode ? SEL_IR : CAP_DR;
      CAP_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR:   return mode ? SEL_DR : RTI;
      SEL_IR:   return mode ? TLR : CAP_IR;
      CAP_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR : SHIFT_IR;
      UPD_IR:   return mode ? SEL_DR : RTI;
      default:  return TLR;
    endcase
  endfunction

  always @(negedge trst_n) state = TLR;

  // One TCK period: TMS and TDI change while TCK is low, TDO is sampled just before the rise
  task automatic step(logic mode, logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(half_period);
    sampled = tdo;
    if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
      tb_error($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, state.name()));
    if (trace) $display("TAP %0t state %s tms %0b tdi %0b tdo %0b trst_n %0b", $time, state.name(), mode, data, tdo, trst_n);
    tck = 1'b1;
    tck_edges++;
    if (trst_n) state = next_state(state, mode);
    else state = TLR;
    if (state == UPD_DR) last_update_time = $realtime;
    #(half_period);
    tck = 1'b0;
  endtask

  task automatic idle_clocks(int count);
    logic unused;
    repeat (count) step(state == TLR ? 1'b1 : 1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    if (state != TLR) tb_error("TAP model not in Test-Logic-Reset after five TMS ones");
  endtask

  // The TAP leaves reset on the second rising edge of tck after trst_n rises, with TMS high until then
  task automatic release_clocks();
    logic unused;
    repeat (2) step(1'b1, 1'b0, unused);
  endtask

  task automatic to_idle();
    logic unused;
    if (state == TLR) step(1'b0, 1'b0, unused);
    if (state != RTI) tb_error($sformatf("TAP operation started from state %s", state.name()));
  endtask

  task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic unused;
    to_idle();
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) step(i == 3, code[i], captured[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    to_idle();
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) step(i == length - 1, data_in[i], data_out[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift-DR left for Pause-DR after bit pause_at and entered again through Exit2-DR
  task automatic shift_dr_paused(int length, int pause_at, logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    to_idle();
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == pause_at || i == length - 1, data_in[i], data_out[i]);
      if (i == pause_at && i != length - 1) begin
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        if (state != SHIFT_DR) tb_error($sformatf("TAP model in %s after Pause-DR, expected Shift-DR", state.name()));
      end
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift-IR left for Pause-IR after bit pause_at; the second pause ends in Update-IR from Exit2-IR
  task automatic shift_ir_paused(logic [3:0] code, int pause_at, output logic [3:0] captured);
    logic unused;
    to_idle();
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == pause_at || i == 3, code[i], captured[i]);
      if (i == pause_at && i != 3) begin
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        if (state != SHIFT_IR) tb_error($sformatf("TAP model in %s after Pause-IR, expected Shift-IR", state.name()));
      end
    end
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Capture straight to Exit1 and Update, with nothing shifted
  task automatic capture_update(bit instruction_register);
    logic unused;
    to_idle();
    step(1'b1, 1'b0, unused);
    if (instruction_register) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // OPERATION SERVER

  // TAP operations are queued and carried out by one process, to keep the callers small
  typedef struct {
    int          kind;        // 0 instruction, 1 data register, 2 reset by TMS, 3 leave trst_n, 4 paused
                              // data register, 5 paused instruction, 6 capture and update of DR, 7 of IR
    int          length;
    int          pause_at;
    logic [31:0] data;
  } operation_t;

  operation_t  operations[$];
  int          tickets_issued = 0;
  int          tickets_done = 0;
  logic [31:0] results[int];

  task automatic run(int kind, int length, logic [31:0] data, output logic [31:0] result, input int pause_at = -1);
    int ticket;
    operations.push_back('{kind, length, pause_at, data});
    tickets_issued++;
    ticket = tickets_issued;
    while (tickets_done < ticket) #(half_period);
    result = results[ticket];
    results.delete(ticket);
  endtask

  task automatic instruction(logic [3:0] code);
    logic [31:0] captured;
    run(0, 4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      tb_error($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic data_register(int length, logic [31:0] data_in, output logic [31:0] data_out);
    run(1, length, data_in, data_out);
  endtask

  task automatic data_register_paused(int length, int pause_at, logic [31:0] data_in, output logic [31:0] data_out);
    run(4, length, data_in, data_out, pause_at);
  endtask

  task automatic instruction_paused(logic [3:0] code, int pause_at);
    logic [31:0] captured;
    run(5, 4, {28'h0, code}, captured, pause_at);
    if (captured[3:0] !== 4'b0001)
      tb_error($sformatf("instruction register captured %b through Pause-IR, expected 0001", captured[3:0]));
  endtask

  task automatic capture_and_update(bit instruction_register);
    logic [31:0] unused;
    run(instruction_register ? 7 : 6, 0, 32'h0, unused);
  endtask

  task automatic test_logic_reset();
    logic [31:0] unused;
    run(2, 0, 32'h0, unused);
  endtask

  task automatic leave_reset();
    logic [31:0] unused;
    run(3, 0, 32'h0, unused);
  endtask

  initial begin
    forever begin
      operation_t  operation;
      logic [31:0] result;
      logic [3:0]  captured;
      while (operations.size() == 0) #(half_period);
      operation = operations.pop_front();
      result = '0;
      case (operation.kind)
        0: begin
          shift_ir(operation.data[3:0], captured);
          result = {28'h0, captured};
        end
        1: shift_dr(operation.length, operation.data, result);
        2: reset_by_tms();
        3: release_clocks();
        4: shift_dr_paused(operation.length, operation.pause_at, operation.data, result);
        5: begin
          shift_ir_paused(operation.data[3:0], operation.pause_at, captured);
          result = {28'h0, captured};
        end
        6: capture_update(1'b0);
        default: capture_update(1'b1);
      endcase
      results[tickets_done + 1] = result;
      tickets_done++;
    end
  end

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

endmodule
