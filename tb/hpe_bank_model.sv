package hpe_bank_model_pkg;

  import hpe_ref_model_pkg::*;

  typedef struct {
    bit [7:0]  tag;
    bit [13:0] index;
    longint    due;
    longint    taken;
    bit        stale;
  } hpe_bank_request_t;

  // One bank: takes requests while it has room, answers each after its latency with the
  // line of its index, in order or not.
  class hpe_bank_model;
    int                bank;
    hpe_bank_request_t inflight[$];
    int                min_latency;
    int                max_latency;
    bit                in_order;
    int                ready_percent;
    int                stall_percent;
    int                stall_length;
    int                stall_left;
    int                bound;
    int                peak;
    longint            taken_count;
    longint            returned_count;

    function new(int bank_number);
      bank = bank_number;
      min_latency = 4;
      max_latency = 4;
      in_order = 1'b1;
      ready_percent = 100;
      stall_percent = 0;
      stall_length = 1;
      stall_left = 0;
      bound = 64;
      peak = 0;
      taken_count = 0;
      returned_count = 0;
    endfunction

    function void set_latency(int low, int high, bit ordered);
      min_latency = low;
      max_latency = high;
      in_order = ordered;
    endfunction

    function void set_ready(int percent, int stalls, int length, int most);
      ready_percent = percent;
      stall_percent = stalls;
      stall_length = length;
      bound = most;
      stall_left = 0;
    endfunction

    function bit ready();
      if (inflight.size() >= bound) begin
        return 1'b0;
      end
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      if (stall_percent > 0 && chance(stall_percent)) begin
        stall_left = rand_range(1, stall_length) - 1;
        return 1'b0;
      end
      return chance(ready_percent);
    endfunction

    // a request taken at this cycle's edge; returns an error text or ""
    function string take(bit [7:0] tag, bit [13:0] index, longint cycle, bit stale);
      hpe_bank_request_t request;
      foreach (inflight[i]) begin
        if (inflight[i].tag == tag) begin
          return $sformatf("bank %0d: tag %02h taken again while in flight (index %04h taken at cycle %0d, new index %04h)",
                           bank, tag, inflight[i].index, inflight[i].taken, index);
        end
      end
      request.tag = tag;
      request.index = index;
      request.taken = cycle;
      request.due = cycle + rand_range(min_latency, max_latency);
      request.stale = stale;
      inflight.push_back(request);
      taken_count++;
      if (inflight.size() > peak) begin
        peak = inflight.size();
      end
      return "";
    endfunction

    // position of a request to answer at this cycle, or -1
    function int pick(longint cycle);
      int due[$];
      if (inflight.size() == 0) begin
        return -1;
      end
      if (in_order) begin
        return inflight[0].due <= cycle ? 0 : -1;
      end
      foreach (inflight[i]) begin
        if (inflight[i].due <= cycle) begin
          due.push_back(i);
        end
      end
      if (due.size() == 0) begin
        return -1;
      end
      return due[rand_range(0, due.size() - 1)];
    endfunction

    function hpe_bank_request_t remove(int position);
      hpe_bank_request_t request;
      request = inflight[position];
      inflight.delete(position);
      returned_count++;
      return request;
    endfunction

    // requests taken before a core reset can no longer match a slot
    function void mark_stale();
      foreach (inflight[i]) begin
        inflight[i].stale = 1'b1;
      end
    endfunction

    function int size();
      return inflight.size();
    endfunction
  endclass

endpackage
