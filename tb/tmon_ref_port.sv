module tmon_ref_port
  import tmon_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          port,
  input  logic [15:0] tgt_rst_len,
  input  logic [15:0] aw_wait,

  // router side
  input  ax_t  s_ar,
  input  logic s_arvalid,
  input  logic s_arready,
  input  ax_t  s_aw,
  input  logic s_awvalid,
  input  logic s_awready,
  input  w_t   s_w,
  input  logic s_wvalid,
  input  logic s_wready,
  input  r_t   s_r,
  input  logic s_rvalid,
  input  logic s_rready,
  input  b_t   s_b,
  input  logic s_bvalid,
  input  logic s_bready,

  // target side
  input  ax_t  m_ar,
  input  logic m_arvalid,
  input  logic m_arready,
  input  ax_t  m_aw,
  input  logic m_awvalid,
  input  logic m_awready,
  input  w_t   m_w,
  input  logic m_wvalid,
  input  logic m_wready,
  input  r_t   m_r,
  input  logic m_rvalid,
  input  logic m_rready,
  input  b_t   m_b,
  input  logic m_bvalid,
  input  logic m_bready,

  input  logic fault_severed,
  input  logic tgt_rst_req
);

  class read_txn;
    ax_t    request = '0;
    longint accepted = 0;
    bit     after_sever = 0;
    bit     issued = 0;          // AR taken by the target
    int     target_beats = 0;    // R beats taken from the target
    int     delivered = 0;       // R beats given to the router
    bit     from_responder = 0;
    bit     responder_ok = 0;    // open at a sever, so its last error beat may reach the router after reconnection
    bit     done = 0;            // no longer counted as open
  endclass

  class write_txn;
    ax_t    request = '0;
    longint accepted = 0;
    bit     after_sever = 0;
    bit     aw_issued = 0;       // AW taken by the target
    int     router_beats = 0;    // W beats taken from the router
    int     target_beats = 0;    // W beats taken by the target
    bit     data_done = 0;       // last W beat taken by the target
    bit     responder_ok = 0;
    bit     done = 0;
  endclass

  class beat_rec;
    r_t     r = '0;
    b_t     b = '0;
    longint taken = 0;
    bit     bad = 0;
  endclass

  // ROUTER-SIDE ORDER PER ID

  read_txn  reads_open[256][$];
  write_txn writes_open[256][$];
  write_txn w_order[$];           // writes still owed W beats by the router

  // PASS-THROUGH ORDER TO THE TARGET

  read_txn  ar_path[$];
  write_txn aw_path[$];
  w_t       w_path[$];
  write_txn target_w_order[$];

  // TARGET-SIDE ORDER PER ID

  read_txn  reads_chain[256][$];
  write_txn writes_chain[256][$];

  beat_rec  r_path[$];
  beat_rec  b_path[$];

  // Acceptances at the target in the current cycle
  read_txn  read_accepted;
  write_txn write_accepted;
  write_txn write_completed;

  // OPEN COUNTS

  int reads_live_per_id[256] = '{default: 0};
  int writes_live_per_id[256] = '{default: 0};
  int reads_open_count = 0;
  int writes_open_count = 0;
  int read_ids_live = 0;
  int write_ids_live = 0;
  int max_reads_open = 0;
  int max_writes_open = 0;
  int target_reads_open = 0;          // AR taken by the target, last beat not yet returned
  int target_writes_open = 0;         // AW taken by the target, B not yet returned
  int target_read_ids[256] = '{default: 0};
  int target_write_ids[256] = '{default: 0};
  int target_read_ids_live = 0;
  int target_write_ids_live = 0;
  bit limit_reported[8] = '{default: 0};

  // Requests taken from the router that cannot have a table entry: the table holds at most
  // TABLE_DEPTH on at most 8 IDs, and at most two more may wait in the input slice
  function automatic int beyond_table(bit table_write);
    int counts[$];
    int total = 0;
    int held = 0;
    for (int id = 0; id < 256; id++) begin
      int live;
      live = table_write ? writes_live_per_id[id] : reads_live_per_id[id];
      if (live > 0) counts.push_back(live);
      total += live;
    end
    counts.rsort();
    foreach (counts[i]) if (i < 8) held += counts[i];
    if (held > TABLE_DEPTH) held = TABLE_DEPTH;
    return total - held;
  endfunction

  function automatic void limit_error(int which, string message);
    if (limit_reported[which]) return;
    limit_reported[which] = 1'b1;
    fail({message, " (reported once)"});
  endfunction

  // FAULT EXPECTATION

  bit         predicted = 0;
  int         predicted_kind = 0;
  longint     predicted_cycle = 0;
  int         predicted_channel = 0;
  logic [7:0] predicted_id = '0;
  int         predicted_entry = 0;    // 0 none, 1 required, 2 not judged, 3 required, address not judged
  bit         predicted_table = 0;
  logic [39:0] predicted_addr = '0;

  bit         announced = 0;
  int         announced_kind = 0;
  longint     announced_low = 0;
  longint     announced_high = 0;
  logic [7:0] announced_id = '0;
  int         announced_entry = 0;
  bit         announced_table = 0;
  logic [39:0] announced_addr = '0;

  bit         severed = 0;
  bit         clean = 0;              // no sever since the port last connected
  longint     sever_cycle = 0;
  longint     fault_cycle = 0;        // earliest cycle the fault could have taken effect
  bit         reported_late = 0;
  bit         cutoff_reported = 0;
  int         severs = 0;
  int         reconnects = 0;

  bit         link_up = 0;
  bit         in_core_reset = 0;
  longint     core_release_cycle = 0;
  bit         tgt_rst_q = 0;
  longint     tgt_rst_rise = 0;
  bit         tgt_rst_from_core = 0;

  // Stall tracking for the stability checks
  bit   s_ar_stalled = 0;
  ax_t  s_ar_held = '0;
  bit   s_aw_stalled = 0;
  ax_t  s_aw_held = '0;
  bit   s_w_stalled = 0;
  w_t   s_w_held = '0;
  bit   m_r_stalled = 0;
  r_t   m_r_held = '0;
  bit   m_b_stalled = 0;
  b_t   m_b_held = '0;
  longint m_r_since = 0;
  longint m_b_since = 0;

  // AW wait at the target
  int   aw_wait_count = 0;        // counted cycles of the waiting AW
  int   w_lead = 0;               // W bursts completed at the target less AWs it took, since connection

  // A response that passes with nothing ahead of it is at the router this many cycles after it crossed
  localparam int PASS_LATENCY = 2;
  longint r_due_taken = -1;
  r_t     r_due_beat = '0;
  longint b_due_taken = -1;
  b_t     b_due_beat = '0;

  // Statistics for the tests
  longint router_reads = 0;
  longint router_writes = 0;
  longint r_delivered = 0;
  longint r_last_delivered = 0;
  longint b_delivered = 0;
  longint responder_r = 0;
  longint responder_b = 0;
  longint target_r = 0;
  longint target_b = 0;
  longint discarded = 0;


  function automatic void fail(string message);
    tb_error($sformatf("port %0d: %s", port, message));
  endfunction

  // EXPECTATIONS SET BY THE MODEL AND THE TESTS

  function automatic void predict(int kind, longint at, int channel, logic [7:0] id, int entry,
                                  bit table_write, logic [39:0] addr);
    if (predicted || severed || !link_up) return;
    if (announced && announced_kind == KIND_FORCED && at > announced_low) return;
    predicted = 1'b1;
    predicted_kind = kind;
    predicted_cycle = at;
    predicted_channel = channel;
    predicted_id = id;
    predicted_entry = entry;
    predicted_table = table_write;
    predicted_addr = addr;
    tb_note($sformatf("port %0d: model expects fault kind %0h (id %02h) at cycle %0d", port, kind, id, at));
  endfunction

  function automatic void announce(int kind, longint low, longint high, logic [7:0] id, int entry,
                                   bit table_write, logic [39:0] addr);
    announced = 1'b1;
    announced_kind = kind;
    announced_low = low;
    announced_high = high;
    announced_id = id;
    announced_entry = entry;
    announced_table = table_write;
    announced_addr = addr;
  endfunction

  function automatic void clear_expectation();
    predicted = 1'b0;
    announced = 1'b0;
    reported_late = 1'b0;
    cutoff_reported = 1'b0;
  endfunction

  // FAULT_INFO and the address registers against the expectation
  function automatic void check_fault_record(logic [31:0] info, logic [31:0] addr_lo, logic [31:0] addr_hi);
    int          kind;
    logic [7:0]  id;
    int          entry;
    bit          table_write;
    logic [39:0] addr;
    if (predicted && (!announced || predicted_cycle <= sever_cycle)) begin
      kind = predicted_kind;
      id = predicted_id;
      entry = predicted_entry;
      table_write = predicted_table;
      addr = predicted_addr;
    end else if (announced) begin
      kind = announced_kind;
      id = announced_id;
      entry = announced_entry;
      table_write = announced_table;
      addr = announced_addr;
    end else begin
      fail($sformatf("fault record %08h read with no fault expected", info));
      return;
    end
    if (!info[31]) fail($sformatf("FAULT_INFO %08h not valid after a sever", info));
    if (int'(info[27:24]) != kind)
      fail($sformatf("FAULT_INFO kind %0h, expected %0h", info[27:24], kind));
    if (kind == KIND_FORCED || kind == KIND_AR_UNSTABLE || kind == KIND_AW_UNSTABLE) begin
      if (info[23:16] != 0) fail($sformatf("FAULT_INFO ID %02h, expected zero for kind %0h", info[23:16], kind));
    end else if (kind != KIND_W_UNSTABLE) begin
      if (info[23:16] != id) fail($sformatf("FAULT_INFO ID %02h, expected %02h", info[23:16], id));
    end
    if (entry == 1 || entry == 3) begin
      if (!info[6]) fail($sformatf("FAULT_INFO %08h has no entry, expected one for kind %0h", info, kind));
      if (info[7] != table_write) fail($sformatf("FAULT_INFO table %0b, expected %0b", info[7], table_write));
      if (entry == 1 && {addr_hi[7:0], addr_lo} != addr)
        fail($sformatf("FAULT_ADDR %02h_%08h, expected %010h", addr_hi[7:0], addr_lo, addr));
    end else if (entry == 0) begin
      if (info[6]) fail($sformatf("FAULT_INFO %08h names an entry, expected none for kind %0h", info, kind));
    end
    if (info[30:28] != 0 || info[15:14] != 0 || info[5:0] != 0)
      fail($sformatf("FAULT_INFO %08h has bits set outside its fields", info));
  endfunction

  function automatic int expected_kind();
    if (predicted && (!announced || predicted_cycle <= sever_cycle)) return predicted_kind;
    if (announced) return announced_kind;
    return 0;
  endfunction

  function automatic int outstanding();
    int total = 0;
    for (int id = 0; id < 256; id++) total += reads_open[id].size() + writes_open[id].size();
    return total + w_order.size();
  endfunction

  // Nothing open, nothing in flight
  function automatic void check_drained(string where);
    int reads_left = 0;
    int writes_left = 0;
    for (int id = 0; id < 256; id++) begin
      reads_left += reads_open[id].size();
      writes_left += writes_open[id].size();
    end
    if (reads_left != 0 || writes_left != 0)
      fail($sformatf("%s: %0d reads and %0d writes never answered", where, reads_left, writes_left));
    if (w_order.size() != 0)
      fail($sformatf("%s: %0d writes still owed W beats", where, w_order.size()));
    if (!severed) begin
      if (ar_path.size() != 0 || aw_path.size() != 0 || w_path.size() != 0)
        fail($sformatf("%s: %0d AR, %0d AW, %0d W never reached the target", where,
                       ar_path.size(), aw_path.size(), w_path.size()));
      if (r_path.size() != 0 || b_path.size() != 0)
        fail($sformatf("%s: %0d R and %0d B taken from the target never reached the router", where,
                       r_path.size(), b_path.size()));
    end
  endfunction

  function automatic void forget_all();
    for (int id = 0; id < 256; id++) begin
      reads_open[id].delete();
      writes_open[id].delete();
      reads_chain[id].delete();
      writes_chain[id].delete();
      reads_live_per_id[id] = 0;
      writes_live_per_id[id] = 0;
    end
    w_order.delete();
    ar_path.delete();
    aw_path.delete();
    w_path.delete();
    target_w_order.delete();
    r_path.delete();
    b_path.delete();
    reads_open_count = 0;
    writes_open_count = 0;
    clear_target_counts();
    read_ids_live = 0;
    write_ids_live = 0;
    clear_expectation();
    s_ar_stalled = 0;
    s_aw_stalled = 0;
    s_w_stalled = 0;
    m_r_stalled = 0;
    m_b_stalled = 0;
    r_due_taken = -1;
    b_due_taken = -1;
  endfunction

  function automatic void clear_target_counts();
    target_reads_open = 0;
    target_writes_open = 0;
    target_read_ids_live = 0;
    target_write_ids_live = 0;
    for (int id = 0; id < 256; id++) begin
      target_read_ids[id] = 0;
      target_write_ids[id] = 0;
    end
  endfunction

  function automatic void retire_read(read_txn txn);
    if (txn.done) return;
    txn.done = 1'b1;
    if (txn.after_sever) return;
    reads_open_count--;
    reads_live_per_id[txn.request.id]--;
    if (reads_live_per_id[txn.request.id] == 0) read_ids_live--;
  endfunction

  function automatic void retire_write(write_txn txn);
    if (txn.done) return;
    txn.done = 1'b1;
    if (txn.after_sever) return;
    writes_open_count--;
    writes_live_per_id[txn.request.id]--;
    if (writes_live_per_id[txn.request.id] == 0) write_ids_live--;
  endfunction

  // A beat left behind after the sever is excused only if it came at or after the fault
  function automatic bit may_drop(beat_rec rec, int channel);
    longint from;
    if (rec.bad) return 1'b1;
    if (predicted && predicted_cycle <= sever_cycle) from = predicted_cycle;
    else from = sever_cycle - 8;
    return rec.taken >= from;
  endfunction

  function automatic bit must_drop(beat_rec rec, int channel);
    if (rec.bad) return 1'b1;
    if (!severed && !predicted) return 1'b0;
    if (predicted && predicted_channel == channel && rec.taken >= predicted_cycle) return 1'b1;
    if (severed && rec.taken > sever_cycle + 8) return 1'b1;
    return 1'b0;
  endfunction

  // A response of the ID taken from the target and not yet given to the router. The table may still
  // hold its transaction as the oldest of the ID, so the entry of a fault on that ID is not judged.
  function automatic bit in_flight_r(logic [7:0] id);
    foreach (r_path[i]) if (r_path[i].r.id == id && !r_path[i].bad) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_flight_b(logic [7:0] id);
    foreach (b_path[i]) if (b_path[i].b.id == id && !b_path[i].bad) return 1'b1;
    return 1'b0;
  endfunction

  // Error responses of an earlier sever can still wait in the port after reconnection
  function automatic bit responder_owed(bit write);
    for (int id = 0; id < 256; id++) begin
      if (write) begin
        foreach (writes_open[id][i]) if (writes_open[id][i].responder_ok) return 1'b1;
      end else begin
        foreach (reads_open[id][i]) if (reads_open[id][i].responder_ok) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // EACH CORE CLOCK EDGE

  bit w_trace = $test$plusargs("w_trace");

  bit seen_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) seen_reset = 1'b1;
    if (w_trace && s_wvalid && s_wready)
      $display("WTRACE port %0d cycle %0d router W %016h last %0b", port, cycle, s_w.data, s_w.last);
    if (w_trace && m_wvalid && m_wready)
      $display("WTRACE port %0d cycle %0d target W %016h last %0b", port, cycle, m_w.data, m_w.last);
    if (w_trace && fault_severed != severed)
      $display("WTRACE port %0d cycle %0d fault_severed %0b", port, cycle, fault_severed);

    // RESET AND CONNECTION

    if (!rst_n) begin
      if (!in_core_reset) forget_all();
      in_core_reset = 1'b1;
      link_up = 1'b0;
      severed = 1'b0;
      clean = 1'b1;
      tgt_rst_from_core = 1'b1;
    end else if (in_core_reset) begin
      in_core_reset = 1'b0;
      core_release_cycle = cycle;
    end

    // TARGET RESET PULSE

    if (rst_n && tgt_rst_req && !tgt_rst_q) tgt_rst_rise = cycle;
    if (rst_n && !tgt_rst_req && tgt_rst_q) begin
      longint expected_len;
      expected_len = (tgt_rst_len == 0) ? 1 : longint'(tgt_rst_len);
      if (tgt_rst_from_core) begin
        // The core leaves reset on the second edge after rst_n rises, one after core_release_cycle,
        // and acts from the edge after that. The fall of a flop output is seen here one edge late.
        longint counted;
        counted = cycle - core_release_cycle - 3;
        if (port == 0) tb_note($sformatf("tgt_rst_req fell %0d cycles after the core left reset", counted));
        if (counted != 64)
          fail($sformatf("tgt_rst_req fell %0d cycles after the core left reset, expected 64", counted));
      end else if (cycle - tgt_rst_rise != expected_len) begin
        fail($sformatf("tgt_rst_req high for %0d cycles, expected %0d", cycle - tgt_rst_rise, expected_len));
      end
      tgt_rst_from_core = 1'b0;
    end
    tgt_rst_q = rst_n ? tgt_rst_req : 1'b1;

    // SEVER AND RECONNECT

    if (rst_n && seen_reset && fault_severed && !severed) begin
      severed = 1'b1;
      clean = 1'b0;
      severs++;
      sever_cycle = cycle;

      // The last error response can still wait for the router when the port reconnects
      for (int id = 0; id < 256; id++) begin
        foreach (reads_open[id][i]) reads_open[id][i].responder_ok = 1'b1;
        foreach (writes_open[id][i]) writes_open[id][i].responder_ok = 1'b1;
      end
      if (predicted && predicted_cycle <= cycle) begin
        if (cycle - predicted_cycle > 8)
          fail($sformatf("severed %0d cycles after fault kind %0h, limit 8", cycle - predicted_cycle,
                         predicted_kind));
      end else if (announced) begin
        if (cycle < announced_low || cycle > announced_high)
          fail($sformatf("severed at cycle %0d, expected kind %0h between %0d and %0d", cycle,
                         announced_kind, announced_low, announced_high));
      end else begin
        fail("port severed with no fault expected");
      end
    end
    if (rst_n && severed && tgt_rst_req && !tgt_rst_q && !tgt_rst_from_core) begin
      if (cycle > sever_cycle + 8)
        fail($sformatf("tgt_rst_req rose %0d cycles after the sever, limit 8", cycle - sever_cycle));
    end
    if (rst_n && !severed && predicted && !reported_late && cycle > predicted_cycle + 8) begin
      reported_late = 1'b1;
      fail($sformatf("fault kind %0h at cycle %0d not severed within 8 cycles", predicted_kind, predicted_cycle));
    end
    if (rst_n && !severed && announced && !predicted && !reported_late && cycle > announced_high) begin
      reported_late = 1'b1;
      fail($sformatf("expected kind %0h by cycle %0d, port not severed", announced_kind, announced_high));
    end
    if (rst_n && severed && !fault_severed) begin
      severed = 1'b0;
      reconnects++;
      foreach (r_path[i]) if (!may_drop(r_path[i], CH_R))
        fail($sformatf("R beat id %02h taken from the target at cycle %0d before the fault never reached the router",
                       r_path[i].r.id, r_path[i].taken));
      foreach (b_path[i]) if (!may_drop(b_path[i], CH_B))
        fail($sformatf("B id %02h taken from the target at cycle %0d before the fault never reached the router",
                       b_path[i].b.id, b_path[i].taken));
      discarded += r_path.size() + b_path.size();
      r_path.delete();
      b_path.delete();
      ar_path.delete();
      aw_path.delete();
      w_path.delete();
      target_w_order.delete();
      for (int id = 0; id < 256; id++) begin
        reads_chain[id].delete();
        writes_chain[id].delete();
      end
      clear_expectation();
      clear_target_counts();
      clean = 1'b1;
    end

    // Cut off at most 8 cycles after the fault, until reconnection
    if (rst_n && predicted && cycle >= predicted_cycle + 8 && (severed || fault_severed) && !cutoff_reported) begin
      if (m_arvalid || m_awvalid || m_wvalid || m_ar != 0 || m_aw != 0 || m_w != 0 || !m_rready || !m_bready) begin
        cutoff_reported = 1'b1;
        fail($sformatf("target side not cut off %0d cycles after fault kind %0h (arvalid %0b awvalid %0b wvalid %0b rready %0b bready %0b)",
                       cycle - predicted_cycle, predicted_kind, m_arvalid, m_awvalid, m_wvalid, m_rready, m_bready));
      end
    end

    link_up = rst_n && !tgt_rst_req && !tgt_rst_from_core && !fault_severed && !severed;

    if (rst_n && seen_reset) begin

      // ROUTER REQUESTS

      if (s_arvalid && s_arready) begin
        read_txn txn;
        txn = new;
        txn.request = s_ar;
        txn.accepted = cycle;
        txn.after_sever = fault_severed || severed;
        txn.responder_ok = txn.after_sever;
        router_reads++;
        if (tgt_rst_from_core) fail("AR taken from the router before the port connected");
        if (!txn.after_sever) begin
          reads_open_count++;
          if (reads_live_per_id[s_ar.id] == 0) read_ids_live++;
          reads_live_per_id[s_ar.id]++;
          if (clean && link_up && beyond_table(1'b0) > 2)
            limit_error(0, $sformatf("AR id %02h taken from the router with %0d reads open on %0d IDs, %0d of them beyond the table",
                                     s_ar.id, reads_open_count, read_ids_live, beyond_table(1'b0)));
          if (reads_open_count > max_reads_open) max_reads_open = reads_open_count;
          ar_path.push_back(txn);
          reads_chain[s_ar.id].push_back(txn);
        end
        reads_open[s_ar.id].push_back(txn);
      end

      if (s_awvalid && s_awready) begin
        write_txn txn;
        txn = new;
        txn.request = s_aw;
        txn.accepted = cycle;
        txn.after_sever = fault_severed || severed;
        txn.responder_ok = txn.after_sever;
        router_writes++;
        if (tgt_rst_from_core) fail("AW taken from the router before the port connected");
        if (!txn.after_sever) begin
          writes_open_count++;
          if (writes_live_per_id[s_aw.id] == 0) write_ids_live++;
          writes_live_per_id[s_aw.id]++;
          if (clean && link_up && beyond_table(1'b1) > 2)
            limit_error(2, $sformatf("AW id %02h taken from the router with %0d writes open on %0d IDs, %0d of them beyond the table",
                                     s_aw.id, writes_open_count, write_ids_live, beyond_table(1'b1)));
          if (writes_open_count > max_writes_open) max_writes_open = writes_open_count;
          aw_path.push_back(txn);
          target_w_order.push_back(txn);
          writes_chain[s_aw.id].push_back(txn);
        end
        writes_open[s_aw.id].push_back(txn);
        w_order.push_back(txn);
      end

      if (s_wvalid && s_wready) begin
        if (w_order.size() == 0) begin
          fail("W beat taken from the router before the AW of its burst");
        end else begin
          write_txn txn;
          bit expect_last;
          txn = w_order[0];
          expect_last = txn.router_beats == int'(txn.request.len);
          if (s_w.last != expect_last && !txn.after_sever)
            predict(KIND_W_LAST, cycle, CH_W, txn.request.id, 1, 1'b1, txn.request.addr);
          txn.router_beats++;
          if (txn.router_beats > int'(txn.request.len)) void'(w_order.pop_front());
          if (!txn.after_sever) w_path.push_back(s_w);
        end
      end

      // ROUTER PAYLOAD STABILITY

      if (s_ar_stalled && (!s_arvalid || s_ar != s_ar_held))
        predict(KIND_AR_UNSTABLE, cycle, CH_AR, 8'h00, 0, 1'b0, '0);
      if (s_aw_stalled && (!s_awvalid || s_aw != s_aw_held))
        predict(KIND_AW_UNSTABLE, cycle, CH_AW, 8'h00, 0, 1'b1, '0);
      if (s_w_stalled && (!s_wvalid || s_w != s_w_held))
        predict(KIND_W_UNSTABLE, cycle, CH_W, 8'h00, 2, 1'b1, '0);
      s_ar_stalled = s_arvalid && !s_arready;
      s_ar_held = s_ar;
      s_aw_stalled = s_awvalid && !s_awready;
      s_aw_held = s_aw;
      s_w_stalled = s_wvalid && !s_wready;
      s_w_held = s_w;

      // AW WAIT AT THE TARGET
      // A target may wait for WVALID before AWREADY, so a charged cycle of the wait counts only with
      // W data at the target or with the waiting AW's burst already taken. Other cycles keep the count.

      if (link_up && m_awvalid && !m_awready) begin
        if (!(s_bvalid && !s_bready) && (m_wvalid || w_lead > 0)) begin
          aw_wait_count++;
          if (aw_wait_count == (aw_wait == 0 ? 1 : int'(aw_wait)))
            predict(KIND_TIMEOUT_AW, cycle, CH_AW, m_aw.id, 1, 1'b1,
                    aw_path.size() != 0 ? aw_path[0].request.addr : m_aw.addr);
        end
      end else begin
        aw_wait_count = 0;
      end
      if (!link_up) w_lead = 0;
      else w_lead += int'(m_wvalid && m_wready && m_w.last) - int'(m_awvalid && m_awready);

      // TRANSFERS AT THE TARGET
      // A response is judged against the requests that the target accepted before its own cycle, so
      // this cycle's acceptances take effect after the responses below.

      read_accepted = null;
      write_accepted = null;
      write_completed = null;
      if (m_arvalid && m_arready) begin
        if (ar_path.size() == 0) begin
          fail($sformatf("AR id %02h addr %010h at the target with none from the router", m_ar.id, m_ar.addr));
        end else if (ar_path[0].request != m_ar) begin
          fail($sformatf("AR at the target %p differs from the router's %p", m_ar, ar_path[0].request));
          void'(ar_path.pop_front());
        end else begin
          read_accepted = ar_path[0];
          void'(ar_path.pop_front());
        end
        if (link_up) begin
          if (target_reads_open >= TABLE_DEPTH)
            limit_error(4, $sformatf("AR passed to the target with %0d reads open there", target_reads_open));
          if (target_read_ids[m_ar.id] == 0 && target_read_ids_live >= 8)
            limit_error(5, $sformatf("AR with a ninth read ID %02h passed to the target", m_ar.id));
        end
        target_reads_open++;
        if (target_read_ids[m_ar.id] == 0) target_read_ids_live++;
        target_read_ids[m_ar.id]++;
      end

      if (m_awvalid && m_awready) begin
        if (aw_path.size() == 0) begin
          fail($sformatf("AW id %02h addr %010h at the target with none from the router", m_aw.id, m_aw.addr));
        end else if (aw_path[0].request != m_aw) begin
          fail($sformatf("AW at the target %p differs from the router's %p", m_aw, aw_path[0].request));
          void'(aw_path.pop_front());
        end else begin
          write_accepted = aw_path[0];
          void'(aw_path.pop_front());
        end
        if (link_up) begin
          if (target_writes_open >= TABLE_DEPTH)
            limit_error(6, $sformatf("AW passed to the target with %0d writes open there", target_writes_open));
          if (target_write_ids[m_aw.id] == 0 && target_write_ids_live >= 8)
            limit_error(7, $sformatf("AW with a ninth write ID %02h passed to the target", m_aw.id));
        end
        target_writes_open++;
        if (target_write_ids[m_aw.id] == 0) target_write_ids_live++;
        target_write_ids[m_aw.id]++;
      end

      if (m_wvalid && m_wready) begin
        if (w_path.size() == 0) begin
          fail($sformatf("W beat %016h at the target with none from the router", m_w.data));
        end else begin
          if (w_path[0] != m_w)
            fail($sformatf("W beat at the target %p differs from the router's %p", m_w, w_path[0]));
          void'(w_path.pop_front());
          if (target_w_order.size() == 0) begin
            fail("W beat at the target beyond every burst");
          end else begin
            write_txn txn;
            txn = target_w_order[0];
            txn.target_beats++;
            if (txn.target_beats > int'(txn.request.len)) begin
              write_completed = txn;
              void'(target_w_order.pop_front());
            end
          end
        end
      end

      // RESPONSES FROM THE TARGET

      if (m_rvalid && !m_r_stalled) m_r_since = cycle;
      if (m_r_stalled && (!m_rvalid || m_r != m_r_held))
        predict(KIND_R_UNSTABLE, cycle, CH_R, m_r_held.id, 2, 1'b0, '0);
      if (m_rvalid && m_rready && (link_up || severed || fault_severed)) begin
        beat_rec rec;
        rec = new;
        rec.r = m_r;
        rec.taken = cycle;
        if (link_up && !fault_severed) begin
          if (reads_chain[m_r.id].size() == 0) begin
            rec.bad = 1'b1;
            predict(KIND_R_UNEXPECTED, m_r_since, CH_R, m_r.id, 0, 1'b0, '0);
          end else if (!reads_chain[m_r.id][0].issued) begin
            rec.bad = 1'b1;
            predict(KIND_R_UNEXPECTED, m_r_since, CH_R, m_r.id, in_flight_r(m_r.id) ? 3 : 1, 1'b0,
                    reads_chain[m_r.id][0].request.addr);
          end else begin
            read_txn txn;
            txn = reads_chain[m_r.id][0];
            if (m_r.last != (txn.target_beats == int'(txn.request.len))) begin
              rec.bad = 1'b1;
              predict(KIND_R_LAST, m_r_since, CH_R, m_r.id, 1, 1'b0, txn.request.addr);
            end else begin
              txn.target_beats++;
              if (m_r.last) begin
                void'(reads_chain[m_r.id].pop_front());
                retire_read(txn);
                target_reads_open--;
                target_read_ids[m_r.id]--;
                if (target_read_ids[m_r.id] == 0) target_read_ids_live--;
              end
            end
          end
        end
        if (predicted && rec.taken >= predicted_cycle && predicted_channel == CH_R) rec.bad = 1'b1;
        if (link_up && !fault_severed && !predicted && !rec.bad && r_path.size() == 0 && !responder_owed(1'b0)) begin
          r_due_taken = cycle;
          r_due_beat = m_r;
        end
        r_path.push_back(rec);
        target_r++;
      end
      m_r_stalled = m_rvalid && !m_rready && link_up;
      m_r_held = m_r;

      if (m_bvalid && !m_b_stalled) m_b_since = cycle;
      if (m_b_stalled && (!m_bvalid || m_b != m_b_held))
        predict(KIND_B_UNSTABLE, cycle, CH_B, m_b_held.id, 2, 1'b1, '0);
      if (m_bvalid && m_bready && (link_up || severed || fault_severed)) begin
        beat_rec rec;
        rec = new;
        rec.b = m_b;
        rec.taken = cycle;
        if (link_up && !fault_severed) begin
          if (writes_chain[m_b.id].size() == 0) begin
            rec.bad = 1'b1;
            predict(KIND_B_UNEXPECTED, m_b_since, CH_B, m_b.id, 0, 1'b1, '0);
          end else if (!writes_chain[m_b.id][0].aw_issued || !writes_chain[m_b.id][0].data_done) begin
            rec.bad = 1'b1;
            predict(KIND_B_UNEXPECTED, m_b_since, CH_B, m_b.id, in_flight_b(m_b.id) ? 3 : 1, 1'b1,
                    writes_chain[m_b.id][0].request.addr);
          end else begin
            write_txn txn;
            txn = writes_chain[m_b.id].pop_front();
            retire_write(txn);
            target_writes_open--;
            target_write_ids[m_b.id]--;
            if (target_write_ids[m_b.id] == 0) target_write_ids_live--;
          end
        end
        if (predicted && rec.taken >= predicted_cycle && predicted_channel == CH_B) rec.bad = 1'b1;
        if (link_up && !fault_severed && !predicted && !rec.bad && b_path.size() == 0 && !responder_owed(1'b1)) begin
          b_due_taken = cycle;
          b_due_beat = m_b;
        end
        b_path.push_back(rec);
        target_b++;
      end
      m_b_stalled = m_bvalid && !m_bready && link_up;
      m_b_held = m_b;

      if (read_accepted != null) read_accepted.issued = 1'b1;
      if (write_accepted != null) write_accepted.aw_issued = 1'b1;
      if (write_completed != null) write_completed.data_done = 1'b1;

      // LATENCY OF A PASSING RESPONSE

      if (r_due_taken >= 0 && cycle == r_due_taken + PASS_LATENCY) begin
        if (!predicted && !fault_severed && !(s_rvalid && s_r == r_due_beat))
          fail($sformatf("R beat id %02h taken from the target at cycle %0d with nothing ahead is not at the router %0d cycles later",
                         r_due_beat.id, r_due_taken, PASS_LATENCY));
        r_due_taken = -1;
      end
      if (b_due_taken >= 0 && cycle == b_due_taken + PASS_LATENCY) begin
        if (!predicted && !fault_severed && !(s_bvalid && s_b == b_due_beat))
          fail($sformatf("B id %02h taken from the target at cycle %0d with nothing ahead is not at the router %0d cycles later",
                         b_due_beat.id, b_due_taken, PASS_LATENCY));
        b_due_taken = -1;
      end

      // RESPONSES TO THE ROUTER

      if (s_rvalid && s_rready) begin
        r_delivered++;
        if (s_r.last) r_last_delivered++;
        if (reads_open[s_r.id].size() == 0) begin
          fail($sformatf("R beat id %02h to the router with no read open", s_r.id));
        end else begin
          read_txn txn;
          bit      responder;
          txn = reads_open[s_r.id][0];
          responder = s_r.resp == RESP_SLVERR && s_r.data == 64'h0;
          if (s_r.last != (txn.delivered == int'(txn.request.len)))
            fail($sformatf("R beat %0d of read id %02h len %0d has rlast %0b", txn.delivered, s_r.id,
                           txn.request.len, s_r.last));
          if (responder) begin
            responder_r++;
            if (!fault_severed && !severed && !txn.responder_ok)
              fail($sformatf("error response on R id %02h from a port that is not severed", s_r.id));
            txn.from_responder = 1'b1;
          end else begin
            if (txn.after_sever)
              fail($sformatf("R id %02h for a read taken after the sever carries %s data %016h",
                             s_r.id, s_r.resp == RESP_SLVERR ? "SLVERR" : "non-error", s_r.data));
            if (txn.from_responder)
              fail($sformatf("target data on read id %02h after error beats", s_r.id));
            if (r_path.size() == 0) begin
              fail($sformatf("R beat id %02h data %016h to the router was never taken from the target",
                             s_r.id, s_r.data));
            end else begin
              if (must_drop(r_path[0], CH_R))
                fail($sformatf("R beat id %02h taken at cycle %0d after the fault reached the router",
                               r_path[0].r.id, r_path[0].taken));
              if (r_path[0].r != s_r)
                fail($sformatf("R beat to the router %p differs from the target's %p", s_r, r_path[0].r));
              void'(r_path.pop_front());
            end
          end
          txn.delivered++;
          if (txn.delivered > int'(txn.request.len)) begin
            void'(reads_open[s_r.id].pop_front());
            retire_read(txn);
          end
        end
      end

      if (s_bvalid && s_bready) begin
        b_delivered++;
        if (writes_open[s_b.id].size() == 0) begin
          fail($sformatf("B id %02h to the router with no write open", s_b.id));
        end else begin
          write_txn txn;
          txn = writes_open[s_b.id][0];
          if (txn.router_beats <= int'(txn.request.len))
            fail($sformatf("B id %02h before the last W beat of its burst (%0d of %0d beats)", s_b.id,
                           txn.router_beats, int'(txn.request.len) + 1));
          if (s_b.resp == RESP_SLVERR) begin
            responder_b++;
            if (!fault_severed && !severed && !txn.responder_ok)
              fail($sformatf("error response on B id %02h from a port that is not severed", s_b.id));
          end else begin
            if (txn.after_sever)
              fail($sformatf("B id %02h for a write taken after the sever is not SLVERR", s_b.id));
            if (b_path.size() == 0) begin
              fail($sformatf("B id %02h to the router was never taken from the target", s_b.id));
            end else begin
              if (must_drop(b_path[0], CH_B))
                fail($sformatf("B id %02h taken at cycle %0d after the fault reached the router",
                               b_path[0].b.id, b_path[0].taken));
              if (b_path[0].b != s_b)
                fail($sformatf("B to the router %p differs from the target's %p", s_b, b_path[0].b));
              void'(b_path.pop_front());
            end
          end
          void'(writes_open[s_b.id].pop_front());
          retire_write(txn);
        end
      end
    end
  end

endmodule
