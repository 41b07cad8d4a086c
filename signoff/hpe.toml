include = ["signoff/hpe.limits.toml", "signoff/hpe.bumps.toml"]
design = "design.json"
# the layout holds about 120,000 cells; the timing audit traces each of the 2,857 ports
# one at a time, before and after the exceptions: over 100 minutes a mode on run 11
patience = 4

# the layout's build folder; signoff run ... -D layout=FOLDER judges a copy
[vars]
layout = "build/hpe"

[files]
synth = "$layout/synth/hpe.v"
def = "$layout/finish.def"
gds = "$layout/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpe_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hpe_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpe_capture.sdc"]

# The locked clocks name func, bist and shift. Capture runs both clock ports at the 10 ns
# shift clock, with the uncertainty that the requirements give for every mode.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# ports the locked budgets leave out: scan pins, shift and capture modes, drivers of the control inputs
# scan pins, every mode: chains 0 to 15 on core_clk at 333 ps, 16 and 17 on ring_clk at 1.6 ns
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.333]
load_ff = 10

# shift and capture: every pin against the 10 ns shift clocks, with the functional figures
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets, iso_en, pwr_good, scan_en and test_mode: driver and load only
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
to = ["u_ao/u_power_good_sync.meta"]
reason = "power-good from the package regulator, two stages on ring_clk without reset"

[[crossing]]
scheme = "synchroniser"
from = ["iso_en"]
to = ["u_ao/u_iso_sync.meta"]
reason = "isolation request from the power controller, two stages on ring_clk for the SEQ register and the status guard"

# iso_en also forces the inputs of the handshake synchronizers to 0 through the
# clamps, where it meets the core's handshake registers in one AND gate each.
[[crossing]]
scheme = "synchroniser"
from = ["iso_en"]
to = ["u_ao/u_handshake_sync.meta"]
gated_by = ["u_cfg_shadow.cfg_load_active", "u_cfg_shadow.cfg_word_req", "u_cfg_shadow.commit_ack", "u_cfg_shadow.cfg_ready", "u_status.status_ack", "u_mbist.bist_ack"]
reason = "a clamp closing against a handshake that rises at the same moment can leave a short pulse, which the always-on side drops because the synchronized iso_en marks the domain down and a core that powers up reloads its configuration"

[[crossing]]
scheme = "other"
from = ["iso_en"]
to = ["u_ao/status_value", "u_ao/bist_value", "u_ao/cfg_word_data", "u_ao/response"]
reason = "iso_en forces the clamps into the always-on domain to 0 without a clock; a status or BIST fetch that overlaps a change of iso_en is marked broken by the synchronized iso_en and read with the error flag, and a configuration word is fetched only by a powered core after the clamps open"

# resets, each into a two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist", "capture"]
reason = "core reset into u_core_reset_sync, which synchronizes both edges because no scan flop has an asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "bist", "capture"]
reason = "ring reset into u_ao/u_ring_reset_sync, which synchronizes both edges because no scan flop has an asynchronous reset"

# sequencer controls, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ao/por_request_n"]
to = ["u_por_sync.meta"]
reason = "power-on reset request of the sequencer, two stages on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ao/ports_open"]
to = ["u_ports_open_sync.meta"]
reason = "release of the port clamps, two stages on core_clk before the command port may accept"

# The sequencer releases the port clamps only while every switched output is at
# its reset value of 0: no command is taken until ports_open has passed its own
# synchronizer into the core, so no request, result or ready is pending.
[[crossing]]
scheme = "other"
from = ["u_ao/hold_ports"]
modes = ["func", "bist"]
reason = "the port clamps open while every switched output is 0 and close only behind iso_en, which the power sequence raises first; res_data may change only while res_valid is low"

# four-phase handshakes, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ao/commit_req", "u_ao/cfg_word_ack"]
to = ["u_cfg_shadow.u_sync.meta"]
reason = "commit request and configuration word acknowledge, two stages in the configuration shadow"

[[crossing]]
scheme = "synchroniser"
from = ["u_ao/status_req"]
to = ["u_status.u_request_sync.meta"]
reason = "status fetch request, two stages in the status unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ao/bist_req"]
to = ["u_mbist.u_request_sync.meta"]
reason = "BIST start request, two stages in the BIST controller"

