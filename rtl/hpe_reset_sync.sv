module hpe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;

  // both edges are synchronized, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta <= arst_n;
    rst_n <= meta;
  end

endmodule
