// A status fetch asked for while the domain is off, in the power run's second power cycle,
// which has no ring reset to clear it: the request waits across the power-up, and until then
// the acknowledge reaches the always-on domain only through its clamp.
module hpe_off_status (
  input logic ring_clk,
  input logic pwr_good
);

  import hpe_bench_pkg::*;
  import hpe_ring_pkg::*;

  int          power_downs;
  bit          done;
  hpe_ring_txn txn;

  initial begin
    power_downs = 0;
    done = 1'b0;
    forever begin
      @(negedge pwr_good);
      power_downs++;
      if (power_downs == 2) begin
        txn = hpe_tb.bench.ring_queue_access(1'b1, REG_STATUS_SEL, 64'd6);
        while (!txn.finished()) begin
          @(posedge ring_clk);
        end
        hpe_tb.bench.write_done(txn);
        txn = hpe_tb.bench.ring_queue_access(1'b0, REG_STATUS_DATA, '0);
        while (!txn.finished()) begin
          @(posedge ring_clk);
        end
        if (txn.aborted || !txn.error) begin
          hpe_tb.bench.fail("status read with the domain off answered without error");
        end
        done = 1'b1;
      end
    end
  end

  final begin
    if (done) begin
      $display("STATUS WHILE OFF DONE");
    end else begin
      $error("status access while off: %0d power-downs, no second one", power_downs);
    end
  end

endmodule

bind hpe_tb hpe_off_status off_status (
  .ring_clk(ring_clk),
  .pwr_good(pwr_good)
);
