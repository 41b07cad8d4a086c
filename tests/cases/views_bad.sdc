create_clock -name core_clk -period 740.7000 [get_ports {core_clk}]
create_clock -name ring_clk -period 4000.0000 [get_ports {ring_clk}]
