set core_period 10000
set ring_period 10000
source constraints/clocks.sdc

# scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode high: clock gates are open and only iso_en clamps the ports
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
