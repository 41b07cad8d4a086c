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
# The value is set on the loads of that pin, through buffers and inverters, and never
# on the scan input of the next flop on the chain, which keeps its checks.
foreach pin [get_pins -of_objects [get_cells {*.bist_q[0]*}] -filter "direction == output"] {
  set drivers [list $pin [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]]
  while {$drivers ne {}} {
    set next {}
    foreach {driver value} $drivers {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load lib_pin_name] eq "SI"} {
          continue
        } elseif {[get_property $cell is_buffer]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"] $value
        } elseif {[get_property $cell is_inverter]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"] [expr {1 - $value}]
        } else {
          # wrapper input multiplexer on the BIST side
          set_case_analysis $value $load
        }
      }
    }
    set drivers $next
  }
}

source constraints/ports.sdc
source constraints/crossings.sdc
