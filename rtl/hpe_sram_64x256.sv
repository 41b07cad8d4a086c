module hpe_sram_64x256
  import hpe_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [5:0]        addr,
  input  logic [255:0]      wdata,
  output logic [255:0]      rdata,
  input  logic [BIST_W-1:0] bist_ctl,
  output logic              bist_fail
);

  logic [BIST_W-1:0] bist_q;
  logic              bist_hit;
  logic              bist_read_q;
  logic              bist_expect_q;
  logic              bist_check_q;
  logic [15:0]        bist_mismatch_q;
  logic              macro_ce;
  logic              macro_we;
  logic [5:0]        macro_addr;
  logic [255:0]      macro_wdata;

  // bist port; addresses past the depth are skipped
  always_ff @(posedge clk) begin
    bist_q <= bist_ctl;
  end

  assign bist_hit = bist_q[BIST_ADDR_LSB + 6 +: 2] == 2'b00;

  always_comb begin
    if (bist_q[BIST_EN]) begin
      macro_ce = (bist_q[BIST_WE] | bist_q[BIST_RE]) & bist_hit;
      macro_we = bist_q[BIST_WE];
      macro_addr = bist_q[BIST_ADDR_LSB +: 6];
      macro_wdata = {256{bist_q[BIST_DATA]}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (rdata)
  );

  // read compare, in 16-bit slices registered ahead of the sticky flag, so that
  // the macro output sees one short compare and no wide reduction
  always_ff @(posedge clk) begin
    bist_read_q <= bist_q[BIST_EN] & bist_q[BIST_RE] & bist_hit;
    bist_expect_q <= bist_q[BIST_EXPECT];
    bist_check_q <= bist_read_q;
    for (int slice = 0; slice < 16; slice++) begin
      bist_mismatch_q[slice] <= rdata[16 * slice +: 16] != {16{bist_expect_q}};
    end
    if (bist_q[BIST_CLEAR]) begin
      bist_fail <= 1'b0;
    end else if (bist_check_q && (|bist_mismatch_q)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
