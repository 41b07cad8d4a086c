module hpe_bist_timer
  import hpe_pkg::*;
#(
  parameter real CORE_PERIOD_NS = 0.7407,
  parameter real RING_PERIOD_NS = 4.0
) (
  input logic core_clk,
  input logic ring_clk,
  input logic cmd_ready
);

  // expected counts, -1 where not given
  int busy_expected;
  int march_expected;
  int running_expected;

  int runs;
  int answered;
  int errors;

  // core side, sampled at the falling edge after each rising edge
  logic              busy;
  logic              request_seen;
  logic              ack;
  logic [BIST_W-1:0] control;
  logic              request_before;
  logic              ack_before;
  logic              counting;
  int                busy_cycles;
  int                march_cycles;
  int                reads;
  int                writes;
  int                since_request;
  int                march_since_request;
  int                ready_low;
  logic              march_in_low;
  logic              march_answered;

  // ring side
  logic running;
  logic running_before;
  int   running_cycles;

  function automatic void fail(string text);
    errors++;
    $error("bist timer: %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_count(string what, int count, int expected);
    if (expected >= 0 && count != expected) begin
      fail($sformatf("%s %0d, expected %0d", what, count, expected));
    end
  endfunction

  initial begin
    if (!$value$plusargs("bist_busy_cycles=%d", busy_expected)) begin
      busy_expected = -1;
    end
    if (!$value$plusargs("bist_march_cycles=%d", march_expected)) begin
      march_expected = -1;
    end
    if (!$value$plusargs("bist_running_cycles=%d", running_expected)) begin
      running_expected = -1;
    end
    runs = 0;
    answered = 0;
    errors = 0;
    request_before = 1'b0;
    ack_before = 1'b0;
    counting = 1'b0;
    since_request = 0;
    march_since_request = 0;
    ready_low = 0;
    march_in_low = 1'b0;
    march_answered = 1'b0;
    running_before = 1'b0;
    running_cycles = 0;
  end

  always @(negedge core_clk) begin
    busy = hpe_tb.dut.u_mbist.bist_busy;
    request_seen = hpe_tb.dut.u_mbist.request_seen;
    ack = hpe_tb.dut.u_mbist.bist_ack;
    control = hpe_tb.dut.u_mbist.bist_ctl;

    // from the synchronized start request to its acknowledge
    if (request_seen && !request_before) begin
      since_request = 0;
      march_since_request = 0;
    end else begin
      since_request++;
    end
    march_since_request += control[BIST_EN];
    if (ack && !ack_before) begin
      if (march_since_request > 0) begin
        answered++;
        march_answered = 1'b1;
        $display("bist timer: march acknowledged %0d core cycles after the synchronized start", since_request);
      end else begin
        $display("bist timer: start acknowledged without a march %0d core cycles after it was synchronized", since_request);
      end
    end
    request_before = request_seen;
    ack_before = ack;

    // busy span and march operations
    if (busy && !counting) begin
      counting = 1'b1;
      busy_cycles = 0;
      march_cycles = 0;
      reads = 0;
      writes = 0;
    end
    if (counting) begin
      busy_cycles += busy;
      march_cycles += control[BIST_EN];
      reads += control[BIST_EN] & control[BIST_RE];
      writes += control[BIST_EN] & control[BIST_WE];
      if (!busy && !control[BIST_EN]) begin
        counting = 1'b0;
        if (march_cycles > 0) begin
          runs++;
          march_in_low = !cmd_ready;
          $display("bist timer: march %0d: busy %0d core cycles (%0.1f ns), %0d march cycles with %0d reads and %0d writes",
                   runs, busy_cycles, busy_cycles * CORE_PERIOD_NS, march_cycles, reads, writes);
          expect_count("busy core cycles", busy_cycles, busy_expected);
          expect_count("march cycles", march_cycles, march_expected);
        end else begin
          $display("bist timer: start refused after %0d busy core cycles", busy_cycles);
        end
      end
    end

    // cmd_ready at the port, low through each march
    if (!cmd_ready) begin
      ready_low++;
    end else begin
      if (march_in_low) begin
        $display("bist timer: march %0d: cmd_ready low for %0d core cycles", runs, ready_low);
        expect_count("cmd_ready low cycles", ready_low, busy_expected);
      end
      march_in_low = 1'b0;
      ready_low = 0;
    end
  end

  // BIST_CTRL reads as running from the write until the result is fresh
  always @(negedge ring_clk) begin
    running = hpe_tb.dut.u_ao.bist_running;
    if (running && !running_before) begin
      running_cycles = 0;
      march_answered = 1'b0;
    end
    running_cycles += running;
    if (!running && running_before) begin
      if (march_answered) begin
        $display("bist timer: BIST_CTRL running for %0d ring cycles (%0.1f ns) around a march", running_cycles,
                 running_cycles * RING_PERIOD_NS);
        expect_count("BIST_CTRL running ring cycles", running_cycles, running_expected);
      end else begin
        $display("bist timer: BIST_CTRL running for %0d ring cycles without an answered march", running_cycles);
      end
      march_answered = 1'b0;
    end
    running_before = running;
  end

  final begin
    if (runs == 0 || answered == 0) begin
      fail($sformatf("%0d marches and %0d answered, at least one of each wanted", runs, answered));
    end
    if (errors == 0) begin
      $display("BIST TIMER PASS: %0d marches, %0d answered", runs, answered);
    end else begin
      $display("BIST TIMER FAIL (%0d errors)", errors);
    end
  end

endmodule

bind hpe_tb hpe_bist_timer bist_timer (
  .core_clk (core_clk),
  .ring_clk (ring_clk),
  .cmd_ready(cmd_ready)
);
