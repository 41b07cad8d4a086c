module hpe
  import hpe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // west banks
  output logic         bank0_req_valid,
  input  logic         bank0_req_ready,
  output logic [13:0]  bank0_req_index,
  output logic [7:0]   bank0_req_tag,
  input  logic         bank0_rsp_valid,
  input  logic [7:0]   bank0_rsp_tag,
  input  logic [511:0] bank0_rsp_data,
  output logic         bank1_req_valid,
  input  logic         bank1_req_ready,
  output logic [13:0]  bank1_req_index,
  output logic [7:0]   bank1_req_tag,
  input  logic         bank1_rsp_valid,
  input  logic [7:0]   bank1_rsp_tag,
  input  logic [511:0] bank1_rsp_data,

  // east banks
  output logic         bank2_req_valid,
  input  logic         bank2_req_ready,
  output logic [13:0]  bank2_req_index,
  output logic [7:0]   bank2_req_tag,
  input  logic         bank2_rsp_valid,
  input  logic [7:0]   bank2_rsp_tag,
  input  logic [511:0] bank2_rsp_data,
  output logic         bank3_req_valid,
  input  logic         bank3_req_ready,
  output logic [13:0]  bank3_req_index,
  output logic [7:0]   bank3_req_tag,
  input  logic         bank3_rsp_valid,
  input  logic [7:0]   bank3_rsp_tag,
  input  logic [511:0] bank3_rsp_data,

  // mesh stop
  input  logic         cmd_valid,
  input  logic [271:0] cmd_data,
  output logic         cmd_ready,
  output logic         res_valid,
  output logic [511:0] res_data,
  input  logic         res_ready,

  // register ring and power control
  input  logic [8:0]   ring_in,
  output logic [8:0]   ring_out,
  input  logic         iso_en,
  input  logic         pwr_good,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int BANKS = 4;
  localparam int MACRO_COUNT = 12 + 2 * LANES;

  // bank pins as arrays
  logic [BANKS-1:0]           pin_req_ready;
  logic [BANKS-1:0]           pin_rsp_valid;
  logic [BANKS-1:0][7:0]      pin_rsp_tag;
  logic [BANKS-1:0][511:0]    pin_rsp_data;
  logic [BANKS-1:0]           sw_req_valid;
  logic [BANKS-1:0][13:0]     sw_req_index;
  logic [BANKS-1:0][7:0]      sw_req_tag;
  logic [BANKS-1:0]           iso_req_valid;
  logic [BANKS-1:0][13:0]     iso_req_index;
  logic [BANKS-1:0][7:0]      iso_req_tag;

  assign pin_req_ready = {bank3_req_ready, bank2_req_ready, bank1_req_ready, bank0_req_ready};
  assign pin_rsp_valid = {bank3_rsp_valid, bank2_rsp_valid, bank1_rsp_valid, bank0_rsp_valid};
  assign pin_rsp_tag = {bank3_rsp_tag, bank2_rsp_tag, bank1_rsp_tag, bank0_rsp_tag};
  assign pin_rsp_data = {bank3_rsp_data, bank2_rsp_data, bank1_rsp_data, bank0_rsp_data};

  assign bank0_req_valid = iso_req_valid[0];
  assign bank0_req_index = iso_req_index[0];
  assign bank0_req_tag = iso_req_tag[0];
  assign bank1_req_valid = iso_req_valid[1];
  assign bank1_req_index = iso_req_index[1];
  assign bank1_req_tag = iso_req_tag[1];
  assign bank2_req_valid = iso_req_valid[2];
  assign bank2_req_index = iso_req_index[2];
  assign bank2_req_tag = iso_req_tag[2];
  assign bank3_req_valid = iso_req_valid[3];
  assign bank3_req_index = iso_req_index[3];
  assign bank3_req_tag = iso_req_tag[3];

  // resets
  logic por_request_n;
  logic por_n;
  logic core_reset_n;
  logic rst_n;

  hpe_reset_sync u_por_sync (
    .clk   (core_clk),
    .arst_n(por_request_n),
    .rst_n (por_n)
  );

  hpe_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .arst_n(core_rst_n),
    .rst_n (core_reset_n)
  );

  assign rst_n = por_n & core_reset_n;

  // configuration
  logic                    cfg_ready;
  logic [6:0]              cfg_depth_limit;
  logic                    cfg_load_active;
  logic                    cfg_word_req;
  logic [CFG_WORD_W-1:0]   cfg_word_index;
  logic                    cfg_word_ack;
  logic [63:0]             cfg_word_data;
  logic                    commit_req;
  logic                    commit_ack;

  // lanes and dispatch
  logic [LANES-1:0]              probe_valid;
  logic [LANES-1:0][63:0]        probe_key;
  logic [LANES-1:0][13:0]        probe_index;
  logic [LANES-1:0]              probe_op;
  logic [LANES-1:0][1:0]         probe_batch;
  logic [LANES-1:0][POS_W-1:0]   probe_pos;
  logic [LANES-1:0]              probe_pop;
  logic [LANES-1:0]              rec_valid;
  logic [LANES-1:0][1:0]         rec_batch;
  logic [LANES-1:0][63:0]        rec_word;
  logic [LANES-1:0]              done_valid;
  logic [LANES-1:0][1:0]         done_batch;
  logic [LANES-1:0]              done_limit;
  logic [LANES-1:0]              issue_pulse;
  logic [LANES-1:0]              complete_pulse;
  logic [LANES-1:0]              stale_pulse;
  logic [LANES-1:0]              lane_idle;
  logic                          issue_permit;

  // memory bist
  logic [BIST_W-1:0]             bist_ctl;
  logic [MACRO_COUNT-1:0]        bist_fail;
  logic                          bist_busy;
  logic                          engine_idle;

  // status and bist crossings
  logic                          status_req;
  logic [STATUS_SEL_W-1:0]       status_sel;
  logic                          status_ack;
  logic [63:0]                   status_data;
  logic                          bist_req;
  logic                          bist_ack;
  logic [21:0]                   bist_result;

  // port release after a power-up
  logic                          ports_open;
  logic                          ports_open_core;
  logic                          cmd_cfg_ready;

  // switched-domain outputs ahead of their clamps
  logic                          sw_res_valid;
  logic [511:0]                  sw_res_data;
  logic [15:0]                   sw_scan_out;

  // status events
  logic                          beat_pulse;
  logic                          bend_pulse;
  logic                          line_pulse;

  // probe lanes and their bank ports
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic         lane_req_valid;
    logic [13:0]  lane_req_index;
    logic [7:0]   lane_req_tag;
    logic         lane_req_space;
    logic         accept_valid;
    logic [1:0]   accept_epoch;
    logic         ret_valid;
    logic [7:0]   ret_tag;
    logic [511:0] ret_data;

    hpe_bank_port u_bank_port (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .por_n         (por_n),
      .lane_req_valid(lane_req_valid),
      .lane_req_index(lane_req_index),
      .lane_req_tag  (lane_req_tag),
      .lane_req_space(lane_req_space),
      .accept_valid  (accept_valid),
      .accept_epoch  (accept_epoch),
      .req_valid     (sw_req_valid[lane]),
      .req_index     (sw_req_index[lane]),
      .req_tag       (sw_req_tag[lane]),
      .req_ready     (pin_req_ready[lane]),
      .rsp_valid     (pin_rsp_valid[lane]),
      .rsp_tag       (pin_rsp_tag[lane]),
      .rsp_data      (pin_rsp_data[lane]),
      .ret_valid     (ret_valid),
      .ret_tag       (ret_tag),
      .ret_data      (ret_data)
    );

    hpe_probe_lane #(.LANE(lane)) u_lane (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .por_n         (por_n),
      .test_mode     (test_mode),
      .depth_limit   (cfg_depth_limit),
      .probe_valid   (probe_valid[lane]),
      .probe_key     (probe_key[lane]),
      .probe_index   (probe_index[lane]),
      .probe_op      (probe_op[lane]),
      .probe_batch   (probe_batch[lane]),
      .probe_pos     (probe_pos[lane]),
      .probe_pop     (probe_pop[lane]),
      .issue_permit  (issue_permit),
      .issue_pulse   (issue_pulse[lane]),
      .complete_pulse(complete_pulse[lane]),
      .req_valid     (lane_req_valid),
      .req_index     (lane_req_index),
      .req_tag       (lane_req_tag),
      .req_space     (lane_req_space),
      .accept_valid  (accept_valid),
      .accept_epoch  (accept_epoch),
      .ret_valid     (ret_valid),
      .ret_tag       (ret_tag),
      .ret_data      (ret_data),
      .rec_valid     (rec_valid[lane]),
      .rec_batch     (rec_batch[lane]),
      .rec_word      (rec_word[lane]),
      .done_valid    (done_valid[lane]),
      .done_batch    (done_batch[lane]),
      .done_limit    (done_limit[lane]),
      .stale_pulse   (stale_pulse[lane]),
      .idle          (lane_idle[lane]),
      .bist_ctl      (bist_ctl),
      .bist_fail     (bist_fail[8 + 2 * lane +: 2])
    );
  end

  // banks without a lane
  for (genvar bank = LANES; bank < BANKS; bank++) begin : g_unused_bank
    assign sw_req_valid[bank] = 1'b0;
    assign sw_req_index[bank] = '0;
    assign sw_req_tag[bank] = '0;
  end

  // front end
  localparam int COLUMN_DEPTH = 6;

  logic                           sw_cmd_ready;
  logic                           commit_busy;
  logic                           keys_drained;
  logic [HASH_W-1:0][63:0]        hash_columns;
  logic [INDEX_W-1:0]             table_mask;
  logic [INDEX_W-1:0]             table_base;

  // crossing to the packer
  logic                           bend_valid;
  logic [63:0]                    bend_word;
  logic [OPEN_BATCHES-1:0][7:0]   batch_ids;
  logic [2:0]                     open_batches;
  logic                           batch_permit;
  logic                           front_idle;

  // command register to key batch memories
  logic                           write_valid;
  logic                           write_group;
  logic                           write_first;
  logic                           write_close;
  logic [BSLOT_W-1:0]             write_batch;
  logic                           write_op;
  logic [KEYCOUNT_W-1:0]          write_count;
  logic [3:0]                     write_enable;
  logic [3:0][7:0]                write_address;
  logic [3:0][63:0]               write_key;
  logic                           load_quiet;
  logic [1:0]                     group_release;

  // key batch to hash lanes to dispatch
  logic [3:0]                     read_valid;
  logic [3:0][63:0]               read_key;
  logic [3:0][POS_W-1:0]          read_position;
  logic [BSLOT_W-1:0]             read_batch;
  logic                           read_op;
  logic [3:0]                     hashed_valid;
  logic [3:0][63:0]               hashed_key;
  logic [3:0][1:0]                hashed_bank;
  logic [3:0][INDEX_W-1:0]        hashed_index;
  logic [3:0][POS_W-1:0]          hashed_position;
  logic [3:0][BSLOT_W-1:0]        hashed_batch;
  logic [3:0]                     hashed_op;
  logic [3:0]                     hash_lane_busy;
  logic [3:0]                     column_pop;

  assign bend_pulse = bend_valid;

  hpe_cfg_shadow u_cfg_shadow (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cfg_load_active(cfg_load_active),
    .cfg_word_req   (cfg_word_req),
    .cfg_word_index (cfg_word_index),
    .cfg_word_ack   (cfg_word_ack),
    .cfg_word_data  (cfg_word_data),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .commit_busy    (commit_busy),
    .keys_drained   (keys_drained),
    .cfg_ready      (cfg_ready),
    .hash_columns   (hash_columns),
    .table_mask     (table_mask),
    .table_base     (table_base),
    .depth_limit    (cfg_depth_limit)
  );

  hpe_cmd_in #(
    .LANES(LANES)
  ) u_cmd_in (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (sw_cmd_ready),
    .cfg_ready    (cmd_cfg_ready),
    .commit_busy  (commit_busy),
    .bist_busy    (bist_busy),
    .write_valid  (write_valid),
    .write_group  (write_group),
    .write_first  (write_first),
    .write_close  (write_close),
    .write_batch  (write_batch),
    .write_op     (write_op),
    .write_count  (write_count),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_key    (write_key),
    .load_quiet   (load_quiet),
    .group_release(group_release),
    .done_valid   (done_valid),
    .done_batch   (done_batch),
    .done_limit   (done_limit),
    .bend_valid   (bend_valid),
    .bend_word    (bend_word),
    .batch_ids    (batch_ids),
    .open_batches (open_batches),
    .batch_permit (batch_permit),
    .beat_pulse   (beat_pulse),
    .front_idle   (front_idle)
  );

  hpe_key_batch #(
    .COLUMN_DEPTH(COLUMN_DEPTH)
  ) u_key_batch (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid),
    .write_group  (write_group),
    .write_first  (write_first),
    .write_close  (write_close),
    .write_batch  (write_batch),
    .write_op     (write_op),
    .write_count  (write_count),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_key    (write_key),
    .load_quiet   (load_quiet),
    .group_release(group_release),
    .read_valid   (read_valid),
    .read_key     (read_key),
    .read_position(read_position),
    .read_batch   (read_batch),
    .read_op      (read_op),
    .hash_busy    (|hash_lane_busy),
    .column_pop   (column_pop),
    .keys_drained (keys_drained),
    .bist_ctl     (bist_ctl),
    .bist_fail    (bist_fail[7:0])
  );

  for (genvar column = 0; column < 4; column++) begin : g_hash_lane
    hpe_hash_lane #(
      .LANES(LANES)
    ) u_hash_lane (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .hash_columns   (hash_columns),
      .table_mask     (table_mask),
      .table_base     (table_base),
      .key_valid      (read_valid[column]),
      .key            (read_key[column]),
      .key_position   (read_position[column]),
      .key_batch      (read_batch),
      .key_op         (read_op),
      .hashed_valid   (hashed_valid[column]),
      .hashed_key     (hashed_key[column]),
      .hashed_bank    (hashed_bank[column]),
      .hashed_index   (hashed_index[column]),
      .hashed_position(hashed_position[column]),
      .hashed_batch   (hashed_batch[column]),
      .hashed_op      (hashed_op[column]),
      .busy           (hash_lane_busy[column])
    );
  end

  hpe_dispatch #(
    .LANES       (LANES),
    .COLUMN_DEPTH(COLUMN_DEPTH)
  ) u_dispatch (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .hashed_valid   (hashed_valid),
    .hashed_key     (hashed_key),
    .hashed_bank    (hashed_bank),
    .hashed_index   (hashed_index),
    .hashed_position(hashed_position),
    .hashed_batch   (hashed_batch),
    .hashed_op      (hashed_op),
    .column_pop     (column_pop),
    .probe_valid    (probe_valid),
    .probe_key      (probe_key),
    .probe_index    (probe_index),
    .probe_op       (probe_op),
    .probe_batch    (probe_batch),
    .probe_pos      (probe_pos),
    .probe_pop      (probe_pop)
  );

  // back end
  logic [1:0]              line_valid;
  logic [1:0][LINE_W-1:0]  line_data;
  logic [7:0]              free_lines;
  logic                    back_idle;

  hpe_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rec_valid     (rec_valid),
    .rec_batch     (rec_batch),
    .rec_word      (rec_word),
    .bend_valid    (bend_valid),
    .bend_word     (bend_word),
    .batch_ids     (batch_ids),
    .issue_pulse   (issue_pulse),
    .complete_pulse(complete_pulse),
    .open_batches  (open_batches),
    .free_lines    (free_lines),
    .issue_permit  (issue_permit),
    .batch_permit  (batch_permit),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .idle          (back_idle)
  );

  hpe_result_buf u_result_buf (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .line_valid(line_valid),
    .line_data (line_data),
    .free_lines(free_lines),
    .res_valid (sw_res_valid),
    .res_data  (sw_res_data),
    .res_ready (res_ready),
    .line_pulse(line_pulse),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[8 + 2 * LANES +: 4])
  );

  // engine idle for status and bist
  assign engine_idle = front_idle & back_idle & (&lane_idle);



  hpe_sync u_ports_open_sync (
    .clk(core_clk),
    .d  (ports_open),
    .q  (ports_open_core)
  );

  // hpe_cmd_in takes this as its cfg_ready, so that no beat is taken behind a closed clamp
  assign cmd_cfg_ready = cfg_ready & ports_open_core;


  // the switched chains are stitched after placement
  assign sw_scan_out = '0;

  hpe_ao u_ao (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .iso_en         (iso_en),
    .pwr_good       (pwr_good),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .por_request_n  (por_request_n),
    .ports_open     (ports_open),
    .core_ready     (cfg_ready),
    .cfg_load_active(cfg_load_active),
    .cfg_word_req   (cfg_word_req),
    .cfg_word_index (cfg_word_index),
    .cfg_word_ack   (cfg_word_ack),
    .cfg_word_data  (cfg_word_data),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .status_req     (status_req),
    .status_sel     (status_sel),
    .status_ack     (status_ack),
    .status_data    (status_data),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .bist_result    (bist_result),
    .sw_req_valid   (sw_req_valid),
    .sw_req_index   (sw_req_index),
    .sw_req_tag     (sw_req_tag),
    .iso_req_valid  (iso_req_valid),
    .iso_req_index  (iso_req_index),
    .iso_req_tag    (iso_req_tag),
    .sw_cmd_ready   (sw_cmd_ready),
    .cmd_ready      (cmd_ready),
    .sw_res_valid   (sw_res_valid),
    .sw_res_data    (sw_res_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .sw_scan_out    (sw_scan_out),
    .scan_out       (scan_out)
  );

  hpe_status #(
    .LANES(LANES)
  ) u_status (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .done_valid  (done_valid),
    .done_limit  (done_limit),
    .rec_valid   (rec_valid),
    .stale_pulse (stale_pulse),
    .line_pulse  (line_pulse),
    .bend_pulse  (bend_pulse),
    .beat_pulse  (beat_pulse),
    .engine_idle (engine_idle),
    .open_batches(open_batches),
    .status_req  (status_req),
    .status_sel  (status_sel),
    .status_ack  (status_ack),
    .status_data (status_data)
  );

  hpe_mbist #(
    .MACRO_COUNT(MACRO_COUNT)
  ) u_mbist (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .engine_idle(engine_idle),
    .bist_req   (bist_req),
    .bist_ack   (bist_ack),
    .bist_result(bist_result),
    .bist_busy  (bist_busy),
    .bist_ctl   (bist_ctl),
    .bist_fail  (bist_fail)
  );

endmodule
