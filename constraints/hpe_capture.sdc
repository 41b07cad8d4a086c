set core_period 10000
set ring_period 10000
source constraints/clocks.sdc

# scan capture: every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# test mode high: clock gates are open and only iso_en clamps the ports
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc

# Each capture cycle pulses one clock port only, so the two domains never capture on
# the same tester edge and the bounds and hold cuts between them hold as in every mode.
source constraints/crossings.sdc
