package hpe_scoreboard_pkg;

  import hpe_ref_model_pkg::*;

  class hpe_open_batch;
    hpe_batch batch;
    hpe_probe by_position[int];
    int       remaining;
    longint   first_cycle;
  endclass

  // Checks result lines against the model, batch by batch. Records of a batch form a set,
  // those of one probe come in chain order, and batch-end records come in acceptance order.
  class hpe_scoreboard;
    hpe_open_batch open[$];
    int            errors;
    longint        probe_records;
    longint        lines;
    longint        batch_ends;

    function new();
      errors = 0;
      clear_counts();
    endfunction

    function void error(longint cycle, string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR: cycle %0d: %s", cycle, text);
      end
    endfunction

    function void clear_counts();
      probe_records = 0;
      lines = 0;
      batch_ends = 0;
    endfunction

    // a core reset or a power-down loses every open batch
    function void flush();
      open.delete();
    endfunction

    function int open_batches();
      return open.size();
    endfunction

    function void add(hpe_beat_outcome outcome, longint cycle);
      hpe_open_batch entry;
      if (outcome.first) begin
        entry = new();
        entry.batch = outcome.batch;
        entry.remaining = 0;
        entry.first_cycle = cycle;
        open.push_back(entry);
      end
      if (open.size() == 0 || open[$].batch != outcome.batch) begin
        error(cycle, "bench: beat of a batch that is not open");
        return;
      end
      entry = open[$];
      foreach (outcome.probes[i]) begin
        entry.by_position[outcome.probes[i].position] = outcome.probes[i];
        entry.remaining += outcome.probes[i].records.size();
      end
    endfunction

    function void check_line(line_t line, longint cycle);
      record_t record;
      bit ended;
      ended = 1'b0;
      lines++;
      for (int slot = 0; slot < 8; slot++) begin
        record = line[64 * slot +: 64];
        if (ended) begin
          if (record != 0) begin
            error(cycle, $sformatf("record %0d after a batch-end record in its line: %s", slot,
                                   record_text(record)));
          end
        end else begin
          case (record[63:62])
            2'd1: check_probe(record, cycle);
            2'd2: begin
              check_end(record, cycle);
              ended = 1'b1;
            end
            2'd0: error(cycle, $sformatf("empty record %0d in a line without a batch-end before it (%016h)",
                                         slot, record));
            default: error(cycle, $sformatf("record of type 3 in slot %0d: %016h", slot, record));
          endcase
        end
      end
    endfunction

    function void check_probe(record_t record, longint cycle);
      int position;
      hpe_probe probe;
      position = int'(record[50:41]);
      foreach (open[i]) begin
        if (open[i].batch.id == record[58:51] && open[i].by_position.exists(position)) begin
          probe = open[i].by_position[position];
          if (probe.records.size() > 0 && probe.records[0] == record) begin
            void'(probe.records.pop_front());
            open[i].remaining--;
            probe_records++;
            return;
          end
        end
      end
      foreach (open[i]) begin
        if (open[i].batch.id == record[58:51] && open[i].by_position.exists(position)) begin
          probe = open[i].by_position[position];
          foreach (probe.records[k]) begin
            if (probe.records[k] == record) begin
              error(cycle, $sformatf("record out of chain order: %s, expected first %s",
                                     record_text(record), record_text(probe.records[0])));
              return;
            end
          end
          if (probe.records.size() > 0) begin
            error(cycle, $sformatf("wrong record: %s, expected %s", record_text(record),
                                   record_text(probe.records[0])));
            return;
          end
        end
      end
      error(cycle, $sformatf("unexpected record: %s", record_text(record)));
    endfunction

    function void check_end(record_t record, longint cycle);
      hpe_open_batch entry;
      if (open.size() == 0) begin
        error(cycle, $sformatf("batch-end record with no open batch: %s", record_text(record)));
        return;
      end
      entry = open[0];
      if (!entry.batch.closed) begin
        error(cycle, $sformatf("batch-end record before the last beat of batch %0d was accepted: %s",
                               entry.batch.id, record_text(record)));
      end
      if (record != entry.batch.end_record()) begin
        error(cycle, $sformatf("batch-end record %s, expected %s (oldest open batch)",
                               record_text(record), record_text(entry.batch.end_record())));
      end
      if (entry.remaining != 0) begin
        error(cycle, $sformatf("batch-end record of batch %0d before %0d of its records",
                               entry.batch.id, entry.remaining));
        report_missing(entry, 5);
      end
      void'(open.pop_front());
      batch_ends++;
    endfunction

    function void report_missing(hpe_open_batch entry, int most);
      int shown;
      hpe_probe probe;
      shown = 0;
      foreach (entry.by_position[position]) begin
        probe = entry.by_position[position];
        foreach (probe.records[k]) begin
          if (shown < most) begin
            $display("  missing: %s", record_text(probe.records[k]));
          end
          shown++;
        end
      end
    endfunction

    function void report_open();
      foreach (open[i]) begin
        $display("  open batch id %0d (accepted at cycle %0d, %0d keys, closed %0d): %0d records outstanding",
                 open[i].batch.id, open[i].first_cycle, open[i].batch.keys, open[i].batch.closed,
                 open[i].remaining);
        report_missing(open[i], 3);
      end
    endfunction
  endclass

endpackage
