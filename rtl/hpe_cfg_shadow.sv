module hpe_cfg_shadow
  import hpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  output logic                      cfg_load_active,
  output logic                      cfg_word_req,
  output logic [CFG_WORD_W-1:0]     cfg_word_index,
  input  logic                      cfg_word_ack,
  input  logic [63:0]               cfg_word_data,

  input  logic                      commit_req,
  output logic                      commit_ack,
  output logic                      commit_busy,
  input  logic                      keys_drained,

  output logic                      cfg_ready,
  output logic [HASH_W-1:0][63:0]   hash_columns,
  output logic [INDEX_W-1:0]        table_mask,
  output logic [INDEX_W-1:0]        table_base,
  output logic [DEPTH_W-1:0]        depth_limit
);

  localparam int TABLE_WORD = CFG_WORDS - 1;
  localparam int TABLE_MASK_LSB = 0;
  localparam int TABLE_BASE_LSB = 16;
  localparam int TABLE_LIMIT_LSB = 32;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    REQUEST,
    WAIT_ACK,
    CAPTURE,
    WAIT_RELEASE,
    ACKNOWLEDGE
  } state_t;

  state_t            state;
  logic              ack_seen;
  logic              commit_seen;
  logic              commit_armed;
  logic              commit_load;
  logic [1:0]        drain_wait;
  logic [5:0]        reset_hold;
  logic [HASH_W-1:0] column_load;
  logic              table_load;
  logic [HASH_W-1:0] column_clk;

  // ring-domain inputs
  hpe_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d  ({commit_req, cfg_word_ack}),
    .q  ({commit_seen, ack_seen})
  );

  // load sequence
  // a reset can cut a word handshake short, so the request is held low for 64 cycles (about
  // twelve ring cycles) until the ring side has seen it fall, and is raised only once the
  // acknowledge is seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REQUEST;
      cfg_load_active <= 1'b0;
      cfg_word_req <= 1'b0;
      cfg_word_index <= '0;
      commit_ack <= 1'b0;
      commit_busy <= 1'b0;
      commit_armed <= 1'b0;
      commit_load <= 1'b0;
      drain_wait <= '0;
      reset_hold <= '0;
      column_load <= '0;
      table_load <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (!commit_seen) begin
        commit_armed <= 1'b1;
      end
      column_load <= '0;
      table_load <= 1'b0;
      case (state)
        IDLE: begin
          if (commit_seen && commit_armed) begin
            state <= DRAIN;
            commit_busy <= 1'b1;
            drain_wait <= '0;
          end else if (commit_seen) begin
            state <= ACKNOWLEDGE;
            commit_ack <= 1'b1;
          end
        end
        // keys_drained lags cmd_ready by three cycles, so it is trusted only after that
        DRAIN: begin
          if (drain_wait != 2'd3) begin
            drain_wait <= drain_wait + 2'd1;
          end else if (keys_drained) begin
            state <= REQUEST;
            cfg_word_index <= '0;
            commit_load <= 1'b1;
          end
        end
        REQUEST: begin
          cfg_load_active <= 1'b1;
          if (reset_hold != '1) begin
            reset_hold <= reset_hold + 1'b1;
          end else if (!ack_seen) begin
            state <= WAIT_ACK;
            cfg_word_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_seen) begin
            state <= CAPTURE;
            if (cfg_word_index == CFG_WORD_W'(TABLE_WORD)) begin
              table_load <= 1'b1;
            end else begin
              column_load[cfg_word_index[3:0]] <= 1'b1;
            end
          end
        end
        CAPTURE: begin
          state <= WAIT_RELEASE;
          cfg_word_req <= 1'b0;
        end
        WAIT_RELEASE: begin
          if (!ack_seen) begin
            if (cfg_word_index == CFG_WORD_W'(TABLE_WORD)) begin
              cfg_load_active <= 1'b0;
              cfg_ready <= 1'b1;
              commit_load <= 1'b0;
              if (commit_load && commit_seen) begin
                state <= ACKNOWLEDGE;
                commit_ack <= 1'b1;
              end else begin
                state <= IDLE;
                commit_busy <= 1'b0;
              end
            end else begin
              state <= WAIT_ACK;
              cfg_word_req <= 1'b1;
              cfg_word_index <= cfg_word_index + 1'b1;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!commit_seen) begin
            state <= IDLE;
            commit_ack <= 1'b0;
            commit_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // shadow words, one clock gate per hash column
  for (genvar column = 0; column < HASH_W; column++) begin : g_column
    logic [63:0] word;

    hpe_clock_gate u_gate (
      .clk      (clk),
      .enable   (column_load[column]),
      .test_mode(test_mode),
      .gclk     (column_clk[column])
    );

    always_ff @(posedge column_clk[column]) begin
      word <= cfg_word_data;
    end

    assign hash_columns[column] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_mask <= INDEX_W'(14'h3fff);
      table_base <= '0;
      depth_limit <= DEPTH_W'(64);
    end else if (table_load) begin
      table_mask <= cfg_word_data[TABLE_MASK_LSB +: INDEX_W];
      table_base <= cfg_word_data[TABLE_BASE_LSB +: INDEX_W];
      depth_limit <= cfg_word_data[TABLE_LIMIT_LSB +: DEPTH_W];
    end
  end

endmodule
