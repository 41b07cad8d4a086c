# platform
set PLATFORM_DIR $::env(PLATFORM_DIR)
set PLACE_SITE asap7sc7p5t
set VT_FLAVORS {R L SL}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ*}
set MACRO_MASTERS {fakeram_256x64 fakeregfile_64x64 fakeram7_64x256}

# floorplan
set CORE_UTILIZATION 58
set CORE_ASPECT_RATIO 1.5
set CORE_MARGIN 2.16
# core of the RTL freeze (die 189.378 x 282.420 um)
set CORE_SIZE {185.058 278.100}
set KEEPOUT_SIZE 15.0
set KEEPOUT_FROM_EAST 0.3333
set KEEPOUT_LAYERS {M1 M2 M3 M4}
set AO_REGION PD_AO
set AO_INSTANCES {^u_ao[./]}
set AO_HEIGHT 15.0
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set MACRO_ROWS_HALO 1.08
set REQUEST_PATTERN {^g_lane\\?\[([0-9])\\?\]\.u_bank_port\.(req|spare|accept)_}
set REQUEST_BOX {12.96 5.4}

# macro placement
set MACRO_CHANNEL 14.04
set MACRO_SPACING 1.08
set KEY_BATCH_PATTERN {^u_key_batch[./]}
set RESULT_PATTERN {^u_result_buf[./]}
set LANE_PATTERN {^g_lane\\?\[([0-9])\\?\][./]}
set RESULT_ABOVE_STRIP 2.7
set LANE_RF_FROM_EDGE 20.0

# pins
set PIN_LAYERS_SIDE {M4 M6}
set PIN_LAYERS_SOUTH {M3 M5}
set PIN_CORNER_AVOIDANCE 1.0
set SOUTH_COMMAND_END 0.42
set SOUTH_RESULT_START 0.56

# routing layers
# M1 carries cell pins and rails only
set MIN_ROUTING_LAYER M2
# clock wires on M5 to M7, whose resistance is 12 to 19 ohm/um against 20 to 46 below
set MIN_CLK_ROUTING_LAYER M5
set MAX_ROUTING_LAYER M7
set MAX_SUPPLY_LAYER M9

# power grid
set RAIL_WIDTH 0.018
set M5_STRAP {0.216 0.072 5.4 0.3}
set M6_STRAP {0.288 0.096 2.7 0.513}
set M7_STRAP {0.544 0.072 2.7 1.0}
set M7_SIGNAL_GAP 0.4
set M8_STRAP {2.0 1.0 6.0 2.0}
set M9_STRAP {2.0 1.0 9.0 2.0}
set MACRO_M5_STRAP {0.312 0.072 1.35 0.7}
set CUT_PITCH_M6_M7 0.078
set CUT_PITCH_M8_M9 0.114
set M8_RESISTANCE 8.4e-3
set M9_RESISTANCE 8.9e-3
set BUMP_PITCH 50.0
set BUMP_PAD 16.0

# scan
set SCAN_CHAINS_SW 16
set SCAN_CHAINS_AO 2
set SCAN_CLOCK_SW core_clk
set SCAN_CLOCK_AO ring_clk
set SYNC_FIRST_STAGE {[./]meta\M}

# Spare cells carry one name prefix, and the scan scripts leave them out of every chain.
# A metal-only change names here, in its own settings, the registers that it retires and
# the spare flops that it puts on a chain in their place.
set SPARE_PREFIX spare_
set RETIRED_REGISTERS {}
set SPARES_IN_USE {}

# placement
set CASE_PORTS {scan_en test_mode}
set PLACE_DENSITY 0.66
set SETUP_SLACK_MARGIN 0.0
set GRT_LAYER_ADJUSTMENT 0.25

# spare cells: kind, master and count of each group
set SPARE_MIX {
  inv2 INVx2_ASAP7_75t_R 2
  inv4 INVx4_ASAP7_75t_R 2
  buf2 BUFx2_ASAP7_75t_R 2
  buf4 BUFx4_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2 NOR2x1_ASAP7_75t_R 3
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  ao22 AO22x1_ASAP7_75t_R 2
  xor2 XOR2x1_ASAP7_75t_R 2
  sdfh SDFHx1_ASAP7_75t_R 2
  icg ICGx1_ASAP7_75t_R 1
}
set SPARE_TIE_HIGH TIEHIx1_ASAP7_75t_R
set SPARE_TIE_LOW TIELOx1_ASAP7_75t_R
# these kinds take their inputs from the tie-high cell, all others from the tie-low cell
set SPARE_TIED_HIGH {nand2 aoi21 oai21 ao22}
set SPARE_PITCH 24.0
set SPARE_ROWS 3
set SPARE_REACH 25.0

# clock tree
# At 0.63 V an SLVT BUFx12 stage takes about 35 ps and an RVT one about 65, and the tree has
# six or seven stages, so its buffers are SLVT (about 2,000 cells, under 2% of the block).
set CTS_BUF_LIST {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set CTS_ROOT_BUF BUFx12_ASAP7_75t_SL
set CTS_CLOCK_LAYER M6
set MACRO_CLOCK_PINS {^(clk|rclk|wclk)$}
set MACRO_CLOCK_BUFFER BUFx4_ASAP7_75t_SL
set HOLD_SLACK_MARGIN 2
set HOLD_CELLS {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set ROUTE_SETUP_MARGIN 20
set SLEW_MARGIN 10
set CAP_MARGIN 10
set DETAILED_ROUTE_END_ITERATION 64
set FILL_CELLS {FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_}

# change order on the routed block
# sign-off's extraction gave 2.5 ps less hold slack than the flow's in run 13
set ECO_HOLD_MARGIN 5
set ECO_SETUP_MARGIN 5
set ECO_PORT_BUFFER BUFx4_ASAP7_75t_R
# latest core_clk register at SS without derates, in ps (release 1.1)
set ECO_CLOCK_LATENCY_LIMIT 350
set CLOCK_PORTS {core_clk ring_clk}
set ECO_HOLD_CELLS {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R}

# run-time overrides
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
