package hpe_ref_model_pkg;

  typedef bit [63:0]  record_t;
  typedef bit [271:0] beat_t;
  typedef bit [511:0] line_t;

  localparam int BUCKET_KEYS = 7;
  localparam int BATCH_BEATS = 256;
  localparam int INDEX_COUNT = 16384;

  // random numbers, repeatable from the bench's own seed
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (rng_state == 0) begin
      rng_state = 64'h2545_f491_4f6c_dd1d;
    end
  endfunction

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  // value in [low, high]
  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // command beat
  function automatic beat_t make_beat(bit [63:0] key0, bit [63:0] key1, bit [63:0] key2,
                                      bit [63:0] key3, bit [3:0] mask, bit last, bit op,
                                      bit [7:0] id);
    beat_t beat;
    beat = '0;
    beat[63:0] = key0;
    beat[127:64] = key1;
    beat[191:128] = key2;
    beat[255:192] = key3;
    beat[263:256] = id;
    beat[267:264] = mask;
    beat[268] = last;
    beat[269] = op;
    return beat;
  endfunction

  // bucket line fields
  function automatic bit [63:0] line_key(line_t line, int slot);
    return line[64 * slot +: 64];
  endfunction

  function automatic bit [6:0] line_valid(line_t line);
    return line[454:448];
  endfunction

  function automatic bit line_next_valid(line_t line);
    return line[455];
  endfunction

  function automatic bit [13:0] line_next(line_t line);
    return line[469:456];
  endfunction

  function automatic line_t line_set_key(line_t line, int slot, bit [63:0] key);
    line_t result;
    result = line;
    result[64 * slot +: 64] = key;
    result[448 + slot] = 1'b1;
    return result;
  endfunction

  function automatic line_t line_set_next(line_t line, bit next_valid, bit [13:0] next);
    line_t result;
    result = line;
    result[455] = next_valid;
    result[469:456] = next;
    return result;
  endfunction

  // compare of the seven keys of a bucket
  function automatic bit [6:0] match_mask(line_t line, bit [63:0] key);
    bit [6:0] mask;
    for (int slot = 0; slot < BUCKET_KEYS; slot++) begin
      mask[slot] = line[448 + slot] && (line[64 * slot +: 64] == key);
    end
    return mask;
  endfunction

  function automatic record_t probe_record(bit op, bit [6:0] mask, bit limited, bit [7:0] id,
                                           int position, int bank, bit [13:0] index, int depth);
    record_t record;
    record = '0;
    record[63:62] = 2'd1;
    record[61] = op;
    record[60] = mask != 0;
    record[59] = limited;
    record[58:51] = id;
    record[50:41] = position[9:0];
    record[40:34] = mask;
    record[33:32] = bank[1:0];
    record[31:18] = index;
    record[17:11] = depth[6:0];
    return record;
  endfunction

  function automatic record_t batch_end_record(bit [7:0] id, int keys, int limited);
    record_t record;
    record = '0;
    record[63:62] = 2'd2;
    record[58:51] = id;
    record[50:40] = keys[10:0];
    record[39:29] = limited[10:0];
    return record;
  endfunction

  function automatic string record_text(record_t record);
    case (record[63:62])
      2'd1: return $sformatf("probe(op %0d hit %0d limit %0d id %0d pos %0d mask %02h bank %0d index %04h depth %0d low %03h)",
                             record[61], record[60], record[59], record[58:51], record[50:41],
                             record[40:34], record[33:32], record[31:18], record[17:11],
                             record[10:0]);
      2'd2: return $sformatf("batch-end(id %0d keys %0d limited %0d raw %016h)", record[58:51],
                             record[50:40], record[39:29], record);
      default: return $sformatf("type %0d raw %016h", record[63:62], record);
    endcase
  endfunction

  class hpe_config;
    bit [63:0] hash_col[16];
    bit [13:0] table_mask;
    bit [13:0] table_base;
    bit [6:0]  depth_limit;
    int        lanes;

    function new(int lane_count = 4);
      foreach (hash_col[j]) begin
        hash_col[j] = '0;
      end
      table_mask = 14'h3fff;
      table_base = '0;
      depth_limit = 7'd64;
      lanes = lane_count;
    endfunction

    function hpe_config copy();
      hpe_config other;
      other = new(lanes);
      other.hash_col = hash_col;
      other.table_mask = table_mask;
      other.table_base = table_base;
      other.depth_limit = depth_limit;
      return other;
    endfunction

    function bit [63:0] table_word();
      bit [63:0] word;
      word = '0;
      word[13:0] = table_mask;
      word[29:16] = table_base;
      word[38:32] = depth_limit;
      return word;
    endfunction

    function void set_table_word(bit [63:0] word);
      table_mask = word[13:0];
      table_base = word[29:16];
      depth_limit = word[38:32];
    endfunction

    function bit [15:0] hash(bit [63:0] key);
      bit [15:0] value;
      for (int j = 0; j < 16; j++) begin
        value[j] = ^(key & hash_col[j]);
      end
      return value;
    endfunction

    function int bank_of(bit [63:0] key);
      bit [15:0] value;
      value = hash(key);
      return int'(value[15:14]) % lanes;
    endfunction

    function bit [13:0] index_of(bit [63:0] key);
      bit [15:0] value;
      value = hash(key);
      return table_base + (value[13:0] & table_mask);
    endfunction

    function int limit();
      return depth_limit == 0 ? 1 : int'(depth_limit);
    endfunction

    function void randomize_columns();
      foreach (hash_col[j]) begin
        hash_col[j] = rand64();
      end
    endfunction
  endclass

  // bucket tables of the four banks; a line that was never written reads as zero
  class hpe_tables;
    line_t lines[int];

    function int slot_of(int bank, bit [13:0] index);
      return bank * INDEX_COUNT + int'(index);
    endfunction

    function bit holds(int bank, bit [13:0] index);
      return lines.exists(slot_of(bank, index));
    endfunction

    function line_t read(int bank, bit [13:0] index);
      int slot;
      slot = slot_of(bank, index);
      if (lines.exists(slot)) begin
        return lines[slot];
      end
      return '0;
    endfunction

    function void write(int bank, bit [13:0] index, line_t line);
      lines[slot_of(bank, index)] = line;
    endfunction

    function void clear();
      lines.delete();
    endfunction

    // an index of the bank that holds no line yet
    function bit [13:0] free_index(int bank);
      bit [13:0] index;
      index = rand32();
      while (holds(bank, index)) begin
        index = rand32();
      end
      return index;
    endfunction

    // Insert a key into its chain, in a random free slot of the first bucket with room, and
    // extend the chain with a new bucket when all are full. Returns the depth used.
    function int insert(hpe_config cfg, bit [63:0] key);
      int bank;
      bit [13:0] index;
      line_t line;
      bit [13:0] next;
      bank = cfg.bank_of(key);
      index = cfg.index_of(key);
      for (int depth = 1; depth < 1000; depth++) begin
        line = read(bank, index);
        if (line_valid(line) != 7'h7f) begin
          int slot;
          slot = rand_range(0, BUCKET_KEYS - 1);
          while (line[448 + slot]) begin
            slot = rand_range(0, BUCKET_KEYS - 1);
          end
          write(bank, index, line_set_key(line, slot, key));
          return depth;
        end
        if (line_next_valid(line)) begin
          index = line_next(line);
        end else begin
          next = free_index(bank);
          write(bank, index, line_set_next(line, 1'b1, next));
          write(bank, next, '0);
          index = next;
        end
      end
      return 0;
    endfunction

    // first bucket of the key, if the key would sit there
    function bit fits_first(hpe_config cfg, bit [63:0] key);
      line_t line;
      line = read(cfg.bank_of(key), cfg.index_of(key));
      return line_valid(line) != 7'h7f;
    endfunction
  endclass

  // outcome of one probe: its records in chain order and every bucket that it reads
  class hpe_probe;
    bit [63:0] key;
    int        bank;
    int        position;
    bit        limited;
    record_t   records[$];
    bit [13:0] reads[$];
  endclass

  class hpe_batch;
    bit [7:0] id;
    bit       op;
    int       keys;
    int       limited;
    int       beats;
    bit       closed;
    hpe_probe probes[$];

    function record_t end_record();
      return batch_end_record(id, keys, limited);
    endfunction

    function int record_count();
      int count;
      count = 0;
      foreach (probes[i]) begin
        count += probes[i].records.size();
      end
      return count;
    endfunction
  endclass

  class hpe_beat_outcome;
    hpe_batch batch;
    bit       first;
    bit       done;
    hpe_probe probes[$];
  endclass

  class hpe_ref_model;
    hpe_config cfg;
    hpe_tables tables;
    hpe_batch  current;

    function new(hpe_config config_in, hpe_tables tables_in);
      cfg = config_in;
      tables = tables_in;
      current = null;
    endfunction

    // one probe, from its first bucket to its end
    function hpe_probe probe(bit [63:0] key, bit op, bit [7:0] id, int position);
      hpe_probe outcome;
      int limit;
      bit [13:0] index;
      line_t line;
      bit [6:0] mask;
      bit more;
      outcome = new();
      outcome.key = key;
      outcome.bank = cfg.bank_of(key);
      outcome.position = position;
      outcome.limited = 1'b0;
      limit = cfg.limit();
      index = cfg.index_of(key);
      for (int depth = 1; depth <= limit; depth++) begin
        line = tables.read(outcome.bank, index);
        outcome.reads.push_back(index);
        mask = match_mask(line, key);
        more = line_next_valid(line) && (op || mask == 0);
        if (more && depth == limit) begin
          outcome.limited = 1'b1;
          outcome.records.push_back(probe_record(op, mask, 1'b1, id, position, outcome.bank,
                                                 index, depth));
          break;
        end
        if (op ? mask != 0 : !more) begin
          outcome.records.push_back(probe_record(op, mask, 1'b0, id, position, outcome.bank,
                                                 index, depth));
        end
        if (!more) begin
          break;
        end
        index = line_next(line);
      end
      return outcome;
    endfunction

    // Accept one beat. A batch opens at its first beat and closes at a beat with the last
    // bit or at its 256th beat.
    function hpe_beat_outcome add_beat(beat_t beat);
      hpe_beat_outcome outcome;
      hpe_probe probe_outcome;
      outcome = new();
      outcome.first = 1'b0;
      outcome.done = 1'b0;
      if (current == null) begin
        current = new();
        current.id = beat[263:256];
        current.op = beat[269];
        current.keys = 0;
        current.limited = 0;
        current.beats = 0;
        current.closed = 1'b0;
        outcome.first = 1'b1;
      end
      outcome.batch = current;
      current.beats++;
      for (int slot = 0; slot < 4; slot++) begin
        if (beat[264 + slot]) begin
          probe_outcome = probe(beat[64 * slot +: 64], current.op, current.id, current.keys);
          current.keys++;
          if (probe_outcome.limited) begin
            current.limited++;
          end
          current.probes.push_back(probe_outcome);
          outcome.probes.push_back(probe_outcome);
        end
      end
      if (beat[268] || current.beats == BATCH_BEATS) begin
        current.closed = 1'b1;
        outcome.done = 1'b1;
        current = null;
      end
      return outcome;
    endfunction

    // whole sequence of beats, batch by batch
    function void predict(beat_t beats[$], ref hpe_batch batches[$]);
      hpe_beat_outcome outcome;
      foreach (beats[i]) begin
        outcome = add_beat(beats[i]);
        if (outcome.first) begin
          batches.push_back(outcome.batch);
        end
      end
    endfunction

    // a core reset or a power-down drops the batch being accepted
    function void drop_open();
      current = null;
    endfunction
  endclass

endpackage