# four-phase handshakes, core to ring, through the clamps
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_shadow.cfg_load_active", "u_cfg_shadow.cfg_word_req", "u_cfg_shadow.commit_ack", "u_cfg_shadow.cfg_ready", "u_status.status_ack", "u_mbist.bist_ack"]
to = ["u_ao/u_handshake_sync.meta"]
gated_by = ["iso_en", "u_ao/hold_internal"]
reason = "load state, configuration word request, commit, status and BIST acknowledges and core ready, clamped to 0 by the isolation AND gates and synchronized in two stages on ring_clk"

# held data buses
[[crossing]]
scheme = "qualified"
from = ["u_ao/cfg_word_data"]
reason = "configuration word, held from before cfg_word_ack rises until cfg_word_req falls; the shadow loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ao/status_sel"]
reason = "counter number, held while status_req is high; the status unit reads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_shadow.cfg_word_index"]
to = ["u_ao/cfg_word_data"]
reason = "configuration word index, held while cfg_word_req is high; the always-on side reads the word on the synchronized request"

# The column mux of u_ao serves both the ring read and the word capture, so
# cfg_word_index reaches the ring's response register. The mux passes it only
# while no address flit is present, and response loads only on an address flit.
[[crossing]]
scheme = "other"
from = ["u_cfg_shadow.cfg_word_index"]
to = ["u_ao/response"]
reason = "the shared column mux selects the ring address whenever response loads, so the held word index never reaches it"

[[crossing]]
scheme = "qualified"
from = ["u_status.status_data"]
reason = "status counter value, held while status_ack is high; the always-on side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_result"]
reason = "BIST result, held while bist_ack is high; the always-on side loads it on the synchronized acknowledge"

# scan is stitched by the flow after placement and ordered again after the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after global placement and ordered again after clock tree synthesis; the RTL leaves scan_in unread and drives scan_out with zeros through the clamps"

# reserved fields that the specification ignores
[[allow]]
what = "unread_input"
names = ["bank*_rsp_data[470]", "bank*_rsp_data[471]", "bank*_rsp_data[472]",
  "bank*_rsp_data[473]", "bank*_rsp_data[474]", "bank*_rsp_data[475]", "bank*_rsp_data[476]",
  "bank*_rsp_data[477]", "bank*_rsp_data[478]", "bank*_rsp_data[479]", "bank*_rsp_data[480]",
  "bank*_rsp_data[481]", "bank*_rsp_data[482]", "bank*_rsp_data[483]", "bank*_rsp_data[484]",
  "bank*_rsp_data[485]", "bank*_rsp_data[486]", "bank*_rsp_data[487]", "bank*_rsp_data[488]",
  "bank*_rsp_data[489]", "bank*_rsp_data[490]", "bank*_rsp_data[491]", "bank*_rsp_data[492]",
  "bank*_rsp_data[493]", "bank*_rsp_data[494]", "bank*_rsp_data[495]", "bank*_rsp_data[496]",
  "bank*_rsp_data[497]", "bank*_rsp_data[498]", "bank*_rsp_data[499]", "bank*_rsp_data[500]",
  "bank*_rsp_data[501]", "bank*_rsp_data[502]", "bank*_rsp_data[503]", "bank*_rsp_data[504]",
  "bank*_rsp_data[505]", "bank*_rsp_data[506]", "bank*_rsp_data[507]", "bank*_rsp_data[508]",
  "bank*_rsp_data[509]", "bank*_rsp_data[510]", "bank*_rsp_data[511]", "cmd_data[270]",
  "cmd_data[271]"]
reason = "bits 511:470 of a bucket line and 271:270 of a command beat are reserved and ignored (doc/interface.rst, Bucket line and Command beats)"

# The bench check takes at most twelve runs, which design.json holds. These five run the
# same bench and count for coverage and mutants; make bench runs all seventeen on the RTL.
[[extra_bench]]
top = "hpe_tb"
files = ["tb/hpe_ref_model.sv", "tb/hpe_scoreboard.sv", "tb/hpe_bank_model.sv", "tb/hpe_ring_txn.sv",
  "tb/hpe_bench.sv", "tb/hpe_tb.sv"]
plusargs = ["+test=commit", "+test=coldstart", "+test=isolate", "+test=resethold",
  "+test=bistreset"]
timescale = "1ns/1ps"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# the steady window of the peak workload gives the activity for power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the bump array is written by the floorplan stage and committed here
[[rebuilt]]
committed = "signoff/hpe.bumps.toml"
built = "$layout/power_sources.toml"
