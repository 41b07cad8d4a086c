module hpe_packer
  import hpe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // records
  input  logic [LANES-1:0]               rec_valid,
  input  logic [LANES-1:0][BSLOT_W-1:0]  rec_batch,
  input  logic [LANES-1:0][REC_W-1:0]    rec_word,
  input  logic                           bend_valid,
  input  logic [REC_W-1:0]               bend_word,
  input  logic [OPEN_BATCHES-1:0][7:0]   batch_ids,

  // room rule
  input  logic [LANES-1:0]               issue_pulse,
  input  logic [LANES-1:0]               complete_pulse,
  input  logic [2:0]                     open_batches,
  input  logic [7:0]                     free_lines,
  output logic                           issue_permit,
  output logic                           batch_permit,

  // lines to the result buffer, buffer b always holds the lines of pair b
  output logic [1:0]                     line_valid,
  output logic [1:0][LINE_W-1:0]         line_data,

  output logic                           idle
);

  localparam int INPUTS = LANES + 1;
  localparam int COUNT_W = 3;
  localparam int WAIT_W = $clog2(SLOTS * LANES + 1);

  // The permits come from a snapshot taken three cycles before the lanes use
  // them. Demand rises only by lane issues and batch opens, at most
  // LANES + 8 records a cycle, so the margin holds four cycles of that and
  // the issues of the two cycles not yet in the outstanding count. A batch
  // gets one cycle more, so that the command unit may register its flag.
  localparam int PERMIT_MARGIN = 2 * LANES + 4 * (LANES + 8);
  localparam int BATCH_MARGIN = PERMIT_MARGIN + LANES + 8;

  // batch id, taken while the batch is still open
  logic [INPUTS-1:0][REC_W-1:0]    filled_word;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      filled_word[i] = rec_word[i];
      filled_word[i][REC_BATCH_LSB +: 8] = batch_ids[rec_batch[i]];
    end
    filled_word[LANES] = bend_word;
  end

  // compaction order, lane order then the batch-end record
  logic [INPUTS-1:0]               arriving;
  logic [INPUTS-1:0][COUNT_W-1:0]  rank;
  logic [INPUTS-1:0][INPUTS-1:0]   select;

  assign arriving = {bend_valid, rec_valid};

  always_comb begin
    logic [COUNT_W-1:0] count;
    count = '0;
    for (int i = 0; i < INPUTS; i++) begin
      rank[i] = count;
      count = count + COUNT_W'(arriving[i]);
    end
  end

  always_comb begin
    for (int j = 0; j < INPUTS; j++) begin
      for (int i = 0; i < INPUTS; i++) begin
        select[j][i] = (i >= j) && arriving[i] && (rank[i] == COUNT_W'(j));
      end
    end
  end

  // input registers
  logic [INPUTS-1:0][INPUTS-1:0]   in_select_q;
  logic [COUNT_W-1:0]              in_lanes_q;
  logic                            in_bend_q;
  logic [INPUTS-1:0][REC_W-1:0]    in_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_select_q <= '0;
      in_lanes_q <= '0;
      in_bend_q <= 1'b0;
    end else begin
      in_select_q <= select;
      in_lanes_q <= rank[LANES];
      in_bend_q <= bend_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word_q <= filled_word;
  end

  // compaction
  logic [INPUTS-1:0][REC_W-1:0]    packed_word;

  always_comb begin
    for (int j = 0; j < INPUTS; j++) begin
      packed_word[j] = '0;
      for (int i = j; i < INPUTS; i++) begin
        if (in_select_q[j][i]) begin
          packed_word[j] = packed_word[j] | in_word_q[i];
        end
      end
    end
  end

  logic [COUNT_W-1:0]              pack_count_q;
  logic [COUNT_W-1:0]              pack_lanes_q;
  logic [INPUTS-1:0]               pack_fill_q;
  logic                            pack_bend_q;
  logic [INPUTS-1:0][REC_W-1:0]    pack_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count_q <= '0;
      pack_lanes_q <= '0;
      pack_fill_q <= '0;
      pack_bend_q <= 1'b0;
    end else begin
      pack_count_q <= in_lanes_q + COUNT_W'(in_bend_q);
      pack_lanes_q <= in_lanes_q;
      for (int j = 0; j < INPUTS; j++) begin
        pack_fill_q[j] <= |in_select_q[j];
      end
      pack_bend_q <= in_bend_q;
    end
  end

  always_ff @(posedge clk) begin
    pack_word_q <= packed_word;
  end

  // line fill
  // The fill position is also kept one-hot, and the packed count as a
  // thermometer, so that the slot enables need no adder.
  logic                            fill_buffer_q;
  logic [COUNT_W-1:0]              fill_count_q;
  logic [7:0]                      fill_select_q;
  logic [1:0]                      emit_q;
  logic [COUNT_W-1:0]              fill_next;
  logic                            fill_full;
  logic                            fill_over;
  logic                            emit_fill;
  logic                            emit_spill;
  logic [7:0][REC_W-1:0]           rotated;
  logic [7:0]                      load_fill;
  logic [7:0]                      load_spill;

  always_comb begin
    fill_full = 1'b0;
    fill_over = 1'b0;
    for (int j = 0; j < INPUTS; j++) begin
      fill_full = fill_full || (fill_select_q[7 - j] && pack_fill_q[j]);
      if (j > 0) begin
        fill_over = fill_over || (fill_select_q[8 - j] && pack_fill_q[j]);
      end
    end
  end

  assign emit_fill = fill_full || pack_bend_q;
  assign emit_spill = fill_over && pack_bend_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      rotated[s] = '0;
      load_fill[s] = 1'b0;
      load_spill[s] = 1'b0;
      for (int j = 0; j < INPUTS; j++) begin
        if (fill_select_q[(s - j) & 7]) begin
          rotated[s] = rotated[s] | pack_word_q[j];
        end
        if (j <= s) begin
          load_fill[s] = load_fill[s] || (fill_select_q[s - j] && pack_fill_q[j]);
        end else begin
          load_spill[s] = load_spill[s] || (fill_select_q[s + 8 - j] && pack_fill_q[j]);
        end
      end
    end
  end

  assign fill_next = pack_bend_q ? '0 : fill_count_q + pack_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer_q <= 1'b0;
      fill_count_q <= '0;
      fill_select_q <= 8'd1;
      emit_q <= '0;
    end else begin
      fill_buffer_q <= fill_buffer_q ^ emit_fill ^ emit_spill;
      fill_count_q <= fill_next;
      fill_select_q <= 8'd1 << fill_next;
      emit_q <= fill_buffer_q ? {emit_fill, emit_spill} : {emit_spill, emit_fill};
    end
  end

  // line buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [7:0] load;

    assign load = (fill_buffer_q == 1'(buffer)) ? load_fill : load_spill;

    // A buffer that is being written out is cleared at the same edge, so
    // that a flushed line has empty records after its batch-end record.
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic              slot_clk;
      logic              slot_enable;
      logic [REC_W-1:0]  record_q;

      assign slot_enable = !rst_n || load[slot] || emit_q[buffer];

      hpe_clock_gate u_gate (
        .clk      (clk),
        .enable   (slot_enable),
        .test_mode(test_mode),
        .gclk     (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (!rst_n || !load[slot]) begin
          record_q <= '0;
        end else begin
          record_q <= rotated[slot];
        end
      end

      assign line_data[buffer][REC_W * slot +: REC_W] = record_q;
    end
  end

  assign line_valid = emit_q;

  // outstanding requests
  logic [LANES-1:0]                issue_q;
  logic [LANES-1:0]                complete_q;
  logic signed [COUNT_W:0]         change_q;
  logic [WAIT_W-1:0]               waiting_q;
  logic [COUNT_W-1:0]              issue_count;
  logic [COUNT_W-1:0]              complete_count;

  always_comb begin
    issue_count = '0;
    complete_count = '0;
    for (int i = 0; i < LANES; i++) begin
      issue_count = issue_count + COUNT_W'(issue_q[i]);
      complete_count = complete_count + COUNT_W'(complete_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= '0;
      complete_q <= '0;
      change_q <= '0;
      waiting_q <= '0;
    end else begin
      issue_q <= issue_pulse;
      complete_q <= complete_pulse;
      change_q <= $signed({1'b0, issue_count}) - $signed({1'b0, complete_count});
      waiting_q <= waiting_q + WAIT_W'(change_q);
    end
  end

  // room snapshot, in records
  // A batch-end record counts 8 until its line is flushed, to cover the
  // padding, and one on the input is charged with the open batches,
  // whichever edge the command unit drops its count at.
  logic [WAIT_W-4:0]               waiting_lines_q;
  logic [4:0]                      piped_q;
  logic [3:0]                      lines_q;
  logic [7:0]                      free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_lines_q <= '0;
      piped_q <= '0;
      lines_q <= '0;
      free_q <= '0;
    end else begin
      waiting_lines_q <= waiting_q[WAIT_W-1:3] + (WAIT_W-3)'(waiting_q[2:0] != 3'd0);
      piped_q <= 5'(fill_count_q) + 5'({in_bend_q, in_lanes_q}) + 5'({pack_bend_q, pack_lanes_q});
      lines_q <= 4'(emit_q[0]) + 4'(emit_q[1]) + 4'(open_batches) + 4'(bend_valid);
      free_q <= free_lines;
    end
  end

  // room in whole lines, each part rounded up
  logic [7:0]                      used_lines_q;
  logic [7:0]                      margin_lines_q;
  logic [7:0]                      batch_lines_q;
  logic [7:0]                      room_lines_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_lines_q <= '0;
      margin_lines_q <= '0;
      batch_lines_q <= '0;
      room_lines_q <= '0;
    end else begin
      used_lines_q <= 8'(waiting_lines_q) + 8'(lines_q);
      margin_lines_q <= 8'((10'(piped_q) + 10'(PERMIT_MARGIN + 7)) >> 3);
      batch_lines_q <= 8'((10'(piped_q) + 10'(BATCH_MARGIN + 7)) >> 3);
      room_lines_q <= free_q;
    end
  end

  // permits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_permit <= 1'b0;
      batch_permit <= 1'b0;
    end else begin
      issue_permit <= (9'(used_lines_q) + 9'(margin_lines_q) <= 9'(room_lines_q));
      batch_permit <= (9'(used_lines_q) + 9'(batch_lines_q) <= 9'(room_lines_q));
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|rec_valid) && !bend_valid && in_lanes_q == '0 && !in_bend_q && pack_count_q == '0 && fill_count_q == '0 && emit_q == '0 && free_lines == 8'(RESULT_LINES);
    end
  end

endmodule
