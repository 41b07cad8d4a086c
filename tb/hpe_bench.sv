package hpe_bench_pkg;

  import hpe_ref_model_pkg::*;
  import hpe_scoreboard_pkg::*;
  import hpe_bank_model_pkg::*;
  import hpe_ring_pkg::*;

  localparam int LANES = 4;
  localparam int BANKS = 4;

  // register map
  localparam bit [7:0] REG_HASH_COL = 8'h00;
  localparam bit [7:0] REG_TABLE = 8'h10;
  localparam bit [7:0] REG_POWER = 8'h11;
  localparam bit [7:0] REG_COMMIT = 8'h12;
  localparam bit [7:0] REG_STATUS_SEL = 8'h13;
  localparam bit [7:0] REG_STATUS_DATA = 8'h14;
  localparam bit [7:0] REG_BIST_CTRL = 8'h15;
  localparam bit [7:0] REG_BIST_RESULT = 8'h16;
  localparam bit [7:0] REG_SEQ = 8'h17;
  localparam bit [7:0] REG_SCRATCH = 8'h18;
  localparam bit [7:0] REG_REVISION = 8'h19;

  localparam bit [15:0] POWER_RESET = 16'd16;

  // expected REVISION, metal revision 0 in bits 27:24
  localparam bit [63:0] REVISION_VALUE = 64'h0000_0000_0013_4850;

  // SEQ values: domain off, waiting for the POWER count, running
  localparam bit [63:0] SEQ_OFF = 64'h0e;
  localparam bit [63:0] SEQ_WAITING = 64'h0d;
  localparam bit [63:0] SEQ_RUNNING = 64'h11;

  // result sink modes
  localparam int RES_ALWAYS = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_HELD = 2;

  // State and checks of the bench, apart from the pins and time. The module calls core_step
  // at every falling edge of core_clk and ring_step at every falling edge of ring_clk; each
  // samples the outputs, which changed at the rising edge before, and sets the inputs that
  // the next rising edge will sample.
  class hpe_bench;
    string         test_name;
    longint        cycle;
    longint        ring_cycle;
    longint        watchdog_cycles;
    int            errors;

    // registers as written, and the copy that the engine loaded
    hpe_config     reg_cfg;
    hpe_config     eng_cfg;
    bit [15:0]     reg_power;
    bit [63:0]     reg_scratch;
    bit [2:0]      reg_status_sel;

    hpe_tables     tables;
    hpe_ref_model  model;
    hpe_scoreboard board;
    hpe_bank_model banks[BANKS];

    // command source and result sink
    beat_t         source[$];
    bit            cmd_hold;
    int            cmd_gap_percent;
    longint        first_accept_cycle;
    int            res_mode;
    int            res_ready_percent;

    // resets
    int            core_reset_cycles;
    int            core_reset_tail;
    longint        core_release_cycle;
    bit            return_hold;
    bit            epoch_known;
    bit [1:0]      epoch;
    bit            watch_first_ready;
    longint        first_ready_cycle;

    // A commit takes effect where cmd_ready falls after the write of COMMIT has started.
    // Beats accepted before the fall use the old configuration, and beats accepted after
    // cmd_ready returns use commit_cfg.
    hpe_ring_txn   commit_txn;
    hpe_config     commit_cfg;
    longint        commit_fall_cycle;
    longint        commit_rise_cycle;
    longint        commit_fall_beats;
    longint        commit_fall_requests;

    // probe records as they leave, for runs that judge them on their own
    bit            record_log_on;
    record_t       record_log[$];

    // bucket reads that accepted probes will make, by bank and index
    int                   budget[int];
    bit [BANKS-1:0]       req_pending;
    bit [BANKS-1:0][13:0] pending_index;
    bit [BANKS-1:0][7:0]  pending_tag;
    bit [BANKS-1:0]       inject_valid;
    bit [BANKS-1:0][7:0]  inject_tag;

    // counts since the last core reset, for the status counters
    longint        count_probes;
    longint        count_limited;
    longint        count_beats;
    longint        count_stale;

    // throughput window
    bit            window_open;
    longint        window_lines;
    longint        window_cycles;

    // chain latency
    bit             chain_measure;
    bit [BANKS-1:0] chain_wait;
    longint         chain_arrival[BANKS];
    bit [13:0]      chain_next[BANKS];
    int             chain_max;
    int             chain_steps;

    // ring master
    hpe_ring_flit  ring_tx[$];
    hpe_ring_flit  ring_history[4];
    hpe_ring_txn   ring_open[$];
    bit            ring_noise;
    bit [31:0]     filler_state;
    longint        ring_release_cycle;

    // handshake outputs as sampled at the last falling edge
    bit                    seen_cmd_ready;
    bit                    seen_res_valid;
    bit [BANKS-1:0]        seen_req_valid;
    bit                    seen_iso;

    // inputs of the engine, as driven
    bit [BANKS-1:0]        req_ready;
    bit [BANKS-1:0]        rsp_valid;
    bit [BANKS-1:0][7:0]   rsp_tag;
    bit [BANKS-1:0][511:0] rsp_data;
    bit                    cmd_valid;
    bit [271:0]            cmd_data;
    bit                    res_ready;
    bit [8:0]              ring_in;

    function new();
      test_name = "workload";
      cycle = 0;
      ring_cycle = 0;
      watchdog_cycles = 150000;
      errors = 0;
      reg_cfg = new(LANES);
      eng_cfg = reg_cfg.copy();
      reg_power = POWER_RESET;
      reg_scratch = '0;
      reg_status_sel = '0;
      tables = new();
      model = new(eng_cfg, tables);
      board = new();
      foreach (banks[b]) begin
        banks[b] = new(b);
      end
      source.delete();
      cmd_hold = 1'b0;
      cmd_gap_percent = 0;
      first_accept_cycle = -1;
      res_mode = RES_ALWAYS;
      res_ready_percent = 100;
      core_reset_cycles = 0;
      core_reset_tail = 0;
      core_release_cycle = 0;
      return_hold = 1'b0;
      epoch_known = 1'b0;
      epoch = '0;
      watch_first_ready = 1'b0;
      first_ready_cycle = -1;
      commit_txn = null;
      commit_cfg = null;
      commit_fall_cycle = -1;
      commit_rise_cycle = -1;
      commit_fall_beats = -1;
      commit_fall_requests = -1;
      record_log_on = 1'b0;
      req_pending = '0;
      pending_index = '0;
      pending_tag = '0;
      inject_valid = '0;
      inject_tag = '0;
      count_probes = 0;
      count_limited = 0;
      count_beats = 0;
      count_stale = 0;
      window_open = 1'b0;
      window_lines = 0;
      window_cycles = 0;
      chain_measure = 1'b0;
      chain_wait = '0;
      foreach (chain_arrival[b]) begin
        chain_arrival[b] = 0;
        chain_next[b] = '0;
      end
      chain_max = 0;
      chain_steps = 0;
      foreach (ring_history[i]) begin
        ring_history[i] = null;
      end
      ring_noise = 1'b0;
      filler_state = 32'h1357_9bdf;
      ring_release_cycle = 0;
      seen_cmd_ready = 1'b0;
      seen_res_valid = 1'b0;
      seen_req_valid = '0;
      seen_iso = 1'b1;
      req_ready = '0;
      rsp_valid = '0;
      rsp_tag = '0;
      rsp_data = '0;
      cmd_valid = 1'b0;
      cmd_data = '0;
      res_ready = 1'b0;
      ring_in = '0;
    endfunction

    // verdict

    function void finish_run();
      int total;
      total = errors + board.errors;
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", total);
      end
      $finish;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR: cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
      end
      if (errors + board.errors > 80) begin
        finish_run();
      end
    endfunction

    function void note(string text);
      $display("note: cycle %0d: %s", cycle, text);
    endfunction

    // engine state

    function void load_engine_config();
      eng_cfg = reg_cfg.copy();
      model.cfg = eng_cfg;
    endfunction

    function void clear_counts();
      count_probes = 0;
      count_limited = 0;
      count_beats = 0;
      count_stale = 0;
      board.clear_counts();
    endfunction

    // everything in flight in the engine is lost
    function void drop_engine_state();
      board.flush();
      model.drop_open();
      budget.delete();
      clear_counts();
      chain_wait = '0;
      req_pending = '0;
    endfunction

    function void core_reset_entered();
      drop_engine_state();
      foreach (banks[b]) begin
        banks[b].mark_stale();
      end
    endfunction

    function void core_reset_left();
      if (epoch_known) begin
        epoch++;
      end
      core_release_cycle = cycle;
      load_engine_config();
    endfunction

    function void power_removed();
      drop_engine_state();
      source_clear();
      epoch_known = 1'b0;
    endfunction

    function bit banks_empty();
      foreach (banks[b]) begin
        if (banks[b].size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit quiet(bit res_valid, bit [BANKS-1:0] req_valid);
      return source.size() == 0 && !cmd_valid && board.open_batches() == 0 && banks_empty() &&
             !res_valid && req_valid == '0;
    endfunction

    function bit clamped_zero(bit cmd_ready, bit res_valid, bit [511:0] res_data,
                              bit [BANKS-1:0] req_valid, bit [BANKS-1:0][13:0] req_index,
                              bit [BANKS-1:0][7:0] req_tag, bit [17:0] scan_out);
      return cmd_ready == 1'b0 && res_valid == 1'b0 && res_data == '0 && req_valid == '0 &&
             req_index == '0 && req_tag == '0 && scan_out[15:0] == '0;
    endfunction

    // core side

    function void core_step(bit core_rst_n, bit iso_en, bit cmd_ready, bit res_valid,
                            bit [511:0] res_data, bit [BANKS-1:0] req_valid,
                            bit [BANKS-1:0][13:0] req_index, bit [BANKS-1:0][7:0] req_tag,
                            bit [17:0] scan_out);
      bit live;
      cycle++;
      if (!core_rst_n) begin
        core_reset_cycles++;
        if (core_reset_cycles == 1) begin
          core_reset_entered();
        end
      end else begin
        if (core_reset_cycles > 0) begin
          core_reset_left();
          core_reset_tail = 2;
        end else if (core_reset_tail > 0) begin
          core_reset_tail--;
        end
        core_reset_cycles = 0;
      end

      // The engine's reset ends two edges after the pin, behind its synchronizer, and a
      // transfer at those edges meets logic in reset. Only a short reset lets one happen.
      live = core_rst_n && !iso_en && core_reset_tail == 0;

      // outputs in reset and isolation
      if (core_reset_cycles >= 4 && (cmd_ready || res_valid || req_valid != '0)) begin
        fail($sformatf("output active in core reset: cmd_ready %0b res_valid %0b req_valid %b",
                       cmd_ready, res_valid, req_valid));
      end
      if (iso_en && !clamped_zero(cmd_ready, res_valid, res_data, req_valid, req_index, req_tag,
                                  scan_out)) begin
        fail("switched-domain output not 0 while iso_en is high");
      end

      seen_cmd_ready = cmd_ready;
      seen_res_valid = res_valid;
      seen_req_valid = req_valid;
      seen_iso = iso_en;

      for (int b = 0; b < BANKS; b++) begin
        bank_step(b, live, req_valid[b], req_index[b], req_tag[b]);
      end
      command_step(live, cmd_ready);
      result_step(live, res_valid, res_data);

      if (window_open) begin
        window_cycles++;
      end
      if (cycle > watchdog_cycles) begin
        fail("watchdog: run took too long");
        board.report_open();
        finish_run();
      end
    endfunction

    // Transfers are decided from the outputs seen at the falling edge, so a handshake output
    // that changes before the rising edge (not driven from a core_clk register) is an error.
    function void edge_check(bit cmd_ready, bit res_valid, bit [BANKS-1:0] req_valid,
                             bit iso_en);
      if (iso_en || seen_iso || cycle == 0) begin
        return;
      end
      if (cmd_ready != seen_cmd_ready || res_valid != seen_res_valid ||
          req_valid != seen_req_valid) begin
        fail($sformatf("handshake output changed between edges: cmd_ready %0b->%0b res_valid %0b->%0b req_valid %b->%b",
                       seen_cmd_ready, cmd_ready, seen_res_valid, res_valid, seen_req_valid,
                       req_valid));
      end
    endfunction

    function void bank_step(int b, bit live, bit req_valid, bit [13:0] req_index,
                            bit [7:0] req_tag);
      bit ready;
      string text;
      int position;
      hpe_bank_request_t request;
      line_t line;

      ready = banks[b].ready();
      req_ready[b] = ready;

      // a request is held unchanged until taken
      if (req_pending[b] && live && core_reset_cycles == 0) begin
        if (!req_valid || req_index != pending_index[b] || req_tag != pending_tag[b]) begin
          fail($sformatf("bank %0d: request index %04h tag %02h changed or withdrawn before it was taken",
                         b, pending_index[b], pending_tag[b]));
        end
      end
      if (req_valid && ready) begin
        text = banks[b].take(req_tag, req_index, cycle, !live);
        if (text != "") begin
          fail(text);
        end
        if (live) begin
          request_checks(b, req_index, req_tag);
        end
      end
      req_pending[b] = req_valid && !ready && live;
      pending_index[b] = req_index;
      pending_tag[b] = req_tag;

      // returns, one a cycle at most
      if (inject_valid[b]) begin
        rsp_valid[b] = 1'b1;
        rsp_tag[b] = inject_tag[b];
        rsp_data[b] = {8{rand64()}};
        inject_valid[b] = 1'b0;
        if (live) begin
          count_stale++;
        end
        return;
      end
      position = return_hold ? -1 : banks[b].pick(cycle);
      if (position >= 0) begin
        request = banks[b].remove(position);
        line = tables.read(b, request.index);
        rsp_valid[b] = 1'b1;
        rsp_tag[b] = request.tag;
        rsp_data[b] = line;
        if (request.stale && live) begin
          count_stale++;
        end
        if (window_open) begin
          window_lines++;
        end
        if (chain_measure && !request.stale && line_next_valid(line)) begin
          chain_wait[b] = 1'b1;
          chain_arrival[b] = cycle;
          chain_next[b] = line_next(line);
        end
      end else begin
        rsp_valid[b] = 1'b0;
        rsp_tag[b] = rand32();
        rsp_data[b][63:0] = rand64();
      end
    endfunction

    function void request_checks(int b, bit [13:0] req_index, bit [7:0] req_tag);
      int slot;
      int latency;
      slot = b * INDEX_COUNT + int'(req_index);
      if (!budget.exists(slot)) begin
        fail($sformatf("bank %0d: request for index %04h (tag %02h) that no probe reads now", b,
                       req_index, req_tag));
      end else begin
        budget[slot]--;
        if (budget[slot] == 0) begin
          budget.delete(slot);
        end
      end
      if (!epoch_known) begin
        epoch_known = 1'b1;
        epoch = req_tag[7:6];
      end else if (req_tag[7:6] != epoch) begin
        fail($sformatf("bank %0d: request tag %02h has epoch %0d, expected %0d", b, req_tag,
                       req_tag[7:6], epoch));
      end
      if (chain_measure && chain_wait[b]) begin
        if (req_index != chain_next[b]) begin
          fail($sformatf("bank %0d: chain step to index %04h, expected %04h", b, req_index,
                         chain_next[b]));
        end
        latency = int'(cycle - chain_arrival[b]);
        if (latency > chain_max) begin
          chain_max = latency;
        end
        chain_steps++;
        chain_wait[b] = 1'b0;
      end
    endfunction

    function void command_step(bit live, bit cmd_ready);
      beat_t beat;
      if (cmd_hold && source.size() == 0) begin
        cmd_hold = 1'b0;
      end
      if (!cmd_hold) begin
        if (source.size() > 0 && !chance(cmd_gap_percent)) begin
          cmd_valid = 1'b1;
          cmd_data = source[0];
        end else begin
          cmd_valid = 1'b0;
          cmd_data[63:0] = rand64();
        end
      end
      if (watch_first_ready && live && cmd_ready) begin
        watch_first_ready = 1'b0;
        first_ready_cycle = cycle;
        if (!cmd_valid) begin
          fail("bench: no beat offered in the first cycle of cmd_ready");
        end
      end
      if (commit_txn != null && commit_txn.started && live) begin
        if (commit_fall_cycle < 0 && !cmd_ready) begin
          commit_fall_cycle = cycle;
          commit_fall_beats = count_beats;
          commit_fall_requests = 0;
          foreach (banks[b]) begin
            commit_fall_requests += banks[b].taken_count;
          end
          eng_cfg = commit_cfg.copy();
          model.cfg = eng_cfg;
        end else if (commit_fall_cycle >= 0 && commit_rise_cycle < 0 && cmd_ready) begin
          commit_rise_cycle = cycle;
        end
      end
      if (cmd_valid && cmd_ready) begin
        beat = source.pop_front();
        cmd_hold = 1'b0;
        if (live) begin
          accept_beat(beat);
        end
      end else begin
        cmd_hold = cmd_valid;
      end
    endfunction

    function void accept_beat(beat_t beat);
      hpe_beat_outcome outcome;
      hpe_probe probe;
      outcome = model.add_beat(beat);
      board.add(outcome, cycle);
      count_beats++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      foreach (outcome.probes[i]) begin
        probe = outcome.probes[i];
        count_probes++;
        if (probe.limited) begin
          count_limited++;
        end
        foreach (probe.reads[k]) begin
          budget[probe.bank * INDEX_COUNT + int'(probe.reads[k])] += 1;
        end
      end
    endfunction

    function void result_step(bit live, bit res_valid, bit [511:0] res_data);
      case (res_mode)
        RES_ALWAYS: res_ready = 1'b1;
        RES_RANDOM: res_ready = chance(res_ready_percent);
        default: res_ready = 1'b0;
      endcase
      if (res_valid && res_ready && live) begin
        board.check_line(res_data, cycle);
        if (record_log_on) begin
          for (int slot = 0; slot < 8; slot++) begin
            if (res_data[64 * slot + 62 +: 2] == 2'd1) begin
              record_log.push_back(res_data[64 * slot +: 64]);
            end
          end
        end
      end
    endfunction

    function void source_clear();
      source.delete();
      cmd_hold = 1'b0;
      cmd_valid = 1'b0;
    endfunction

    function void check_budget_spent();
      int left;
      left = 0;
      foreach (budget[slot]) begin
        if (budget[slot] != 0) begin
          if (left < 5) begin
            $display("  bucket read never requested: bank %0d index %04h (%0d times)",
                     slot / INDEX_COUNT, slot % INDEX_COUNT, budget[slot]);
          end
          left++;
        end
      end
      if (left > 0) begin
        fail($sformatf("%0d buckets predicted to be read were never requested", left));
      end
      budget.delete();
    endfunction

    function void report_stuck();
      fail($sformatf("engine not quiet (%0d beats left, %0d batches open)", source.size(),
                     board.open_batches()));
      board.report_open();
      foreach (banks[b]) begin
        $display("  bank %0d: %0d requests in flight", b, banks[b].size());
      end
      finish_run();
    endfunction

    // ring side

    // Filler bytes (read data, idle flits) come from a generator of their own, so that the
    // number of ring accesses, which depends on timing, leaves the stimulus unchanged.
    function bit [7:0] filler();
      filler_state ^= filler_state << 13;
      filler_state ^= filler_state >> 17;
      filler_state ^= filler_state << 5;
      return filler_state[7:0];
    endfunction

    function void ring_push(bit [8:0] value, hpe_flit_kind_t kind, bit [8:0] expected,
                            hpe_ring_txn txn, int position);
      hpe_ring_flit flit;
      flit = new(value, kind, expected, txn, position);
      ring_tx.push_back(flit);
    endfunction

    function void ring_step(bit ring_rst_n, bit [8:0] ring_out);
      hpe_ring_flit sent;
      hpe_ring_flit seen;
      bit [7:0] noise;
      ring_cycle++;
      if (!ring_rst_n) begin
        foreach (ring_open[i]) begin
          ring_open[i].aborted = 1'b1;
        end
        ring_open.delete();
        while (ring_tx.size() > 0 && ring_tx[0].position > 0) begin
          void'(ring_tx.pop_front());
        end
        foreach (ring_history[i]) begin
          ring_history[i] = null;
        end
        ring_in = '0;
        return;
      end

      seen = ring_history[int'((ring_cycle - 2) & 3)];
      if (seen != null) begin
        ring_check(seen, ring_out);
      end

      if (ring_tx.size() > 0) begin
        sent = ring_tx.pop_front();
      end else begin
        noise = ring_noise ? filler() : '0;
        sent = new({1'b0, noise}, FLIT_EXACT, {1'b0, noise}, null, 0);
      end
      if (sent.kind == FLIT_OWN && sent.position == 0) begin
        sent.txn.started = 1'b1;
        sent.txn.start_cycle = ring_cycle;
        sent.txn.start_core_cycle = cycle;
        ring_open.push_back(sent.txn);
      end
      ring_in = sent.flit;
      ring_history[int'(ring_cycle & 3)] = sent;
    endfunction

    function void ring_check(hpe_ring_flit seen, bit [8:0] ring_out);
      hpe_ring_txn txn;
      if (seen.kind == FLIT_EXACT) begin
        if (ring_out != seen.expect_out) begin
          fail($sformatf("ring_out %03h, expected %03h (flit %03h sent two cycles before)",
                         ring_out, seen.expect_out, seen.flit));
        end
        return;
      end
      if (seen.kind != FLIT_OWN) begin
        return;
      end
      txn = seen.txn;
      case (seen.position)
        0: begin
          if (ring_out != 9'h180) begin
            fail($sformatf("response header %03h to access of register %02h, expected 180",
                           ring_out, txn.address));
          end
        end
        1: begin
          if (!ring_out[8] || ring_out[7:1] != '0) begin
            fail($sformatf("response flit 1 is %03h", ring_out));
          end
          txn.error = ring_out[0];
        end
        default: begin
          if (!ring_out[8]) begin
            fail($sformatf("response flit %0d not valid", seen.position));
          end
          txn.value[8 * (seen.position - 2) +: 8] = ring_out[7:0];
          if (seen.position == 9) begin
            txn.done = 1'b1;
            txn.end_cycle = ring_cycle;
            if (ring_open.size() > 0 && ring_open[0] == txn) begin
              void'(ring_open.pop_front());
            end
            if (txn.error && txn.value != '0) begin
              fail($sformatf("error response from register %02h with data %016h", txn.address,
                             txn.value));
            end
          end
        end
      endcase
    endfunction

    function hpe_ring_txn ring_queue_access(bit write, bit [7:0] address, bit [63:0] data);
      hpe_ring_txn txn;
      txn = new(write, address, data);
      ring_push({1'b1, write ? 2'b01 : 2'b00, 6'd0}, FLIT_OWN, '0, txn, 0);
      ring_push({1'b1, address}, FLIT_OWN, '0, txn, 1);
      for (int i = 0; i < 8; i++) begin
        ring_push({1'b1, write ? data[8 * i +: 8] : filler()}, FLIT_OWN, '0, txn, i + 2);
      end
      return txn;
    endfunction

    // a packet of another stop, which passes with a request's hop count lowered
    function void ring_queue_foreign(bit [1:0] kind, bit [5:0] hop);
      bit [8:0] head;
      bit [8:0] head_out;
      bit [8:0] flit;
      head = {1'b1, kind, hop};
      head_out = head;
      if (kind < 2) begin
        head_out = {1'b1, kind, hop - 6'd1};
      end
      ring_push(head, FLIT_EXACT, head_out, null, 0);
      for (int i = 1; i < 10; i++) begin
        flit = {1'b1, 8'(rand32())};
        ring_push(flit, FLIT_EXACT, flit, null, i);
      end
    endfunction

    function void ring_queue_idle(int count);
      bit [8:0] flit;
      for (int i = 0; i < count; i++) begin
        flit = {1'b0, ring_noise ? filler() : 8'd0};
        ring_push(flit, FLIT_EXACT, flit, null, 0);
      end
    endfunction

    // the first access after a ring reset must start in the first ring cycle after it
    function void check_first_ring_access(hpe_ring_txn txn);
      if (txn.start_cycle != ring_release_cycle + 3) begin
        fail($sformatf("bench: access after the ring reset started in ring cycle %0d, release at %0d",
                       txn.start_cycle, ring_release_cycle));
      end
    endfunction

    // register model

    function bit [63:0] expected_register(bit [7:0] address);
      if (address < 8'h10) begin
        return reg_cfg.hash_col[address[3:0]];
      end
      case (address)
        REG_TABLE: return reg_cfg.table_word();
        REG_POWER: return {48'b0, reg_power};
        REG_STATUS_SEL: return {61'b0, reg_status_sel};
        REG_SCRATCH: return reg_scratch;
        default: return '0;
      endcase
    endfunction

    function void model_write(bit [7:0] address, bit [63:0] data);
      if (address < 8'h10) begin
        reg_cfg.hash_col[address[3:0]] = data;
      end
      case (address)
        REG_TABLE: reg_cfg.set_table_word(data);
        REG_POWER: reg_power = data[15:0];
        REG_STATUS_SEL: reg_status_sel = data[2:0];
        REG_SCRATCH: reg_scratch = data;
        default: ;
      endcase
    endfunction

    function void model_ring_reset(bit rail_up);
      reg_scratch = '0;
      reg_status_sel = '0;
      if (!rail_up) begin
        reg_cfg = new(LANES);
        reg_power = POWER_RESET;
      end
    endfunction

    // a write that must be taken; the response holds the value after the write
    function void write_done(hpe_ring_txn txn);
      if (txn.aborted) begin
        fail($sformatf("write of register %02h lost", txn.address));
        return;
      end
      if (txn.error) begin
        fail($sformatf("write of register %02h refused", txn.address));
        return;
      end
      model_write(txn.address, txn.data);
      if (txn.value != expected_register(txn.address)) begin
        fail($sformatf("write of register %02h answered %016h, expected %016h", txn.address,
                       txn.value, expected_register(txn.address)));
      end
    endfunction

    function void check_read(hpe_ring_txn txn, bit [63:0] expected, string what);
      if (txn.aborted || txn.error || txn.value != expected) begin
        fail($sformatf("%s: register %02h read %016h error %0b lost %0b, expected %016h", what,
                       txn.address, txn.value, txn.error, txn.aborted, expected));
      end
    endfunction

    function bit [63:0] expected_status(int number);
      case (number)
        0: return count_probes;
        1: return board.probe_records;
        2: return board.lines;
        3: return board.batch_ends;
        4: return count_stale;
        5: return count_limited;
        6: return count_beats;
        default: return 64'd1;
      endcase
    endfunction

    // stimulus

    function hpe_config random_config(bit [13:0] mask, int limit);
      hpe_config cfg;
      cfg = new(LANES);
      cfg.randomize_columns();
      cfg.table_mask = mask;
      cfg.table_base = 14'(rand32());
      cfg.depth_limit = 7'(limit);
      return cfg;
    endfunction

    function void set_banks(int low, int high, bit ordered, int ready_percent, int stall_percent,
                            int stall_length, int most);
      foreach (banks[b]) begin
        banks[b].set_latency(low, high, ordered);
        banks[b].set_ready(ready_percent, stall_percent, stall_length, most);
      end
    endfunction

    // a random key whose first bucket is in the bank and holds no line yet
    function bit [63:0] fresh_key(hpe_config cfg, int bank);
      bit [63:0] key;
      key = rand64();
      while (cfg.bank_of(key) != bank || tables.holds(bank, cfg.index_of(key))) begin
        key = rand64();
      end
      return key;
    endfunction

    function bit [63:0] other_key(bit [63:0] key);
      bit [63:0] value;
      value = rand64();
      while (value == key) begin
        value = rand64();
      end
      return value;
    endfunction

    // A chain of the given length from the key's first bucket. The key sits in the buckets
    // listed (in one slot, or two when doubled), and the last bucket links back to bucket
    // loop_to when that is above 0. Invalid slots hold the key, so only valid bits count.
    function void build_chain(hpe_config cfg, bit [63:0] key, int length, int key_at[$],
                              bit doubled, int loop_to);
      int bank;
      bit [13:0] index[$];
      line_t line;
      int slot;
      int second;
      bank = cfg.bank_of(key);
      index.push_back(cfg.index_of(key));
      tables.write(bank, index[0], '0);
      for (int d = 1; d < length; d++) begin
        index.push_back(tables.free_index(bank));
        tables.write(bank, index[d], '0);
      end
      for (int d = 0; d < length; d++) begin
        line = '0;
        for (int k = 0; k < BUCKET_KEYS; k++) begin
          if (chance(70)) begin
            line = line_set_key(line, k, other_key(key));
          end else begin
            line[64 * k +: 64] = key;
          end
        end
        foreach (key_at[i]) begin
          if (key_at[i] == d + 1) begin
            slot = rand_range(0, BUCKET_KEYS - 1);
            line = line_set_key(line, slot, key);
            if (doubled) begin
              second = (slot + rand_range(1, BUCKET_KEYS - 1)) % BUCKET_KEYS;
              line = line_set_key(line, second, key);
            end
          end
        end
        if (d + 1 < length) begin
          line = line_set_next(line, 1'b1, index[d + 1]);
        end else if (loop_to > 0) begin
          line = line_set_next(line, 1'b1, index[loop_to - 1]);
        end else begin
          line = line_set_next(line, 1'b0, 14'(rand32()));
        end
        line[511:470] = 42'(rand64());
        tables.write(bank, index[d], line);
      end
    endfunction

    function void fill_table(hpe_config cfg, int count, ref bit [63:0] stored[$]);
      bit [63:0] key;
      for (int i = 0; i < count; i++) begin
        key = rand64();
        void'(tables.insert(cfg, key));
        stored.push_back(key);
      end
    endfunction

    function void add_keys(hpe_config cfg, bit [63:0] stored[$]);
      foreach (stored[i]) begin
        void'(tables.insert(cfg, stored[i]));
      end
    endfunction

    function bit [63:0] pick_key(bit [63:0] stored[$], int stored_percent);
      if (stored.size() > 0 && chance(stored_percent)) begin
        return stored[rand_range(0, stored.size() - 1)];
      end
      return rand64();
    endfunction

    // Beats of one batch: keys in order, with holes (mask bit 0, any key) and empty beats
    // mixed in. Fields of later beats are random, since only the first beat's count.
    function void queue_batch(bit [63:0] keys[$], bit op, bit [7:0] id, int hole_percent,
                              int empty_percent);
      beat_t beats[$];
      beat_t beat;
      bit [63:0] slot_key[4];
      bit [3:0] mask;
      int next;
      next = 0;
      while (next < keys.size() || beats.size() == 0) begin
        mask = '0;
        for (int s = 0; s < 4; s++) begin
          slot_key[s] = rand64();
        end
        if (!chance(empty_percent)) begin
          for (int s = 0; s < 4; s++) begin
            if (next < keys.size() && !chance(hole_percent)) begin
              slot_key[s] = keys[next];
              mask[s] = 1'b1;
              next++;
            end
          end
        end
        beat = make_beat(slot_key[0], slot_key[1], slot_key[2], slot_key[3], mask, 1'b0,
                         beats.size() == 0 ? op : 1'(rand32()),
                         beats.size() == 0 ? id : 8'(rand32()));
        beat[271:270] = 2'(rand32());
        beats.push_back(beat);
      end
      if (beats.size() > BATCH_BEATS) begin
        fail($sformatf("bench: batch of %0d beats", beats.size()));
      end
      beats[beats.size() - 1][268] = 1'b1;
      foreach (beats[i]) begin
        source.push_back(beats[i]);
      end
    endfunction

    // random batches of stored and absent keys
    function void queue_random_batches(int count, int most_keys, bit [63:0] stored[$],
                                       int join_percent, int hole_percent, int empty_percent,
                                       ref int next_id);
      bit [63:0] keys[$];
      int size;
      for (int n = 0; n < count; n++) begin
        keys.delete();
        size = rand_range(1, most_keys);
        for (int i = 0; i < size; i++) begin
          keys.push_back(pick_key(stored, 70));
        end
        queue_batch(keys, chance(join_percent), 8'(next_id), hole_percent, empty_percent);
        next_id++;
      end
    endfunction
  endclass

endpackage
