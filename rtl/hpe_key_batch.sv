module hpe_key_batch
  import hpe_pkg::*;
#(
  parameter int COLUMN_DEPTH = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      write_valid,
  input  logic                      write_group,
  input  logic                      write_first,
  input  logic                      write_close,
  input  logic [BSLOT_W-1:0]        write_batch,
  input  logic                      write_op,
  input  logic [KEYCOUNT_W-1:0]     write_count,
  input  logic [3:0]                write_enable,
  input  logic [3:0][7:0]           write_address,
  input  logic [3:0][63:0]          write_key,
  input  logic                      load_quiet,
  output logic [1:0]                group_release,

  output logic [3:0]                read_valid,
  output logic [3:0][63:0]          read_key,
  output logic [3:0][POS_W-1:0]     read_position,
  output logic [BSLOT_W-1:0]        read_batch,
  output logic                      read_op,
  input  logic                      hash_busy,
  input  logic [3:0]                column_pop,
  output logic                      keys_drained,

  input  logic [BIST_W-1:0]         bist_ctl,
  output logic [7:0]                bist_fail
);

  localparam int COLUMNS = 4;
  localparam int GROUPS = 2;
  localparam int CREDIT_W = $clog2(COLUMN_DEPTH + 1);

  // write register, one stage north of the command register
  logic                          store_valid;
  logic                          store_group;
  logic                          store_first;
  logic                          store_close;
  logic [BSLOT_W-1:0]            store_batch;
  logic                          store_op;
  logic [KEYCOUNT_W-1:0]         store_count;
  logic [COLUMNS-1:0]            store_enable;
  logic [COLUMNS-1:0][7:0]       store_address;
  logic [COLUMNS-1:0][63:0]      store_key;

  // groups
  logic [GROUPS-1:0]                   group_busy;
  logic [GROUPS-1:0]                   group_closed;
  logic [GROUPS-1:0][KEYCOUNT_W-1:0]   group_count;
  logic [GROUPS-1:0][KEYCOUNT_W-1:0]   group_read;
  logic [GROUPS-1:0][BSLOT_W-1:0]      group_batch;
  logic [GROUPS-1:0]                   group_op;
  logic                                read_group;

  // reader
  logic [GROUPS-1:0]             row_match;
  logic [GROUPS-1:0]             pending;
  logic [GROUPS-1:0][COLUMNS-1:0] plan_columns;
  logic [GROUPS-1:0][KEYCOUNT_W-1:0] plan_next;
  logic [GROUPS-1:0]             plan_last;
  logic [GROUPS-1:0]             plan_ready;
  logic [COLUMNS-1:0]            read_columns;
  logic [KEYCOUNT_W-1:0]         read_next;
  logic                          readable;
  logic [COLUMNS-1:0][CREDIT_W-1:0] credit;
  logic [COLUMNS-1:0]            credit_ok;
  logic                          issue;
  logic                          finished;

  // read address, macro output and capture stages
  logic                          address_valid;
  logic                          address_group;
  logic [7:0]                    address_row;
  logic [COLUMNS-1:0]            address_columns;
  logic [BSLOT_W-1:0]            address_batch;
  logic                          address_op;
  logic                          data_valid;
  logic                          data_group;
  logic [7:0]                    data_row;
  logic [COLUMNS-1:0]            data_columns;
  logic [BSLOT_W-1:0]            data_batch;
  logic                          data_op;
  logic                          capture_group;
  logic [7:0]                    capture_row;
  logic [GROUPS-1:0][COLUMNS-1:0][63:0] capture_key;
  logic [GROUPS-1:0][COLUMNS-1:0][63:0] macro_rdata;
  logic [GROUPS-1:0][COLUMNS-1:0]       macro_ce;
  logic [GROUPS-1:0][COLUMNS-1:0]       macro_we;
  logic [GROUPS-1:0][COLUMNS-1:0][7:0]  macro_addr;

  logic [GROUPS-1:0]             group_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_enable <= '0;
    end else begin
      store_valid <= write_valid;
      store_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      store_group <= write_group;
      store_first <= write_first;
      store_close <= write_close;
      store_batch <= write_batch;
      store_op <= write_op;
      store_count <= write_count;
      store_address <= write_address;
      store_key <= write_key;
    end
  end

  // reader: up to four keys a cycle, never past a row boundary
  // keys of an unclosed batch are read only while the command side is quiet, because a group
  // cannot be read and written in one cycle, and this is how a commit in mid-batch drains
  // both groups are evaluated side by side, and read_group only chooses the results
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      row_match[group] = group_read[group][KEYCOUNT_W-1:2] == group_count[group][KEYCOUNT_W-1:2];
      for (int column = 0; column < COLUMNS; column++) begin
        plan_columns[group][column] = (2'(column) >= group_read[group][1:0]) & (~row_match[group] | (2'(column) < group_count[group][1:0]));
      end
      if (row_match[group]) begin
        plan_next[group] = group_count[group];
      end else begin
        plan_next[group] = {group_read[group][KEYCOUNT_W-1:2] + 9'd1, 2'b00};
      end
      plan_last[group] = row_match[group] | ((group_count[group][1:0] == 2'd0) & (group_count[group][KEYCOUNT_W-1:2] == group_read[group][KEYCOUNT_W-1:2] + 9'd1));
      plan_ready[group] = group_busy[group] & (group_closed[group] | (load_quiet & ~store_valid)) & pending[group];
    end
  end

  assign readable = plan_ready[read_group];
  assign read_columns = plan_columns[read_group];
  assign read_next = plan_next[read_group];

  // every column must have a credit, even one that this read leaves out, to keep issue short
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      credit_ok[column] = (credit[column] != '0) | column_pop[column];
    end
  end

  assign issue = readable & (&credit_ok);
  assign finished = group_busy[read_group] & group_closed[read_group] & (issue ? plan_last[read_group] : ~pending[read_group]);

  // group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_busy <= '0;
      group_closed <= '0;
      group_count <= '0;
      group_read <= '0;
      pending <= '0;
      read_group <= 1'b0;
      group_release <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_release[group] <= finished & (read_group == 1'(group));
        if (store_valid && store_group == 1'(group)) begin
          group_count[group] <= store_count;
          if (store_first) begin
            group_busy[group] <= 1'b1;
            group_closed[group] <= store_close;
            group_read[group] <= '0;
            pending[group] <= store_count != '0;
          end else begin
            group_closed[group] <= group_closed[group] | store_close;
            pending[group] <= store_count != group_read[group];
          end
        end
        if (read_group == 1'(group)) begin
          if (issue) begin
            group_read[group] <= read_next;
            pending[group] <= ~plan_last[group];
          end
          if (finished) begin
            group_busy[group] <= 1'b0;
          end
        end
      end
      if (finished) begin
        read_group <= ~read_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (store_valid && store_first && store_group == 1'(group)) begin
        group_batch[group] <= store_batch;
        group_op[group] <= store_op;
      end
    end
  end

  // credits for the dispatch column buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int column = 0; column < COLUMNS; column++) begin
        credit[column] <= CREDIT_W'(COLUMN_DEPTH);
      end
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        credit[column] <= credit[column] + CREDIT_W'(column_pop[column]) - CREDIT_W'(issue & read_columns[column]);
      end
    end
  end

  // read address stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      read_valid <= '0;
    end else begin
      address_valid <= issue;
      data_valid <= address_valid;
      read_valid <= {COLUMNS{data_valid}} & data_columns;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      address_group <= read_group;
      address_row <= group_read[read_group][9:2];
      address_columns <= read_columns;
      address_batch <= group_batch[read_group];
      address_op <= group_op[read_group];
    end
    if (address_valid) begin
      data_group <= address_group;
      data_row <= address_row;
      data_columns <= address_columns;
      data_batch <= address_batch;
      data_op <= address_op;
    end
    if (data_valid) begin
      capture_group <= data_group;
      capture_row <= data_row;
      read_batch <= data_batch;
      read_op <= data_op;
    end
  end

  // memories: group g column c is macro 4g+c
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic write_here;
      logic read_here;

      assign write_here = store_enable[column] & (store_group == 1'(group));
      assign read_here = address_valid & (address_group == 1'(group)) & address_columns[column];
      assign macro_ce[group][column] = write_here | read_here;
      assign macro_we[group][column] = write_here;
      assign macro_addr[group][column] = write_here ? store_address[column] : address_row;

      hpe_sram_256x64 u_sram (
        .clk      (clk),
        .ce       (macro_ce[group][column]),
        .we       (macro_we[group][column]),
        .addr     (macro_addr[group][column]),
        .wdata    (store_key[column]),
        .rdata    (macro_rdata[group][column]),
        .bist_ctl (bist_ctl),
        .bist_fail(bist_fail[4 * group + column])
      );

      // the macro output is only defined in the cycle after a read
      always_ff @(posedge clk) begin
        if (data_valid && data_group == 1'(group) && data_columns[column]) begin
          capture_key[group][column] <= macro_rdata[group][column];
        end
      end
    end
  end

  // keys to the hash lanes
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      read_key[column] = capture_key[capture_group][column];
      read_position[column] = {capture_row, 2'(column)};
    end
  end

  // every accepted key hashed
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_empty[group] = ~group_busy[group] | (group_read[group] == group_count[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys_drained <= 1'b0;
    end else begin
      keys_drained <= load_quiet & ~store_valid & ~address_valid & ~data_valid & ~(|read_valid) & ~hash_busy & (&group_empty);
    end
  end

endmodule
