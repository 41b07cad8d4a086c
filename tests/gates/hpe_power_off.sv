module hpe_power_off (
  input logic iso_en,
  input logic pwr_good
);

  hpe_switched_cells cells ();

  int errors;
  int intervals;
  int min_intervals;
  int known;

  function automatic void fail(string text);
    errors++;
    $error("domain off: %0.3f ns: %s", $realtime, text);
  endfunction

  // The switched rail is off while pwr_good is low. The power controller removes it only
  // with iso_en high and restores it before it lowers iso_en, so iso_en must be high at both
  // ends. Every switched output that leaves the domain is unknown while the rail is off, and
  // the flops, clock gate latches and memories take in unknown values, so the domain comes
  // back with no flop output known.
  initial begin
    errors = 0;
    intervals = 0;
    min_intervals = 1;
    void'($value$plusargs("min_intervals=%d", min_intervals));
    forever begin
      wait (pwr_good === 1'b0);
      if (iso_en !== 1'b1) begin
        fail("switched rail removed with iso_en low");
      end
      cells.force_outputs();
      cells.lose_state();
      intervals++;

      wait (pwr_good === 1'b1);
      if (iso_en !== 1'b1) begin
        fail("switched rail restored with iso_en low");
      end
      known = cells.known_state();
      if (known != 0) begin
        fail($sformatf("%0d of %0d switched flop outputs known when the rail returns", known,
                       cells.FLOP_OUTPUTS));
      end
      cells.release_outputs();
      cells.lose_state();
    end
  end

  final begin
    $display("domain off: %0d intervals, %0d pins forced unknown, %0d state cells and %0d memories lost each time",
             intervals, cells.FORCED_PINS, cells.STATE_CELLS, cells.MEMORY_ARRAYS);
    if (intervals < min_intervals) begin
      fail($sformatf("%0d power-off intervals, fewer than %0d", intervals, min_intervals));
    end
    if (errors == 0) begin
      $display("DOMAIN OFF PASS");
    end else begin
      $display("DOMAIN OFF FAIL (%0d errors)", errors);
    end
  end

endmodule

bind hpe_tb hpe_power_off power_off (
  .iso_en  (iso_en),
  .pwr_good(pwr_good)
);
