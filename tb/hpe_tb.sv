module hpe_tb;

  import hpe_ref_model_pkg::*;
  import hpe_bank_model_pkg::*;
  import hpe_ring_pkg::*;
  import hpe_bench_pkg::*;

  // clocks, resets and power control
  real  core_period_ns = 0.7407;
  real  ring_period_ns = 4.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic iso_en = 1'b1;
  logic pwr_good = 1'b0;

  // bank pins
  logic [BANKS-1:0]        req_valid;
  logic [BANKS-1:0]        req_ready;
  logic [BANKS-1:0][13:0]  req_index;
  logic [BANKS-1:0][7:0]   req_tag;
  logic [BANKS-1:0]        rsp_valid;
  logic [BANKS-1:0][7:0]   rsp_tag;
  logic [BANKS-1:0][511:0] rsp_data;

  // mesh stop
  logic         cmd_valid;
  logic [271:0] cmd_data;
  logic         cmd_ready;
  logic         res_valid;
  logic [511:0] res_data;
  logic         res_ready;

  // ring and scan
  logic [8:0]  ring_in;
  logic [8:0]  ring_out;
  logic [17:0] scan_out;

  hpe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank0_req_valid(req_valid[0]),
    .bank0_req_ready(req_ready[0]),
    .bank0_req_index(req_index[0]),
    .bank0_req_tag  (req_tag[0]),
    .bank0_rsp_valid(rsp_valid[0]),
    .bank0_rsp_tag  (rsp_tag[0]),
    .bank0_rsp_data (rsp_data[0]),
    .bank1_req_valid(req_valid[1]),
    .bank1_req_ready(req_ready[1]),
    .bank1_req_index(req_index[1]),
    .bank1_req_tag  (req_tag[1]),
    .bank1_rsp_valid(rsp_valid[1]),
    .bank1_rsp_tag  (rsp_tag[1]),
    .bank1_rsp_data (rsp_data[1]),
    .bank2_req_valid(req_valid[2]),
    .bank2_req_ready(req_ready[2]),
    .bank2_req_index(req_index[2]),
    .bank2_req_tag  (req_tag[2]),
    .bank2_rsp_valid(rsp_valid[2]),
    .bank2_rsp_tag  (rsp_tag[2]),
    .bank2_rsp_data (rsp_data[2]),
    .bank3_req_valid(req_valid[3]),
    .bank3_req_ready(req_ready[3]),
    .bank3_req_index(req_index[3]),
    .bank3_req_tag  (req_tag[3]),
    .bank3_rsp_valid(rsp_valid[3]),
    .bank3_rsp_tag  (rsp_tag[3]),
    .bank3_rsp_data (rsp_data[3]),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .iso_en         (iso_en),
    .pwr_good       (pwr_good),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (18'b0),
    .scan_out       (scan_out)
  );

  initial begin
    real period;
    period = 0.0;
    if ($value$plusargs("period_ns=%f", period) && period > 0.0) begin
      core_period_ns = period;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the ring clock starts off the core clock's grid
  initial begin
    #(1.3);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  hpe_bench bench;

  // once a cycle at the falling edge: check the outputs and set the inputs for the next
  // rising edge

  function automatic void drive_core_inputs();
    req_ready = bench.req_ready;
    rsp_valid = bench.rsp_valid;
    rsp_tag = bench.rsp_tag;
    rsp_data = bench.rsp_data;
    cmd_valid = bench.cmd_valid;
    cmd_data = bench.cmd_data;
    res_ready = bench.res_ready;
  endfunction

  always @(negedge core_clk) begin
    bench.core_step(core_rst_n, iso_en, cmd_ready, res_valid, res_data, req_valid, req_index,
                    req_tag, scan_out);
    drive_core_inputs();
  end

  // at the rising edge the outputs still hold the values of the cycle that ends
  always @(posedge core_clk) begin
    bench.edge_check(cmd_ready, res_valid, req_valid, iso_en);
  end

  always @(negedge ring_clk) begin
    bench.ring_step(ring_rst_n, ring_out);
    ring_in = bench.ring_in;
  end

  function automatic bit outputs_clamped();
    return bench.clamped_zero(cmd_ready, res_valid, res_data, req_valid, req_index, req_tag,
                              scan_out);
  endfunction

  // waiting

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #0.1;
  endtask

  task automatic wait_cmd_ready(int limit, string what);
    for (int i = 0; i < limit; i++) begin
      core_cycles(1);
      if (cmd_ready) begin
        return;
      end
    end
    bench.fail($sformatf("cmd_ready not high %0d cycles after %s", limit, what));
    bench.finish_run();
  endtask

  task automatic wait_banks_empty(int limit);
    for (int i = 0; i < limit; i++) begin
      if (bench.banks_empty()) begin
        return;
      end
      core_cycles(1);
    end
    bench.fail("bank requests still in flight");
  endtask

  // until every beat is taken, every batch has ended and no request is in flight
  task automatic wait_quiet(int limit);
    int still;
    still = 0;
    for (int i = 0; i < limit; i++) begin
      core_cycles(1);
      still = bench.quiet(res_valid, req_valid) ? still + 1 : 0;
      if (still >= 40) begin
        bench.check_budget_spent();
        return;
      end
    end
    bench.report_stuck();
  endtask

  // register ring

  task automatic ring_wait(hpe_ring_txn txn);
    int waited;
    waited = 0;
    while (!txn.finished()) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000) begin
        bench.fail($sformatf("ring access to register %02h not answered", txn.address));
        bench.finish_run();
      end
    end
    #0.1;
  endtask

  task automatic reg_access(bit write, bit [7:0] address, bit [63:0] data, output bit error,
                            output bit [63:0] value);
    hpe_ring_txn txn;
    txn = bench.ring_queue_access(write, address, data);
    ring_wait(txn);
    if (txn.aborted) begin
      bench.fail($sformatf("ring access to register %02h lost", address));
    end
    error = txn.error;
    value = txn.value;
  endtask

  task automatic write_register(bit [7:0] address, bit [63:0] data);
    hpe_ring_txn txn;
    txn = bench.ring_queue_access(1'b1, address, data);
    ring_wait(txn);
    bench.write_done(txn);
  endtask

  task automatic expect_register(bit [7:0] address, bit [63:0] expected, string what);
    hpe_ring_txn txn;
    txn = bench.ring_queue_access(1'b0, address, '0);
    ring_wait(txn);
    bench.check_read(txn, expected, what);
  endtask

  task automatic check_register(bit [7:0] address);
    expect_register(address, bench.expected_register(address), "read back");
  endtask

  task automatic check_all_registers();
    for (int j = 0; j < 16; j++) begin
      check_register(REG_HASH_COL + 8'(j));
    end
    check_register(REG_TABLE);
    check_register(REG_POWER);
    check_register(REG_STATUS_SEL);
    check_register(REG_SCRATCH);
  endtask

  // the sixteen columns and the table word, sent back to back
  task automatic write_config(hpe_config target);
    hpe_ring_txn txns[$];
    for (int j = 0; j < 16; j++) begin
      txns.push_back(bench.ring_queue_access(1'b1, REG_HASH_COL + 8'(j), target.hash_col[j]));
    end
    txns.push_back(bench.ring_queue_access(1'b1, REG_TABLE, target.table_word()));
    foreach (txns[i]) begin
      ring_wait(txns[i]);
      bench.write_done(txns[i]);
    end
  endtask

  task automatic wait_commit_done();
    bit error;
    bit [63:0] value;
    for (int tries = 0; tries < 300; tries++) begin
      reg_access(1'b0, REG_COMMIT, '0, error, value);
      if (!error && value[1:0] == 2'b00) begin
        return;
      end
    end
    bench.fail("commit never finished");
    bench.finish_run();
  endtask

  task automatic commit_config();
    bit error;
    bit [63:0] value;
    reg_access(1'b1, REG_COMMIT, 64'd1, error, value);
    if (error) begin
      bench.fail("write of COMMIT refused");
    end
    wait_commit_done();
    bench.load_engine_config();
  endtask

  task automatic read_status(int number, output bit [63:0] value);
    bit error;
    write_register(REG_STATUS_SEL, 64'(number));
    for (int tries = 0; tries < 64; tries++) begin
      reg_access(1'b0, REG_STATUS_DATA, '0, error, value);
      if (!error) begin
        return;
      end
    end
    bench.fail($sformatf("status counter %0d never fetched", number));
  endtask

  // every counter against the bench's own counts; the engine must be quiet
  task automatic check_status();
    bit [63:0] value;
    for (int number = 0; number < 8; number++) begin
      read_status(number, value);
      if (value != bench.expected_status(number)) begin
        bench.fail($sformatf("status counter %0d is %0d, expected %0d", number, value,
                             bench.expected_status(number)));
      end
    end
  endtask

  // resets and power

  task automatic core_reset_assert();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
  endtask

  // Returns are held for a few cycles around the release, because a return there may fall
  // on either side of the reset synchronizer and its stale count would be undecided.
  task automatic core_reset_release();
    bench.return_hold = 1'b1;
    core_cycles(3);
    core_rst_n = 1'b1;
    core_cycles(12);
    bench.return_hold = 1'b0;
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_assert();
    core_cycles(low_cycles);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
  endtask

  // Releases the ring reset and, when asked, starts an access in the first ring cycle that
  // the stop takes flits in, the third rising edge after the release. Nothing else may be
  // waiting to be sent then.
  task automatic ring_reset_release(bit access, bit write, bit [7:0] address, bit [63:0] data,
                                    output hpe_ring_txn txn);
    @(posedge ring_clk);
    #0.1;
    txn = null;
    if (bench.ring_tx.size() != 0) begin
      bench.fail("bench: ring flits waiting at the release of the ring reset");
    end
    ring_rst_n = 1'b1;
    bench.ring_release_cycle = bench.ring_cycle;
    bench.model_ring_reset(pwr_good);
    if (access) begin
      @(posedge ring_clk);
      #0.1;
      @(posedge ring_clk);
      #0.1;
      txn = bench.ring_queue_access(write, address, data);
    end
  endtask

  // a ring reset whose first cycles after the release carry no access
  task automatic ring_reset_pulse(int low_cycles);
    hpe_ring_txn txn;
    ring_reset_assert();
    ring_cycles(low_cycles);
    ring_reset_release(1'b0, 1'b0, '0, '0, txn);
    ring_cycles(4);
  endtask

  // iso_en clamps without a clock, so the outputs are checked before the next edge
  task automatic power_down();
    @(posedge core_clk);
    #0.05;
    iso_en = 1'b1;
    #0.1;
    if (!outputs_clamped()) begin
      bench.fail("switched-domain outputs not clamped at once when iso_en rose");
    end
    bench.power_removed();
    cmd_valid = 1'b0;
    ring_cycles(3);
    #0.7;
    pwr_good = 1'b0;
  endtask

  task automatic power_up();
    @(posedge ring_clk);
    #0.3;
    power_good_rise(0);
  endtask

  // pwr_good rises now, and iso_en falls three ring cycles later, or late ring cycles later.
  // The sequencer waits POWER ring cycles from pwr_good before it releases the core reset.
  // SEQ is read back to back meanwhile: a read sampled (at its address flit) within POWER
  // cycles of pwr_good must still show the core reset held and the ports clamped. While a
  // late iso_en is still high, the core reset is released all the same, but the engine
  // loads nothing and the ports stay clamped.
  task automatic power_good_rise(int late);
    realtime rail_up;
    realtime iso_low;
    realtime ready_at;
    longint rail_cycle;
    hpe_ring_txn txn;
    bit released;
    bench.load_engine_config();
    pwr_good = 1'b1;
    rail_up = $realtime;
    rail_cycle = bench.ring_cycle;
    if (late == 0) begin
      ring_cycles(3);
    end else begin
      released = 1'b0;
      while (bench.ring_cycle < rail_cycle + longint'(late)) begin
        txn = bench.ring_queue_access(1'b0, REG_SEQ, '0);
        ring_wait(txn);
        if (txn.error || txn.value[1] != 1'b1 || txn.value[3] != 1'b1 || txn.value[4] != 1'b0 ||
            (txn.start_cycle >= rail_cycle + 4 && txn.value[0] != 1'b1)) begin
          bench.fail($sformatf("SEQ %02h error %0b read %0d ring cycles after pwr_good, with iso_en high",
                               txn.value, txn.error, txn.start_cycle - rail_cycle));
        end
        if (txn.start_cycle + 1 < rail_cycle + longint'(bench.reg_power) && txn.value[2] != 1'b1) begin
          bench.fail($sformatf("SEQ %02h read %0d ring cycles after pwr_good, within POWER (%0d)",
                               txn.value, txn.start_cycle - rail_cycle, bench.reg_power));
        end
        if (txn.start_cycle >= rail_cycle + longint'(bench.reg_power) + 6 && txn.value[2] != 1'b0) begin
          bench.fail($sformatf("SEQ %02h read %0d ring cycles after pwr_good: core reset still held with iso_en high (POWER %0d)",
                               txn.value, txn.start_cycle - rail_cycle, bench.reg_power));
        end
        if (txn.value[2] == 1'b0) begin
          released = 1'b1;
        end
        if (bench.ring_cycle + 12 >= rail_cycle + longint'(late)) begin
          bench.note($sformatf("SEQ %02h %0d ring cycles after pwr_good, iso_en still high",
                               txn.value, txn.start_cycle - rail_cycle));
        end
      end
      if (!released) begin
        bench.fail("core reset not seen released before the late iso_en fell");
      end
    end
    #1.1;
    iso_en = 1'b0;
    iso_low = $realtime;
    while (!cmd_ready) begin
      txn = bench.ring_queue_access(1'b0, REG_SEQ, '0);
      ring_wait(txn);
      if (txn.start_cycle + 1 < rail_cycle + longint'(bench.reg_power) &&
          (txn.error || txn.value[2] != 1'b1 || txn.value[3] != 1'b1 || txn.value[4] != 1'b0)) begin
        bench.fail($sformatf("SEQ %02h read %0d ring cycles after pwr_good, within POWER (%0d)",
                             txn.value, txn.start_cycle - rail_cycle, bench.reg_power));
      end
      if ($realtime - rail_up > 20000.0) begin
        bench.fail("cmd_ready not high 20 us after power-up");
        bench.finish_run();
      end
    end
    ready_at = $realtime;
    if (ready_at - rail_up < real'(bench.reg_power) * ring_period_ns) begin
      bench.fail($sformatf("cmd_ready rose %0.1f ns after pwr_good, before the %0d ring cycles of POWER",
                           ready_at - rail_up, bench.reg_power));
    end
    if (late == 0) begin
      bench.note($sformatf("power-up: cmd_ready %0.1f ns after pwr_good (POWER %0d)",
                           ready_at - rail_up, bench.reg_power));
    end else begin
      bench.note($sformatf("power-up: cmd_ready %0.1f ns after pwr_good and %0.1f ns after the late iso_en (POWER %0d)",
                           ready_at - rail_up, ready_at - iso_low, bench.reg_power));
    end
  endtask

  // Ring reset with the domain off, configuration, power-up. The first access waits a few
  // ring cycles after the reset; the ringreset run is the one that tests the first cycle.
  task automatic start_up(hpe_config target);
    ring_cycles(8);
    ring_rst_n = 1'b1;
    bench.model_ring_reset(1'b0);
    ring_cycles(4);
    core_cycles(4);
    core_rst_n = 1'b1;
    write_config(target);
    power_up();
  endtask

  // throughput over a window of core cycles, counted at the bank return pins
  task automatic measure_window(int skip, int length, output real lines_per_cycle,
                                output realtime start_ns, output realtime end_ns);
    while (bench.first_accept_cycle < 0) begin
      core_cycles(1);
    end
    core_cycles(skip);
    bench.window_lines = 0;
    bench.window_cycles = 0;
    start_ns = $realtime;
    bench.window_open = 1'b1;
    core_cycles(length);
    bench.window_open = 1'b0;
    end_ns = $realtime;
    if (bench.source.size() == 0) begin
      bench.fail("commands ran out inside the measuring window");
    end
    lines_per_cycle = real'(bench.window_lines) / real'(bench.window_cycles);
    bench.note($sformatf("window of %0d cycles: %0d lines returned", bench.window_cycles,
                         bench.window_lines));
  endtask

  // runs

  task automatic test_workload();
    hpe_config cfg;
    bit [63:0] pool[BANKS][$];
    bit [63:0] key;
    int bank;
    bit full;
    real figure;
    realtime start_ns;
    realtime end_ns;
    cfg = bench.random_config(14'h3fff, 64);
    start_up(cfg);

    // every key hits in its first bucket, and each beat holds one key for each bank
    full = 1'b0;
    while (!full) begin
      key = rand64();
      bank = cfg.bank_of(key);
      if (pool[bank].size() < 512 && bench.tables.fits_first(cfg, key)) begin
        void'(bench.tables.insert(cfg, key));
        pool[bank].push_back(key);
      end
      full = 1'b1;
      foreach (pool[b]) begin
        if (pool[b].size() < 512) begin
          full = 1'b0;
        end
      end
    end
    bench.set_banks(12, 12, 1'b1, 100, 0, 1, 64);
    bench.res_mode = RES_ALWAYS;
    for (int batch = 0; batch < 12; batch++) begin
      for (int beat = 0; beat < BATCH_BEATS; beat++) begin
        bench.source.push_back(make_beat(pool[0][rand_range(0, 511)], pool[1][rand_range(0, 511)],
                                         pool[2][rand_range(0, 511)], pool[3][rand_range(0, 511)],
                                         4'hf, beat == BATCH_BEATS - 1, 1'b0, 8'(batch)));
      end
    end
    measure_window(600, 2048, figure, start_ns, end_ns);
    wait_quiet(20000);
    $display("FIGURE lines_per_cycle %0.3f", figure);
    if (figure < 3.9) begin
      bench.fail($sformatf("%0.3f lines a cycle at the peak workload, below 3.9", figure));
    end
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    check_status();
  endtask

  task automatic test_random();
    hpe_config cfg;
    bit [63:0] stored[$];
    bit [63:0] keys[$];
    int id;
    int total;
    real figure;
    realtime start_ns;
    realtime end_ns;
    cfg = bench.random_config(14'h01ff, 64);
    start_up(cfg);
    bench.fill_table(cfg, 6000, stored);
    bench.set_banks(12, 12, 1'b1, 100, 0, 1, 64);
    bench.res_mode = RES_ALWAYS;
    id = 0;
    total = 0;
    while (total < 10000) begin
      keys.delete();
      for (int i = rand_range(64, 1024); i > 0; i--) begin
        keys.push_back(bench.pick_key(stored, 60));
      end
      total += keys.size();
      bench.queue_batch(keys, chance(25), 8'(id), 0, 0);
      id++;
    end
    measure_window(300, 2000, figure, start_ns, end_ns);
    wait_quiet(20000);
    $display("FIGURE random_lines_per_cycle %0.3f", figure);
    check_status();
  endtask

  task automatic test_chain();
    hpe_config cfg;
    bit [63:0] keys[$];
    int key_at[$];
    int length;
    bit op;
    cfg = bench.random_config(14'h3fff, 127);
    start_up(cfg);
    bench.res_mode = RES_ALWAYS;
    bench.chain_measure = 1'b1;
    for (int round = 0; round < 20; round++) begin
      bench.set_banks(1 + round % 8, 1 + round % 8, 1'b1, 100, 0, 1, 64);
      op = 1'(round % 2);
      keys.delete();
      for (int b = 0; b < BANKS; b++) begin
        keys.push_back(bench.fresh_key(cfg, b));
        length = rand_range(2, 30);
        key_at.delete();
        if (op) begin
          for (int d = 1; d <= length; d++) begin
            if (chance(30)) begin
              key_at.push_back(d);
            end
          end
        end else if (chance(50)) begin
          key_at.push_back(length);
        end
        bench.build_chain(cfg, keys[b], length, key_at, 1'b0, 0);
      end
      bench.queue_batch(keys, op, 8'(round), 0, 0);
      wait_quiet(5000);
    end
    bench.chain_measure = 1'b0;
    $display("FIGURE chain_latency_cycles %0d", bench.chain_max);
    bench.note($sformatf("%0d chain steps measured", bench.chain_steps));
    if (bench.chain_steps < 100) begin
      bench.fail($sformatf("only %0d chain steps measured", bench.chain_steps));
    end
    if (bench.chain_max > 6) begin
      bench.fail($sformatf("a chain step left %0d cycles after its line arrived, above 6",
                           bench.chain_max));
    end
    check_status();
  endtask

  // one chain per key, for the cases of the depth limit
  task automatic add_special(hpe_config cfg, int bank, int length, int key_at[$], bit doubled,
                             int loop_to, ref bit [63:0] special[$]);
    bit [63:0] key;
    key = bench.fresh_key(cfg, bank);
    bench.build_chain(cfg, key, length, key_at, doubled, loop_to);
    special.push_back(key);
  endtask

  task automatic test_mix();
    hpe_config cfg;
    bit [63:0] stored[$];
    bit [63:0] special[$];
    bit [63:0] keys[$];
    bit [63:0] key;
    int id;
    beat_t beat;

    cfg = bench.random_config(14'h3fff, 64);
    start_up(cfg);
    bench.set_banks(1, 40, 1'b0, 90, 0, 1, 40);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 85;
    bench.cmd_gap_percent = 10;
    bench.fill_table(cfg, 1500, stored);

    // long chains: hits at 10, exactly at the limit and past it, a join past the limit
    add_special(cfg, 0, 100, '{10}, 1'b0, 0, special);
    add_special(cfg, 1, 100, '{64}, 1'b0, 0, special);
    add_special(cfg, 2, 100, '{70}, 1'b0, 0, special);
    add_special(cfg, 3, 100, '{3, 20, 64, 90, 100}, 1'b1, 0, special);
    add_special(cfg, 0, 80, '{5}, 1'b0, 0, special);

    // chains that end exactly at the limit, with and without the key in the last bucket
    add_special(cfg, 1, 64, '{64}, 1'b0, 0, special);
    add_special(cfg, 2, 64, '{}, 1'b0, 0, special);

    // loops: the key in the first of two buckets, in one bucket, and nowhere
    add_special(cfg, 3, 2, '{1}, 1'b0, 1, special);
    add_special(cfg, 0, 1, '{1}, 1'b1, 1, special);
    add_special(cfg, 1, 3, '{}, 1'b0, 2, special);

    // the key twice in one bucket and again further on
    add_special(cfg, 2, 4, '{1, 3}, 1'b1, 0, special);

    // each special key as a lookup and as a join, among stored and absent keys
    id = 0;
    for (int round = 0; round < 2; round++) begin
      for (int op = 0; op < 2; op++) begin
        keys.delete();
        foreach (special[i]) begin
          keys.push_back(special[i]);
        end
        for (int i = 0; i < 60; i++) begin
          keys.push_back(bench.pick_key(stored, 70));
        end
        keys.shuffle();
        bench.queue_batch(keys, op[0], 8'(id), 20, 10);
        id++;
      end
    end

    // batches without keys: empty beats, and one beat with an empty mask
    keys.delete();
    bench.queue_batch(keys, 1'b0, 8'(id), 0, 100);
    id++;
    bench.source.push_back(make_beat(rand64(), rand64(), rand64(), rand64(), 4'h0, 1'b1, 1'b1,
                                     8'(id)));
    id++;

    // a batch ended by its 256th beat, then one that starts right after it
    for (int i = 0; i < BATCH_BEATS; i++) begin
      beat = make_beat(bench.pick_key(stored, 60), bench.pick_key(stored, 60),
                       special[i % special.size()], bench.pick_key(stored, 60), 4'(rand32()),
                       1'b0, i == 0 ? 1'b1 : 1'(rand32()), i == 0 ? 8'(id) : 8'(rand32()));
      bench.source.push_back(beat);
    end
    id++;
    keys.delete();
    for (int i = 0; i < 9; i++) begin
      keys.push_back(special[i]);
    end
    bench.queue_batch(keys, 1'b0, 8'(id), 0, 0);
    id++;

    // duplicate keys in a beat, and batches that share an id while open together
    key = special[10];
    keys = '{key, key, key, key, special[0], special[0]};
    bench.queue_batch(keys, 1'b1, 8'(id), 0, 0);
    id++;
    for (int i = 0; i < 5; i++) begin
      keys.delete();
      for (int k = 0; k < 3; k++) begin
        keys.push_back(bench.pick_key(stored, 80));
      end
      bench.queue_batch(keys, 1'(i), 8'd200, 0, 0);
    end
    bench.queue_random_batches(20, 120, stored, 40, 10, 5, id);
    wait_quiet(40000);
    check_status();

    // the same tables with the limit at 127: the long chains end by themselves
    cfg = bench.reg_cfg.copy();
    cfg.depth_limit = 7'd127;
    write_config(cfg);
    commit_config();
    for (int op = 0; op < 2; op++) begin
      keys.delete();
      foreach (special[i]) begin
        keys.push_back(special[i]);
      end
      for (int i = 0; i < 20; i++) begin
        keys.push_back(bench.pick_key(stored, 70));
      end
      bench.queue_batch(keys, op[0], 8'(id), 10, 5);
      id++;
    end
    wait_quiet(40000);

    // crowded buckets with longer chains, the limit at 3 and then at 0, which acts as 1
    cfg = bench.random_config(14'h003f, 3);
    write_config(cfg);
    commit_config();
    bench.tables.clear();
    stored.delete();
    bench.fill_table(cfg, 4000, stored);
    bench.queue_random_batches(15, 100, stored, 50, 10, 5, id);
    wait_quiet(40000);
    cfg = bench.reg_cfg.copy();
    cfg.depth_limit = 7'd0;
    write_config(cfg);
    commit_config();
    bench.queue_random_batches(10, 100, stored, 50, 10, 5, id);
    wait_quiet(40000);
    check_status();
  endtask

  task automatic test_stalls();
    hpe_config cfg;
    bit [63:0] stored[$];
    int id;
    cfg = bench.random_config(14'h007f, 16);
    start_up(cfg);
    bench.fill_table(cfg, 3000, stored);
    id = 0;
    for (int segment = 0; segment < 4; segment++) begin
      foreach (bench.banks[b]) begin
        bench.banks[b].set_latency(1, rand_range(2, 60), 1'(rand32()));
        bench.banks[b].set_ready(rand_range(30, 95), 2, 40, rand_range(4, 48));
      end
      bench.res_mode = RES_RANDOM;
      bench.res_ready_percent = rand_range(30, 90);
      bench.cmd_gap_percent = rand_range(0, 30);
      bench.queue_random_batches(10, 120, stored, 40, 10, 5, id);
      while (bench.source.size() > 200) begin
        core_cycles(50);
      end
      core_cycles(rand_range(100, 400));
      // results held back for a while
      bench.res_mode = RES_HELD;
      core_cycles(rand_range(50, 600));
      bench.res_mode = RES_RANDOM;
    end
    wait_quiet(60000);
    foreach (bench.banks[b]) begin
      bench.note($sformatf("bank %0d: %0d requests, at most %0d in flight", b,
                           bench.banks[b].taken_count, bench.banks[b].peak));
    end
    check_status();
  endtask

  task automatic test_resfull();
    hpe_config cfg;
    bit [63:0] stored[$];
    bit [63:0] pool[BANKS][$];
    bit [63:0] long_keys[$];
    bit [63:0] keys[$];
    int key_at[$];
    int id;
    int low_run;
    int longest;
    bit [63:0] value;
    cfg = bench.random_config(14'h3fff, 64);
    start_up(cfg);
    bench.set_banks(2, 20, 1'b0, 95, 0, 1, 64);
    bench.fill_table(cfg, 400, stored);
    for (int d = 1; d <= 36; d++) begin
      key_at.push_back(d);
    end
    for (int i = 0; i < 12; i++) begin
      long_keys.push_back(bench.fresh_key(cfg, i % BANKS));
      bench.build_chain(cfg, long_keys[i], 36, key_at, 1'b0, 0);
    end

    // one-key batches, each flushing a line, with long joins among them
    id = 0;
    for (int i = 0; i < 300; i++) begin
      keys = '{stored[rand_range(0, 399)]};
      bench.queue_batch(keys, 1'b0, 8'(id), 0, 0);
      id++;
      if (i % 25 == 0) begin
        keys = '{long_keys[i / 25], stored[rand_range(0, 399)]};
        bench.queue_batch(keys, 1'b1, 8'(id), 0, 0);
        id++;
      end
    end
    longest = 0;
    for (int phase = 0; phase < 2; phase++) begin
      bench.res_mode = RES_HELD;
      low_run = 0;
      for (int i = 0; i < 5000; i++) begin
        core_cycles(1);
        low_run = cmd_ready ? 0 : low_run + 1;
        if (low_run > longest) begin
          longest = low_run;
        end
      end

      // the engine is busy, with at most four batches open
      read_status(7, value);
      if (value[0] || value[11:8] > 4 || (value & ~64'hf01) != 0) begin
        bench.fail($sformatf("status counter 7 is %03h while results are held back", value));
      end
      bench.res_mode = RES_RANDOM;
      bench.res_ready_percent = 50;
      core_cycles(300);
    end
    bench.note($sformatf("cmd_ready low for up to %0d cycles while results were held", longest));
    if (longest < 1000) begin
      bench.fail("results held back did not stop the commands");
    end
    bench.res_mode = RES_ALWAYS;
    wait_quiet(40000);
    check_status();

    // Lookups that read one bucket each, with one key for each bank in every beat and a
    // fixed bank latency of 60 cycles, so that about 240 requests are in flight whenever
    // the result buffer fills. The room rule must count every one of them.
    bench.set_banks(60, 60, 1'b1, 100, 0, 1, 64);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 64; i++) begin
        pool[b].push_back(bench.fresh_key(cfg, b));
      end
    end
    for (int hold = 0; hold < 12; hold++) begin
      while (bench.source.size() < 2 * BATCH_BEATS) begin
        for (int beat = 0; beat < BATCH_BEATS; beat++) begin
          bench.source.push_back(make_beat(pool[0][rand_range(0, 63)], pool[1][rand_range(0, 63)],
                                           pool[2][rand_range(0, 63)], pool[3][rand_range(0, 63)],
                                           4'hf, beat == BATCH_BEATS - 1, 1'b0, 8'(id)));
        end
        id++;
      end
      bench.res_mode = RES_HELD;
      core_cycles(rand_range(350, 500));
      bench.res_mode = RES_ALWAYS;
      core_cycles(rand_range(100, 400));
    end
    wait_quiet(40000);
    check_status();
  endtask

  task automatic test_corereset();
    hpe_config cfg;
    hpe_config next_cfg;
    bit [63:0] stored[$];
    bit [63:0] keys[$];
    bit [63:0] key;
    bit error;
    bit [63:0] value;
    bit loading;
    longint probes_before;
    hpe_ring_txn txn;
    int id;
    cfg = bench.random_config(14'h03ff, 32);
    next_cfg = cfg.copy();
    next_cfg.randomize_columns();
    start_up(cfg);
    bench.fill_table(cfg, 1500, stored);
    bench.add_keys(next_cfg, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 90;
    id = 0;

    // mid-traffic, with new columns written but not committed
    for (int j = 0; j < 16; j++) begin
      write_register(REG_HASH_COL + 8'(j), next_cfg.hash_col[j]);
    end
    bench.queue_random_batches(40, 60, stored, 30, 5, 0, id);
    core_cycles(400);
    if (bench.source.size() == 0 || bench.banks_empty()) begin
      bench.fail("bench: traffic ended before the core reset");
    end
    core_reset_assert();
    core_cycles(6);
    bench.source_clear();
    keys.delete();
    for (int i = 0; i < 40; i++) begin
      keys.push_back(bench.pick_key(stored, 80));
    end
    bench.queue_batch(keys, 1'b1, 8'(id), 0, 0);
    id++;
    expect_register(REG_SCRATCH, bench.reg_scratch, "ring during a core reset");
    bench.watch_first_ready = 1'b1;
    bench.first_ready_cycle = -1;
    core_reset_release();
    wait_cmd_ready(5000, "a core reset");
    core_cycles(1);
    bench.note($sformatf("cmd_ready %0d cycles after the core reset was released",
                         bench.first_ready_cycle - bench.core_release_cycle));
    wait_quiet(20000);
    check_status();

    // four core resets within one long bank latency
    bench.set_banks(100, 900, 1'b0, 100, 0, 1, 64);
    keys.delete();
    for (int i = 0; i < 48; i++) begin
      keys.push_back(bench.pick_key(stored, 80));
    end
    bench.queue_batch(keys, 1'b0, 8'(id), 0, 0);
    id++;
    core_cycles(60);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    for (int r = 0; r < 4; r++) begin
      core_reset_pulse(10);
      core_cycles(50);
    end
    if (bench.banks_empty()) begin
      bench.fail("bench: every late return came before the last reset ended");
    end
    wait_cmd_ready(5000, "four core resets");
    bench.queue_random_batches(3, 30, stored, 30, 0, 0, id);
    wait_quiet(20000);
    bench.note($sformatf("%0d late returns after the last reset", bench.count_stale));
    if (bench.count_stale == 0) begin
      bench.fail("bench: no late return after the last reset");
    end
    check_status();

    // returns arriving during a long core reset, then four more resets
    bench.set_banks(150, 300, 1'b0, 100, 0, 1, 64);
    keys.delete();
    for (int i = 0; i < 48; i++) begin
      keys.push_back(bench.pick_key(stored, 80));
    end
    bench.queue_batch(keys, 1'b1, 8'(id), 0, 0);
    id++;
    core_cycles(60);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    core_reset_assert();
    core_cycles(600);
    if (!bench.banks_empty()) begin
      bench.fail("bench: returns still due after the long core reset");
    end
    core_reset_release();
    for (int r = 0; r < 4; r++) begin
      core_reset_pulse(8);
      wait_cmd_ready(5000, "a short core reset");
      bench.queue_random_batches(2, 20, stored, 50, 0, 0, id);
      wait_quiet(10000);
    end
    check_status();

    // a commit written while the reload after a core reset runs is served after it
    core_reset_pulse(8);
    commit_config();
    wait_cmd_ready(5000, "a commit behind a reload");
    bench.queue_random_batches(4, 30, stored, 50, 0, 0, id);
    wait_quiet(10000);
    check_status();

    // a core reset in the middle of a commit load; the reload after it takes the new columns
    next_cfg = bench.reg_cfg.copy();
    next_cfg.randomize_columns();
    bench.add_keys(next_cfg, stored);
    for (int j = 0; j < 16; j++) begin
      write_register(REG_HASH_COL + 8'(j), next_cfg.hash_col[j]);
    end
    reg_access(1'b1, REG_COMMIT, 64'd1, error, value);
    if (error) begin
      bench.fail("write of COMMIT refused");
    end
    loading = 1'b0;
    for (int tries = 0; tries < 40 && !loading; tries++) begin
      reg_access(1'b0, REG_COMMIT, '0, error, value);
      loading = !error && value[1];
    end
    if (!loading) begin
      bench.fail("bench: the commit load was never seen in progress");
    end
    bench.note("core reset with the commit load in progress");
    core_reset_pulse(8);
    wait_commit_done();
    wait_cmd_ready(5000, "a core reset during a commit load");
    bench.queue_random_batches(4, 30, stored, 50, 0, 0, id);
    wait_quiet(10000);
    check_status();

    // a status fetch whose request is left high across a core reset
    txn = bench.ring_queue_access(1'b1, REG_STATUS_SEL, 64'd7);
    while (!txn.started) begin
      ring_cycles(1);
    end
    ring_cycles(6);
    core_reset_assert();
    core_cycles(30);
    core_reset_release();
    ring_wait(txn);
    bench.write_done(txn);
    wait_cmd_ready(5000, "a core reset during a status fetch");
    error = 1'b1;
    for (int tries = 0; tries < 64 && error; tries++) begin
      reg_access(1'b0, REG_STATUS_DATA, '0, error, value);
    end
    if (error || (value & ~64'h1) != 0) begin
      bench.fail($sformatf("status counter 7 after a core reset during its fetch: %03h error %0b",
                           value, error));
    end

    // A core reset while keys wait in lane 0's queue: bank 0 takes no request, so the lane
    // fills its slots and the dispatcher's queue behind them. The keys must be gone after it.
    keys.delete();
    while (keys.size() < 400) begin
      key = rand64();
      if (bench.eng_cfg.bank_of(key) == 0) begin
        keys.push_back(key);
      end
    end
    bench.banks[0].set_ready(0, 0, 1, 64);
    probes_before = bench.count_probes;
    bench.queue_batch(keys, 1'b0, 8'(id), 0, 0);
    id++;
    core_cycles(400);
    bench.note($sformatf("core reset with bank 0 stalled, %0d of %0d keys accepted",
                         bench.count_probes - probes_before, keys.size()));
    core_reset_assert();
    core_cycles(6);
    bench.source_clear();
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    core_reset_release();
    wait_cmd_ready(5000, "a core reset with keys queued");
    bench.queue_random_batches(4, 30, stored, 50, 0, 0, id);
    wait_quiet(10000);
    check_status();
  endtask

  task automatic test_ringreset();
    hpe_config cfg;
    hpe_config next_cfg;
    bit [63:0] stored[$];
    hpe_ring_txn txn;
    hpe_ring_txn lost;
    bit error;
    bit [63:0] value;
    int id;
    cfg = bench.random_config(14'h03ff, 32);
    next_cfg = cfg.copy();
    next_cfg.randomize_columns();
    start_up(cfg);
    bench.fill_table(cfg, 1500, stored);
    bench.add_keys(next_cfg, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 90;
    id = 0;
    write_register(REG_SCRATCH, rand64() | 64'h1);
    write_register(REG_STATUS_SEL, 64'd6);

    // mid-traffic and mid-packet
    bench.queue_random_batches(25, 60, stored, 30, 5, 0, id);
    core_cycles(300);
    lost = bench.ring_queue_access(1'b0, REG_SCRATCH, '0);
    ring_cycles(4);
    ring_reset_assert();
    ring_cycles(6);
    if (!lost.aborted) begin
      bench.fail("bench: the access cut by the ring reset was not marked lost");
    end
    ring_reset_release(1'b1, 1'b0, REG_TABLE, '0, txn);
    ring_wait(txn);
    bench.check_first_ring_access(txn);
    bench.check_read(txn, bench.reg_cfg.table_word(), "first access after a ring reset");
    check_all_registers();
    reg_access(1'b0, REG_STATUS_DATA, '0, error, value);
    if (!error) begin
      bench.fail("STATUS_DATA read without error after a ring reset, before any fetch");
    end
    expect_register(REG_SEQ, SEQ_RUNNING, "sequencer after a ring reset");
    expect_register(REG_BIST_CTRL, 64'd0, "BIST after a ring reset");
    wait_quiet(30000);
    check_status();

    // a commit of new columns, with a ring reset while it loads
    bench.queue_random_batches(15, 60, stored, 30, 5, 0, id);
    while (bench.source.size() > 0) begin
      core_cycles(10);
    end
    for (int j = 0; j < 16; j++) begin
      write_register(REG_HASH_COL + 8'(j), next_cfg.hash_col[j]);
    end
    reg_access(1'b1, REG_COMMIT, 64'd1, error, value);
    if (error) begin
      bench.fail("write of COMMIT refused");
    end
    ring_cycles(2);
    ring_reset_assert();
    ring_cycles(4);
    ring_reset_release(1'b1, 1'b1, REG_SCRATCH, 64'h5a5a_0000_1234_8001, txn);
    ring_wait(txn);
    bench.check_first_ring_access(txn);
    bench.write_done(txn);
    wait_commit_done();
    bench.load_engine_config();
    check_all_registers();
    bench.queue_random_batches(15, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);
    check_status();
  endtask

  task automatic test_power();
    hpe_config cfg;
    hpe_config next_cfg;
    bit [63:0] stored[$];
    bit [63:0] keys[$];
    bit error;
    bit [63:0] value;
    int id;
    cfg = bench.random_config(14'h03ff, 32);
    next_cfg = bench.random_config(14'h03ff, 40);
    start_up(cfg);
    bench.fill_table(cfg, 1500, stored);
    bench.add_keys(next_cfg, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 90;
    id = 0;
    bench.queue_random_batches(20, 60, stored, 30, 5, 0, id);
    core_cycles(400);

    // power-down in mid-traffic; the ring still answers
    power_down();
    ring_cycles(10);
    expect_register(REG_SEQ, SEQ_OFF, "sequencer with the domain off");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION with the domain off");
    write_register(REG_SCRATCH, rand64());
    check_register(REG_SCRATCH);
    check_register(REG_TABLE);
    write_register(REG_STATUS_SEL, 64'd0);
    for (int i = 0; i < 3; i++) begin
      reg_access(1'b0, REG_STATUS_DATA, '0, error, value);
      if (!error) begin
        bench.fail("status read with the domain off answered without error");
      end
    end

    // commands offered while off are taken only after power-up
    keys.delete();
    for (int i = 0; i < 40; i++) begin
      keys.push_back(bench.pick_key(stored, 80));
    end
    bench.queue_batch(keys, 1'b1, 8'(id), 0, 0);
    id++;

    // a ring reset with the rail down clears the configuration
    ring_reset_pulse(5);
    check_all_registers();
    write_config(next_cfg);
    write_register(REG_POWER, 64'd48);
    wait_banks_empty(5000);
    core_cycles(20);
    power_up();
    expect_register(REG_SEQ, SEQ_RUNNING, "sequencer after power-up");
    bench.queue_random_batches(10, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);
    check_status();

    // a second power cycle while idle keeps the configuration
    power_down();
    ring_cycles(20);
    power_up();
    check_all_registers();
    bench.queue_random_batches(10, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);
    check_status();
  endtask

  // BIST_CTRL until BIST has been seen running and then idle; core cycles of the start of
  // the first read that saw it running, and of the start and end of the last such read
  task automatic poll_bist(output longint first_start, output longint last_start,
                           output longint last_end, output int reads);
    hpe_ring_txn txn;
    bit seen;
    first_start = -1;
    last_start = -1;
    last_end = -1;
    seen = 1'b0;
    reads = 0;
    for (int i = 0; i < 600; i++) begin
      txn = bench.ring_queue_access(1'b0, REG_BIST_CTRL, '0);
      ring_wait(txn);
      if (txn.error) begin
        bench.fail("BIST_CTRL read with error");
      end
      if (txn.value[0]) begin
        if (!seen) begin
          first_start = txn.start_core_cycle;
        end
        seen = 1'b1;
        reads++;
        last_start = txn.start_core_cycle;
        last_end = bench.cycle;
      end else if (seen || i > 20) begin
        return;
      end
    end
    bench.fail("BIST still running after 600 reads");
  endtask

  task automatic bist_idle_reads(int count, string what);
    bit error;
    bit [63:0] value;
    for (int i = 0; i < count; i++) begin
      reg_access(1'b0, REG_BIST_CTRL, '0, error, value);
      if (value[0]) begin
        bench.fail($sformatf("BIST running after %s", what));
      end
    end
  endtask

  // a run on the idle engine, with a batch offered while it runs
  task automatic bist_pass_run(bit [63:0] stored[$], ref int id);
    bit [63:0] keys[$];
    bit error;
    bit [63:0] value;
    longint first_start;
    longint last_start;
    longint last_end;
    int reads;
    bench.first_accept_cycle = -1;
    reg_access(1'b1, REG_BIST_CTRL, 64'd1, error, value);
    if (error) begin
      bench.fail("write of BIST_CTRL refused");
    end
    // A beat taken before the start reaches the engine makes it refuse the start, so the
    // batch is offered only once BIST must have claimed the engine.
    ring_cycles(4);

    // a second start while the first runs does nothing
    reg_access(1'b1, REG_BIST_CTRL, 64'd1, error, value);
    for (int i = 0; i < 40; i++) begin
      keys.push_back(bench.pick_key(stored, 80));
    end
    bench.queue_batch(keys, 1'b0, 8'(id), 0, 0);
    id++;
    poll_bist(first_start, last_start, last_end, reads);
    if (first_start < 0) begin
      bench.fail("BIST never seen running");
    end else begin
      bench.note($sformatf("BIST seen running by %0d reads within cycles %0d to %0d", reads,
                           first_start, last_end));
      if (last_end - first_start < 1500) begin
        bench.fail($sformatf("BIST ran for at most %0d core cycles, far short of the 2,577 of a march",
                             last_end - first_start));
      end
      if (bench.first_accept_cycle >= 0 && bench.first_accept_cycle < last_start - 30) begin
        bench.fail($sformatf("command beat taken at cycle %0d while BIST ran (running at %0d)",
                             bench.first_accept_cycle, last_start));
      end
    end
    expect_bist_result(64'h1_0000_0000, 1'b0, "after a passing run");
    bist_idle_reads(40, "a passing run");
    wait_quiet(20000);
  endtask

  // every macro model reads one data bit stuck at 1, so each wrapper must report its macro
  task automatic test_bistfault();
    hpe_config cfg;
    bit error;
    bit [63:0] value;
    longint first_start;
    longint last_start;
    longint last_end;
    int reads;
    cfg = bench.random_config(14'h03ff, 32);
    start_up(cfg);
    reg_access(1'b1, REG_BIST_CTRL, 64'd1, error, value);
    if (error) begin
      bench.fail("write of BIST_CTRL refused");
    end
    poll_bist(first_start, last_start, last_end, reads);
    expect_bist_result(64'h1_0000_0000 | 64'(20'hf_ffff), 1'b0, "with a fault in every macro");
  endtask

  // BIST_RESULT as expected, or flagged with data 0 where it has no fresh data
  task automatic expect_bist_result(bit [63:0] expected, bit may_lack, string what);
    bit error;
    bit [63:0] value;
    reg_access(1'b0, REG_BIST_RESULT, '0, error, value);
    if (error && may_lack && value == '0) begin
      bench.note($sformatf("BIST_RESULT %s: error flag, no fresh data", what));
    end else if (error || value != expected) begin
      bench.fail($sformatf("BIST_RESULT %s: read %016h error %0b, expected %016h", what, value,
                           error, expected));
    end
  endtask

  // BIST_CTRL until the start has been answered, then BIST_RESULT must show it refused or
  // aborted; a refused start reads as running until its handshake ends
  task automatic wait_bist_refused(string what, output bit [63:0] value);
    bit error;
    for (int i = 0; i < 20; i++) begin
      reg_access(1'b0, REG_BIST_CTRL, '0, error, value);
      if (value[0]) begin
        if (i == 19) begin
          bench.fail($sformatf("BIST still running after %s", what));
        end
        continue;
      end
      reg_access(1'b0, REG_BIST_RESULT, '0, error, value);
      if (!error && value[33]) begin
        return;
      end
    end
    bench.fail($sformatf("%s: BIST_RESULT %016h error %0b, expected refused or aborted", what,
                         value, error));
  endtask

  task automatic test_bist();
    hpe_config cfg;
    bit [63:0] stored[$];
    bit error;
    bit [63:0] value;
    bit [63:0] reference;
    int id;
    cfg = bench.random_config(14'h03ff, 32);
    start_up(cfg);
    bench.fill_table(cfg, 1500, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_ALWAYS;
    id = 0;
    bench.queue_random_batches(8, 60, stored, 30, 5, 0, id);
    wait_quiet(20000);
    expect_bist_result(64'd0, 1'b1, "before any run");
    bist_pass_run(stored, id);
    bench.queue_random_batches(4, 60, stored, 30, 5, 0, id);
    wait_quiet(20000);

    // a start written while the core is in reset is answered as aborted after it
    core_reset_assert();
    reg_access(1'b1, REG_BIST_CTRL, 64'd1, error, value);
    core_cycles(50);
    core_reset_release();
    wait_cmd_ready(2000, "a BIST start left across a core reset");
    wait_bist_refused("a start left across a core reset", value);
    bench.queue_random_batches(3, 60, stored, 30, 5, 0, id);
    wait_quiet(1500);
    bist_pass_run(stored, id);

    // a start while the engine is busy is refused
    bench.res_mode = RES_HELD;
    bench.queue_random_batches(12, 60, stored, 30, 5, 0, id);
    core_cycles(1500);
    reg_access(1'b1, REG_BIST_CTRL, 64'd1, error, value);
    wait_bist_refused("a start while busy", reference);
    bench.res_mode = RES_ALWAYS;
    wait_quiet(30000);

    // neither a core reset, nor a power cycle, nor a ring reset starts it again
    core_reset_pulse(10);
    bist_idle_reads(3, "a core reset");
    wait_cmd_ready(2000, "a core reset after BIST");
    expect_bist_result(reference, 1'b0, "after a core reset");
    bench.queue_random_batches(3, 60, stored, 30, 5, 0, id);
    wait_quiet(1500);

    power_down();
    ring_cycles(20);
    power_up();
    bist_idle_reads(3, "a power cycle");
    expect_bist_result(reference, 1'b0, "after a power cycle");
    bench.queue_random_batches(3, 60, stored, 30, 5, 0, id);
    wait_quiet(1500);

    ring_reset_pulse(5);
    bist_idle_reads(3, "a ring reset");
    expect_bist_result(reference, 1'b1, "after a ring reset");
    bench.queue_random_batches(3, 60, stored, 30, 5, 0, id);
    wait_quiet(1500);
    check_status();

    // a ring reset while BIST runs: the engine finishes it and goes on
    reg_access(1'b1, REG_BIST_CTRL, 64'd1, error, value);
    ring_cycles(40);
    ring_reset_pulse(5);
    bench.queue_random_batches(3, 60, stored, 30, 5, 0, id);
    wait_quiet(8000);
    bist_idle_reads(2, "a ring reset during BIST");
  endtask

  // BIST_RESULT after a core reset near the end of a march. Each step starts from the idle,
  // loaded engine (SEQ bit 4), writes BIST_CTRL and lowers core_rst_n for six core cycles T ns
  // after the ring edge at which the write's header flit enters ring_in, then reads BIST_CTRL
  // until it reads 0 and reads BIST_RESULT once: done with the march's fail bits or aborted
  // with bits 19:0 at 0, exactly one of the two, no error flag and no other bit. t = 0 is the
  // rising edge that a ring_clk master would launch the header at, one ring cycle before the
  // stop samples it (the bench drives it at the falling edge between), so the stop samples the
  // write's last flit at t = 10 ring cycles and the write takes effect at 11. BIST then reads
  // running until the result is in, 486 to 488 ring cycles later (Interface specification,
  // BIST), and the acknowledge comes at least 1 ring cycle and 2,579 core cycles after the
  // write and at most eight ring cycles before the result. T goes in steps of 2 ns from twelve
  // ring cycles before the earliest result, ahead of the acknowledge, to 21 ring cycles after
  // the latest, so that the sweep crosses the end of the march and must see both outcomes. A
  // reset that reaches the engine before the earliest acknowledge must read aborted, and one
  // after the latest result done.
  localparam int BIST_RESULT_RING_CYCLES = 486;
  localparam int BIST_RESULT_LATEST_RING_CYCLES = 488;
  localparam int BIST_START_TO_ACK_CORE_CYCLES = 2579;

  task automatic test_bistreset();
    hpe_config cfg;
    bit [63:0] stored[$];
    hpe_ring_txn txn;
    bit error;
    bit [63:0] value;
    bit faulty;
    bit [19:0] fail_bits;
    bit [63:0] done_value;
    bit ready;
    realtime t0;
    real core_ns;
    real write_ns;
    real first_ns;
    real last_ns;
    real aborted_before_ns;
    real done_after_ns;
    int step_ns;
    int reads;
    int aborted;
    int done;
    int last_aborted;
    int first_done;
    int id;
    string outcome;

    // done carries the fail bits of the macros that the build has: with +macro_fault, every one
    faulty = $test$plusargs("macro_fault");
    fail_bits = faulty ? 20'((64'd1 << (12 + 2 * LANES)) - 1) : 20'd0;
    done_value = 64'h1_0000_0000 | 64'(fail_bits);
    write_ns = 11.0 * ring_period_ns;
    first_ns = write_ns + real'(BIST_RESULT_RING_CYCLES - 12) * ring_period_ns;
    last_ns = write_ns + real'(BIST_RESULT_LATEST_RING_CYCLES + 21) * ring_period_ns;
    bench.watchdog_cycles = 800000;

    // the core period as simulated, which the time precision may round
    @(posedge core_clk);
    t0 = $realtime;
    repeat (100) @(posedge core_clk);
    core_ns = ($realtime - t0) / 100.0;
    // A reset passes its synchronizer and reaches the logic within three core edges, so one
    // that falls that far ahead of the earliest acknowledge cuts the march. One that falls
    // after the latest result meets a result that is already in.
    aborted_before_ns = write_ns + ring_period_ns +
                        real'(BIST_START_TO_ACK_CORE_CYCLES - 3) * core_ns;
    done_after_ns = write_ns + real'(BIST_RESULT_LATEST_RING_CYCLES) * ring_period_ns;

    cfg = bench.random_config(14'h03ff, 32);
    start_up(cfg);
    bench.fill_table(cfg, 1000, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_ALWAYS;
    aborted = 0;
    done = 0;
    last_aborted = -1;
    first_done = -1;
    bench.note($sformatf("bistreset: T from %0.1f to %0.1f ns in steps of 2 ns, done %016h expected, aborted before %0.1f ns, done from %0.1f ns (core period %0.4f ns)",
                         first_ns, last_ns, done_value, aborted_before_ns, done_after_ns, core_ns));
    for (step_ns = int'(first_ns); real'(step_ns) <= last_ns; step_ns += 2) begin
      // idle, powered and loaded after the last step's reset
      ready = 1'b0;
      for (int tries = 0; tries < 200 && !ready; tries++) begin
        reg_access(1'b0, REG_SEQ, '0, error, value);
        ready = !error && value[4];
      end
      if (!ready) begin
        bench.fail($sformatf("bistreset T %0d ns: SEQ %02h, core never seen ready", step_ns, value));
        bench.finish_run();
      end

      // the start, and t = 0 one ring cycle before the edge that samples its header flit
      txn = bench.ring_queue_access(1'b1, REG_BIST_CTRL, 64'd1);
      while (!txn.started) begin
        @(posedge ring_clk);
      end
      t0 = $realtime - ring_period_ns;
      ring_wait(txn);
      if (txn.aborted || txn.error || txn.value != 64'd1) begin
        bench.fail($sformatf("bistreset T %0d ns: write of BIST_CTRL answered %016h error %0b lost %0b",
                             step_ns, txn.value, txn.error, txn.aborted));
      end
      reg_access(1'b0, REG_BIST_RESULT, '0, error, value);
      if (!error || value != '0) begin
        bench.fail($sformatf("bistreset T %0d ns: BIST_RESULT read %016h error %0b while BIST runs",
                             step_ns, value, error));
      end

      // core_rst_n low at t = T for six core cycles
      if (t0 + real'(step_ns) <= $realtime) begin
        bench.fail($sformatf("bench: T %0d ns already past", step_ns));
        bench.finish_run();
      end
      #(t0 + real'(step_ns) - $realtime);
      core_rst_n = 1'b0;
      #(6.0 * core_period_ns);
      core_rst_n = 1'b1;

      // BIST_CTRL until it reads 0, then BIST_RESULT
      reads = 0;
      value = 64'd1;
      while (value != '0) begin
        reg_access(1'b0, REG_BIST_CTRL, '0, error, value);
        reads++;
        if (error || value > 64'd1) begin
          bench.fail($sformatf("bistreset T %0d ns: BIST_CTRL read %016h error %0b", step_ns,
                               value, error));
        end
        if (reads > 300) begin
          bench.fail($sformatf("bistreset T %0d ns: BIST still running after %0d reads", step_ns,
                               reads));
          bench.finish_run();
        end
      end
      reg_access(1'b0, REG_BIST_RESULT, '0, error, value);
      if (!error && value == done_value) begin
        outcome = "done";
        done++;
        if (first_done < 0) begin
          first_done = step_ns;
        end
        if (real'(step_ns) < aborted_before_ns) begin
          bench.fail($sformatf("bistreset T %0d ns: done, but the reset reaches the engine before the earliest acknowledge at %0.1f ns",
                               step_ns, aborted_before_ns + 3.0 * core_ns));
        end
      end else if (!error && value == 64'h2_0000_0000) begin
        outcome = "aborted";
        aborted++;
        last_aborted = step_ns;
        if (real'(step_ns) >= done_after_ns) begin
          bench.fail($sformatf("bistreset T %0d ns: aborted, but the result is in by %0.1f ns",
                               step_ns, done_after_ns));
        end
      end else begin
        outcome = "WRONG";
        bench.fail($sformatf("bistreset T %0d ns: BIST_RESULT read %016h error %0b, expected done %016h or aborted 0000000200000000",
                             step_ns, value, error, done_value));
      end
      bench.note($sformatf("bistreset T %0d ns: %s, BIST_RESULT %016h error %0b, %0d reads of BIST_CTRL",
                           step_ns, outcome, value, error, reads));
    end
    bench.note($sformatf("bistreset: %0d aborted (last at %0d ns), %0d done (first at %0d ns)",
                         aborted, last_aborted, done, first_done));
    if (aborted == 0 || done == 0) begin
      bench.fail("bistreset: the sweep did not cross the end of the march (needs both aborted and done)");
    end

    // the engine serves batches after the resets and the marches (with faulty macros, it can't)
    wait_cmd_ready(5000, "the last core reset of the sweep");
    if (!faulty) begin
      id = 0;
      bench.queue_random_batches(6, 40, stored, 30, 5, 0, id);
      wait_quiet(20000);
    end
    check_status();
  endtask

  task automatic test_ring();
    hpe_config cfg;
    bit [63:0] stored[$];
    hpe_ring_txn txns[$];
    hpe_ring_txn txn;
    bit error;
    bit [63:0] value;
    bit [63:0] table_word;
    bit [63:0] written;
    bit [7:0] address;
    bit [7:0] unmapped[6];
    int refused;
    int id;
    cfg = bench.random_config(14'h03ff, 32);

    // reset values, with the domain off
    ring_cycles(8);
    ring_rst_n = 1'b1;
    bench.model_ring_reset(1'b0);
    ring_cycles(4);
    bench.ring_noise = 1'b1;
    check_all_registers();
    expect_register(REG_COMMIT, 64'd0, "COMMIT at reset");
    expect_register(REG_BIST_CTRL, 64'd0, "BIST_CTRL at reset");
    expect_register(REG_SEQ, SEQ_OFF, "SEQ at reset");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION at reset");
    core_cycles(4);
    core_rst_n = 1'b1;
    write_config(cfg);
    power_up();
    bench.fill_table(cfg, 1500, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 90;
    id = 0;

    // read after write of every writable register, other stops' packets in between
    for (int round = 0; round < 2; round++) begin
      for (int number = 0; number <= 8'h18; number++) begin
        address = 8'(number);
        if (address inside {REG_COMMIT, REG_STATUS_DATA, REG_BIST_CTRL, REG_BIST_RESULT, REG_SEQ}) begin
          continue;
        end
        case (rand_range(0, 3))
          0: bench.ring_queue_foreign(2'(rand_range(0, 1)), 6'(rand_range(1, 63)));
          1: bench.ring_queue_foreign(2'(rand_range(2, 3)), 6'(rand32()));
          2: bench.ring_queue_idle(rand_range(1, 5));
          default: ;
        endcase
        if (address == REG_TABLE) begin
          value = {25'b0, 7'(rand32()), 2'b0, 14'(rand32()), 2'b0, 14'(rand32())};
        end else if (address == REG_POWER) begin
          value = 64'(16'(rand32()));
        end else if (address == REG_STATUS_SEL) begin
          value = 64'(3'(rand32()));
        end else begin
          value = rand64();
        end
        write_register(address, value);
        check_register(address);
      end
    end

    // requests for other stops pass with their hop count lowered, responses as they are
    write_register(REG_SCRATCH, 64'h0123_4567_89ab_cdef);
    for (int i = 0; i < 12; i++) begin
      bench.ring_queue_foreign(2'd1, 6'(rand_range(1, 63)));
      bench.ring_queue_foreign(2'd0, 6'd1);
      bench.ring_queue_foreign(2'd2, 6'd0);
      bench.ring_queue_foreign(2'd3, 6'd0);
    end
    check_register(REG_SCRATCH);

    // REVISION answers a write with its value and no error flag, and keeps it
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
    for (int i = 0; i < 2; i++) begin
      written = (i == 0) ? rand64() : ~REVISION_VALUE;
      reg_access(1'b1, REG_REVISION, written, error, value);
      if (error || value != REVISION_VALUE) begin
        bench.fail($sformatf("write of %016h to REVISION: error %0b data %016h, expected %016h",
                             written, error, value, REVISION_VALUE));
      end
      expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
    end

    // unmapped addresses answer with the error flag and change nothing
    unmapped = '{8'h1a, 8'h1f, 8'h40, 8'h7f, 8'h80, 8'hff};
    foreach (unmapped[i]) begin
      reg_access(1'b0, unmapped[i], '0, error, value);
      if (!error || value != '0) begin
        bench.fail($sformatf("read of unmapped address %02h: error %0b data %016h", unmapped[i],
                             error, value));
      end
      reg_access(1'b1, unmapped[i], rand64(), error, value);
      if (!error || value != '0) begin
        bench.fail($sformatf("write of unmapped address %02h: error %0b data %016h", unmapped[i],
                             error, value));
      end
    end
    check_all_registers();

    // commits that change the hash, with batches after each
    write_register(REG_POWER, 64'(POWER_RESET));
    for (int round = 0; round < 2; round++) begin
      cfg = bench.random_config(14'h03ff, 32);
      write_config(cfg);
      commit_config();
      bench.add_keys(cfg, stored);
      bench.queue_random_batches(10, 60, stored, 30, 5, 0, id);
      wait_quiet(30000);
    end

    // writes of TABLE right behind a commit: refused while the load runs
    txns.delete();
    txns.push_back(bench.ring_queue_access(1'b1, REG_COMMIT, 64'd1));
    for (int i = 0; i < 8; i++) begin
      table_word = bench.reg_cfg.table_word();
      table_word[38:32] = 7'(20 + i);
      txns.push_back(bench.ring_queue_access(1'b1, REG_TABLE, table_word));
    end
    refused = 0;
    foreach (txns[i]) begin
      ring_wait(txns[i]);
      if (i == 0) begin
        if (txns[i].error) begin
          bench.fail("write of COMMIT refused");
        end
      end else if (txns[i].error) begin
        refused++;
      end else begin
        bench.write_done(txns[i]);
      end
    end
    bench.note($sformatf("%0d of 8 writes refused behind a commit", refused));
    if (refused == 0) begin
      bench.fail("no configuration write was refused during a load");
    end
    check_register(REG_TABLE);
    wait_commit_done();
    commit_config();
    bench.queue_random_batches(6, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);

    // a return for a free slot is dropped and counted
    bench.inject_tag[2] = {bench.epoch, 6'd17};
    bench.inject_valid[2] = 1'b1;
    core_cycles(10);
    bench.queue_random_batches(6, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);
    check_status();
  endtask

  // commit, cold start, late isolation and reset levels

  // bank and index of a key's first bucket, as one number
  function automatic int first_bucket(hpe_config cfg, bit [63:0] key);
    return cfg.bank_of(key) * INDEX_COUNT + int'(cfg.index_of(key));
  endfunction

  // Two batches of 1,024 keys and a short one after them. Every key sits in its first bucket
  // under the old configuration and under the new one, and the two buckets differ, so the
  // record of each lookup tells which configuration hashed the key. The commit is written
  // once the second batch has begun, while the first is still being read out of the key
  // batch memories behind slow banks.
  task automatic test_commit();
    hpe_config old_cfg;
    hpe_config new_cfg;
    bit [63:0] keys[$];
    bit [63:0] key;
    int first[3];
    int sizes[3];
    int given[3];
    int at_old[3];
    int at_new[3];
    int count;
    int position;
    int bucket;
    int split;
    bit seen[int];
    hpe_ring_txn txn;
    longint load_reads[$];
    record_t record;
    int batch;

    old_cfg = bench.random_config(14'h03ff, 32);
    new_cfg = bench.random_config(14'h03ff, 32);
    start_up(old_cfg);
    sizes = '{4 * BATCH_BEATS, 4 * BATCH_BEATS, 64};
    first = '{0, 4 * BATCH_BEATS, 8 * BATCH_BEATS};
    while (keys.size() < first[2] + sizes[2]) begin
      key = rand64();
      if (first_bucket(old_cfg, key) == first_bucket(new_cfg, key) ||
          !bench.tables.fits_first(old_cfg, key) || !bench.tables.fits_first(new_cfg, key)) begin
        continue;
      end
      if (bench.tables.insert(old_cfg, key) == 1 && bench.tables.insert(new_cfg, key) == 1) begin
        keys.push_back(key);
      end
    end

    // new columns and table word written, not yet committed
    write_config(new_cfg);
    bench.set_banks(100, 200, 1'b0, 70, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 80;
    bench.cmd_gap_percent = 10;
    bench.record_log_on = 1'b1;
    for (int b = 0; b < 2; b++) begin
      for (int beat = 0; beat < BATCH_BEATS; beat++) begin
        position = first[b] + 4 * beat;
        bench.source.push_back(make_beat(keys[position], keys[position + 1], keys[position + 2],
                                         keys[position + 3], 4'hf, beat == BATCH_BEATS - 1, 1'b0,
                                         8'(b + 1)));
      end
    end

    // the commit, written once the second batch has opened
    count = 0;
    while (bench.count_beats <= BATCH_BEATS) begin
      core_cycles(1);
      count++;
      if (count > 20000) begin
        bench.fail("bench: the second batch never opened");
        bench.finish_run();
      end
    end
    bench.commit_cfg = new_cfg.copy();
    txn = bench.ring_queue_access(1'b1, REG_COMMIT, 64'd1);
    bench.commit_txn = txn;
    ring_wait(txn);
    if (txn.error) begin
      bench.fail("write of COMMIT refused");
    end

    // COMMIT read until the commit is done; the core cycles of the reads that saw the load
    for (int tries = 0; tries < 400; tries++) begin
      txn = bench.ring_queue_access(1'b0, REG_COMMIT, '0);
      ring_wait(txn);
      if (!txn.error && txn.value[1]) begin
        load_reads.push_back(txn.start_core_cycle);
      end
      if (!txn.error && txn.value[1:0] == 2'b00 && bench.commit_rise_cycle >= 0) begin
        break;
      end
    end
    bench.queue_batch(keys[first[2]:first[2] + sizes[2] - 1], 1'b0, 8'd3, 0, 0);
    wait_quiet(60000);

    // cmd_ready fell in the second batch and stayed low over the whole load
    split = -1;
    if (bench.commit_fall_cycle < 0 || bench.commit_rise_cycle < 0) begin
      bench.fail("cmd_ready did not fall and return for the commit");
    end else if (bench.commit_fall_beats <= BATCH_BEATS || bench.commit_fall_beats >= 2 * BATCH_BEATS) begin
      bench.fail($sformatf("bench: the commit came after beat %0d, outside the second batch",
                           bench.commit_fall_beats));
    end else begin
      split = 4 * int'(bench.commit_fall_beats - BATCH_BEATS);
      bench.note($sformatf("commit: cmd_ready low from cycle %0d to %0d, after beat %0d of the second batch and %0d bank requests",
                           bench.commit_fall_cycle, bench.commit_rise_cycle,
                           bench.commit_fall_beats - BATCH_BEATS, bench.commit_fall_requests));
    end
    // Each lane holds 64 probes and 16 queued keys, and the reader, hash and dispatch stages
    // hold fewer than 64 more, so with fewer than 1024 - 4 x 80 - 64 requests taken the first
    // batch was still in the key batch memories.
    if (split >= 0 && bench.commit_fall_requests >= 4 * BATCH_BEATS - 4 * 80 - 64) begin
      bench.fail($sformatf("bench: %0d requests taken when cmd_ready fell, so the first batch may have left the key batch memories",
                           bench.commit_fall_requests));
    end
    if (load_reads.size() == 0) begin
      bench.fail("the commit load was never seen in progress");
    end
    foreach (load_reads[i]) begin
      if (load_reads[i] < bench.commit_fall_cycle || load_reads[i] > bench.commit_rise_cycle) begin
        bench.fail($sformatf("load seen in progress at cycle %0d, while cmd_ready was high",
                             load_reads[i]));
      end
    end

    // each key in exactly one record, from the one configuration that its beat gives it
    given = '{0, 0, 0};
    at_old = '{0, 0, 0};
    at_new = '{0, 0, 0};
    foreach (bench.record_log[i]) begin
      record = bench.record_log[i];
      batch = int'(record[58:51]) - 1;
      if (batch < 0 || batch > 2) begin
        continue;
      end
      position = int'(record[50:41]);
      if (position >= sizes[batch] || seen.exists(first[batch] + position)) begin
        bench.fail($sformatf("batch %0d: record for position %0d given twice or unknown",
                             batch + 1, position));
        continue;
      end
      seen[first[batch] + position] = 1'b1;
      given[batch]++;
      bucket = int'(record[33:32]) * INDEX_COUNT + int'(record[31:18]);
      key = keys[first[batch] + position];
      if (bucket == first_bucket(old_cfg, key) && record[17:11] == 7'd1 && record[60]) begin
        at_old[batch]++;
        if (batch == 2 || (batch == 1 && position >= split)) begin
          bench.fail($sformatf("batch %0d key %0d hashed with the old configuration", batch + 1,
                               position));
        end
      end else if (bucket == first_bucket(new_cfg, key) && record[17:11] == 7'd1 && record[60]) begin
        at_new[batch]++;
        if (batch == 0 || (batch == 1 && position < split)) begin
          bench.fail($sformatf("batch %0d key %0d hashed with the new configuration", batch + 1,
                               position));
        end
      end else begin
        bench.fail($sformatf("batch %0d key %0d hashed with neither configuration: %s", batch + 1,
                             position, record_text(record)));
      end
    end
    for (int b = 0; b < 3; b++) begin
      if (given[b] != sizes[b]) begin
        bench.fail($sformatf("batch %0d: %0d of %0d keys gave a record", b + 1, given[b], sizes[b]));
      end
      bench.note($sformatf("batch %0d: %0d keys, %0d with the old configuration, %0d with the new",
                           b + 1, sizes[b], at_old[b], at_new[b]));
    end
    check_status();
  endtask

  // the always-on registers that a ring reset with the rail up leaves as they are, printed
  task automatic show_always_on(string when);
    bit error;
    bit [63:0] column[16];
    bit [63:0] table_word;
    bit [63:0] power;
    bit [63:0] commit;
    bit [63:0] seq;
    int nonzero;
    nonzero = 0;
    for (int j = 0; j < 16; j++) begin
      reg_access(1'b0, REG_HASH_COL + 8'(j), '0, error, column[j]);
      if (column[j] != '0) begin
        nonzero++;
      end
    end
    reg_access(1'b0, REG_TABLE, '0, error, table_word);
    reg_access(1'b0, REG_POWER, '0, error, power);
    reg_access(1'b0, REG_COMMIT, '0, error, commit);
    reg_access(1'b0, REG_SEQ, '0, error, seq);
    bench.note($sformatf("%s: %0d columns not 0, HASH_COL[0] %016h, TABLE %016h, POWER %0d, COMMIT %0d, SEQ %02h",
                         when, nonzero, column[0], table_word, power, commit, seq));
  endtask

  // Cold start against the power-up order: the rail and pwr_good are already up through the
  // first ring reset. What the configuration and the sequencer hold then is whatever they
  // powered up with, which the specification leaves open, so it is only printed. The
  // recovery of the integration notes, a power cycle with a ring reset while pwr_good is low,
  // must then bring every register to its reset value and the engine into service.
  task automatic test_coldstart();
    hpe_config cfg;
    bit [63:0] stored[$];
    realtime lowered;
    int waited;
    int id;
    cfg = bench.random_config(14'h03ff, 32);
    pwr_good = 1'b1;
    ring_cycles(8);
    ring_rst_n = 1'b1;
    bench.model_ring_reset(1'b1);
    ring_cycles(4);
    core_cycles(4);
    core_rst_n = 1'b1;
    expect_register(REG_SCRATCH, 64'd0, "SCRATCH after the first ring reset");
    expect_register(REG_STATUS_SEL, 64'd0, "STATUS_SEL after the first ring reset");
    show_always_on("first ring reset with pwr_good high");

    // the controller goes on as in a power-up: iso_en falls
    ring_cycles(3);
    #1.1;
    iso_en = 1'b0;
    lowered = $realtime;
    waited = 0;
    while (cmd_ready !== 1'b1 && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (cmd_ready === 1'b1) begin
      bench.note($sformatf("cmd_ready %0.1f ns after iso_en fell", $realtime - lowered));
    end else begin
      bench.note($sformatf("cmd_ready is %b %0d cycles after iso_en fell", cmd_ready, waited));
    end
    show_always_on("after iso_en fell");

    // a ring reset with the rail up changes none of it
    ring_reset_pulse(5);
    show_always_on("second ring reset with pwr_good high");

    // recovery: pwr_good low, and a ring reset while it is low
    power_down();
    ring_cycles(2);
    ring_reset_pulse(5);
    check_all_registers();
    expect_register(REG_COMMIT, 64'd0, "COMMIT after the recovery");
    expect_register(REG_SEQ, SEQ_OFF, "SEQ after the recovery");
    write_config(cfg);
    power_up();
    expect_register(REG_SEQ, SEQ_RUNNING, "sequencer after the recovery");
    bench.fill_table(cfg, 1500, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 90;
    id = 0;
    bench.queue_random_batches(12, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);
    check_status();

    // a ring reset in service keeps the configuration, as after a regular start
    ring_reset_pulse(5);
    check_all_registers();
    bench.queue_random_batches(6, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);
    check_status();
  endtask

  // Power cycles in which the controller lowers iso_en late: 40 ring cycles after pwr_good,
  // once the sequencer has released the power-on reset, and 400 ring cycles after it, far
  // behind the time the clamps would open after a regular power-up. Commands are offered
  // while the domain is off and while iso_en is still high.
  task automatic test_isolate();
    hpe_config cfg;
    bit [63:0] stored[$];
    int id;
    int late[2];
    late = '{40, 400};
    cfg = bench.random_config(14'h03ff, 32);
    start_up(cfg);
    bench.fill_table(cfg, 1500, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 90;
    id = 0;
    bench.queue_random_batches(10, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);
    check_status();
    for (int round = 0; round < 2; round++) begin
      power_down();
      ring_cycles(10);
      write_register(REG_POWER, round == 0 ? 64'(POWER_RESET) : 64'd48);
      bench.queue_random_batches(3, 60, stored, 30, 5, 0, id);
      wait_banks_empty(5000);
      @(posedge ring_clk);
      #0.3;
      power_good_rise(late[round]);
      bench.queue_random_batches(10, 60, stored, 30, 5, 0, id);
      wait_quiet(30000);
      check_status();
    end
  endtask

  // core_rst_n low for exactly the given number of cycles, from just after a rising edge, so
  // that that many edges sample it; returns are held from the assertion to a while after the
  // release. Outputs must be low from the third edge after the assertion until the reload.
  task automatic core_reset_exact(int low_cycles, int high_cycles, int pulses);
    bench.return_hold = 1'b1;
    @(posedge core_clk);
    #0.1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (pulse > 0) begin
        core_cycles(high_cycles);
      end
      core_rst_n = 1'b0;
      core_cycles(low_cycles);
      core_rst_n = 1'b1;
    end
    for (int i = 1; i <= 12; i++) begin
      core_cycles(1);
      if (cmd_ready !== 1'b0 || res_valid !== 1'b0 || req_valid !== '0) begin
        bench.fail($sformatf("output not low %0d cycles after a core reset of %0d cycles: cmd_ready %b res_valid %b req_valid %b",
                             i, low_cycles, cmd_ready, res_valid, req_valid));
      end
    end
    bench.return_hold = 1'b0;
  endtask

  // ring_rst_n low for exactly the given number of ring cycles, high as long between pulses,
  // then an access in the first ring cycle in which the stop takes flits
  task automatic ring_reset_exact(int low_cycles, int pulses, bit write, bit [7:0] address,
                                  bit [63:0] data, output hpe_ring_txn txn);
    ring_reset_assert();
    for (int pulse = 1; pulse < pulses; pulse++) begin
      ring_cycles(low_cycles);
      ring_rst_n = 1'b1;
      bench.ring_release_cycle = bench.ring_cycle;
      bench.model_ring_reset(pwr_good);
      ring_cycles(low_cycles);
      ring_rst_n = 1'b0;
    end
    ring_cycles(low_cycles - 1);
    ring_reset_release(1'b1, write, address, data, txn);
  endtask

  // Each reset and pwr_good held at a level for exactly two cycles of the clock that samples
  // it, in mid-traffic where it can be.
  task automatic test_resethold();
    hpe_config cfg;
    hpe_config next_cfg;
    bit [63:0] stored[$];
    bit [63:0] keys[$];
    hpe_ring_txn txn;
    hpe_ring_txn lost;
    bit error;
    bit [63:0] value;
    int id;
    cfg = bench.random_config(14'h03ff, 32);
    next_cfg = cfg.copy();
    next_cfg.randomize_columns();
    start_up(cfg);
    bench.fill_table(cfg, 1500, stored);
    bench.add_keys(next_cfg, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 90;
    id = 0;

    // core_rst_n low for two cycles in mid-traffic, with new columns written but not
    // committed, which the reload must take
    for (int j = 0; j < 16; j++) begin
      write_register(REG_HASH_COL + 8'(j), next_cfg.hash_col[j]);
    end
    write_register(REG_SCRATCH, 64'h0000_0002_0000_0002);
    bench.queue_random_batches(30, 60, stored, 30, 5, 0, id);
    core_cycles(400);
    if (bench.source.size() == 0 || bench.banks_empty()) begin
      bench.fail("bench: traffic ended before the core reset");
    end
    core_reset_exact(2, 0, 1);
    bench.source_clear();
    keys.delete();
    for (int i = 0; i < 40; i++) begin
      keys.push_back(bench.pick_key(stored, 80));
    end
    bench.queue_batch(keys, 1'b1, 8'(id), 0, 0);
    id++;
    bench.watch_first_ready = 1'b1;
    bench.first_ready_cycle = -1;
    wait_cmd_ready(5000, "a core reset of two cycles");
    core_cycles(1);
    wait_quiet(20000);
    check_status();

    // two such resets two cycles apart in mid-traffic: each release advances the epoch
    bench.queue_random_batches(30, 60, stored, 30, 5, 0, id);
    core_cycles(400);
    core_reset_exact(2, 2, 2);
    bench.source_clear();
    wait_cmd_ready(5000, "two core resets of two cycles");
    bench.queue_random_batches(6, 60, stored, 30, 5, 0, id);
    wait_quiet(20000);
    check_status();

    // ring_rst_n low for two ring cycles in mid-traffic and mid-packet
    bench.queue_random_batches(20, 60, stored, 30, 5, 0, id);
    core_cycles(300);
    lost = bench.ring_queue_access(1'b0, REG_SCRATCH, '0);
    ring_cycles(4);
    ring_reset_exact(2, 1, 1'b0, REG_TABLE, '0, txn);
    ring_wait(txn);
    if (!lost.aborted) begin
      bench.fail("bench: the access cut by the ring reset was not marked lost");
    end
    bench.check_first_ring_access(txn);
    bench.check_read(txn, bench.reg_cfg.table_word(), "first access after a ring reset of two cycles");
    check_all_registers();
    reg_access(1'b0, REG_STATUS_DATA, '0, error, value);
    if (!error) begin
      bench.fail("STATUS_DATA read without error after a ring reset of two cycles");
    end
    expect_register(REG_SEQ, SEQ_RUNNING, "sequencer after a ring reset of two cycles");
    wait_quiet(30000);
    check_status();

    // two ring resets two ring cycles apart
    bench.queue_random_batches(10, 60, stored, 30, 5, 0, id);
    write_register(REG_SCRATCH, rand64());
    ring_reset_exact(2, 2, 1'b1, REG_SCRATCH, 64'h0000_0002_0000_0002, txn);
    ring_wait(txn);
    bench.check_first_ring_access(txn);
    bench.write_done(txn);
    check_all_registers();
    wait_quiet(30000);
    check_status();

    // pwr_good low for two ring cycles while the engine is idle: the sequencer must see the
    // power cycle, hold the power-on reset for POWER ring cycles and reload
    @(posedge core_clk);
    #0.05;
    iso_en = 1'b1;
    #0.1;
    if (!outputs_clamped()) begin
      bench.fail("switched-domain outputs not clamped at once when iso_en rose");
    end
    bench.power_removed();
    ring_cycles(3);
    #0.2;
    pwr_good = 1'b0;
    repeat (2) @(posedge ring_clk);
    #0.3;
    power_good_rise(0);
    expect_register(REG_SEQ, SEQ_RUNNING, "sequencer after pwr_good was low for two cycles");
    bench.queue_random_batches(10, 60, stored, 30, 5, 0, id);
    wait_quiet(30000);
    check_status();
  endtask

  // a random point of the next cycle, within the given share of it and 50 ps or more from
  // its edges
  task automatic ring_phase(real share);
    @(posedge ring_clk);
    #(0.05 + (ring_period_ns * share - 0.1) * real'(rand_range(0, 1000)) / 1000.0);
  endtask

  task automatic core_phase(real share);
    @(posedge core_clk);
    #(0.05 + (core_period_ns * share - 0.1) * real'(rand_range(0, 1000)) / 1000.0);
  endtask

  // A power cycle with iso_en and pwr_good moved at random phases. With fetch set, counter 7
  // is asked for first and iso_en rises the given number of ring cycles after the write, so
  // that the fetch is under way at that edge.
  task automatic phased_power_cycle(int iso_delay, bit fetch);
    hpe_ring_txn txn;
    bit error;
    bit [63:0] value;
    if (fetch) begin
      txn = bench.ring_queue_access(1'b1, REG_STATUS_SEL, 64'd7);
      ring_wait(txn);
      bench.write_done(txn);
      ring_cycles(iso_delay);
    end
    ring_phase(1.0);
    iso_en = 1'b1;
    #0.1;
    if (!outputs_clamped()) begin
      bench.fail("switched-domain outputs not clamped at once when iso_en rose");
    end
    bench.power_removed();
    cmd_valid = 1'b0;
    ring_cycles(rand_range(3, 6));
    ring_phase(1.0);
    pwr_good = 1'b0;
    ring_cycles(rand_range(3, 20));

    bench.load_engine_config();
    ring_phase(1.0);
    pwr_good = 1'b1;
    ring_cycles(rand_range(3, 24));
    ring_phase(1.0);
    iso_en = 1'b0;
    wait_cmd_ready(20000, "a power-up at random phases");
    if (fetch) begin
      error = 1'b1;
      for (int tries = 0; tries < 64 && error; tries++) begin
        reg_access(1'b0, REG_STATUS_DATA, '0, error, value);
      end
      if (error || value != bench.expected_status(7)) begin
        bench.fail($sformatf("counter 7 fetched across a power cycle: %016h error %0b, expected %016h",
                             value, error, bench.expected_status(7)));
      end
    end
  endtask

  // Core resets, ring resets and power cycles with the asynchronous inputs moved at random
  // phases. The resets move in the first half of a cycle only, because the bench samples
  // them at the falling edge.
  task automatic test_phases();
    hpe_config cfg;
    bit [63:0] stored[$];
    bit fetch;
    int id;
    cfg = bench.random_config(14'h03ff, 32);
    start_up(cfg);
    bench.fill_table(cfg, 1500, stored);
    bench.set_banks(2, 30, 1'b0, 90, 0, 1, 64);
    bench.res_mode = RES_RANDOM;
    bench.res_ready_percent = 90;
    fetch = $test$plusargs("fetch_at_iso");
    id = 0;
    for (int round = 0; round < 8; round++) begin
      // core reset in mid-traffic
      bench.queue_random_batches(4, 60, stored, 30, 5, 0, id);
      core_cycles(rand_range(100, 400));
      core_phase(0.5);
      core_rst_n = 1'b0;
      core_cycles(rand_range(6, 20));
      bench.source_clear();
      bench.return_hold = 1'b1;
      core_cycles(3);
      core_phase(0.5);
      core_rst_n = 1'b1;
      core_cycles(12);
      bench.return_hold = 1'b0;
      wait_cmd_ready(5000, "a core reset at a random phase");

      // ring reset while batches run
      bench.queue_random_batches(3, 60, stored, 30, 5, 0, id);
      ring_phase(0.5);
      ring_rst_n = 1'b0;
      ring_cycles(rand_range(3, 8));
      ring_phase(0.5);
      ring_rst_n = 1'b1;
      bench.model_ring_reset(pwr_good);
      ring_cycles(4);
      check_register(REG_TABLE);
      wait_quiet(30000);
      check_status();

      // With a POWER of 2, iso_en mostly falls after the internal clamps have opened.
      write_register(REG_POWER, round % 2 == 0 ? 64'd16 : 64'd2);
      phased_power_cycle(round % 4, fetch);
      bench.queue_random_batches(3, 60, stored, 30, 5, 0, id);
      wait_quiet(30000);
    end
    check_all_registers();
    check_status();
  endtask

  // run selection

  initial begin
    string name;
    longint unsigned seed;
    real period;
    bench = new();
    drive_core_inputs();
    ring_in = '0;
    if ($value$plusargs("test=%s", name)) begin
      bench.test_name = name;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed * 64'd1000003 + 64'(bench.test_name.len()) * 64'd7919 +
             64'(bench.test_name.getc(0)) + 64'(bench.test_name.getc(1)) * 64'd31);
    period = 0.7407;
    void'($value$plusargs("period_ns=%f", period));
    $display("run %s, seed %0d, core clock %0.4f ns, ring clock %0.1f ns", bench.test_name, seed,
             period, ring_period_ns);
    case (bench.test_name)
      "workload": test_workload();
      "random": test_random();
      "chain": test_chain();
      "mix": test_mix();
      "stalls": test_stalls();
      "resfull": test_resfull();
      "corereset": test_corereset();
      "ringreset": test_ringreset();
      "power": test_power();
      "bist": test_bist();
      "bistfault": test_bistfault();
      "bistreset": test_bistreset();
      "ring": test_ring();
      "commit": test_commit();
      "coldstart": test_coldstart();
      "isolate": test_isolate();
      "resethold": test_resethold();
      "phases": test_phases();
      default: bench.fail($sformatf("unknown run %s", bench.test_name));
    endcase
    bench.note($sformatf("run ended after %0d core cycles", bench.cycle));
    bench.finish_run();
  end

endmodule
