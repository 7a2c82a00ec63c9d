module tmon_ref
  import tmon_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  ax_t  s_ar[3],
  input  logic s_arvalid[3],
  input  logic s_arready[3],
  input  ax_t  s_aw[3],
  input  logic s_awvalid[3],
  input  logic s_awready[3],
  input  w_t   s_w[3],
  input  logic s_wvalid[3],
  input  logic s_wready[3],
  input  r_t   s_r[3],
  input  logic s_rvalid[3],
  input  logic s_rready[3],
  input  b_t   s_b[3],
  input  logic s_bvalid[3],
  input  logic s_bready[3],

  input  ax_t  m_ar[3],
  input  logic m_arvalid[3],
  input  logic m_arready[3],
  input  ax_t  m_aw[3],
  input  logic m_awvalid[3],
  input  logic m_awready[3],
  input  w_t   m_w[3],
  input  logic m_wvalid[3],
  input  logic m_wready[3],
  input  r_t   m_r[3],
  input  logic m_rvalid[3],
  input  logic m_rready[3],
  input  b_t   m_b[3],
  input  logic m_bvalid[3],
  input  logic m_bready[3],

  input  logic [2:0] fault_severed,
  input  logic [2:0] tgt_rst_req,
  input  logic       fault_irq
);

  // REGISTER FILE

  logic [31:0] irq_status = '0;
  logic [31:0] irq_enable = '0;
  logic [31:0] prescale[3] = '{default: '0};
  logic [31:0] budget_r[3] = '{default: '0};
  logic [31:0] budget_b[3] = '{default: '0};
  logic [31:0] budget_w[3] = '{default: '0};
  logic [31:0] addr_wait[3] = '{default: '0};
  logic [31:0] tgt_rst_len[3] = '{default: '0};
  logic [15:0] tgt_rst_len_field[3];
  logic [15:0] aw_wait_field[3];

  function automatic void reset_registers();
    irq_status = 32'h0;
    irq_enable = 32'h7;
    for (int p = 0; p < 3; p++) begin
      prescale[p]    = 32'h4;
      budget_r[p]    = 32'h0110;
      budget_b[p]    = 32'h0110;
      budget_w[p]    = 32'h100100;
      addr_wait[p]   = 32'h04000400;
      tgt_rst_len[p] = 32'h40;
    end
  endfunction

  // Port number of an address, 3 for the global block, -1 if no register is there
  function automatic int decode(logic [11:0] addr, output logic [11:0] offset);
    offset = addr & 12'h0FF;
    if (addr[1:0] != 0) return -1;
    if (addr[11:8] == 0) return (offset <= 12'h008) ? 3 : -1;
    if (addr[11:8] >= 1 && addr[11:8] <= 3 && offset <= 12'h028) return int'(addr[11:8]) - 1;
    return -1;
  endfunction

  function automatic logic [31:0] write_mask(logic [11:0] offset);
    case (offset)
      REG_PRESCALE:    return 32'h0000000F;
      REG_BUDGET_R:    return 32'h00003F3F;
      REG_BUDGET_B:    return 32'h00003F3F;
      REG_BUDGET_W:    return 32'h00FFFFFF;
      REG_ADDR_WAIT:   return 32'hFFFFFFFF;
      REG_TGT_RST_LEN: return 32'h0000FFFF;
      default:         return 32'h0;
    endcase
  endfunction

  // Record a write that the block answered with OK
  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    logic [11:0] offset;
    int p;
    p = decode(addr, offset);
    if (p == 3) begin
      if (offset == REG_IRQ_STATUS) irq_status &= ~data;
      if (offset == REG_IRQ_ENABLE) irq_enable = data & 32'h7;
    end else if (p >= 0) begin
      case (offset)
        REG_PRESCALE:    prescale[p]    = data & write_mask(offset);
        REG_BUDGET_R:    budget_r[p]    = data & write_mask(offset);
        REG_BUDGET_B:    budget_b[p]    = data & write_mask(offset);
        REG_BUDGET_W:    budget_w[p]    = data & write_mask(offset);
        REG_ADDR_WAIT:   addr_wait[p]   = data & write_mask(offset);
        REG_TGT_RST_LEN: tgt_rst_len[p] = data & write_mask(offset);
        default: ;
      endcase
    end
  endfunction

  // Expected value of a register that does not depend on traffic; judged is cleared otherwise
  function automatic logic [31:0] expected_value(logic [11:0] addr, output bit judged);
    logic [11:0] offset;
    int p;
    judged = 1'b1;
    p = decode(addr, offset);
    if (p < 0) return 32'h0;
    if (p == 3) begin
      case (offset)
        REG_ID:         return ID_VALUE;
        REG_IRQ_STATUS: return irq_status;
        REG_IRQ_ENABLE: return irq_enable;
        default:        return 32'h0;
      endcase
    end
    case (offset)
      REG_CTRL:        begin judged = 1'b0; return 32'h0; end
      REG_STATUS:      begin judged = 1'b0; return 32'h0; end
      REG_PRESCALE:    return prescale[p];
      REG_BUDGET_R:    return budget_r[p];
      REG_BUDGET_B:    return budget_b[p];
      REG_BUDGET_W:    return budget_w[p];
      REG_ADDR_WAIT:   return addr_wait[p];
      REG_TGT_RST_LEN: return tgt_rst_len[p];
      default:         begin judged = 1'b0; return 32'h0; end
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) reset_registers();
    for (int p = 0; p < 3; p++) if (rst_n && fault_severed[p]) irq_status[p] = 1'b1;
  end

  always_comb for (int p = 0; p < 3; p++) tgt_rst_len_field[p] = tgt_rst_len[p][15:0];
  always_comb for (int p = 0; p < 3; p++) aw_wait_field[p] = addr_wait[p][31:16];

  initial reset_registers();

  // PORT SCOREBOARDS

  tmon_ref_port u_port0 (
    .clk, .rst_n, .port(0), .tgt_rst_len(tgt_rst_len_field[0]), .aw_wait(aw_wait_field[0]),
    .s_ar(s_ar[0]), .s_arvalid(s_arvalid[0]), .s_arready(s_arready[0]),
    .s_aw(s_aw[0]), .s_awvalid(s_awvalid[0]), .s_awready(s_awready[0]),
    .s_w(s_w[0]), .s_wvalid(s_wvalid[0]), .s_wready(s_wready[0]),
    .s_r(s_r[0]), .s_rvalid(s_rvalid[0]), .s_rready(s_rready[0]),
    .s_b(s_b[0]), .s_bvalid(s_bvalid[0]), .s_bready(s_bready[0]),
    .m_ar(m_ar[0]), .m_arvalid(m_arvalid[0]), .m_arready(m_arready[0]),
    .m_aw(m_aw[0]), .m_awvalid(m_awvalid[0]), .m_awready(m_awready[0]),
    .m_w(m_w[0]), .m_wvalid(m_wvalid[0]), .m_wready(m_wready[0]),
    .m_r(m_r[0]), .m_rvalid(m_rvalid[0]), .m_rready(m_rready[0]),
    .m_b(m_b[0]), .m_bvalid(m_bvalid[0]), .m_bready(m_bready[0]),
    .fault_severed(fault_severed[0]), .tgt_rst_req(tgt_rst_req[0])
  );

  tmon_ref_port u_port1 (
    .clk, .rst_n, .port(1), .tgt_rst_len(tgt_rst_len_field[1]), .aw_wait(aw_wait_field[1]),
    .s_ar(s_ar[1]), .s_arvalid(s_arvalid[1]), .s_arready(s_arready[1]),
    .s_aw(s_aw[1]), .s_awvalid(s_awvalid[1]), .s_awready(s_awready[1]),
    .s_w(s_w[1]), .s_wvalid(s_wvalid[1]), .s_wready(s_wready[1]),
    .s_r(s_r[1]), .s_rvalid(s_rvalid[1]), .s_rready(s_rready[1]),
    .s_b(s_b[1]), .s_bvalid(s_bvalid[1]), .s_bready(s_bready[1]),
    .m_ar(m_ar[1]), .m_arvalid(m_arvalid[1]), .m_arready(m_arready[1]),
    .m_aw(m_aw[1]), .m_awvalid(m_awvalid[1]), .m_awready(m_awready[1]),
    .m_w(m_w[1]), .m_wvalid(m_wvalid[1]), .m_wready(m_wready[1]),
    .m_r(m_r[1]), .m_rvalid(m_rvalid[1]), .m_rready(m_rready[1]),
    .m_b(m_b[1]), .m_bvalid(m_bvalid[1]), .m_bready(m_bready[1]),
    .fault_severed(fault_severed[1]), .tgt_rst_req(tgt_rst_req[1])
  );

  tmon_ref_port u_port2 (
    .clk, .rst_n, .port(2), .tgt_rst_len(tgt_rst_len_field[2]), .aw_wait(aw_wait_field[2]),
    .s_ar(s_ar[2]), .s_arvalid(s_arvalid[2]), .s_arready(s_arready[2]),
    .s_aw(s_aw[2]), .s_awvalid(s_awvalid[2]), .s_awready(s_awready[2]),
    .s_w(s_w[2]), .s_wvalid(s_wvalid[2]), .s_wready(s_wready[2]),
    .s_r(s_r[2]), .s_rvalid(s_rvalid[2]), .s_rready(s_rready[2]),
    .s_b(s_b[2]), .s_bvalid(s_bvalid[2]), .s_bready(s_bready[2]),
    .m_ar(m_ar[2]), .m_arvalid(m_arvalid[2]), .m_arready(m_arready[2]),
    .m_aw(m_aw[2]), .m_awvalid(m_awvalid[2]), .m_awready(m_awready[2]),
    .m_w(m_w[2]), .m_wvalid(m_wvalid[2]), .m_wready(m_wready[2]),
    .m_r(m_r[2]), .m_rvalid(m_rvalid[2]), .m_rready(m_rready[2]),
    .m_b(m_b[2]), .m_bvalid(m_bvalid[2]), .m_bready(m_bready[2]),
    .fault_severed(fault_severed[2]), .tgt_rst_req(tgt_rst_req[2])
  );

  // PORT DISPATCH FOR THE TESTS

  function automatic void announce(int p, int kind, longint low, longint high, logic [7:0] id, int entry,
                                   bit table_write, logic [39:0] addr);
    case (p)
      0: u_port0.announce(kind, low, high, id, entry, table_write, addr);
      1: u_port1.announce(kind, low, high, id, entry, table_write, addr);
      default: u_port2.announce(kind, low, high, id, entry, table_write, addr);
    endcase
  endfunction

  function automatic void check_fault_record(int p, logic [31:0] info, logic [31:0] lo, logic [31:0] hi);
    case (p)
      0: u_port0.check_fault_record(info, lo, hi);
      1: u_port1.check_fault_record(info, lo, hi);
      default: u_port2.check_fault_record(info, lo, hi);
    endcase
  endfunction

  function automatic void check_drained(int p, string where);
    case (p)
      0: u_port0.check_drained(where);
      1: u_port1.check_drained(where);
      default: u_port2.check_drained(where);
    endcase
  endfunction

  function automatic int outstanding(int p);
    case (p)
      0: return u_port0.outstanding();
      1: return u_port1.outstanding();
      default: return u_port2.outstanding();
    endcase
  endfunction

  function automatic int severs(int p);
    case (p)
      0: return u_port0.severs;
      1: return u_port1.severs;
      default: return u_port2.severs;
    endcase
  endfunction

  function automatic bit fault_expected(int p);
    case (p)
      0: return u_port0.predicted || u_port0.announced;
      1: return u_port1.predicted || u_port1.announced;
      default: return u_port2.predicted || u_port2.announced;
    endcase
  endfunction

  function automatic int expected_kind(int p);
    case (p)
      0: return u_port0.expected_kind();
      1: return u_port1.expected_kind();
      default: return u_port2.expected_kind();
    endcase
  endfunction

  function automatic longint count(int p, string what);
    case (p)
      0: return port_count0(what);
      1: return port_count1(what);
      default: return port_count2(what);
    endcase
  endfunction

  function automatic longint port_count0(string what);
    case (what)
      "r_last": return u_port0.r_last_delivered;
      "b": return u_port0.b_delivered;
      "responder_r": return u_port0.responder_r;
      "responder_b": return u_port0.responder_b;
      "max_reads": return longint'(u_port0.max_reads_open);
      "max_writes": return longint'(u_port0.max_writes_open);
      default: return 0;
    endcase
  endfunction

  function automatic longint port_count1(string what);
    case (what)
      "r_last": return u_port1.r_last_delivered;
      "b": return u_port1.b_delivered;
      "responder_r": return u_port1.responder_r;
      "responder_b": return u_port1.responder_b;
      "max_reads": return longint'(u_port1.max_reads_open);
      "max_writes": return longint'(u_port1.max_writes_open);
      default: return 0;
    endcase
  endfunction

  function automatic longint port_count2(string what);
    case (what)
      "r_last": return u_port2.r_last_delivered;
      "b": return u_port2.b_delivered;
      "responder_r": return u_port2.responder_r;
      "responder_b": return u_port2.responder_b;
      "max_reads": return longint'(u_port2.max_reads_open);
      "max_writes": return longint'(u_port2.max_writes_open);
      default: return 0;
    endcase
  endfunction

endmodule
