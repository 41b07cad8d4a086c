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

    hpe_probe_lane u_lane (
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

  // front end: commands, key batches, hash lanes, dispatch (see the front-end section)
  // back end: packer and result buffer (see the back-end section)
  // always-on domain, status and memory bist (see the always-on section)

endmodule
