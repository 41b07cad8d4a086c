module hpe_status
  import hpe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // events
  input  logic [LANES-1:0]        done_valid,
  input  logic [LANES-1:0]        done_limit,
  input  logic [LANES-1:0]        rec_valid,
  input  logic [LANES-1:0]        stale_pulse,
  input  logic                    line_pulse,
  input  logic                    bend_pulse,
  input  logic                    beat_pulse,
  input  logic                    engine_idle,
  input  logic [2:0]              open_batches,

  // fetch handshake with the ring
  input  logic                    status_req,
  input  logic [STATUS_SEL_W-1:0] status_sel,
  output logic                    status_ack,
  output logic [63:0]             status_data
);

  localparam int COUNTERS = 7;
  localparam int STEP_W = $clog2(LANES + 1);

  function automatic logic [STEP_W-1:0] count_ones(input logic [LANES-1:0] bits);
    count_ones = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count_ones = count_ones + STEP_W'(bits[lane]);
    end
  endfunction

  // event registers
  logic [LANES-1:0] done_q;
  logic [LANES-1:0] limit_q;
  logic [LANES-1:0] record_q;
  logic [LANES-1:0] stale_q;
  logic             line_q;
  logic             bend_q;
  logic             beat_q;
  logic             idle_q;
  logic [2:0]       open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      limit_q <= '0;
      record_q <= '0;
      stale_q <= '0;
      line_q <= 1'b0;
      bend_q <= 1'b0;
      beat_q <= 1'b0;
      idle_q <= 1'b0;
      open_q <= '0;
    end else begin
      done_q <= done_valid;
      limit_q <= done_valid & done_limit;
      record_q <= rec_valid;
      stale_q <= stale_pulse;
      line_q <= line_pulse;
      bend_q <= bend_pulse;
      beat_q <= beat_pulse;
      idle_q <= engine_idle;
      open_q <= open_batches;
    end
  end

  // events a cycle for each counter
  logic [COUNTERS-1:0][STEP_W-1:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step[0] <= count_ones(done_q);
      step[1] <= count_ones(record_q);
      step[2] <= STEP_W'(line_q);
      step[3] <= STEP_W'(bend_q);
      step[4] <= count_ones(stale_q);
      step[5] <= count_ones(limit_q);
      step[6] <= STEP_W'(beat_q);
    end
  end

  // the carry out of the low half is added to the high half a cycle later,
  // so that no 64-bit carry chain has to fit one core cycle
  logic [COUNTERS-1:0][31:0] count_low;
  logic [COUNTERS-1:0][31:0] count_high;
  logic [COUNTERS-1:0]       count_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      count_carry <= '0;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        {count_carry[counter], count_low[counter]} <= {1'b0, count_low[counter]} + 33'(step[counter]);
        count_high[counter] <= count_high[counter] + 32'(count_carry[counter]);
      end
    end
  end

  // fetch handshake
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_SELECT,
    FETCH_ADJUST,
    FETCH_ANSWER
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         request_seen;
  logic         armed;
  logic         fetch_carry;

  hpe_sync u_request_sync (
    .clk(clk),
    .d  (status_req),
    .q  (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      armed <= 1'b0;
      fetch_carry <= 1'b0;
      status_ack <= 1'b0;
      status_data <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (!request_seen) begin
            armed <= 1'b1;
          end else if (armed) begin
            fetch_state <= FETCH_SELECT;
          end else begin
            status_ack <= 1'b1;
            fetch_state <= FETCH_ANSWER;
          end
        end
        FETCH_SELECT: begin
          if (status_sel == 3'd7) begin
            status_data <= {52'd0, 1'b0, open_q, 7'd0, idle_q};
            fetch_carry <= 1'b0;
          end else begin
            status_data <= {count_high[status_sel], count_low[status_sel]};
            fetch_carry <= count_carry[status_sel];
          end
          fetch_state <= FETCH_ADJUST;
        end
        FETCH_ADJUST: begin
          status_data[63:32] <= status_data[63:32] + 32'(fetch_carry);
          status_ack <= 1'b1;
          fetch_state <= FETCH_ANSWER;
        end
        default: begin
          if (!request_seen) begin
            status_ack <= 1'b0;
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

endmodule
