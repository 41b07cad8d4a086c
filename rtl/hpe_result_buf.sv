module hpe_result_buf
  import hpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // lines from the packer, line b goes to pair b
  input  logic [1:0]              line_valid,
  input  logic [1:0][LINE_W-1:0]  line_data,
  output logic [7:0]              free_lines,

  // result pins
  output logic                    res_valid,
  output logic [LINE_W-1:0]       res_data,
  input  logic                    res_ready,
  output logic                    line_pulse,

  // memory bist
  input  logic [BIST_W-1:0]       bist_ctl,
  output logic [3:0]              bist_fail
);

  localparam int ADDR_W = $clog2(RESULT_LINES / 2);
  localparam int HALF_W = LINE_W / 2;

  logic                       send;
  logic                       send_pair_q;
  logic [LINE_W-1:0]          send_data;
  logic [1:0]                 pair_ready;
  logic [1:0][LINE_W-1:0]     pair_head;
  logic                       spare_valid_q;
  logic [LINE_W-1:0]          spare_q;
  logic                       take_q;

  // lines leave the pairs in turn, even lines from pair 0
  assign send = !spare_valid_q && pair_ready[send_pair_q];
  assign send_data = pair_head[send_pair_q];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [ADDR_W:0]           write_count_q;
    logic [ADDR_W:0]           read_count_q;
    logic                      read_pending_q;
    logic [1:0]                held_q;
    logic                      head_q;
    logic                      tail_q;
    logic                      pop;
    logic                      read;
    logic                      macro_ce;
    logic [ADDR_W-1:0]         macro_addr;
    logic [LINE_W-1:0]         read_data;
    logic [1:0][LINE_W-1:0]    entry_data;

    assign pop = send && (send_pair_q == 1'(pair));

    // A read is started only when its line will find an entry free even if
    // nothing leaves in the next cycle, because a macro output cannot wait.
    // The write of the cycle has priority.
    assign read = !line_valid[pair] && (write_count_q != read_count_q) && (3'(held_q) + 3'(read_pending_q) <= 3'd1 + 3'(pop));

    assign macro_ce = line_valid[pair] || read;
    assign macro_addr = line_valid[pair] ? write_count_q[ADDR_W-1:0] : read_count_q[ADDR_W-1:0];

    hpe_sram_64x256 u_low (
      .clk      (clk),
      .ce       (macro_ce),
      .we       (line_valid[pair]),
      .addr     (macro_addr),
      .wdata    (line_data[pair][HALF_W-1:0]),
      .rdata    (read_data[HALF_W-1:0]),
      .bist_ctl (bist_ctl),
      .bist_fail(bist_fail[2 * pair])
    );

    hpe_sram_64x256 u_high (
      .clk      (clk),
      .ce       (macro_ce),
      .we       (line_valid[pair]),
      .addr     (macro_addr),
      .wdata    (line_data[pair][LINE_W-1:HALF_W]),
      .rdata    (read_data[LINE_W-1:HALF_W]),
      .bist_ctl (bist_ctl),
      .bist_fail(bist_fail[2 * pair + 1])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_count_q <= '0;
        read_count_q <= '0;
        read_pending_q <= 1'b0;
        held_q <= '0;
        head_q <= 1'b0;
        tail_q <= 1'b0;
      end else begin
        if (line_valid[pair]) begin
          write_count_q <= write_count_q + 1'b1;
        end
        if (read) begin
          read_count_q <= read_count_q + 1'b1;
        end
        read_pending_q <= read;
        held_q <= held_q + 2'(read_pending_q) - 2'(pop);
        if (read_pending_q) begin
          tail_q <= !tail_q;
        end
        if (pop) begin
          head_q <= !head_q;
        end
      end
    end

    // memory output registers, two a pair
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic               entry_clk;
      logic [LINE_W-1:0]  data_q;

      hpe_clock_gate u_gate (
        .clk      (clk),
        .enable   (read_pending_q && (tail_q == 1'(entry))),
        .test_mode(test_mode),
        .gclk     (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= read_data;
      end

      assign entry_data[entry] = data_q;
    end

    assign pair_ready[pair] = held_q != 2'd0;
    assign pair_head[pair] = entry_data[head_q];
  end

  // skid buffer at the pins
  logic spare_clk;

  hpe_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (send),
    .test_mode(test_mode),
    .gclk     (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= send_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      spare_valid_q <= 1'b0;
      send_pair_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      take_q <= res_valid && res_ready;
      if (send) begin
        send_pair_q <= !send_pair_q;
      end
      if (!res_valid || res_ready) begin
        res_valid <= spare_valid_q || send;
        spare_valid_q <= 1'b0;
      end else if (send) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!res_valid || res_ready) begin
      res_data <= spare_valid_q ? spare_q : send_data;
    end
  end

  assign line_pulse = take_q;

  // free lines, counting every line up to the pins as used
  // The sums are formed ahead of the write bits, which come late from the packer.
  logic [7:0] free_more;
  logic [7:0] free_less;
  logic [7:0] free_less_two;

  assign free_more = free_lines + 8'd1;
  assign free_less = free_lines - 8'd1;
  assign free_less_two = free_lines - 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_lines <= 8'(RESULT_LINES);
    end else begin
      case ({take_q, line_valid})
        3'b100: free_lines <= free_more;
        3'b000, 3'b101, 3'b110: free_lines <= free_lines;
        3'b001, 3'b010, 3'b111: free_lines <= free_less;
        default: free_lines <= free_less_two;
      endcase
    end
  end

endmodule
