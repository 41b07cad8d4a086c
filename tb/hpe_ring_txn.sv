package hpe_ring_pkg;

  // one register access of the bench's own, sent with hop count 0
  class hpe_ring_txn;
    bit        write;
    bit [7:0]  address;
    bit [63:0] data;
    bit        started;
    bit        done;
    bit        aborted;
    bit        error;
    bit [63:0] value;
    longint    start_cycle;
    longint    start_core_cycle;
    longint    end_cycle;

    function new(bit is_write, bit [7:0] register_address, bit [63:0] write_data);
      write = is_write;
      address = register_address;
      data = write_data;
      started = 1'b0;
      done = 1'b0;
      aborted = 1'b0;
      error = 1'b0;
      value = '0;
      start_cycle = 0;
      start_core_cycle = 0;
      end_cycle = 0;
    endfunction

    function bit finished();
      return done || aborted;
    endfunction
  endclass

  typedef enum int {
    FLIT_UNCHECKED,
    FLIT_EXACT,
    FLIT_OWN
  } hpe_flit_kind_t;

  // a flit as sent, with what the bench expects of it two cycles later
  class hpe_ring_flit;
    bit [8:0]       flit;
    hpe_flit_kind_t kind;
    bit [8:0]       expect_out;
    hpe_ring_txn    txn;
    int             position;

    function new(bit [8:0] value, hpe_flit_kind_t flit_kind, bit [8:0] expected,
                 hpe_ring_txn owner, int packet_position);
      flit = value;
      kind = flit_kind;
      expect_out = expected;
      txn = owner;
      position = packet_position;
    endfunction
  endclass

endpackage
