module hpe_gate_monitor #(
  parameter int  BANKS = 4,
  parameter real CORE_PERIOD_NS = 0.7407,
  parameter real RING_PERIOD_NS = 4.0
) (
  input logic                    core_clk,
  input logic                    ring_clk,
  input logic                    ring_rst_n,
  input logic                    iso_en,
  input logic                    cmd_valid,
  input logic                    cmd_ready,
  input logic                    res_valid,
  input logic                    res_ready,
  input logic [511:0]            res_data,
  input logic [BANKS-1:0]        req_valid,
  input logic [BANKS-1:0]        req_ready,
  input logic [BANKS-1:0][13:0]  req_index,
  input logic [BANKS-1:0][7:0]   req_tag,
  input logic [8:0]              ring_out,
  input logic [17:0]             scan_out
);

  int errors;
  int min_idle;
  int min_lines;
  int min_isolated;

  // counts that show what the run went through
  longint core_samples;
  longint ring_samples;
  longint isolated_samples;
  longint idle_samples;
  longint beats;
  longint lines;
  longint requests;
  longint ring_flits;
  bit     ring_reset_done;
  bit     core_ready_seen;
  bit     started_unknown;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $error("gate monitor: %0.3f ns: %s", $realtime, text);
    end
  endfunction

  initial begin
    errors = 0;
    core_samples = 0;
    ring_samples = 0;
    isolated_samples = 0;
    idle_samples = 0;
    beats = 0;
    lines = 0;
    requests = 0;
    ring_flits = 0;
    ring_reset_done = 1'b0;
    core_ready_seen = 1'b0;
    started_unknown = 1'b0;
    min_idle = 0;
    min_lines = 1;
    min_isolated = 1;
    void'($value$plusargs("min_idle=%d", min_idle));
    void'($value$plusargs("min_lines=%d", min_lines));
    void'($value$plusargs("min_isolated=%d", min_isolated));

    // The ring stop has seen no clock edge yet, so its output register must still be
    // unknown; a run that starts from a known state proves nothing here.
    @(posedge core_clk);
    started_unknown = $isunknown(ring_out);
    if (!started_unknown) begin
      fail($sformatf("ring_out is %03h before any ring clock edge, the netlist did not start unknown",
                     ring_out));
    end
  end

  // both clocks at their periods, to within 1 fs
  function automatic void check_period(string name, realtime measured, real expected);
    if (measured < expected - 1.0e-6 || measured > expected + 1.0e-6) begin
      fail($sformatf("%s period %0.6f ns, expected %0.6f ns", name, measured, expected));
    end
  endfunction

  initial begin
    realtime first;
    repeat (2) @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    check_period("core_clk", $realtime - first, CORE_PERIOD_NS);
  end

  initial begin
    realtime first;
    repeat (2) @(posedge ring_clk);
    first = $realtime;
    @(posedge ring_clk);
    check_period("ring_clk", $realtime - first, RING_PERIOD_NS);
  end

  // Switched outputs, once a cycle in the middle of the core clock cycle. The bench holds
  // iso_en high from the start, so the control outputs are known from the first cycle on.
  // scan_out follows the last flop of each chain, which need not have a reset value, so it
  // is held only to its clamp.
  always @(negedge core_clk) begin
    core_samples++;
    if ($isunknown({cmd_ready, res_valid, req_valid})) begin
      fail($sformatf("control output unknown: cmd_ready %b res_valid %b req_valid %b", cmd_ready,
                     res_valid, req_valid));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (req_valid[b] === 1'b1 && $isunknown({req_index[b], req_tag[b]})) begin
        fail($sformatf("bank %0d request valid with index %h tag %h", b, req_index[b], req_tag[b]));
      end
    end
    if (res_valid === 1'b1 && $isunknown(res_data)) begin
      fail("result line valid with unknown bits");
    end

    if (iso_en === 1'b1) begin
      isolated_samples++;
      if (cmd_ready !== 1'b0 || res_valid !== 1'b0 || res_data !== '0 || req_valid !== '0 ||
          req_index !== '0 || req_tag !== '0 || scan_out[15:0] !== '0) begin
        fail($sformatf("switched output not clamped to 0 while iso_en is high: cmd_ready %b res_valid %b req_valid %b scan_out %b",
                       cmd_ready, res_valid, req_valid, scan_out[15:0]));
      end
    end

    // the handshakes as the pins see them
    if (cmd_ready === 1'b1) begin
      core_ready_seen = 1'b1;
      if (cmd_valid === 1'b1) begin
        beats++;
      end else if (beats == 0) begin
        idle_samples++;
      end
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      lines++;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (req_valid[b] === 1'b1 && req_ready[b] === 1'b1) begin
        requests++;
      end
    end
  end

  // ring output, from the first release of the ring reset on
  always @(posedge ring_rst_n) begin
    ring_reset_done = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_reset_done) begin
      ring_samples++;
      if ($isunknown(ring_out[8])) begin
        fail($sformatf("ring_out valid bit unknown: %b", ring_out));
      end else if (ring_out[8] && $isunknown(ring_out[7:0])) begin
        fail($sformatf("ring_out flit valid with unknown data: %b", ring_out));
      end
      if (ring_out[8] === 1'b1) begin
        ring_flits++;
      end
    end
  end

  // The run must have reached the states it is meant to check, or its silence means nothing.
  final begin
    $display("gate monitor: %0d core samples, %0d with iso_en high, %0d idle after reset, %0d beats, %0d result lines, %0d bank requests",
             core_samples, isolated_samples, idle_samples, beats, lines, requests);
    $display("gate monitor: %0d ring samples after reset, %0d valid flits", ring_samples, ring_flits);
    if (!core_ready_seen) begin
      fail("cmd_ready never rose");
    end
    if (idle_samples < min_idle) begin
      fail($sformatf("%0d idle cycles after reset, fewer than %0d", idle_samples, min_idle));
    end
    if (lines < min_lines || beats == 0 || requests == 0) begin
      fail($sformatf("%0d result lines, %0d beats and %0d bank requests seen, at least %0d lines wanted",
                     lines, beats, requests, min_lines));
    end
    if (isolated_samples < min_isolated) begin
      fail($sformatf("%0d cycles with iso_en high, fewer than %0d", isolated_samples, min_isolated));
    end
    if (ring_flits == 0) begin
      fail("no valid flit left the ring");
    end
    if (errors == 0 && started_unknown) begin
      $display("GATE CHECK PASS");
    end else begin
      $display("GATE CHECK FAIL (%0d errors)", errors);
    end
  end

endmodule

bind hpe_tb hpe_gate_monitor monitor (
  .core_clk  (core_clk),
  .ring_clk  (ring_clk),
  .ring_rst_n(ring_rst_n),
  .iso_en    (iso_en),
  .cmd_valid (cmd_valid),
  .cmd_ready (cmd_ready),
  .res_valid (res_valid),
  .res_ready (res_ready),
  .res_data  (res_data),
  .req_valid (req_valid),
  .req_ready (req_ready),
  .req_index (req_index),
  .req_tag   (req_tag),
  .ring_out  (ring_out),
  .scan_out  (scan_out)
);
