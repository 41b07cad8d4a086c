set core_period 740.7
set ring_period 4000
source constraints/clocks.sdc

# functional use holds the scan enable and test mode low
set_case_analysis 0 [get_ports scan_en]
# test mode low: the sequencer's clamp holds and the functional clock gates act
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
