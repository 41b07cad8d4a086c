module hpe_sync_check #(
  parameter string NAME = "",
  parameter int    SALT = 1
) (
  input  logic clk,
  input  logic d,
  input  logic meta,
  input  logic q,
  input  int   skew,
  input  logic slow,
  output logic deposit,
  output logic deposit_value
);

  int        edges = 0;
  logic      armed = 1'b0;
  int        shift = 0;
  int        errors = 0;
  int        changes[3] = '{0, 0, 0};
  realtime   edge_time = 0.0;
  realtime   period = 0.0;
  real       phase_low = 1.0;
  real       phase_high = 0.0;
  bit [31:0] state;

  initial begin
    longint unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = 32'(seed * 64'd2654435761) ^ 32'(SALT * 40503) | 32'd1;
    deposit = 1'b0;
    deposit_value = 1'b0;
  end

  function automatic int draw(int count);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % 32'(count));
  endfunction

  function automatic void fail(string label, string text);
    errors++;
    $error("async check %s (%s): %0.3f ns: %s", label, NAME, $realtime, text);
  endfunction

  always @(posedge clk) begin
    if (edges > 0) begin
      period = $realtime - edge_time;
    end
    edge_time = $realtime;
    edges++;
    armed = edges > 6;
  end

  // First stage. Each change of the input is caught one edge early (a hold violation), on
  // time, or one edge late (a setup violation), as drawn for skew 1 (early or on time) and
  // skew 2 (any). The first stage is overwritten just after the edge, so that the second
  // stage has already taken the value from before it.
  always @(d) begin
    if (armed) begin
      if (period > 0.0) begin
        if (($realtime - edge_time) / period < phase_low) phase_low = ($realtime - edge_time) / period;
        if (($realtime - edge_time) / period > phase_high) phase_high = ($realtime - edge_time) / period;
      end
      case (skew)
        0: shift = 0;
        1: shift = -draw(2);
        default: shift = draw(3) - 1;
      endcase
      if (slow) begin
        shift = 0;
      end
      changes[shift + 1]++;
      if (shift < 0) begin
        #0.001;
        deposit_value = d;
        deposit = 1'b1;
        #0.01;
        deposit = 1'b0;
      end else if (shift > 0 || slow) begin
        repeat (slow ? 2 : 1) begin
          @(posedge clk);
          deposit_value = meta;
          #0.001;
          deposit = 1'b1;
          #0.1;
          deposit = 1'b0;
        end
      end
    end else begin
      shift = 0;
    end
  end

  // the driver holds each level for three edges, as the interface asks
  held: assert property (@(posedge clk) disable iff (!armed) $changed(d) |=> $stable(d) [*2])
    else fail("held", "input level held for less than three edges");

  // two edges from the input to the output, one less or one more after an early or late catch
  follows_early: assert property (@(posedge clk) disable iff (!armed)
      $changed(d) && shift < 0 |=> $changed(q) && q == $past(d))
    else fail("follows", "output not changed one edge after an input change caught early");

  follows_on_time: assert property (@(posedge clk) disable iff (!armed)
      $changed(d) && shift == 0 |=> $stable(q) ##1 ($changed(q) && q == $past(d, 2)))
    else fail("follows", "output not changed two edges after an input change");

  follows_late: assert property (@(posedge clk) disable iff (!armed)
      $changed(d) && shift > 0 |=> $stable(q) [*2] ##1 ($changed(q) && q == $past(d, 3)))
    else fail("follows", "output not changed three edges after an input change caught late");

  // the output changes only to the input's level, and only within three edges of its change,
  // so once for each change of the input
  only_after_input: assert property (@(posedge clk) disable iff (!armed)
      $changed(q) |-> q == $past(d) && $past(d) != $past(d, 4))
    else fail("only_after_input", "output changed with no input change in the three edges before");

  // and only at a rising edge of its clock
  always @(q) begin
    if (armed) begin
      on_edge: assert ($realtime == edge_time)
        else fail("on_edge", $sformatf("output changed %0.3f ns after the rising edge", $realtime - edge_time));
    end
  end

  function automatic int total();
    return changes[0] + changes[1] + changes[2];
  endfunction

  function automatic void report();
    if (total() > 0) begin
      $display("async checks: %s, %0d change%s (early %0d, on time %0d, late %0d) at %0.2f to %0.2f of the cycle, %0d errors",
               NAME, total(), total() == 1 ? "" : "s", changes[0], changes[1], changes[2], phase_low, phase_high, errors);
    end else begin
      $display("async checks: %s, no change after the first edges, %0d errors", NAME, errors);
    end
  endfunction

endmodule

module hpe_async_checks (
  input logic core_clk,
  input logic ring_clk
);

  localparam logic [21:0] BIST_ABORTED = 22'h20_0000;

  string skew_name;
  string break_name;
  int    skew;
  int    errors = 0;
  int    ring_edges = 0;
  logic  ring_armed = 1'b0;

  function automatic void fail(string label, string text);
    errors++;
    $error("async check %s: %0.3f ns: %s", label, $realtime, text);
  endfunction

  initial begin
    if (!$value$plusargs("async_skew=%s", skew_name)) begin
      skew_name = "none";
    end
    if (!$value$plusargs("async_break=%s", break_name)) begin
      break_name = "";
    end
    case (skew_name)
      "none": skew = 0;
      "early": skew = 1;
      "both": skew = 2;
      default: begin
        skew = 0;
        fail("setup", $sformatf("unknown skew %s", skew_name));
      end
    endcase
    $display("async checks: first stages skewed: %s%s", skew_name,
             break_name != "" ? $sformatf(", broken: %s", break_name) : "");
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_armed = ring_edges > 6;
  end

  // synchronizers of the asynchronous inputs

  logic iso_deposit;
  logic iso_value;
  logic power_deposit;
  logic power_value;
  logic ring_deposit;
  logic ring_value;
  logic core_deposit;
  logic core_value;

  hpe_sync_check #(.NAME("iso_en"), .SALT(1)) iso_check (
    .clk          (ring_clk),
    .d            (hpe_tb.dut.iso_en),
    .meta         (hpe_tb.dut.u_ao.u_iso_sync.meta),
    .q            (hpe_tb.dut.u_ao.iso_sync),
    .skew         (skew),
    .slow         (1'b0),
    .deposit      (iso_deposit),
    .deposit_value(iso_value)
  );

  hpe_sync_check #(.NAME("pwr_good"), .SALT(2)) power_check (
    .clk          (ring_clk),
    .d            (hpe_tb.dut.pwr_good),
    .meta         (hpe_tb.dut.u_ao.u_power_good_sync.meta),
    .q            (hpe_tb.dut.u_ao.power_good_sync),
    .skew         (skew),
    .slow         (break_name == "slow"),
    .deposit      (power_deposit),
    .deposit_value(power_value)
  );

  hpe_sync_check #(.NAME("ring_rst_n"), .SALT(3)) ring_reset_check (
    .clk          (ring_clk),
    .d            (hpe_tb.dut.ring_rst_n),
    .meta         (hpe_tb.dut.u_ao.u_ring_reset_sync.meta),
    .q            (hpe_tb.dut.u_ao.ring_reset_n),
    .skew         (skew),
    .slow         (1'b0),
    .deposit      (ring_deposit),
    .deposit_value(ring_value)
  );

  hpe_sync_check #(.NAME("core_rst_n"), .SALT(4)) core_reset_check (
    .clk          (core_clk),
    .d            (hpe_tb.dut.core_rst_n),
    .meta         (hpe_tb.dut.u_core_reset_sync.meta),
    .q            (hpe_tb.dut.core_reset_n),
    .skew         (skew),
    .slow         (1'b0),
    .deposit      (core_deposit),
    .deposit_value(core_value)
  );

  always @(posedge iso_deposit) force hpe_tb.dut.u_ao.u_iso_sync.meta = iso_value;
  always @(negedge iso_deposit) release hpe_tb.dut.u_ao.u_iso_sync.meta;

  always @(posedge power_deposit) force hpe_tb.dut.u_ao.u_power_good_sync.meta = power_value;
  always @(negedge power_deposit) release hpe_tb.dut.u_ao.u_power_good_sync.meta;

  always @(posedge ring_deposit) force hpe_tb.dut.u_ao.u_ring_reset_sync.meta = ring_value;
  always @(negedge ring_deposit) release hpe_tb.dut.u_ao.u_ring_reset_sync.meta;

  always @(posedge core_deposit) force hpe_tb.dut.u_core_reset_sync.meta = core_value;
  always @(negedge core_deposit) release hpe_tb.dut.u_core_reset_sync.meta;

  // handshake synchronizer behind the internal clamps

  logic [5:0] handshake_before = '0;
  logic [5:0] handshake_changed;
  logic [5:0] handshake_early;
  logic [5:0] handshake_late;
  logic [5:0] handshake_held;
  logic [5:0] handshake_value;
  logic       handshake_deposit = 1'b0;
  realtime    iso_time = -1.0;
  realtime    handshake_time;
  int         handshake_changes[3] = '{0, 0, 0};
  bit [31:0]  handshake_state = 32'h2545_f491;

  function automatic int handshake_draw(int count);
    handshake_state ^= handshake_state << 13;
    handshake_state ^= handshake_state >> 17;
    handshake_state ^= handshake_state << 5;
    return int'(handshake_state % 32'(count));
  endfunction

  always @(hpe_tb.dut.iso_en) begin
    iso_time = $realtime;
  end

  // A clamp that closes or opens with iso_en changes the handshake inputs at that moment,
  // and each bit of the first stage may catch it early or late on its own.
  always @(hpe_tb.dut.u_ao.handshake_clamped) begin
    handshake_changed = hpe_tb.dut.u_ao.handshake_clamped ^ handshake_before;
    handshake_before = hpe_tb.dut.u_ao.handshake_clamped;
    handshake_time = $realtime;
    #0.0005;
    if (ring_armed && skew != 0 && iso_time == handshake_time) begin
      handshake_early = '0;
      handshake_late = '0;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (handshake_changed[bit_index]) begin
          case (skew == 1 ? -handshake_draw(2) : handshake_draw(3) - 1)
            -1: handshake_early[bit_index] = 1'b1;
            1: handshake_late[bit_index] = 1'b1;
            default: ;
          endcase
          handshake_changes[handshake_early[bit_index] ? 0 : handshake_late[bit_index] ? 2 : 1]++;
        end
      end
      if (handshake_early != '0) begin
        handshake_value = (hpe_tb.dut.u_ao.u_handshake_sync.meta & ~handshake_early) |
                          (hpe_tb.dut.u_ao.handshake_clamped & handshake_early);
        handshake_deposit = 1'b1;
        #0.01;
        handshake_deposit = 1'b0;
      end
      if (handshake_late != '0) begin
        @(posedge ring_clk);
        handshake_held = hpe_tb.dut.u_ao.u_handshake_sync.meta;
        #0.001;
        handshake_value = (hpe_tb.dut.u_ao.u_handshake_sync.meta & ~handshake_late) |
                          (handshake_held & handshake_late);
        handshake_deposit = 1'b1;
        #0.1;
        handshake_deposit = 1'b0;
      end
    end
  end

  always @(posedge handshake_deposit) force hpe_tb.dut.u_ao.u_handshake_sync.meta = handshake_value;
  always @(negedge handshake_deposit) release hpe_tb.dut.u_ao.u_handshake_sync.meta;

  // isolated for three edges, every handshake reads 0 on the ring side
  isolated_handshakes: assert property (@(posedge ring_clk) disable iff (!ring_armed)
      hpe_tb.dut.iso_en && $past(hpe_tb.dut.iso_en) && $past(hpe_tb.dut.iso_en, 2) &&
      $past(hpe_tb.dut.iso_en, 3) |-> hpe_tb.dut.u_ao.handshake_sync == '0)
    else fail("isolated_handshakes", $sformatf("handshake synchronizer %b with iso_en high for three edges",
                                               $sampled(hpe_tb.dut.u_ao.handshake_sync)));

  // always-on registers behind the internal clamps

  // Enables of the registers that take a clamped input: the status word and BIST result on
  // their acknowledge, the configuration word at its request (the column picked by the
  // clamped word index), and the ring response if its column mux ever took that index.
  logic [3:0] takes;
  logic [3:0] takes_now = '0;
  logic [3:0] takes_before = '0;
  int         take_edges = 0;
  int         iso_edges = 0;

  assign takes[0] = hpe_tb.dut.u_ao.status_req && hpe_tb.dut.u_ao.status_ack_seen;
  assign takes[1] = hpe_tb.dut.u_ao.bist_req && hpe_tb.dut.u_ao.bist_ack_seen;
  assign takes[2] = int'(hpe_tb.dut.u_ao.word_state) == 0 && hpe_tb.dut.u_ao.word_req_seen &&
                    hpe_tb.dut.u_ao.word_armed && !hpe_tb.dut.u_ao.write_pending &&
                    !hpe_tb.dut.u_ao.address_flit;
  assign takes[3] = hpe_tb.dut.u_ao.address_flit &&
                    hpe_tb.dut.u_ao.column_select != hpe_tb.dut.u_ao.flit_byte[3:0];

  function automatic string take_names(logic [3:0] bits);
    string names;
    names = "";
    if (bits[0]) names = {names, " status_value"};
    if (bits[1]) names = {names, " bist_value"};
    if (bits[2]) names = {names, " cfg_word_data"};
    if (bits[3]) names = {names, " response"};
    return names;
  endfunction

  always @(posedge ring_clk) begin
    takes_before = takes_now;
    takes_now = takes;
    if (ring_armed && takes != '0) begin
      take_edges++;
    end
  end

  always @(hpe_tb.dut.iso_en) begin
    if (ring_armed) begin
      iso_edges++;
    end
  end

  // Neither the configuration word nor the response is enabled within one ring cycle either
  // side of an iso_en edge. A status fetch or BIST can be under way at any edge of the
  // asynchronous iso_en, so their captures there are allowed, and held below to never being
  // read as fresh.
  capture_after_iso: assert property (@(posedge ring_clk) disable iff (!ring_armed)
      takes[3:2] != '0 |-> $stable(hpe_tb.dut.iso_en))
    else fail("capture_near_iso", $sformatf("%s enabled at the first ring edge after an iso_en edge",
                                            take_names(takes_now & 4'b1100)));

  capture_before_iso: assert property (@(posedge ring_clk) disable iff (!ring_armed)
      takes[3:2] != '0 |=> $stable(hpe_tb.dut.iso_en))
    else fail("capture_near_iso", $sformatf("%s enabled at the last ring edge before an iso_en edge",
                                            take_names(takes_before & 4'b1100)));

  // A status word or BIST result taken within one ring cycle of an iso_en edge may be the
  // clamp's 0, so that fetch must be repeated, or its result reported as aborted, rather than
  // read as fresh.
  logic    iso_last = 1'b1;
  logic    iso_moved = 1'b0;
  logic    iso_moved_before = 1'b0;
  logic    status_suspect = 1'b0;
  logic    bist_suspect = 1'b0;
  logic    status_fresh_before = 1'b0;
  logic    bist_fresh_before = 1'b0;

  always @(posedge ring_clk) begin
    iso_moved_before = iso_moved;
    iso_moved = hpe_tb.dut.iso_en != iso_last;
    iso_last = hpe_tb.dut.iso_en;
    if (takes_before[0]) begin
      status_suspect = iso_moved_before || iso_moved;
    end
    if (takes_before[1]) begin
      bist_suspect = iso_moved_before || iso_moved;
    end
    if (ring_armed) begin
      trusted_status: assert (!(hpe_tb.dut.u_ao.status_fresh && !status_fresh_before && status_suspect))
        else fail("trusted_near_iso", $sformatf("STATUS_DATA made fresh with %016h, taken within a ring cycle of an iso_en edge",
                                                hpe_tb.dut.u_ao.status_value));
      trusted_bist: assert (!(hpe_tb.dut.u_ao.bist_fresh && !bist_fresh_before && bist_suspect &&
                              hpe_tb.dut.u_ao.bist_value != BIST_ABORTED))
        else fail("trusted_near_iso", $sformatf("BIST_RESULT made fresh with %06h, taken within a ring cycle of an iso_en edge",
                                                hpe_tb.dut.u_ao.bist_value));
    end
    status_fresh_before = hpe_tb.dut.u_ao.status_fresh;
    bist_fresh_before = hpe_tb.dut.u_ao.bist_fresh;
  end

  // broken variants, each of which one check must catch

  initial begin
    #1;
    case (break_name)
      "": ;
      "slow": ;
      "glitch": begin
        wait (ring_armed && hpe_tb.dut.u_ao.power_good_sync && !hpe_tb.dut.u_ao.iso_sync);
        repeat (20) @(posedge ring_clk);
        force hpe_tb.dut.u_ao.iso_sync = 1'b1;
        @(posedge ring_clk);
        release hpe_tb.dut.u_ao.iso_sync;
      end
      "between_edges": begin
        wait (hpe_tb.dut.core_reset_n === 1'b1);
        repeat (50) @(posedge core_clk);
        #0.2;
        force hpe_tb.dut.core_reset_n = 1'b0;
        #0.1;
        release hpe_tb.dut.core_reset_n;
      end
      "held": begin
        wait (ring_armed && hpe_tb.dut.u_ao.ring_reset_n === 1'b1);
        repeat (20) @(posedge ring_clk);
        #1.0;
        force hpe_tb.dut.ring_rst_n = 1'b0;
        @(posedge ring_clk);
        #1.0;
        release hpe_tb.dut.ring_rst_n;
      end
      "capture": begin
        wait (ring_armed);
        @(posedge ring_clk iff takes[2]);
        #1.0;
        force hpe_tb.dut.iso_en = 1'b1;
        repeat (4) @(posedge ring_clk);
        #1.0;
        release hpe_tb.dut.iso_en;
      end
      "isolated": begin
        wait (ring_armed);
        @(posedge ring_clk iff hpe_tb.dut.iso_en);
        force hpe_tb.dut.u_ao.handshake_sync = 6'h20;
        @(posedge ring_clk);
        release hpe_tb.dut.u_ao.handshake_sync;
      end
      "trusted": begin
        force hpe_tb.dut.u_ao.status_unsafe = 1'b0;
      end
      default: fail("setup", $sformatf("unknown broken variant %s", break_name));
    endcase
  end

  final begin
    int sync_errors;
    iso_check.report();
    power_check.report();
    ring_reset_check.report();
    core_reset_check.report();
    $display("async checks: handshake synchronizer bits changed by a clamp: early %0d, on time %0d, late %0d",
             handshake_changes[0], handshake_changes[1], handshake_changes[2]);
    $display("async checks: iso_en edges %0d, ring edges with a register enabled to take a clamped input %0d",
             iso_edges, take_edges);
    sync_errors = iso_check.errors + power_check.errors + ring_reset_check.errors + core_reset_check.errors;
    if (iso_check.total() == 0 || power_check.total() == 0 || ring_reset_check.total() == 0 ||
        core_reset_check.total() == 0 || take_edges == 0) begin
      fail("coverage", "an input never changed or no clamped input was ever taken, so a check did not run");
    end
    if (errors + sync_errors == 0) begin
      $display("ASYNC CHECKS PASS");
    end else begin
      $display("ASYNC CHECKS FAIL (%0d errors)", errors + sync_errors);
    end
  end

endmodule

bind hpe_tb hpe_async_checks async_checks (
  .core_clk(core_clk),
  .ring_clk(ring_clk)
);
