module hpe_hash_lane
  import hpe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [HASH_W-1:0][63:0]   hash_columns,
  input  logic [INDEX_W-1:0]        table_mask,
  input  logic [INDEX_W-1:0]        table_base,

  input  logic                      key_valid,
  input  logic [63:0]               key,
  input  logic [POS_W-1:0]          key_position,
  input  logic [BSLOT_W-1:0]        key_batch,
  input  logic                      key_op,

  output logic                      hashed_valid,
  output logic [63:0]               hashed_key,
  output logic [1:0]                hashed_bank,
  output logic [INDEX_W-1:0]        hashed_index,
  output logic [POS_W-1:0]          hashed_position,
  output logic [BSLOT_W-1:0]        hashed_batch,
  output logic                      hashed_op,
  output logic                      busy
);

  logic [HASH_W-1:0]   hash_next;
  logic                mix_valid;
  logic [63:0]         mix_key;
  logic [HASH_W-1:0]   mix_hash;
  logic [POS_W-1:0]    mix_position;
  logic [BSLOT_W-1:0]  mix_batch;
  logic                mix_op;
  logic [1:0]          bank_next;
  logic [INDEX_W-1:0]  index_next;

  // h3 matrix
  always_comb begin
    for (int bit_index = 0; bit_index < HASH_W; bit_index++) begin
      hash_next[bit_index] = ^(key & hash_columns[bit_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid) begin
      mix_key <= key;
      mix_hash <= hash_next;
      mix_position <= key_position;
      mix_batch <= key_batch;
      mix_op <= key_op;
    end
  end

  // bank and bucket index
  assign bank_next = 2'(int'(mix_hash[15:14]) % LANES);
  assign index_next = table_base + (mix_hash[INDEX_W-1:0] & table_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hashed_valid <= 1'b0;
    end else begin
      hashed_valid <= mix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mix_valid) begin
      hashed_key <= mix_key;
      hashed_bank <= bank_next;
      hashed_index <= index_next;
      hashed_position <= mix_position;
      hashed_batch <= mix_batch;
      hashed_op <= mix_op;
    end
  end

  assign busy = mix_valid | hashed_valid;

endmodule
