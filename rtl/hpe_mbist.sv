module hpe_mbist
  import hpe_pkg::*;
#(
  parameter int MACRO_COUNT = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   engine_idle,

  // start handshake with the ring
  input  logic                   bist_req,
  output logic                   bist_ack,
  output logic [21:0]            bist_result,
  output logic                   bist_busy,

  // memory wrappers
  output logic [BIST_W-1:0]      bist_ctl,
  input  logic [MACRO_COUNT-1:0] bist_fail
);

  // beats accepted before cmd_ready falls must reach engine_idle before it
  // is sampled, so the start waits this many cycles with bist_busy high
  localparam int CLAIM_CYCLES = 8;

  // wrapper entry register, macro read, compare and the fail register here
  localparam int DRAIN_CYCLES = 8;

  localparam int RESULT_DONE = 20;
  localparam int RESULT_ABORT = 21;

  // march C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int ELEMENTS = 6;
  localparam logic [ELEMENTS-1:0] ELEMENT_DOWN = 6'b011000;
  localparam logic [ELEMENTS-1:0] ELEMENT_READ = 6'b111110;
  localparam logic [ELEMENTS-1:0] ELEMENT_WRITE = 6'b011111;
  localparam logic [ELEMENTS-1:0] ELEMENT_EXPECT = 6'b010100;
  localparam logic [ELEMENTS-1:0] ELEMENT_DATA = 6'b001010;

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_CLAIM,
    TEST_CLEAR,
    TEST_MARCH,
    TEST_DRAIN,
    TEST_ANSWER
  } bist_state_t;

  bist_state_t            bist_state;
  logic                   request_seen;
  logic                   armed;
  logic                   dropped;
  logic [3:0]             wait_count;
  logic [2:0]             element;
  logic [7:0]             address;
  logic                   write_phase;
  logic                   element_down;
  logic                   element_read;
  logic                   element_write;
  logic                   last_address;
  logic                   last_op;
  logic [MACRO_COUNT-1:0] fail_q;

  hpe_sync u_request_sync (
    .clk(clk),
    .d  (bist_req),
    .q  (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else begin
      fail_q <= bist_fail;
    end
  end

  assign element_down = ELEMENT_DOWN[element];
  assign element_read = ELEMENT_READ[element];
  assign element_write = ELEMENT_WRITE[element];
  assign last_address = element_down ? address == 8'd0 : address == 8'd255;
  assign last_op = write_phase || !(element_read && element_write);

  // march sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state <= TEST_IDLE;
      armed <= 1'b0;
      dropped <= 1'b0;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      bist_busy <= 1'b0;
      bist_ack <= 1'b0;
      bist_result <= '0;
      bist_ctl <= '0;
    end else begin
      bist_ctl <= '0;
      if (bist_state != TEST_IDLE && bist_state != TEST_ANSWER && !request_seen) begin
        dropped <= 1'b1;
      end
      case (bist_state)
        TEST_IDLE: begin
          dropped <= 1'b0;
          wait_count <= '0;
          if (!request_seen) begin
            armed <= 1'b1;
          end else if (armed) begin
            bist_busy <= 1'b1;
            bist_state <= TEST_CLAIM;
          end else begin
            bist_result <= 22'(1) << RESULT_ABORT;
            bist_ack <= 1'b1;
            bist_state <= TEST_ANSWER;
          end
        end
        TEST_CLAIM: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(CLAIM_CYCLES - 1)) begin
            if (engine_idle) begin
              element <= '0;
              address <= '0;
              write_phase <= 1'b0;
              bist_state <= TEST_CLEAR;
            end else begin
              bist_busy <= 1'b0;
              if (dropped || !request_seen) begin
                bist_state <= TEST_IDLE;
              end else begin
                bist_result <= 22'(1) << RESULT_ABORT;
                bist_ack <= 1'b1;
                bist_state <= TEST_ANSWER;
              end
            end
          end
        end
        TEST_CLEAR: begin
          bist_ctl[BIST_CLEAR] <= 1'b1;
          bist_state <= TEST_MARCH;
        end
        TEST_MARCH: begin
          bist_ctl[BIST_EN] <= 1'b1;
          bist_ctl[BIST_ADDR_LSB +: BIST_ADDR_W] <= address;
          bist_ctl[BIST_DATA] <= ELEMENT_DATA[element];
          bist_ctl[BIST_EXPECT] <= ELEMENT_EXPECT[element];
          if (element_read && !write_phase) begin
            bist_ctl[BIST_RE] <= 1'b1;
          end else begin
            bist_ctl[BIST_WE] <= 1'b1;
          end
          if (!last_op) begin
            write_phase <= 1'b1;
          end else if (!last_address) begin
            write_phase <= 1'b0;
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'(ELEMENTS - 1)) begin
            write_phase <= 1'b0;
            element <= element + 3'd1;
            address <= ELEMENT_DOWN[element + 3'd1] ? 8'd255 : 8'd0;
          end else begin
            wait_count <= '0;
            bist_state <= TEST_DRAIN;
          end
        end
        TEST_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
            bist_busy <= 1'b0;
            if (dropped || !request_seen) begin
              bist_state <= TEST_IDLE;
            end else begin
              bist_result <= 22'(fail_q) | (22'(1) << RESULT_DONE);
              bist_ack <= 1'b1;
              bist_state <= TEST_ANSWER;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            bist_ack <= 1'b0;
            bist_state <= TEST_IDLE;
          end
        end
      endcase
    end
  end

endmodule
