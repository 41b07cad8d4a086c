module hpe_ao
  import hpe_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    test_mode,
  input  logic                    iso_en,
  input  logic                    pwr_good,

  // register ring
  input  logic [8:0]              ring_in,
  output logic [8:0]              ring_out,

  // sequencer
  output logic                    por_request_n,
  output logic                    ports_open,
  input  logic                    core_ready,

  // configuration load and commit
  input  logic                    cfg_load_active,
  input  logic                    cfg_word_req,
  input  logic [CFG_WORD_W-1:0]   cfg_word_index,
  output logic                    cfg_word_ack,
  output logic [63:0]             cfg_word_data,
  output logic                    commit_req,
  input  logic                    commit_ack,

  // status fetch
  output logic                    status_req,
  output logic [STATUS_SEL_W-1:0] status_sel,
  input  logic                    status_ack,
  input  logic [63:0]             status_data,

  // memory bist
  output logic                    bist_req,
  input  logic                    bist_ack,
  input  logic [21:0]             bist_result,

  // switched-domain outputs and their clamped ports
  input  logic [3:0]              sw_req_valid,
  input  logic [3:0][13:0]        sw_req_index,
  input  logic [3:0][7:0]         sw_req_tag,
  output logic [3:0]              iso_req_valid,
  output logic [3:0][13:0]        iso_req_index,
  output logic [3:0][7:0]         iso_req_tag,
  input  logic                    sw_cmd_ready,
  output logic                    cmd_ready,
  input  logic                    sw_res_valid,
  input  logic [511:0]            sw_res_data,
  output logic                    res_valid,
  output logic [511:0]            res_data,
  input  logic [15:0]             sw_scan_out,
  output logic [17:0]             scan_out
);

  // register map
  localparam logic [7:0] ADDR_TABLE = 8'h10;
  localparam logic [7:0] ADDR_POWER = 8'h11;
  localparam logic [7:0] ADDR_COMMIT = 8'h12;
  localparam logic [7:0] ADDR_STATUS_SEL = 8'h13;
  localparam logic [7:0] ADDR_STATUS_DATA = 8'h14;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h15;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h16;
  localparam logic [7:0] ADDR_SEQ = 8'h17;
  localparam logic [7:0] ADDR_SCRATCH = 8'h18;
  localparam logic [7:0] ADDR_REVISION = 8'h19;
  localparam logic [15:0] BLOCK_ID = 16'h4850;
  localparam logic [7:0] BASE_REVISION = 8'h13;

  localparam logic [63:0] TABLE_FIELDS = 64'h0000_007F_3FFF_3FFF;
  localparam logic [21:0] BIST_ABORTED = 22'h20_0000;

  // resets and synchronizers
  logic ring_reset_n;
  logic config_reset_n;
  logic power_good_sync;
  logic iso_sync;

  hpe_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .arst_n(ring_rst_n),
    .rst_n (ring_reset_n)
  );

  hpe_sync u_power_good_sync (
    .clk(ring_clk),
    .d  (pwr_good),
    .q  (power_good_sync)
  );

  hpe_sync u_iso_sync (
    .clk(ring_clk),
    .d  (iso_en),
    .q  (iso_sync)
  );

  // a ring reset clears the configuration, the load and commit handshakes and the
  // sequencer only with the rail down, so that it never disturbs a running core
  assign config_reset_n = ring_reset_n | power_good_sync;

  // clamp controls
  logic hold_ports;
  logic hold_internal;
  logic port_pass;
  logic internal_pass;

  assign port_pass = ~(iso_en | (hold_ports & ~test_mode));
  assign internal_pass = ~(iso_en | (hold_internal & ~test_mode));

  // port clamps
  hpe_clamp #(.WIDTH(4)) u_clamp_req_valid (
    .data_in (sw_req_valid),
    .pass    (port_pass),
    .data_out(iso_req_valid)
  );

  hpe_clamp #(.WIDTH(56)) u_clamp_req_index (
    .data_in (sw_req_index),
    .pass    (port_pass),
    .data_out(iso_req_index)
  );

  hpe_clamp #(.WIDTH(32)) u_clamp_req_tag (
    .data_in (sw_req_tag),
    .pass    (port_pass),
    .data_out(iso_req_tag)
  );

  hpe_clamp #(.WIDTH(1)) u_clamp_cmd_ready (
    .data_in (sw_cmd_ready),
    .pass    (port_pass),
    .data_out(cmd_ready)
  );

  hpe_clamp #(.WIDTH(1)) u_clamp_res_valid (
    .data_in (sw_res_valid),
    .pass    (port_pass),
    .data_out(res_valid)
  );

  hpe_clamp #(.WIDTH(512)) u_clamp_res_data (
    .data_in (sw_res_data),
    .pass    (port_pass),
    .data_out(res_data)
  );

  hpe_clamp #(.WIDTH(16)) u_clamp_scan_out (
    .data_in (sw_scan_out),
    .pass    (port_pass),
    .data_out(scan_out[15:0])
  );

  // the always-on chains are stitched after placement
  assign scan_out[17:16] = 2'b00;

  // clamps on the switched-domain signals into this unit
  logic [5:0]            handshake_clamped;
  logic [5:0]            handshake_sync;
  logic [CFG_WORD_W-1:0] word_index;
  logic [63:0]           fetched_status;
  logic [21:0]           fetched_bist;
  logic                  load_active_seen;
  logic                  word_req_seen;
  logic                  commit_ack_seen;
  logic                  status_ack_seen;
  logic                  bist_ack_seen;
  logic                  core_ready_seen;

  hpe_clamp #(.WIDTH(6)) u_clamp_handshake (
    .data_in ({core_ready, bist_ack, status_ack, commit_ack, cfg_word_req, cfg_load_active}),
    .pass    (internal_pass),
    .data_out(handshake_clamped)
  );

  hpe_clamp #(.WIDTH(CFG_WORD_W)) u_clamp_word_index (
    .data_in (cfg_word_index),
    .pass    (internal_pass),
    .data_out(word_index)
  );

  hpe_clamp #(.WIDTH(64)) u_clamp_status_data (
    .data_in (status_data),
    .pass    (internal_pass),
    .data_out(fetched_status)
  );

  hpe_clamp #(.WIDTH(22)) u_clamp_bist_result (
    .data_in (bist_result),
    .pass    (internal_pass),
    .data_out(fetched_bist)
  );

  hpe_sync #(.WIDTH(6)) u_handshake_sync (
    .clk(ring_clk),
    .d  (handshake_clamped),
    .q  (handshake_sync)
  );

  assign load_active_seen = handshake_sync[0];
  assign word_req_seen = handshake_sync[1];
  assign commit_ack_seen = handshake_sync[2];
  assign status_ack_seen = handshake_sync[3];
  assign bist_ack_seen = handshake_sync[4];
  assign core_ready_seen = handshake_sync[5];

  // switched domain state as the ring sees it
  logic load_seen;
  logic switched_down;
  logic ports_clamped;

  assign load_seen = load_active_seen | word_req_seen;
  assign switched_down = ~power_good_sync | iso_sync | (hold_internal & ~test_mode);
  assign ports_clamped = iso_sync | (hold_ports & ~test_mode);

  // the core accepts commands only once it has seen this, because a cmd_ready
  // raised behind a closed clamp would take beats that the sender never saw taken
  always_ff @(posedge ring_clk) begin
    ports_open <= ~ports_clamped;
  end

  // power sequencer
  typedef enum logic [2:0] {
    SEQ_OFF,
    SEQ_WAIT,
    SEQ_RELEASE,
    SEQ_LOAD,
    SEQ_ON
  } seq_state_t;

  seq_state_t  seq_state;
  logic [15:0] seq_count;
  logic [15:0] power_wait;

  always_ff @(posedge ring_clk) begin
    if (!power_good_sync) begin
      seq_state <= SEQ_OFF;
      seq_count <= '0;
      por_request_n <= 1'b0;
      hold_internal <= 1'b1;
      hold_ports <= 1'b1;
    end else begin
      case (seq_state)
        SEQ_OFF: begin
          seq_count <= 16'd1;
          seq_state <= SEQ_WAIT;
        end
        SEQ_WAIT: begin
          if (seq_count >= power_wait) begin
            hold_internal <= 1'b0;
            seq_state <= SEQ_RELEASE;
          end else begin
            seq_count <= seq_count + 16'd1;
          end
        end
        SEQ_RELEASE: begin
          por_request_n <= 1'b1;
          seq_state <= SEQ_LOAD;
        end
        SEQ_LOAD: begin
          if (core_ready_seen) begin
            hold_ports <= 1'b0;
            seq_state <= SEQ_ON;
          end
        end
        default: begin
          seq_state <= SEQ_ON;
        end
      endcase
    end
  end

  // ring input stage
  logic [8:0] flit_in;
  logic       framed;

  // after a reset, flits are dropped up to the first idle flit, so that the
  // tail of a packet cut by the reset never reads as a new header
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !framed) begin
      flit_in <= '0;
      framed <= ~ring_in[8];
    end else begin
      flit_in <= ring_in;
    end
  end

  // packet framing
  logic       flit_valid;
  logic [7:0] flit_byte;
  logic       packet_open;
  logic [3:0] packet_count;
  logic [3:0] flit_position;
  logic [2:0] byte_index;

  assign flit_valid = flit_in[8];
  assign flit_byte = flit_in[7:0];
  assign flit_position = packet_open ? packet_count : 4'd0;
  assign byte_index = 3'(flit_position - 4'd2);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      packet_open <= 1'b0;
      packet_count <= '0;
    end else if (!flit_valid || flit_position == 4'd9) begin
      packet_open <= 1'b0;
      packet_count <= '0;
    end else begin
      packet_open <= 1'b1;
      packet_count <= flit_position + 4'd1;
    end
  end

  // header, address and data flits
  logic header_flit;
  logic address_flit;
  logic data_flit;
  logic header_request;
  logic header_here;
  logic packet_taken;
  logic packet_write;
  logic packet_error;
  logic [7:0] packet_address;

  assign header_flit = flit_valid && flit_position == 4'd0;
  assign address_flit = flit_valid && packet_taken && flit_position == 4'd1;
  assign data_flit = flit_valid && packet_taken && flit_position >= 4'd2;
  assign header_request = ~flit_byte[7];
  assign header_here = header_request && flit_byte[5:0] == 6'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      packet_taken <= 1'b0;
      packet_write <= 1'b0;
    end else if (header_flit) begin
      packet_taken <= header_here;
      packet_write <= flit_byte[6];
    end else if (!flit_valid || flit_position == 4'd9) begin
      packet_taken <= 1'b0;
      packet_write <= 1'b0;
    end
  end

  // register state seen by the ring
  logic [HASH_W-1:0][63:0]   hash_col;
  logic [13:0]               table_mask;
  logic [13:0]               table_base;
  logic [DEPTH_W-1:0]        depth_limit;
  logic [63:0]               table_word;
  logic [63:0]               scratch;
  logic                      commit_wanted;
  logic                      commit_pending;
  logic [STATUS_SEL_W-1:0]   status_select;
  logic [63:0]               status_value;
  logic                      status_fresh;
  logic                      bist_running;
  logic [21:0]               bist_value;
  logic                      bist_fresh;

  assign table_word = {25'd0, depth_limit, 2'd0, table_base, 2'd0, table_mask};

  // metal revision, one tie cell pair a bit
  logic [3:0] metal_revision;

  hpe_tie_bit #(
    .VALUE(1'b0)
  ) u_metal_revision_0 (
    .value(metal_revision[0])
  );

  hpe_tie_bit #(
    .VALUE(1'b0)
  ) u_metal_revision_1 (
    .value(metal_revision[1])
  );

  hpe_tie_bit #(
    .VALUE(1'b0)
  ) u_metal_revision_2 (
    .value(metal_revision[2])
  );

  hpe_tie_bit #(
    .VALUE(1'b0)
  ) u_metal_revision_3 (
    .value(metal_revision[3])
  );

  // one column mux serves the ring and the word capture, and a capture that
  // meets an address flit waits a cycle
  logic [3:0]  column_select;
  logic [63:0] selected_column;

  assign column_select = address_flit ? flit_byte[3:0] : word_index[3:0];
  assign selected_column = hash_col[column_select];

  // address decode
  logic [7:0]  address;
  logic [63:0] read_value;
  logic [63:0] address_mask;
  logic        address_mapped;
  logic        address_config;
  logic        access_error;
  logic [63:0] written_value;

  assign address = flit_byte;

  always_comb begin
    read_value = '0;
    address_mapped = 1'b1;
    if (address < 8'h10) begin
      read_value = selected_column;
    end else begin
      case (address)
        ADDR_TABLE: read_value = table_word;
        ADDR_POWER: read_value = {48'd0, power_wait};
        ADDR_COMMIT: read_value = {62'd0, load_seen, commit_pending};
        ADDR_STATUS_SEL: read_value = {61'd0, status_select};
        ADDR_STATUS_DATA: read_value = status_value;
        ADDR_BIST_CTRL: read_value = {63'd0, bist_running};
        ADDR_BIST_RESULT: read_value = {30'd0, bist_value[21:20], 12'd0, bist_value[19:0]};
        ADDR_SEQ: read_value = {59'd0, core_ready_seen, ports_clamped, ~por_request_n, iso_sync, power_good_sync};
        ADDR_SCRATCH: read_value = scratch;
        ADDR_REVISION: read_value = {36'd0, metal_revision, BASE_REVISION, BLOCK_ID};
        default: address_mapped = 1'b0;
      endcase
    end
  end

  function automatic logic [63:0] write_mask(input logic [7:0] register_address);
    if (register_address < 8'h10) begin
      write_mask = '1;
    end else begin
      case (register_address)
        ADDR_TABLE: write_mask = TABLE_FIELDS;
        ADDR_POWER: write_mask = 64'h0000_0000_0000_FFFF;
        ADDR_STATUS_SEL: write_mask = 64'h0000_0000_0000_0007;
        ADDR_BIST_CTRL: write_mask = 64'h0000_0000_0000_0001;
        ADDR_SCRATCH: write_mask = '1;
        default: write_mask = '0;
      endcase
    end
  endfunction

  assign address_mask = write_mask(address);
  assign address_config = address <= ADDR_POWER;

  // a write returns the value after the write byte by byte, with the written
  // fields taken from the data flits and the rest fixed here
  always_comb begin
    case (address)
      ADDR_COMMIT: written_value = {62'd0, load_seen, 1'b1};
      ADDR_BIST_CTRL: written_value = read_value;
      default: written_value = read_value & ~address_mask;
    endcase
  end

  always_comb begin
    access_error = ~address_mapped;
    if (packet_write && address_config && load_seen) begin
      access_error = 1'b1;
    end
    if (address == ADDR_STATUS_DATA && (!status_fresh || switched_down)) begin
      access_error = 1'b1;
    end
    if (address == ADDR_BIST_RESULT && (!bist_fresh || switched_down)) begin
      access_error = 1'b1;
    end
  end

  // response and write data
  logic [63:0] response;
  logic [55:0] write_buffer;
  logic [63:0] write_word;
  logic [63:0] packet_mask;
  logic [7:0]  mask_byte;
  logic        write_apply;
  logic        write_pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      packet_error <= 1'b0;
      packet_address <= '0;
      response <= '0;
      write_buffer <= '0;
    end else if (address_flit) begin
      packet_error <= access_error;
      packet_address <= address;
      if (access_error) begin
        response <= '0;
      end else if (packet_write) begin
        response <= written_value;
      end else begin
        response <= read_value;
      end
    end else if (data_flit) begin
      response <= {8'd0, response[63:8]};
      write_buffer <= {flit_byte, write_buffer[55:8]};
    end
  end

  assign packet_mask = packet_write ? write_mask(packet_address) : '0;
  assign mask_byte = packet_mask[{byte_index, 3'd0} +: 8];
  assign write_word = {flit_byte, write_buffer};
  assign write_apply = data_flit && packet_write && !packet_error && flit_position == 4'd9;

  // a word capture waits for an accepted configuration write
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      write_pending <= 1'b0;
    end else if (address_flit) begin
      write_pending <= packet_write && address_config && !access_error;
    end else if (!flit_valid || flit_position == 4'd9) begin
      write_pending <= 1'b0;
    end
  end

  // ring output stage
  logic [8:0] flit_out;

  always_comb begin
    flit_out = flit_in;
    if (header_flit && header_request) begin
      if (header_here) begin
        flit_out[7:0] = 8'h80;
      end else begin
        flit_out[5:0] = flit_byte[5:0] - 6'd1;
      end
    end else if (address_flit) begin
      flit_out[7:0] = {7'd0, access_error};
    end else if (data_flit) begin
      flit_out[7:0] = packet_error ? 8'd0 : (flit_byte & mask_byte) | response[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= flit_out;
    end
  end

  // register writes
  logic [HASH_W-1:0] column_write;
  logic              table_write;
  logic              power_write;
  logic              commit_write;
  logic              status_write;
  logic              bist_write;
  logic              scratch_write;

  for (genvar column = 0; column < HASH_W; column++) begin : g_hash_col
    logic        column_clock;
    logic [63:0] column_value;

    assign column_write[column] = write_apply && packet_address == 8'(column);

    hpe_clock_gate u_gate (
      .clk      (ring_clk),
      .enable   (column_write[column] | ~config_reset_n),
      .test_mode(test_mode),
      .gclk     (column_clock)
    );

    always_ff @(posedge column_clock) begin
      if (!config_reset_n) begin
        column_value <= '0;
      end else begin
        column_value <= write_word;
      end
    end

    assign hash_col[column] = column_value;
  end

  assign table_write = write_apply && packet_address == ADDR_TABLE;
  assign power_write = write_apply && packet_address == ADDR_POWER;
  assign commit_write = write_apply && packet_address == ADDR_COMMIT;
  assign status_write = write_apply && packet_address == ADDR_STATUS_SEL;
  assign bist_write = write_apply && packet_address == ADDR_BIST_CTRL && write_word[0];
  assign scratch_write = write_apply && packet_address == ADDR_SCRATCH;

  always_ff @(posedge ring_clk) begin
    if (!config_reset_n) begin
      table_mask <= 14'h3FFF;
      table_base <= '0;
      depth_limit <= 7'd64;
      power_wait <= 16'd16;
    end else begin
      if (table_write) begin
        table_mask <= write_word[13:0];
        table_base <= write_word[29:16];
        depth_limit <= write_word[38:32];
      end
      if (power_write) begin
        power_wait <= write_word[15:0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= write_word;
    end
  end

  // configuration word server
  typedef enum logic [1:0] {
    WORD_IDLE,
    WORD_CAPTURED,
    WORD_ANSWER
  } word_state_t;

  word_state_t word_state;
  logic        word_armed;

  always_ff @(posedge ring_clk) begin
    if (!config_reset_n) begin
      word_state <= WORD_IDLE;
      word_armed <= 1'b0;
      cfg_word_ack <= 1'b0;
      cfg_word_data <= '0;
    end else begin
      case (word_state)
        WORD_IDLE: begin
          if (!word_req_seen) begin
            word_armed <= 1'b1;
          end else if (!word_armed) begin
            cfg_word_ack <= 1'b1;
            word_state <= WORD_ANSWER;
          end else if (!write_pending && !address_flit) begin
            if (word_index < 5'(HASH_W)) begin
              cfg_word_data <= selected_column;
            end else if (word_index == 5'(HASH_W)) begin
              cfg_word_data <= table_word;
            end else begin
              cfg_word_data <= '0;
            end
            word_state <= WORD_CAPTURED;
          end
        end
        WORD_CAPTURED: begin
          cfg_word_ack <= 1'b1;
          word_state <= WORD_ANSWER;
        end
        default: begin
          if (!word_req_seen) begin
            cfg_word_ack <= 1'b0;
            word_state <= WORD_IDLE;
          end
        end
      endcase
    end
  end

  // commit request
  assign commit_pending = commit_wanted | commit_req;

  always_ff @(posedge ring_clk) begin
    if (!config_reset_n) begin
      commit_wanted <= 1'b0;
      commit_req <= 1'b0;
    end else begin
      if (commit_req) begin
        if (commit_ack_seen) begin
          commit_req <= 1'b0;
        end
      end else if (commit_wanted && !commit_ack_seen) begin
        commit_req <= 1'b1;
        commit_wanted <= 1'b0;
      end
      if (commit_write) begin
        commit_wanted <= 1'b1;
      end
    end
  end

  // status fetch
  logic       status_wanted;
  logic       status_drain;
  logic       status_broken;
  logic       status_unsafe;
  logic [1:0] status_settle;

  // a fetch that overlaps a reset or an isolation of the switched domain may
  // have been answered without a capture, so it is repeated instead of trusted
  assign status_unsafe = switched_down | ~core_ready_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status_select <= '0;
      status_wanted <= 1'b0;
      status_req <= 1'b0;
      status_sel <= '0;
      status_drain <= 1'b0;
      status_broken <= 1'b0;
      status_settle <= '0;
      status_value <= '0;
      status_fresh <= 1'b0;
    end else begin
      if (status_req) begin
        status_broken <= status_broken | status_unsafe;
        if (status_ack_seen) begin
          status_value <= fetched_status;
          status_req <= 1'b0;
          status_drain <= 1'b1;
          status_settle <= '0;
        end
      end else if (status_drain) begin
        status_broken <= status_broken | status_unsafe;

        // The acknowledge and iso_en pass synchronizers of their own, which can see one
        // closing clamp an edge apart each way. The fetch is judged two edges after the
        // acknowledge falls, so that an isolation that cut it is seen.
        if (status_ack_seen) begin
          status_settle <= '0;
        end else if (status_settle != 2'd2) begin
          status_settle <= status_settle + 2'd1;
        end else begin
          status_drain <= 1'b0;
          if (status_broken || status_unsafe) begin
            status_wanted <= 1'b1;
          end else if (!status_wanted) begin
            status_fresh <= 1'b1;
          end
        end
      end else if (status_wanted && !status_ack_seen) begin
        status_req <= 1'b1;
        status_sel <= status_select;
        status_wanted <= 1'b0;
        status_broken <= status_unsafe;
      end
      if (status_write) begin
        status_select <= write_word[STATUS_SEL_W-1:0];
        status_wanted <= 1'b1;
        status_fresh <= 1'b0;
      end
    end
  end

  // bist start and result
  logic       bist_wanted;
  logic       bist_drain;
  logic       bist_broken;
  logic [1:0] bist_settle;

  assign bist_running = bist_wanted | bist_req | bist_drain;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      bist_wanted <= 1'b0;
      bist_req <= 1'b0;
      bist_drain <= 1'b0;
      bist_broken <= 1'b0;
      bist_settle <= '0;
      bist_value <= '0;
      bist_fresh <= 1'b0;
    end else begin
      // A core reset clears the result with the acknowledge, and the synchronizer can still
      // show the acknowledge after the result has gone. The result is therefore taken only
      // while the core is seen ready, and a test whose core is seen not ready before the
      // handshake ends is aborted.
      if (bist_req) begin
        bist_broken <= bist_broken | switched_down;
        if (bist_ack_seen && core_ready_seen) begin
          bist_value <= fetched_bist;
          bist_req <= 1'b0;
          bist_drain <= 1'b1;
          bist_settle <= '0;
        end
      end else if (bist_drain) begin
        bist_broken <= bist_broken | switched_down | ~core_ready_seen;

        // judged two edges after the acknowledge falls, as for a status fetch
        if (bist_ack_seen) begin
          bist_settle <= '0;
        end else if (bist_settle != 2'd2) begin
          bist_settle <= bist_settle + 2'd1;
        end else begin
          bist_drain <= 1'b0;
          bist_fresh <= 1'b1;
          if (bist_broken || switched_down || !core_ready_seen) begin
            bist_value <= BIST_ABORTED;
          end
        end
      end else if (bist_wanted && !bist_ack_seen) begin
        bist_req <= 1'b1;
        bist_wanted <= 1'b0;
        bist_broken <= switched_down;
      end
      if (bist_write && !bist_running) begin
        bist_wanted <= 1'b1;
        bist_fresh <= 1'b0;
      end
    end
  end

endmodule
