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
  localparam int WAYS = 4;
  localparam int WAY_DEPTH = 4;
  localparam int QUEUE_DEPTH = WAYS * WAY_DEPTH;
  localparam int COLUMN_COUNT_W = $clog2(COLUMN_DEPTH + 1);
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);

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
  logic [COLUMNS-1:0]                   stored;
  logic [COLUMNS-1:0]                   candidate_valid;
  logic [COLUMNS-1:0][1:0]              candidate_bank;
  probe_t [COLUMNS-1:0]                 candidate;
  logic [COLUMNS-1:0]                   accept;
  logic [COLUMNS-1:0]                   column_shift;
  logic [COLUMNS-1:0]                   column_push;

  // lane queues, each four ways of four entries written in turn
  logic [LANES-1:0][COLUMNS-1:0]        match;
  logic [LANES-1:0][COLUMNS-1:0][1:0]   rank;
  logic [LANES-1:0][2:0]                accepted;
  logic [LANES-1:0]                     queue_space;
  logic [QUEUE_COUNT_W-1:0]             queue_count [LANES];
  logic [QUEUE_COUNT_W-1:0]             queue_count_next [LANES];
  logic [1:0]                           queue_tail [LANES];
  logic [1:0]                           queue_head [LANES];
  logic [1:0]                           way_write [LANES][WAYS];
  logic [1:0]                           way_read [LANES][WAYS];
  probe_t                               queue_entry [LANES][WAYS][WAY_DEPTH];
  logic [LANES-1:0][WAYS-1:0]           way_load;
  probe_t                               way_data [LANES][WAYS];
  logic [LANES-1:0]                     head_load;
  probe_t                               head [LANES];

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
        candidate_bank[column] = column_bank[column][0];
        candidate[column] = column_entry[column][0];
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
      end
      rank[lane][0] = 2'd0;
      for (int column = 1; column < COLUMNS; column++) begin
        rank[lane][column] = rank[lane][column - 1] + 2'(match[lane][column - 1]);
      end
      accepted[lane] = '0;
      if (queue_space[lane]) begin
        for (int column = 0; column < COLUMNS; column++) begin
          accepted[lane] = accepted[lane] + 3'(match[lane][column]);
        end
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      accept[column] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        accept[column] = accept[column] | (match[lane][column] & queue_space[lane]);
      end
    end
  end

  // the key of rank r goes to way (tail + r) mod 4
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < WAYS; way++) begin
        way_load[lane][way] = 1'b0;
        way_data[lane][way] = '0;
        for (int column = 0; column < COLUMNS; column++) begin
          if (match[lane][column] && 2'(rank[lane][column] + queue_tail[lane]) == 2'(way)) begin
            way_load[lane][way] = queue_space[lane];
            way_data[lane][way] = way_data[lane][way] | candidate[column];
          end
        end
      end
    end
  end

  // column buffer update
  assign column_shift = stored & accept;
  assign column_push = hashed_valid & (stored | ~accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_count[column] <= '0;
      end
      column_pop <= '0;
    end else begin
      column_pop <= accept;
      for (int column = 0; column < COLUMNS; column++) begin
        column_count[column] <= column_count[column] + COLUMN_COUNT_W'(column_push[column]) - COLUMN_COUNT_W'(column_shift[column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int entry = 0; entry < COLUMN_DEPTH; entry++) begin
        if (column_push[column] && COLUMN_COUNT_W'(entry) == column_count[column] - COLUMN_COUNT_W'(column_shift[column])) begin
          column_entry[column][entry] <= incoming[column];
          column_bank[column][entry] <= hashed_bank[column];
        end else if (column_shift[column] && entry < COLUMN_DEPTH - 1) begin
          column_entry[column][entry] <= column_entry[column][(entry + 1) % COLUMN_DEPTH];
          column_bank[column][entry] <= column_bank[column][(entry + 1) % COLUMN_DEPTH];
        end
      end
    end
  end

  // lane queue update
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_load[lane] = (~probe_valid[lane] | probe_pop[lane]) & (queue_count[lane] != '0);
      queue_count_next[lane] = queue_count[lane] + QUEUE_COUNT_W'(accepted[lane]) - QUEUE_COUNT_W'(head_load[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_count[lane] <= '0;
        queue_tail[lane] <= '0;
        queue_head[lane] <= '0;
        for (int way = 0; way < WAYS; way++) begin
          way_write[lane][way] <= '0;
          way_read[lane][way] <= '0;
        end
      end
      queue_space <= '1;
      probe_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_count[lane] <= queue_count_next[lane];
        queue_space[lane] <= queue_count_next[lane] <= QUEUE_COUNT_W'(QUEUE_DEPTH - COLUMNS);
        queue_tail[lane] <= queue_tail[lane] + accepted[lane][1:0];
        for (int way = 0; way < WAYS; way++) begin
          if (way_load[lane][way]) begin
            way_write[lane][way] <= way_write[lane][way] + 2'd1;
          end
        end
        if (head_load[lane]) begin
          queue_head[lane] <= queue_head[lane] + 2'd1;
          way_read[lane][queue_head[lane]] <= way_read[lane][queue_head[lane]] + 2'd1;
        end
        probe_valid[lane] <= head_load[lane] | (probe_valid[lane] & ~probe_pop[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (way_load[lane][way]) begin
          queue_entry[lane][way][way_write[lane][way]] <= way_data[lane][way];
        end
      end
      if (head_load[lane]) begin
        head[lane] <= queue_entry[lane][queue_head[lane]][way_read[lane][queue_head[lane]]];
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
