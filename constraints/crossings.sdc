# The two clocks meet only in synchronizers, four-phase handshakes and words
# that are held while a synchronized request or acknowledge is pending. Every
# crossing is bounded to one functional core period, so held data settles before
# its qualifier can pass the two stages of a synchronizer. Hold is meaningless
# between unrelated clocks.
set crossing_bound 740.7

# core to ring: status word, BIST result, handshakes, load-active and loaded levels and word index, bounded
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: asynchronous, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring to core: configuration words, commit, status fetch with its counter number, BIST start,
# power-on reset, port release and clamp holds, bounded
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous inputs get a zero delay on the clock of their synchronizer, only so
# that they have an arrival. The bounds below replace that clock's requirement.
set_input_delay 0 -clock ring_clk [get_ports {iso_en pwr_good ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]

# iso_en drives the port clamps without a clock, so every output clamps within
# one core period of it
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports iso_en] -to [all_outputs]
# elsewhere iso_en reaches its synchronizer and, through the clamps into the
# always-on domain, registers on ring_clk: bounded to one ring period
set_max_delay -ignore_clock_latency 4000 -from [get_ports iso_en]
# iso_en: asynchronous input, no hold relation
set_false_path -hold -from [get_ports iso_en]

# pwr_good goes to its synchronizer on ring_clk only, bounded to one ring period
set_max_delay -ignore_clock_latency 4000 -from [get_ports pwr_good]
# pwr_good: asynchronous input, no hold relation
set_false_path -hold -from [get_ports pwr_good]

# each reset goes to its reset synchronizer only, bounded to one period of its clock
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports core_rst_n]
# ring reset, on ring_clk
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
# resets: asynchronous inputs, no hold relation
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
