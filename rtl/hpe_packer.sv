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
  localparam int TOTAL_W = 4;
  localparam int WAIT_W = $clog2(SLOTS * LANES + 1);
  localparam int ROOM_W = 12;

  // The permit is worked out from a snapshot of the counts taken two cycles
  // before the cycle in which the lanes use it. Only lane issues and batch
  // opens can raise the demand, by at most LANES + 8 units a cycle, so the
  // snapshot is charged for the three cycles up to the one that the permit
  // allows. A batch is charged one cycle more, so that the command unit may
  // also register the flag once.
  localparam int PERMIT_SLACK = 3 * (LANES + 8);
  localparam int BATCH_SLACK = PERMIT_SLACK + LANES + 8;

  // batch id, taken while the batch is still open
  logic [INPUTS-1:0][REC_W-1:0]    filled_word;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      filled_word[i] = rec_word[i];
      filled_word[i][REC_BATCH_LSB +: 8] = batch_ids[rec_batch[i]];
    end
    filled_word[LANES] = bend_word;
  end

  // input registers
  logic [INPUTS-1:0]               in_valid_q;
  logic [INPUTS-1:0][REC_W-1:0]    in_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= {bend_valid, rec_valid};
    end
  end

  always_ff @(posedge clk) begin
    in_word_q <= filled_word;
  end

  // compaction, lane order then the batch-end record
  logic [INPUTS-1:0][COUNT_W-1:0]  rank;
  logic [COUNT_W-1:0]              packed_count;
  logic [INPUTS-1:0][REC_W-1:0]    packed_word;

  always_comb begin
    logic [COUNT_W-1:0] count;
    count = '0;
    for (int i = 0; i < INPUTS; i++) begin
      rank[i] = count;
      count = count + COUNT_W'(in_valid_q[i]);
    end
    packed_count = count;
  end

  always_comb begin
    for (int j = 0; j < INPUTS; j++) begin
      packed_word[j] = '0;
      for (int i = j; i < INPUTS; i++) begin
        if (in_valid_q[i] && rank[i] == COUNT_W'(j)) begin
          packed_word[j] = packed_word[j] | in_word_q[i];
        end
      end
    end
  end

  logic [COUNT_W-1:0]              pack_count_q;
  logic                            pack_bend_q;
  logic [INPUTS-1:0][REC_W-1:0]    pack_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count_q <= '0;
      pack_bend_q <= 1'b0;
    end else begin
      pack_count_q <= packed_count;
      pack_bend_q <= in_valid_q[LANES];
    end
  end

  always_ff @(posedge clk) begin
    pack_word_q <= packed_word;
  end

  // line fill
  logic                            fill_buffer_q;
  logic [COUNT_W-1:0]              fill_count_q;
  logic [1:0]                      emit_q;
  logic [TOTAL_W-1:0]              fill_total;
  logic                            emit_fill;
  logic                            emit_spill;
  logic [7:0][REC_W-1:0]           rotated;
  logic [7:0]                      load_fill;
  logic [7:0]                      load_spill;

  assign fill_total = TOTAL_W'(fill_count_q) + TOTAL_W'(pack_count_q);
  assign emit_fill = fill_total[3] || pack_bend_q;
  assign emit_spill = pack_bend_q && (fill_total > TOTAL_W'(8));

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      rotated[s] = '0;
      for (int j = 0; j < INPUTS; j++) begin
        if (fill_count_q == COUNT_W'(s - j)) begin
          rotated[s] = rotated[s] | pack_word_q[j];
        end
      end
      load_fill[s] = (COUNT_W'(s) >= fill_count_q) && (TOTAL_W'(s) < fill_total);
      load_spill[s] = TOTAL_W'(s + 8) < fill_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer_q <= 1'b0;
      fill_count_q <= '0;
      emit_q <= '0;
    end else begin
      fill_buffer_q <= fill_buffer_q ^ emit_fill ^ emit_spill;
      fill_count_q <= pack_bend_q ? '0 : fill_total[COUNT_W-1:0];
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
  logic [WAIT_W-1:0]               waiting_q;
  logic [COUNT_W-1:0]              issue_count;
  logic [COUNT_W-1:0]              complete_count;
  logic [COUNT_W-1:0]              lane_count;

  always_comb begin
    issue_count = '0;
    complete_count = '0;
    lane_count = '0;
    for (int i = 0; i < LANES; i++) begin
      issue_count = issue_count + COUNT_W'(issue_q[i]);
      complete_count = complete_count + COUNT_W'(complete_q[i]);
      lane_count = lane_count + COUNT_W'(in_valid_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= '0;
      complete_q <= '0;
      waiting_q <= '0;
    end else begin
      issue_q <= issue_pulse;
      complete_q <= complete_pulse;
      waiting_q <= waiting_q + WAIT_W'(issue_count) - WAIT_W'(complete_count);
    end
  end

  // room snapshot
  // Units are records. An issue seen in issue_q is not yet in waiting_q, and
  // a batch-end record counts 8 until its line is flushed, to cover the
  // padding. A batch-end record on the input is charged with the open
  // batches, whichever edge the command unit drops its count at.
  logic [5:0]                      held_sum;
  logic [3:0]                      line_sum;
  logic [5:0]                      held_q;
  logic [3:0]                      lines_q;
  logic [WAIT_W-1:0]               snap_waiting_q;
  logic [7:0]                      snap_free_q;

  assign held_sum = 6'(issue_count) + 6'(lane_count) + (in_valid_q[LANES] ? 6'd8 : 6'd0) + 6'(pack_count_q) + (pack_bend_q ? 6'd7 : 6'd0) + 6'(fill_count_q);
  assign line_sum = 4'(emit_q[0]) + 4'(emit_q[1]) + 4'(open_batches) + 4'(bend_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      lines_q <= '0;
      snap_waiting_q <= '0;
      snap_free_q <= '0;
    end else begin
      held_q <= held_sum;
      lines_q <= line_sum;
      snap_waiting_q <= waiting_q;
      snap_free_q <= free_lines;
    end
  end

  // permits
  logic [ROOM_W-1:0]               need;
  logic [ROOM_W-1:0]               room;

  assign need = ROOM_W'(snap_waiting_q) + ROOM_W'(held_q) + ROOM_W'({lines_q, 3'b000}) + ROOM_W'(PERMIT_SLACK);
  assign room = ROOM_W'({snap_free_q, 3'b000});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_permit <= 1'b0;
      batch_permit <= 1'b0;
    end else begin
      issue_permit <= (need <= room);
      batch_permit <= (need + ROOM_W'(BATCH_SLACK - PERMIT_SLACK) <= room);
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|rec_valid) && !bend_valid && !(|in_valid_q) && pack_count_q == '0 && fill_count_q == '0 && emit_q == '0 && free_lines == 8'(RESULT_LINES);
    end
  end

endmodule
