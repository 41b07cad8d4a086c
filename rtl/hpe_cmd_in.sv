module hpe_cmd_in
  import hpe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             cmd_valid,
  input  logic [CMD_W-1:0]                 cmd_data,
  output logic                             cmd_ready,

  input  logic                             cfg_ready,
  input  logic                             commit_busy,
  input  logic                             bist_busy,

  output logic                             write_valid,
  output logic                             write_group,
  output logic                             write_first,
  output logic                             write_close,
  output logic [BSLOT_W-1:0]               write_batch,
  output logic                             write_op,
  output logic [KEYCOUNT_W-1:0]            write_count,
  output logic [3:0]                       write_enable,
  output logic [3:0][7:0]                  write_address,
  output logic [3:0][63:0]                 write_key,
  output logic                             load_quiet,
  input  logic [1:0]                       group_release,

  input  logic [LANES-1:0]                 done_valid,
  input  logic [LANES-1:0][BSLOT_W-1:0]    done_batch,
  input  logic [LANES-1:0]                 done_limit,

  output logic                             bend_valid,
  output logic [REC_W-1:0]                 bend_word,
  output logic [OPEN_BATCHES-1:0][7:0]     batch_ids,
  output logic [2:0]                       open_batches,
  input  logic                             batch_permit,

  output logic                             beat_pulse,
  output logic                             front_idle
);

  localparam int KEYS = 4;

  // pin side
  logic                  ready_q;
  logic                  ready_next;
  logic                  beat_in;
  logic                  ends_in;
  logic                  pin_active;
  logic [7:0]            pin_beats;
  logic                  pin_full;
  logic                  new_batch_ok;

  // command register
  logic                  beat_valid;
  logic                  beat_first;
  logic                  beat_ends;
  logic [KEYS-1:0][63:0] beat_keys;
  logic [KEYS-1:0]       beat_mask;
  logic [7:0]            beat_id;
  logic                  beat_op;

  // current batch
  logic                  batch_group;
  logic [BSLOT_W-1:0]    batch_slot;
  logic                  batch_op;
  logic [KEYCOUNT_W-1:0] batch_count;
  logic [BSLOT_W-1:0]    alloc_slot;
  logic                  opened;
  logic [1:0]            group_busy;
  logic                  next_group;
  logic                  group_free;

  // compaction
  logic [KEYCOUNT_W-1:0] base;
  logic [2:0]            key_total;
  logic [KEYCOUNT_W-1:0] count_after;
  logic [KEYS-1:0][1:0]  key_rank;
  logic [KEYS-1:0][KEYS-1:0] column_source;
  logic [KEYS-1:0][63:0] column_key;

  // batch slots
  logic [OPEN_BATCHES-1:0]                 slot_open;
  logic [OPEN_BATCHES-1:0]                 slot_closed;
  logic [OPEN_BATCHES-1:0]                 slot_complete;
  logic [OPEN_BATCHES-1:0][KEYCOUNT_W-1:0] slot_keys;
  logic [OPEN_BATCHES-1:0][KEYCOUNT_W-1:0] slot_ended;
  logic [OPEN_BATCHES-1:0][KEYCOUNT_W-1:0] slot_limited;
  logic [OPEN_BATCHES-1:0][2:0]            ended_step;
  logic [OPEN_BATCHES-1:0][2:0]            limited_step;
  logic [BSLOT_W-1:0]                      retire_slot;
  logic                                    retire;
  logic [2:0]                              open_count;
  logic [REC_W-1:0]                        bend_next;

  // probe ends from the lanes
  logic [OPEN_BATCHES-1:0][LANES-1:0] ended_hit;
  logic [OPEN_BATCHES-1:0][LANES-1:0] limited_hit;

  assign beat_in = cmd_valid & ready_q;
  assign ends_in = cmd_data[CMD_LAST_BIT] | pin_full;

  // the synchronous reset takes a cycle to clear ready_q, so the reset itself masks the pin
  assign cmd_ready = ready_q & rst_n;

  // ready for the next edge
  // the beat on the pins this edge may end its batch, so it is looked at directly
  // a new batch is refused for two cycles after one opens, until open_batches and batch_permit
  // have caught up with it
  assign next_group = ~batch_group;
  assign group_free = ~group_busy[next_group] | group_release[next_group];
  assign new_batch_ok = ~(beat_valid & beat_first) & ~opened & (open_count < 3'(OPEN_BATCHES)) & group_free & batch_permit;

  always_comb begin
    if (beat_in) begin
      if (!ends_in) begin
        ready_next = 1'b1;
      end else if (pin_active) begin
        ready_next = new_batch_ok;
      end else begin
        ready_next = 1'b0;
      end
    end else begin
      ready_next = pin_active | new_batch_ok;
    end
    ready_next = ready_next & cfg_ready & ~commit_busy & ~bist_busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pin_active <= 1'b0;
      pin_beats <= '0;
      pin_full <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat_valid <= beat_in;
      if (beat_in) begin
        pin_active <= ~ends_in;
        pin_full <= ~ends_in & (pin_beats == 8'd254);
        if (ends_in) begin
          pin_beats <= '0;
        end else begin
          pin_beats <= pin_beats + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_keys <= cmd_data[255:0];
      beat_mask <= cmd_data[CMD_MASK_LSB +: KEYS];
      beat_id <= cmd_data[CMD_BATCH_LSB +: 8];
      beat_op <= cmd_data[CMD_OP_BIT];
      beat_first <= ~pin_active;
      beat_ends <= ends_in;
    end
  end

  assign beat_pulse = beat_valid;

  // compaction of valid keys
  assign base = beat_first ? '0 : batch_count;
  assign key_total = 3'(beat_mask[0]) + 3'(beat_mask[1]) + 3'(beat_mask[2]) + 3'(beat_mask[3]);
  assign count_after = base + KEYCOUNT_W'(key_total);

  always_comb begin
    for (int key = 0; key < KEYS; key++) begin
      key_rank[key] = 2'd0;
      for (int lower = 0; lower < key; lower++) begin
        key_rank[key] = key_rank[key] + 2'(beat_mask[lower]);
      end
    end
    for (int column = 0; column < KEYS; column++) begin
      for (int key = 0; key < KEYS; key++) begin
        column_source[column][key] = beat_mask[key] & (2'(key_rank[key] + base[1:0]) == 2'(column));
      end
    end
    for (int column = 0; column < KEYS; column++) begin
      column_key[column] = '0;
      for (int key = 0; key < KEYS; key++) begin
        column_key[column] = column_key[column] | ({64{column_source[column][key]}} & beat_keys[key]);
      end
    end
  end

  // write stage toward the key batch memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_enable <= '0;
    end else begin
      write_valid <= beat_valid;
      for (int column = 0; column < KEYS; column++) begin
        write_enable[column] <= beat_valid & (|column_source[column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      write_first <= beat_first;
      write_close <= beat_ends;
      write_count <= count_after;
      if (beat_first) begin
        write_group <= next_group;
        write_batch <= alloc_slot;
        write_op <= beat_op;
      end else begin
        write_group <= batch_group;
        write_batch <= batch_slot;
        write_op <= batch_op;
      end
      for (int column = 0; column < KEYS; column++) begin
        if (2'(column) < base[1:0]) begin
          write_address[column] <= base[9:2] + 8'd1;
        end else begin
          write_address[column] <= base[9:2];
        end
      end
      write_key <= column_key;
    end
  end

  // current batch and key batch groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_group <= 1'b1;
      batch_slot <= '0;
      batch_op <= 1'b0;
      batch_count <= '0;
      alloc_slot <= '0;
      opened <= 1'b0;
      group_busy <= '0;
    end else begin
      opened <= beat_valid & beat_first;
      for (int group = 0; group < 2; group++) begin
        if (group_release[group]) begin
          group_busy[group] <= 1'b0;
        end
      end
      if (beat_valid) begin
        batch_count <= count_after;
        if (beat_first) begin
          batch_group <= next_group;
          batch_slot <= alloc_slot;
          batch_op <= beat_op;
          alloc_slot <= alloc_slot + 1'b1;
          group_busy[next_group] <= 1'b1;
        end
      end
    end
  end

  // probe ends, decoded by batch slot on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_hit <= '0;
      limited_hit <= '0;
    end else begin
      for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          ended_hit[slot][lane] <= done_valid[lane] & (done_batch[lane] == BSLOT_W'(slot));
          limited_hit[slot][lane] <= done_valid[lane] & done_limit[lane] & (done_batch[lane] == BSLOT_W'(slot));
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
      ended_step[slot] = '0;
      limited_step[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        ended_step[slot] = ended_step[slot] + 3'(ended_hit[slot][lane]);
        limited_step[slot] = limited_step[slot] + 3'(limited_hit[slot][lane]);
      end
    end
  end

  // batch slots
  // a slot is marked complete a cycle after its counts meet, so that retiring is a one-bit mux
  // the mark cannot go stale, because a closed slot keeps its counts until it retires
  assign retire = slot_complete[retire_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= '0;
      slot_closed <= '0;
      slot_keys <= '0;
      slot_ended <= '0;
      slot_limited <= '0;
      retire_slot <= '0;
      open_count <= '0;
      slot_complete <= '0;
    end else begin
      for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
        slot_complete[slot] <= slot_open[slot] & slot_closed[slot] & (slot_ended[slot] == slot_keys[slot]) & ~(retire && retire_slot == BSLOT_W'(slot));
        slot_ended[slot] <= slot_ended[slot] + KEYCOUNT_W'(ended_step[slot]);
        slot_limited[slot] <= slot_limited[slot] + KEYCOUNT_W'(limited_step[slot]);
        if (beat_valid && beat_first && alloc_slot == BSLOT_W'(slot)) begin
          slot_open[slot] <= 1'b1;
          slot_closed[slot] <= beat_ends;
          slot_keys[slot] <= count_after;
          slot_ended[slot] <= '0;
          slot_limited[slot] <= '0;
        end else if (beat_valid && !beat_first && batch_slot == BSLOT_W'(slot)) begin
          slot_closed[slot] <= beat_ends;
          slot_keys[slot] <= count_after;
        end
        if (retire && retire_slot == BSLOT_W'(slot)) begin
          slot_open[slot] <= 1'b0;
        end
      end
      if (retire) begin
        retire_slot <= retire_slot + 1'b1;
      end
      open_count <= open_count + 3'(beat_valid & beat_first) - 3'(retire);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OPEN_BATCHES; slot++) begin
      if (beat_valid && beat_first && alloc_slot == BSLOT_W'(slot)) begin
        batch_ids[slot] <= beat_id;
      end
    end
  end

  assign open_batches = open_count;

  // batch-end records, in batch order
  always_comb begin
    bend_next = '0;
    bend_next[REC_TYPE_LSB +: 2] = REC_BATCH_END;
    bend_next[REC_BATCH_LSB +: 8] = batch_ids[retire_slot];
    bend_next[REC_KEYS_LSB +: KEYCOUNT_W] = slot_keys[retire_slot];
    bend_next[REC_ERRORS_LSB +: KEYCOUNT_W] = slot_limited[retire_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bend_valid <= 1'b0;
    end else begin
      bend_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      bend_word <= bend_next;
    end
  end

  // flags for the key batch and the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_quiet <= 1'b0;
      front_idle <= 1'b0;
    end else begin
      load_quiet <= ~ready_q & ~beat_valid & ~write_valid;
      front_idle <= ~beat_in & ~beat_valid & (open_count == 3'd0);
    end
  end

endmodule
