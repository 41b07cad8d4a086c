module hpe_rf_64x64
  import hpe_pkg::*;
(
  input  logic              clk,
  input  logic              re,
  input  logic [5:0]        raddr,
  output logic [63:0]       rdata,
  input  logic              we,
  input  logic [5:0]        waddr,
  input  logic [63:0]       wdata,
  input  logic [BIST_W-1:0] bist_ctl,
  output logic              bist_fail
);

  logic [BIST_W-1:0] bist_q;
  logic              bist_hit;
  logic              bist_read_q;
  logic              bist_expect_q;
  logic              bist_check_q;
  logic [3:0]        bist_mismatch_q;
  logic              macro_re;
  logic [5:0]        macro_raddr;
  logic              macro_we;
  logic [5:0]        macro_waddr;
  logic [63:0]       macro_wdata;

  // bist port; addresses past the depth are skipped
  always_ff @(posedge clk) begin
    bist_q <= bist_ctl;
  end

  assign bist_hit = bist_q[BIST_ADDR_LSB + 6 +: 2] == 2'b00;

  always_comb begin
    if (bist_q[BIST_EN]) begin
      macro_re = bist_q[BIST_RE] & bist_hit;
      macro_raddr = bist_q[BIST_ADDR_LSB +: 6];
      macro_we = bist_q[BIST_WE] & bist_hit;
      macro_waddr = bist_q[BIST_ADDR_LSB +: 6];
      macro_wdata = {64{bist_q[BIST_DATA]}};
    end else begin
      macro_re = re;
      macro_raddr = raddr;
      macro_we = we;
      macro_waddr = waddr;
      macro_wdata = wdata;
    end
  end

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (macro_re),
    .raddr_in (macro_raddr),
    .rdata_out(rdata),
    .wclk     (clk),
    .wen_in   (macro_we),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in ({64{1'b1}})
  );

  // read compare, in 16-bit slices registered ahead of the sticky flag, so that
  // the macro output sees one short compare and no wide reduction
  always_ff @(posedge clk) begin
    bist_read_q <= bist_q[BIST_EN] & bist_q[BIST_RE] & bist_hit;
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
