source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/finish.odb
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/finish.spef
}
read_constraints_behind_tree

# insertion delay and skew of the built trees, at each corner without the on-chip derates
unset_timing_derate
set report $REPORTS_DIR/clock_latency.rpt
set out [open $report w]
close $out
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set out [open $report a]
    puts $out "corner $corner"
    close $out
    report_clock_latency -clock $clock -corner $corner >> $report
  }
}

# registers on port paths, with the clock gate and the tree depth in front of each
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set side [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set side [get_full_name [get_property $pin instance]] in
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_property $pin instance]]
  if {[dict exists $side $name]} {
    dict set side $name both
  } else {
    dict set side $name out
  }
}

set out [open $REPORTS_DIR/port_registers.tsv w]
puts $out "register\tside\tclock\tarrival_ss_ps\tdepth\tclock_gate"
dict for {name direction} $side {
  set inst [$block findInst $name]
  set clock_pin [get_pins -quiet "$name/CLK"]
  if {$inst eq "NULL" || [llength $clock_pin] != 1} {
    continue
  }
  set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
  set arrival [get_property $clock_pin arrival_max_rise]

  # walk back through the tree to the port
  set depth 0
  set gate -
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    incr depth
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq "-"} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [buffer_input $driver]
    }
  }
  puts $out [format "%s\t%s\t%s\t%.2f\t%d\t%s" $name $direction $clock $arrival $depth $gate]
}
close $out
