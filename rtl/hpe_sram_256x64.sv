module hpe_sram_256x64
  import hpe_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [63:0]       wdata,
  output logic [63:0]       rdata,
  input  logic [BIST_W-1:0] bist_ctl,
  output logic              bist_fail
);

  logic [BIST_W-1:0] bist_q;
  logic              bist_read_q;
  logic              bist_expect_q;
  logic              bist_check_q;
  logic [3:0]        bist_mismatch_q;
  logic              macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [63:0]       macro_wdata;

  // bist port
  always_ff @(posedge clk) begin
    bist_q <= bist_ctl;
  end

  always_comb begin
    if (bist_q[BIST_EN]) begin
      macro_ce = bist_q[BIST_WE] | bist_q[BIST_RE];
      macro_we = bist_q[BIST_WE];
      macro_addr = bist_q[BIST_ADDR_LSB +: 8];
      macro_wdata = {64{bist_q[BIST_DATA]}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  fakeram_256x64 u_macro (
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
    bist_read_q <= bist_q[BIST_EN] & bist_q[BIST_RE];
    bist_expect_q <= bist_q[BIST_EXPECT];
    bist_check_q <= bist_read_q;
    for (int slice = 0; slice < 4; slice++) begin
      bist_mismatch_q[slice] <= rdata[16 * slice +: 16] != {16{bist_expect_q}};
    end
    if (bist_q[BIST_CLEAR]) begin
      bist_fail <= 1'b0;
    end else if (bist_check_q && (|bist_mismatch_q)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
