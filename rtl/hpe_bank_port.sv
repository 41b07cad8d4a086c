module hpe_bank_port
  import hpe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               por_n,

  input  logic               lane_req_valid,
  input  logic [INDEX_W-1:0] lane_req_index,
  input  logic [TAG_W-1:0]   lane_req_tag,
  output logic               lane_req_space,
  output logic               accept_valid,
  output logic [EPOCH_W-1:0] accept_epoch,

  output logic               req_valid,
  output logic [INDEX_W-1:0] req_index,
  output logic [TAG_W-1:0]   req_tag,
  input  logic               req_ready,

  input  logic               rsp_valid,
  input  logic [TAG_W-1:0]   rsp_tag,
  input  logic [LINE_W-1:0]  rsp_data,
  output logic               ret_valid,
  output logic [TAG_W-1:0]   ret_tag,
  output logic [LINE_W-1:0]  ret_data
);

  logic               spare_valid;
  logic [INDEX_W-1:0] spare_index;
  logic [TAG_W-1:0]   spare_tag;
  logic               lane_take;
  logic               output_free;

  // skid buffer: output register and one spare entry
  assign lane_req_space = ~spare_valid;
  assign lane_take = lane_req_valid & ~spare_valid;
  assign output_free = ~req_valid | req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      req_valid <= spare_valid | lane_take;
      spare_valid <= 1'b0;
    end else if (lane_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_index <= '0;
      req_tag <= '0;
    end else if (output_free && spare_valid) begin
      req_index <= spare_index;
      req_tag <= spare_tag;
    end else if (output_free && lane_req_valid) begin
      req_index <= lane_req_index;
      req_tag <= lane_req_tag;
    end
  end

  // the spare follows the lane while it is empty, so its load needs no ready
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_index <= lane_req_index;
      spare_tag <= lane_req_tag;
    end
  end

  // A request can still be taken at the first edge of a core reset, so the
  // report of a take runs on the power-on reset, as do the lane's counts.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      accept_valid <= 1'b0;
      accept_epoch <= '0;
    end else begin
      accept_valid <= req_valid & req_ready;
      accept_epoch <= req_tag[TAG_W-1 -: EPOCH_W];
    end
  end

  // return capture, kept running through a core reset
  always_ff @(posedge clk) begin
    if (!por_n) begin
      ret_valid <= 1'b0;
      ret_tag <= '0;
    end else begin
      ret_valid <= rsp_valid;
      ret_tag <= rsp_tag;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= rsp_data;
  end

endmodule
