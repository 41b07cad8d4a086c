module hpe_probe_lane
  import hpe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               por_n,
  input  logic               test_mode,
  input  logic [DEPTH_W-1:0] depth_limit,

  input  logic               probe_valid,
  input  logic [63:0]        probe_key,
  input  logic [INDEX_W-1:0] probe_index,
  input  logic               probe_op,
  input  logic [BSLOT_W-1:0] probe_batch,
  input  logic [POS_W-1:0]   probe_pos,
  output logic               probe_pop,

  input  logic               issue_permit,
  output logic               issue_pulse,
  output logic               complete_pulse,

  output logic               req_valid,
  output logic [INDEX_W-1:0] req_index,
  output logic [TAG_W-1:0]   req_tag,
  input  logic               req_space,
  input  logic               accept_valid,
  input  logic [EPOCH_W-1:0] accept_epoch,
  input  logic               ret_valid,
  input  logic [TAG_W-1:0]   ret_tag,
  input  logic [LINE_W-1:0]  ret_data,

  output logic               rec_valid,
  output logic [BSLOT_W-1:0] rec_batch,
  output logic [REC_W-1:0]   rec_word,
  output logic               done_valid,
  output logic [BSLOT_W-1:0] done_batch,
  output logic               done_limit,

  output logic               stale_pulse,
  output logic               idle,

  input  logic [BIST_W-1:0]  bist_ctl,
  output logic [1:0]         bist_fail
);

  localparam int GROUPS = 8;
  localparam int MEMBERS = SLOTS / GROUPS;
  localparam int EPOCHS = 1 << EPOCH_W;
  localparam int COUNT_W = SLOT_W + 1;
  localparam int LINE_USED = LINE_NEXT_LSB + INDEX_W;

  typedef struct packed {
    logic               op;
    logic [BSLOT_W-1:0] batch;
    logic [POS_W-1:0]   pos;
    logic [INDEX_W-1:0] index;
    logic [DEPTH_W-1:0] depth;
  } probe_state_t;

  localparam int STATE_W = $bits(probe_state_t);

  function automatic logic [MEMBERS-1:0] lowest(input logic [MEMBERS-1:0] bits);
    logic below;
    below = 1'b0;
    for (int i = 0; i < MEMBERS; i++) begin
      lowest[i] = bits[i] & ~below;
      below = below | bits[i];
    end
  endfunction

  // round robin over groups, starting above the last group served
  function automatic logic [GROUPS-1:0] next_group(input logic [GROUPS-1:0] bits,
                                                   input logic [GROUPS-1:0] after);
    logic [GROUPS-1:0] upper;
    upper = bits & after;
    if (upper != '0) begin
      next_group = lowest(upper);
    end else begin
      next_group = lowest(bits);
    end
  endfunction

  function automatic logic [GROUPS-1:0] above(input logic [GROUPS-1:0] hot);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      above[i] = seen;
      seen = seen | hot[i];
    end
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] hot);
    encode = '0;
    for (int i = 0; i < 8; i++) begin
      if (hot[i]) begin
        encode = encode | 3'(i);
      end
    end
  endfunction

  function automatic logic [MEMBERS-1:0] group_bits(input logic [GROUPS-1:0] group,
                                                    input logic [SLOTS-1:0] bits);
    group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group[g]) begin
        group_bits = group_bits | bits[g * MEMBERS +: MEMBERS];
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] slot_hot(input logic [GROUPS-1:0] group,
                                                input logic [MEMBERS-1:0] member);
    for (int s = 0; s < SLOTS; s++) begin
      slot_hot[s] = group[s / MEMBERS] & member[s % MEMBERS];
    end
  endfunction

  function automatic logic [GROUPS-1:0] group_two(input logic [SLOTS-1:0] bits);
    logic seen;
    logic twice;
    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      twice = 1'b0;
      for (int m = 0; m < MEMBERS; m++) begin
        twice = twice | (seen & bits[g * MEMBERS + m]);
        seen = seen | bits[g * MEMBERS + m];
      end
      group_two[g] = twice;
    end
  endfunction

  // epochs and requests in flight, cleared by the power-on reset only
  logic [EPOCH_W-1:0] epoch;
  logic               reset_seen;
  logic [COUNT_W-1:0] flight_count [EPOCHS];
  logic               epoch_open;
  logic [EPOCH_W-1:0] ret_epoch;

  assign ret_epoch = ret_tag[TAG_W-1 -: EPOCH_W];

  always_ff @(posedge clk) begin
    if (!por_n) begin
      epoch <= '0;
      reset_seen <= 1'b1;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      epoch <= epoch + 1'b1;
      reset_seen <= 1'b0;
    end
  end

  // returns are counted a cycle late, which can only hold an epoch shut longer
  logic [EPOCHS-1:0] returned_epoch;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      returned_epoch <= '0;
    end else begin
      for (int e = 0; e < EPOCHS; e++) begin
        returned_epoch[e] <= ret_valid & (ret_epoch == EPOCH_W'(e));
      end
    end
  end

  for (genvar e = 0; e < EPOCHS; e++) begin : g_epoch
    logic taken;
    logic returned;

    assign taken = accept_valid & (accept_epoch == e);
    assign returned = returned_epoch[e];

    always_ff @(posedge clk) begin
      if (!por_n) begin
        flight_count[e] <= '0;
      end else if (taken && !returned) begin
        flight_count[e] <= flight_count[e] + 1'b1;
      end else if (!taken && returned && flight_count[e] != '0) begin
        flight_count[e] <= flight_count[e] - 1'b1;
      end
    end
  end

  // A new epoch issues only once the requests left in it from four resets
  // before have all returned, so that no late line can meet a reused slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_open <= 1'b0;
    end else if (!reset_seen && flight_count[epoch] == '0) begin
      epoch_open <= 1'b1;
    end
  end

  // slot tables, with a summary and a registered round-robin choice a group
  logic [SLOTS-1:0]   busy;
  logic [SLOTS-1:0]   in_flight;
  logic [SLOTS-1:0]   pending_chain;
  logic [SLOTS-1:0]   pending_first;
  logic [INDEX_W-1:0] pending_index [SLOTS];
  logic [GROUPS-1:0]  free_group;
  logic [GROUPS-1:0]  chain_group;
  logic [GROUPS-1:0]  first_group;
  logic [GROUPS-1:0]  alloc_after;
  logic [GROUPS-1:0]  pick_after;
  logic [GROUPS-1:0]  alloc_group;
  logic [GROUPS-1:0]  pick_group;
  logic               chain_any;
  logic               pick_any;

  // free slot pick
  logic [MEMBERS-1:0] alloc_member;
  logic [SLOTS-1:0]   alloc_hot;
  logic [SLOT_W-1:0]  alloc_slot;
  logic               step_write;

  assign alloc_member = lowest(group_bits(alloc_group, ~busy));
  assign alloc_hot = slot_hot(alloc_group, alloc_member);
  assign alloc_slot = {encode(alloc_group), encode(alloc_member)};

  // the state file has one write port, and a chain step's write goes first
  assign probe_pop = probe_valid & (|free_group) & ~step_write;

  // pending request pick, chain steps first
  logic [MEMBERS-1:0] pick_member;
  logic [SLOTS-1:0]   pick_hot;
  logic [SLOT_W-1:0]  pick_slot;
  logic [INDEX_W-1:0] pick_index;
  logic [INDEX_W-1:0] group_index [MEMBERS];

  assign pick_member = lowest(group_bits(pick_group, chain_any ? pending_chain : pending_first));

  assign pick_hot = slot_hot(pick_group, pick_member);
  assign pick_slot = {encode(pick_group), encode(pick_member)};

  // index of the pick, selected by group and then by member
  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      group_index[m] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (pick_group[g]) begin
          group_index[m] = group_index[m] | pending_index[g * MEMBERS + m];
        end
      end
    end
    pick_index = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      if (pick_member[m]) begin
        pick_index = pick_index | group_index[m];
      end
    end
  end

  // E1: tag reads both files, line into the compare register
  logic [SLOT_W-1:0]    ret_slot;
  logic                 ret_current;
  logic [63:0]          key_rdata;
  logic [63:0]          state_rdata;
  logic [63:0]          key_wdata;
  logic [63:0]          state_wdata;
  logic                 state_we;
  logic [SLOT_W-1:0]    state_waddr;
  logic                 compare_valid;
  logic                 compare_current;
  logic [SLOT_W-1:0]    compare_slot;
  logic [LINE_USED-1:0] compare_line;
  logic                 compare_clk;

  assign ret_slot = ret_tag[SLOT_W-1:0];
  assign ret_current = ret_epoch == epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_current <= 1'b0;
    end else begin
      compare_valid <= ret_valid;
      compare_current <= ret_current;
    end
  end

  always_ff @(posedge clk) begin
    compare_slot <= ret_slot;
  end

  hpe_clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (ret_valid),
    .test_mode(test_mode),
    .gclk     (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_line <= ret_data[LINE_USED-1:0];
  end

  hpe_rf_64x64 u_key_file (
    .clk      (clk),
    .re       (ret_valid),
    .raddr    (ret_slot),
    .rdata    (key_rdata),
    .we       (probe_pop),
    .waddr    (alloc_slot),
    .wdata    (key_wdata),
    .bist_ctl (bist_ctl),
    .bist_fail(bist_fail[0])
  );

  hpe_rf_64x64 u_state_file (
    .clk      (clk),
    .re       (ret_valid),
    .raddr    (ret_slot),
    .rdata    (state_rdata),
    .we       (state_we),
    .waddr    (state_waddr),
    .wdata    (state_wdata),
    .bist_ctl (bist_ctl),
    .bist_fail(bist_fail[1])
  );

  assign key_wdata = probe_key;

  // E2: seven key compares straight off the key file, and the stale check
  logic                   compare_live;
  logic [SLOTS-1:0]       compare_hot;
  logic [BUCKET_KEYS-1:0] key_match;
  logic                   match_valid;
  logic [SLOT_W-1:0]      match_slot;
  logic [BUCKET_KEYS-1:0] match_mask;
  probe_state_t           match_state;
  logic                   match_next_valid;
  logic [INDEX_W-1:0]     match_next_index;

  for (genvar k = 0; k < BUCKET_KEYS; k++) begin : g_key
    assign key_match[k] = compare_line[LINE_VALID_LSB + k] & (key_rdata == compare_line[64 * k +: 64]);
  end

  assign compare_live = compare_current & in_flight[compare_slot];

  always_comb begin
    compare_hot = '0;
    compare_hot[compare_slot] = compare_valid & compare_current;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      stale_pulse <= 1'b0;
    end else begin
      match_valid <= compare_valid & compare_live;
      stale_pulse <= compare_valid & ~compare_live;
    end
  end

  always_ff @(posedge clk) begin
    match_slot <= compare_slot;
    match_mask <= key_match;
    match_state <= state_rdata[STATE_W-1:0];
    match_next_valid <= compare_line[LINE_NEXT_VALID_BIT];
    match_next_index <= compare_line[LINE_NEXT_LSB +: INDEX_W];
  end

  // E3: chain decision
  logic               hit;
  logic [DEPTH_W-1:0] limit;
  logic               at_limit;
  logic               goes_on;
  logic               limited;
  logic               step;
  logic               finish;
  logic               record;
  logic [SLOTS-1:0]   match_hot;

  // a limit of 0 is taken as 1
  always_ff @(posedge clk) begin
    limit <= (depth_limit == '0) ? DEPTH_W'(1) : depth_limit;
  end

  assign hit = |match_mask;
  assign at_limit = match_state.depth >= limit;
  assign goes_on = match_next_valid & ~((match_state.op == OP_LOOKUP) & hit);
  assign limited = goes_on & at_limit;
  assign step = match_valid & goes_on & ~at_limit;
  assign finish = match_valid & ~(goes_on & ~at_limit);
  assign record = match_valid & (((match_state.op == OP_LOOKUP) & finish) | hit | limited);

  always_comb begin
    match_hot = '0;
    match_hot[match_slot] = 1'b1;
  end

  // request register: a chain step from E3 goes straight in when nothing older waits
  logic             request_free;
  logic             issue_ok;
  logic             direct;
  logic             pick_take;
  logic             request_load;
  logic [SLOTS-1:0] request_hot;

  assign request_free = ~req_valid | req_space;
  assign issue_ok = epoch_open & issue_permit & request_free;
  assign direct = step & ~chain_any & issue_ok;
  assign pick_take = pick_any & issue_ok & ~direct;
  assign request_load = direct | pick_take;
  assign issue_pulse = request_load;
  assign request_hot = direct ? match_hot : pick_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (request_load) begin
      req_valid <= 1'b1;
    end else if (req_space) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      req_index <= match_next_index;
      req_tag <= {epoch, match_slot};
    end else if (pick_take) begin
      req_index <= pick_index;
      req_tag <= {epoch, pick_slot};
    end
  end

  // records, probe ends and the room accounting
  logic [REC_W-1:0] record_word;
  logic             record_clk;

  always_comb begin
    record_word = '0;
    record_word[REC_TYPE_LSB +: 2] = REC_PROBE;
    record_word[REC_OP_BIT] = match_state.op;
    record_word[REC_HIT_BIT] = hit;
    record_word[REC_LIMIT_BIT] = limited;
    record_word[REC_POS_LSB +: POS_W] = match_state.pos;
    record_word[REC_MASK_LSB +: BUCKET_KEYS] = match_mask;
    record_word[REC_BANK_LSB +: 2] = 2'(LANE);
    record_word[REC_INDEX_LSB +: INDEX_W] = match_state.index;
    record_word[REC_DEPTH_LSB +: DEPTH_W] = match_state.depth;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      done_valid <= 1'b0;
      complete_pulse <= 1'b0;
    end else begin
      rec_valid <= record;
      done_valid <= finish;
      complete_pulse <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_batch <= match_state.batch;
    done_batch <= match_state.batch;
    done_limit <= limited;
  end

  hpe_clock_gate u_record_gate (
    .clk      (clk),
    .enable   (record),
    .test_mode(test_mode),
    .gclk     (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_word <= record_word;
  end

  // E4: the chain step's state write, and its pending entry if it did not issue
  logic              step_pending;
  logic [SLOT_W-1:0] step_slot;
  probe_state_t      step_state;
  logic [SLOTS-1:0]  step_hot;
  probe_state_t      new_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_write <= 1'b0;
      step_pending <= 1'b0;
    end else begin
      step_write <= step;
      step_pending <= step & ~direct;
    end
  end

  always_ff @(posedge clk) begin
    step_slot <= match_slot;
    step_state.op <= match_state.op;
    step_state.batch <= match_state.batch;
    step_state.pos <= match_state.pos;
    step_state.index <= match_next_index;
    step_state.depth <= match_state.depth + 1'b1;
  end

  always_comb begin
    step_hot = '0;
    step_hot[step_slot] = step_pending;
  end

  assign new_state.op = probe_op;
  assign new_state.batch = probe_batch;
  assign new_state.pos = probe_pos;
  assign new_state.index = probe_index;
  assign new_state.depth = DEPTH_W'(1);

  assign state_we = step_write | probe_pop;
  assign state_waddr = step_write ? step_slot : alloc_slot;
  assign state_wdata = 64'(step_write ? step_state : new_state);

  // slot table updates and their group summaries
  logic [SLOTS-1:0] busy_next;
  logic [SLOTS-1:0] chain_next;
  logic [SLOTS-1:0] first_next;
  logic [SLOTS-1:0] alloc_set;
  logic [SLOTS-1:0] pick_clear;
  logic [SLOTS-1:0] finish_clear;

  assign alloc_set = probe_pop ? alloc_hot : '0;
  assign pick_clear = pick_take ? pick_hot : '0;
  assign finish_clear = finish ? match_hot : '0;
  assign busy_next = (busy & ~finish_clear) | alloc_set;
  assign chain_next = (pending_chain & ~pick_clear) | step_hot;
  assign first_next = (pending_first & ~pick_clear) | alloc_set;

  // A group still has a set bit after one is taken only if it held two, so
  // the member pick stays out of the summary loop.
  logic [GROUPS-1:0] alloc_taken;
  logic [GROUPS-1:0] chain_taken;
  logic [GROUPS-1:0] first_taken;
  logic [GROUPS-1:0] finish_group;
  logic [GROUPS-1:0] step_group;

  assign alloc_taken = probe_pop ? alloc_group : '0;
  assign chain_taken = (pick_take & chain_any) ? pick_group : '0;
  assign first_taken = (pick_take & ~chain_any) ? pick_group : '0;

  always_comb begin
    finish_group = '0;
    finish_group[match_slot[SLOT_W-1 -: 3]] = finish;
    step_group = '0;
    step_group[step_slot[SLOT_W-1 -: 3]] = step_pending;
  end

  logic [GROUPS-1:0] free_group_next;
  logic [GROUPS-1:0] chain_group_next;
  logic [GROUPS-1:0] first_group_next;
  logic [GROUPS-1:0] alloc_after_next;
  logic [GROUPS-1:0] pick_after_next;

  assign free_group_next = (free_group & ~alloc_taken) | (group_two(~busy) & alloc_taken) | finish_group;
  assign chain_group_next = (chain_group & ~chain_taken) | (group_two(pending_chain) & chain_taken) | step_group;
  assign first_group_next = (first_group & ~first_taken) | (group_two(pending_first) & first_taken) | alloc_taken;
  assign alloc_after_next = probe_pop ? above(alloc_group) : alloc_after;
  assign pick_after_next = pick_take ? above(pick_group) : pick_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      pending_chain <= '0;
      pending_first <= '0;
      in_flight <= '0;
      free_group <= '1;
      chain_group <= '0;
      first_group <= '0;
      alloc_after <= '0;
      pick_after <= '0;
      alloc_group <= GROUPS'(1);
      pick_group <= '0;
      chain_any <= 1'b0;
      pick_any <= 1'b0;
    end else begin
      busy <= busy_next;
      pending_chain <= chain_next;
      pending_first <= first_next;
      in_flight <= (in_flight & ~compare_hot) | (request_load ? request_hot : '0);
      free_group <= free_group_next;
      chain_group <= chain_group_next;
      first_group <= first_group_next;
      alloc_after <= alloc_after_next;
      pick_after <= pick_after_next;
      alloc_group <= next_group(free_group_next, alloc_after_next);
      chain_any <= |chain_group_next;
      pick_any <= |{chain_group_next, first_group_next};
      if (chain_group_next != '0) begin
        pick_group <= next_group(chain_group_next, pick_after_next);
      end else begin
        pick_group <= next_group(first_group_next, pick_after_next);
      end
    end
  end

  // pending index, one gated register a slot
  logic [INDEX_W-1:0] pending_wdata;

  assign pending_wdata = step_pending ? step_state.index : probe_index;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic               slot_clk;
    logic [INDEX_W-1:0] slot_index;

    hpe_clock_gate u_index_gate (
      .clk      (clk),
      .enable   (alloc_set[s] | step_hot[s]),
      .test_mode(test_mode),
      .gclk     (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_index <= pending_wdata;
    end

    assign pending_index[s] = slot_index;
  end

  assign idle = ~(|busy) & ~probe_valid;

endmodule
