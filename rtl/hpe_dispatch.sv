module hpe_dispatch
  import hpe_pkg::*;
#(
  parameter int LANES = 4,
  parameter int COLUMN_DEPTH = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [3:0]                        hashed_valid,
  input  logic [3:0][63:0]                  hashed_key,
  input  logic [3:0][1:0]                   hashed_bank,
  input  logic [3:0][INDEX_W-1:0]           hashed_index,
  input  logic [3:0][POS_W-1:0]             hashed_position,
  input  logic [3:0][BSLOT_W-1:0]           hashed_batch,
  input  logic [3:0]                        hashed_op,
  output logic [3:0]                        column_pop,

  output logic [LANES-1:0]                  probe_valid,
  output logic [LANES-1:0][63:0]            probe_key,
  output logic [LANES-1:0][INDEX_W-1:0]     probe_index,
  output logic [LANES-1:0]                  probe_op,
  output logic [LANES-1:0][BSLOT_W-1:0]     probe_batch,
  output logic [LANES-1:0][POS_W-1:0]       probe_pos,
  input  logic [LANES-1:0]                  probe_pop
);

  localparam int COLUMNS = 4;
  localparam int WAY_DEPTH = 4;
  localparam int COLUMN_COUNT_W = $clog2(COLUMN_DEPTH + 1);
  localparam int WAY_COUNT_W = $clog2(WAY_DEPTH + 1);
  localparam int ENTRY_W = $clog2(COLUMN_DEPTH);

  typedef struct packed {
    logic [63:0]         key;
    logic [INDEX_W-1:0]  index;
    logic [POS_W-1:0]    position;
    logic [BSLOT_W-1:0]  batch;
    logic                op;
  } probe_t;

  // column buffers
  probe_t [COLUMNS-1:0]                 incoming;
  probe_t                               column_entry [COLUMNS][COLUMN_DEPTH];
  logic [1:0]                           column_bank [COLUMNS][COLUMN_DEPTH];
  logic [COLUMN_COUNT_W-1:0]            column_count [COLUMNS];
  logic [ENTRY_W-1:0]                   column_write [COLUMNS];
  logic [ENTRY_W-1:0]                   column_read [COLUMNS];
  logic [COLUMNS-1:0]                   stored;
  logic [COLUMNS-1:0]                   candidate_valid;
  logic [COLUMNS-1:0][1:0]              candidate_bank;
  probe_t [COLUMNS-1:0]                 candidate;
  logic [COLUMNS-1:0]                   accept;
  logic [COLUMNS-1:0]                   column_take;
  logic [COLUMNS-1:0]                   column_push;

  // lane queues, one way of four entries for each column
  logic [LANES-1:0][COLUMNS-1:0]        match;
  logic [LANES-1:0][COLUMNS-1:0]        way_load;
  logic [LANES-1:0][COLUMNS-1:0]        way_space;
  logic [LANES-1:0][COLUMNS-1:0]        way_filled;
  logic [LANES-1:0][COLUMNS-1:0]        way_unload;
  logic [WAY_COUNT_W-1:0]               way_count [LANES][COLUMNS];
  logic [1:0]                           way_write [LANES][COLUMNS];
  logic [1:0]                           way_read [LANES][COLUMNS];
  probe_t                               queue_entry [LANES][COLUMNS][WAY_DEPTH];
  logic [1:0]                           pick [LANES];
  logic [1:0]                           pick_hold [LANES];
  logic [1:0]                           pick_load [LANES];
  logic [LANES-1:0][COLUMNS-1:0]        filled_hold;
  logic [LANES-1:0][COLUMNS-1:0]        filled_load;
  logic [LANES-1:0]                     head_load;
  probe_t                               head [LANES];

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    if (entry == ENTRY_W'(COLUMN_DEPTH - 1)) begin
      return '0;
    end
    return entry + 1'b1;
  endfunction

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      incoming[column].key = hashed_key[column];
      incoming[column].index = hashed_index[column];
      incoming[column].position = hashed_position[column];
      incoming[column].batch = hashed_batch[column];
      incoming[column].op = hashed_op[column];
    end
  end

  // candidates: the oldest stored key of a column, else the one arriving
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      stored[column] = column_count[column] != '0;
      candidate_valid[column] = stored[column] | hashed_valid[column];
      if (stored[column]) begin
        candidate_bank[column] = column_bank[column][column_read[column]];
        candidate[column] = column_entry[column][column_read[column]];
      end else begin
        candidate_bank[column] = hashed_bank[column];
        candidate[column] = incoming[column];
      end
    end
  end

  // steering
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        match[lane][column] = candidate_valid[column] & (candidate_bank[column] == 2'(lane));
        way_load[lane][column] = match[lane][column] & way_space[lane][column];
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      accept[column] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        accept[column] = accept[column] | way_load[lane][column];
      end
    end
  end

  // column buffer update
  // the arriving key is written at the write pointer whether or not it is taken at once, so the
  // wide write enable does not wait for the steering decision
  assign column_take = stored & accept;
  assign column_push = hashed_valid & (stored | ~accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_count[column] <= '0;
        column_write[column] <= '0;
        column_read[column] <= '0;
      end
      column_pop <= '0;
    end else begin
      column_pop <= accept;
      for (int column = 0; column < COLUMNS; column++) begin
        column_count[column] <= column_count[column] + COLUMN_COUNT_W'(column_push[column]) - COLUMN_COUNT_W'(column_take[column]);
        if (column_push[column]) begin
          column_write[column] <= next_entry(column_write[column]);
        end
        if (column_take[column]) begin
          column_read[column] <= next_entry(column_read[column]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (hashed_valid[column]) begin
        column_entry[column][column_write[column]] <= incoming[column];
        column_bank[column][column_write[column]] <= hashed_bank[column];
      end
    end
  end

  // lane queue update, taking the ways in turn
  // the way that the head loads from next is chosen a cycle ahead, so the wide head mux has a
  // registered select
  // the choice is made both for a head load and for none, and the late probe_pop picks one
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        way_filled[lane][column] = way_count[lane][column] != '0;
        filled_hold[lane][column] = way_load[lane][column] | way_filled[lane][column];
        filled_load[lane][column] = way_load[lane][column] | (way_count[lane][column] > WAY_COUNT_W'(1)) | (way_filled[lane][column] & (pick[lane] != 2'(column)));
      end
      pick_hold[lane] = pick[lane];
      pick_load[lane] = pick[lane];
      for (int step = COLUMNS; step >= 1; step--) begin
        if (filled_hold[lane][2'(pick[lane] + 2'(step))]) begin
          pick_hold[lane] = 2'(pick[lane] + 2'(step));
        end
        if (filled_load[lane][2'(pick[lane] + 2'(step))]) begin
          pick_load[lane] = 2'(pick[lane] + 2'(step));
        end
      end
      head_load[lane] = (~probe_valid[lane] | probe_pop[lane]) & (|way_filled[lane]);
      for (int column = 0; column < COLUMNS; column++) begin
        way_unload[lane][column] = head_load[lane] & (pick[lane] == 2'(column));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pick[lane] <= '0;
        for (int column = 0; column < COLUMNS; column++) begin
          way_count[lane][column] <= '0;
          way_write[lane][column] <= '0;
          way_read[lane][column] <= '0;
        end
      end
      way_space <= '1;
      probe_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          way_count[lane][column] <= way_count[lane][column] + WAY_COUNT_W'(way_load[lane][column]) - WAY_COUNT_W'(way_unload[lane][column]);
          if (way_unload[lane][column]) begin
            way_space[lane][column] <= 1'b1;
          end else if (way_load[lane][column]) begin
            way_space[lane][column] <= way_count[lane][column] != WAY_COUNT_W'(WAY_DEPTH - 1);
          end
          if (way_load[lane][column]) begin
            way_write[lane][column] <= way_write[lane][column] + 2'd1;
          end
          if (way_unload[lane][column]) begin
            way_read[lane][column] <= way_read[lane][column] + 2'd1;
          end
        end
        if (head_load[lane]) begin
          pick[lane] <= pick_load[lane];
        end else begin
          pick[lane] <= pick_hold[lane];
        end
        probe_valid[lane] <= head_load[lane] | (probe_valid[lane] & ~probe_pop[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (way_load[lane][column]) begin
          queue_entry[lane][column][way_write[lane][column]] <= candidate[column];
        end
      end
      if (head_load[lane]) begin
        head[lane] <= queue_entry[lane][pick[lane]][way_read[lane][pick[lane]]];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      probe_key[lane] = head[lane].key;
      probe_index[lane] = head[lane].index;
      probe_op[lane] = head[lane].op;
      probe_batch[lane] = head[lane].batch;
      probe_pos[lane] = head[lane].position;
    end
  end

endmodule
