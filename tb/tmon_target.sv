module tmon_target
  import tmon_tb_pkg::*;
(
  input  logic clk,
  input  logic target_reset,     // tgt_rst_req of the port
  input  logic bench_reset,

  input  ax_t  ar,
  input  logic arvalid,
  output logic arready,

  input  ax_t  aw,
  input  logic awvalid,
  output logic awready,

  input  w_t   w,
  input  logic wvalid,
  output logic wready,

  output r_t   r,
  output logic rvalid,
  input  logic rready,

  output b_t   b,
  output logic bvalid,
  input  logic bready
);

  class read_item;
    ax_t    request = '0;
    int     sent = 0;
    longint ready_at = 0;
  endclass

  class write_item;
    ax_t    request = '0;
    bit     has_aw = 0;
    int     beats = 0;
    longint ready_at = 0;
  endclass

  // Fault kinds injected by this model
  localparam int F_R_DROP       = 1;
  localparam int F_R_CHANGE     = 2;
  localparam int F_R_EARLY_LAST = 3;
  localparam int F_R_NO_LAST    = 4;
  localparam int F_R_UNKNOWN    = 5;
  localparam int F_B_DROP       = 6;
  localparam int F_B_CHANGE     = 7;
  localparam int F_B_UNKNOWN    = 8;
  localparam int F_B_EARLY      = 9;

  // KNOBS

  int arready_pct = 100;
  int awready_pct = 100;
  int wready_pct  = 100;
  bit arready_hold = 0;
  bit awready_hold = 0;
  bit wready_hold = 0;
  bit aw_waits_for_w = 0;         // awready low until a W beat is at the pins or taken ahead of its AW
  int read_latency_min = 4;
  int read_latency_max = 4;
  int write_latency_min = 4;
  int write_latency_max = 4;
  int r_gap_pct = 0;
  int b_gap_pct = 0;
  bit r_stop = 0;
  bit b_stop = 0;
  bit interleave = 0;
  int read_throttle = 0;          // nonzero: arready low while this many reads wait
  int write_throttle = 0;         // nonzero: awready and wready low while this many B wait
  bit late_responses = 0;         // keep answering while target_reset is high, forget at its end
  longint ar_accept_limit = -1;   // ready falls once this many AR, AW or W beats have been taken
  longint aw_accept_limit = -1;
  longint w_accept_limit = -1;
  int b_error_id = -1;            // B responses of this ID carry SLVERR

  // Beats driven ahead of everything else, answering nothing the model holds
  r_t r_manual[$];
  b_t b_manual[$];
  int bad_len_min = 3;        // burst length (arlen) that an R_LAST or R_UNKNOWN fault waits for

  // A waiting beat changed between edges: at cycle change_at while rready is low, or with
  // change_on_ready in the first cycle in which rready is high again, so the block takes it at once
  longint r_change_at = -1;
  bit     r_change_on_ready = 0;
  r_t     r_change_mask = '0;
  bit     r_change_done = 0;
  longint r_change_cycle = 0;
  longint r_change_taken = -1;
  r_t     r_changed = '0;
  longint b_change_at = -1;
  bit     b_change_on_ready = 0;
  b_t     b_change_mask = '0;
  bit     b_change_done = 0;
  longint b_change_cycle = 0;
  longint b_change_taken = -1;
  b_t     b_changed = '0;

  int     inject_kind = 0;
  bit     inject_armed = 0;
  bit     inject_done = 0;
  longint inject_cycle = 0;
  logic [7:0] inject_id = '0;
  logic [39:0] inject_addr = '0;
  logic [7:0] unknown_id = 8'hEE;

  // STATE

  read_item  reads[$];
  write_item writes[$];       // AW order, until the B is sent
  read_item  r_current;
  bit        r_extra = 0;
  bit        r_drop = 0;
  write_item b_current;
  bit        b_extra = 0;
  bit        b_drop = 0;
  bit        r_waited = 0;     // rvalid high and rready low before the last edge
  bit        b_waited = 0;

  longint ar_count = 0;
  longint aw_count = 0;
  longint w_count = 0;
  longint r_count = 0;
  longint b_count = 0;

  function automatic bit in_reset();
    return bench_reset || (target_reset && !late_responses);
  endfunction

  function automatic void forget();
    reads.delete();
    writes.delete();
    r_current = null;
    b_current = null;
    r_extra = 0;
    b_extra = 0;
    r_drop = 0;
    b_drop = 0;
    r_manual.delete();
    b_manual.delete();
  endfunction

  function automatic void forget_reads();
    reads.delete();
    r_current = null;
  endfunction

  function automatic void forget_writes();
    writes.delete();
    b_current = null;
  endfunction

  function automatic int reads_waiting();
    return reads.size();
  endfunction

  function automatic int b_waiting();
    int count = 0;
    foreach (writes[i]) if (writes[i].has_aw && writes[i].beats > int'(writes[i].request.len)) count++;
    return count;
  endfunction

  function automatic bit w_ahead_of_aw();
    foreach (writes[i]) if (!writes[i].has_aw) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && !rvalid && !bvalid;
  endfunction

  function automatic logic [1:0] draw_resp();
    int pick = rnd_range(0, 9);
    if (pick == 0) return RESP_EXOKAY;
    if (pick == 1) return RESP_DECERR;
    return RESP_OKAY;
  endfunction

  // RESET EDGE

  logic target_reset_q = '0;

  always @(posedge clk) begin
    target_reset_q <= target_reset;
    if (late_responses && target_reset_q && !target_reset) forget();
  end

  // READ ADDRESS

  always @(posedge clk) begin
    if (in_reset()) begin
      if (bench_reset || target_reset) forget();
      arready <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        read_item item;
        item = new;
        item.request = ar;
        item.sent = 0;
        item.ready_at = cycle + rnd_range(read_latency_min, read_latency_max);
        reads.push_back(item);
        ar_count++;
      end
      arready <= !arready_hold && chance(arready_pct)
                 && !(read_throttle > 0 && reads.size() >= read_throttle)
                 && !(ar_accept_limit >= 0 && ar_count >= ar_accept_limit);
    end
  end

  // READ DATA

  function automatic read_item pick_read();
    read_item candidates[$];
    bit seen[256];
    if (!interleave && r_current != null) begin
      if (r_current.sent > 0) return r_current;
    end
    foreach (reads[i]) begin
      if (!seen[reads[i].request.id]) begin
        seen[reads[i].request.id] = 1'b1;
        if (reads[i].ready_at <= cycle) candidates.push_back(reads[i]);
      end
    end
    if (candidates.size() == 0) return null;
    if (interleave) return candidates[rnd_range(0, candidates.size() - 1)];
    return candidates[0];
  endfunction

  always @(posedge clk) begin
    if (in_reset()) begin
      rvalid <= 1'b0;
      r <= '0;
    end else begin
      r_waited = rvalid && !rready;
      if (rvalid && rready && r_change_done && r_change_taken < 0) r_change_taken = cycle;
      if (rvalid && rready) begin
        r_count++;
        if (r_extra) begin
          r_extra = 1'b0;
        end else if (r_current != null) begin
          r_current.sent++;
          if (r_current.sent > int'(r_current.request.len)) begin
            foreach (reads[i]) if (reads[i] == r_current) begin
              reads.delete(i);
              break;
            end
            r_current = null;
          end
        end
      end

      if (rvalid && !rready && inject_armed && (inject_kind == F_R_DROP || inject_kind == F_R_CHANGE)) begin
        inject_armed = 1'b0;
        inject_done = 1'b1;
        inject_cycle = cycle + 1;
        inject_id = r.id;
        if (inject_kind == F_R_DROP) begin
          rvalid <= 1'b0;
          r_drop = 1'b1;
        end else begin
          r <= {r.id, ~r.data, r.resp, r.last};
        end
      end else if (r_drop) begin
        r_drop = 1'b0;
        rvalid <= 1'b1;
      end else if (!(rvalid && !rready)) begin
        read_item item;
        r_t beat;
        item = (r_stop || chance(r_gap_pct) || r_manual.size() != 0) ? null : pick_read();
        if (r_manual.size() != 0) begin
          r_extra = 1'b1;
          rvalid <= 1'b1;
          r <= r_manual.pop_front();
        end else if (item == null) begin
          rvalid <= 1'b0;
        end else begin
          beat.id   = item.request.id;
          beat.data = rnd64();
          beat.resp = draw_resp();
          beat.last = item.sent == int'(item.request.len);
          r_current = item;
          if (inject_armed && item.sent == 1 && int'(item.request.len) >= bad_len_min) begin
            if (inject_kind == F_R_EARLY_LAST) begin
              beat.last = 1'b1;
              inject_armed = 1'b0;
              inject_done = 1'b1;
              inject_cycle = cycle + 1;
              inject_id = beat.id;
              inject_addr = item.request.addr;
            end else if (inject_kind == F_R_UNKNOWN) begin
              beat.id = unknown_id;
              r_extra = 1'b1;
              inject_armed = 1'b0;
              inject_done = 1'b1;
              inject_cycle = cycle + 1;
              inject_id = unknown_id;
            end
          end
          if (inject_armed && inject_kind == F_R_NO_LAST && beat.last) begin
            beat.last = 1'b0;
            inject_armed = 1'b0;
            inject_done = 1'b1;
            inject_cycle = cycle + 1;
            inject_id = beat.id;
            inject_addr = item.request.addr;
          end
          rvalid <= 1'b1;
          r <= beat;
        end
      end
    end
  end

  // CHANGE OF A WAITING BEAT
  // The R and B processes sample rready and bready before the edge, so a beat changed here, after
  // the edge, is seen by the block in the same cycle.
  always @(negedge clk) begin
    if (!in_reset() && rvalid && !r_change_done
        && ((cycle == r_change_at && !rready) || (r_change_on_ready && r_waited && rready))) begin
      r_change_done = 1'b1;
      r_change_cycle = cycle;
      r_changed = r ^ r_change_mask;
      r <= r ^ r_change_mask;
    end
    if (!in_reset() && bvalid && !b_change_done
        && ((cycle == b_change_at && !bready) || (b_change_on_ready && b_waited && bready))) begin
      b_change_done = 1'b1;
      b_change_cycle = cycle;
      b_changed = b ^ b_change_mask;
      b <= b ^ b_change_mask;
    end
  end

  // WRITE ADDRESS AND DATA

  always @(posedge clk) begin
    if (in_reset()) begin
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      bit throttled;
      if (awvalid && awready) begin
        write_item item;
        item = new;
        item.request = aw;
        item.has_aw = 1'b1;
        item.beats = 0;
        aw_count++;
        // Beats that came first belong to the oldest burst without its AW
        foreach (writes[i]) if (!writes[i].has_aw) begin
          writes[i].has_aw = 1'b1;
          writes[i].request = aw;
          item = null;
          break;
        end
        if (item != null) begin
          writes.push_back(item);
        end
        foreach (writes[i]) if (writes[i].has_aw && writes[i].beats > int'(writes[i].request.len)
                                && writes[i].ready_at == 0)
          writes[i].ready_at = cycle + rnd_range(write_latency_min, write_latency_max);
      end
      if (wvalid && wready) begin
        bit placed;
        placed = 1'b0;
        w_count++;
        foreach (writes[i]) begin
          if (writes[i].beats <= int'(writes[i].request.len)) begin
            writes[i].beats++;
            if (writes[i].has_aw && writes[i].beats > int'(writes[i].request.len))
              writes[i].ready_at = cycle + rnd_range(write_latency_min, write_latency_max);
            else if (!writes[i].has_aw && w.last)
              writes[i].request.len = 8'(writes[i].beats - 1);
            placed = 1'b1;
            break;
          end
        end
        if (!placed) begin
          write_item item;
          item = new;
          item.has_aw = 1'b0;
          item.beats = 1;
          item.request = '0;
          item.request.len = w.last ? 8'd0 : 8'd255;
          writes.push_back(item);
        end
      end
      throttled = write_throttle > 0 && b_waiting() >= write_throttle;
      awready <= !awready_hold && chance(awready_pct) && !throttled
                 && !(aw_accept_limit >= 0 && aw_count >= aw_accept_limit)
                 && !(aw_waits_for_w && !wvalid && !w_ahead_of_aw());
      wready <= !wready_hold && chance(wready_pct) && !throttled
                && !(w_accept_limit >= 0 && w_count >= w_accept_limit);
    end
  end

  // WRITE RESPONSE

  function automatic write_item pick_write();
    write_item candidates[$];
    bit seen[256];
    foreach (writes[i]) begin
      if (writes[i].has_aw && !seen[writes[i].request.id]) begin
        seen[writes[i].request.id] = 1'b1;
        if (writes[i].beats > int'(writes[i].request.len) && writes[i].ready_at != 0
            && writes[i].ready_at <= cycle)
          candidates.push_back(writes[i]);
      end
    end
    if (candidates.size() == 0) return null;
    if (interleave) return candidates[rnd_range(0, candidates.size() - 1)];
    return candidates[0];
  endfunction

  always @(posedge clk) begin
    if (in_reset()) begin
      bvalid <= 1'b0;
      b <= '0;
    end else begin
      b_waited = bvalid && !bready;
      if (bvalid && bready && b_change_done && b_change_taken < 0) b_change_taken = cycle;
      if (bvalid && bready) begin
        b_count++;
        if (b_extra) begin
          b_extra = 1'b0;
        end else if (b_current != null) begin
          foreach (writes[i]) if (writes[i] == b_current) begin
            writes.delete(i);
            break;
          end
          b_current = null;
        end
      end

      if (bvalid && !bready && inject_armed && (inject_kind == F_B_DROP || inject_kind == F_B_CHANGE)) begin
        inject_armed = 1'b0;
        inject_done = 1'b1;
        inject_cycle = cycle + 1;
        inject_id = b.id;
        if (inject_kind == F_B_DROP) begin
          bvalid <= 1'b0;
          b_drop = 1'b1;
        end else begin
          b <= {b.id, ~b.resp};
        end
      end else if (b_drop) begin
        b_drop = 1'b0;
        bvalid <= 1'b1;
      end else if (!(bvalid && !bready)) begin
        write_item item;
        bit early;
        early = 1'b0;
        if (b_manual.size() != 0) begin
          b_extra = 1'b1;
          bvalid <= 1'b1;
          b <= b_manual.pop_front();
        end else if (inject_armed && inject_kind == F_B_UNKNOWN) begin
          inject_armed = 1'b0;
          inject_done = 1'b1;
          inject_cycle = cycle + 1;
          inject_id = unknown_id;
          b_extra = 1'b1;
          bvalid <= 1'b1;
          b <= {unknown_id, RESP_OKAY};
        end else begin
          if (inject_armed && inject_kind == F_B_EARLY) begin
            foreach (writes[i]) if (writes[i].has_aw && writes[i].beats <= int'(writes[i].request.len)) begin
              inject_armed = 1'b0;
              inject_done = 1'b1;
              inject_cycle = cycle + 1;
              inject_id = writes[i].request.id;
              inject_addr = writes[i].request.addr;
              early = 1'b1;
              b_extra = 1'b1;
              break;
            end
          end
          if (early) begin
            bvalid <= 1'b1;
            b <= {inject_id, RESP_OKAY};
          end else begin
            item = (b_stop || chance(b_gap_pct)) ? null : pick_write();
            if (item == null) begin
              bvalid <= 1'b0;
            end else begin
              b_current = item;
              bvalid <= 1'b1;
              b <= {item.request.id, int'(item.request.id) == b_error_id ? RESP_SLVERR : draw_resp()};
            end
          end
        end
      end
    end
  end

endmodule
