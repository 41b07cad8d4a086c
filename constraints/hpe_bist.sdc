set core_period 740.7
set ring_period 4000
source constraints/clocks.sdc

# memory BIST runs in functional use: scan enable low
set_case_analysis 0 [get_ports scan_en]
# test mode low: the sequencer's clamp holds and the functional clock gates act
set_case_analysis 0 [get_ports test_mode]

# Each memory wrapper selects its macro inputs with the registered enable bit of
# bist_ctl (bist_q[0]). The kit's flops have an inverted output, so the pin that
# the layout has (QN, or Q after a swap) is held at the value that means enabled.
foreach pin [get_pins -of_objects [get_cells {*.bist_q[0]*}] -filter "direction == output"] {
  # wrapper input multiplexer on the BIST side
  set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
}

source constraints/ports.sdc
source constraints/crossings.sdc
