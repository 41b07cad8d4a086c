kind = "block"
kit = "asap7"

# twice the planned 78,000 placed cells, as a ceiling
cells = 156000

[limits]
# 3% per rail at 1.25 times the peak workload, which is 2.4% at the peak itself
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, supply on M8 and M9
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 4 mW for each active macro, and the peak workload keeps all 20 busy
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 4.0, fakeram7_64x256 = 4.0 }

# core 1.35 GHz, ring 250 MHz, scan shift 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# banks: returns and ready arrive 408 ps after the clock, requests are due 296 ps before it
[[timing.port]]
name = "bank*"
modes = ["func", "bist"]
input_ns = [0.0, 0.408]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# mesh stop: commands and results
[[timing.port]]
name = "cmd_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring on ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func", "bist"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput at the peak workload and the dependent-request latency
[[goal]]
figure = "bench_lines_per_cycle"
min = 3.9

[[goal]]
figure = "bench_chain_latency_cycles"
max = 6

# outline at RTL freeze: 189.378 by 282.420 um, sized for 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53500
