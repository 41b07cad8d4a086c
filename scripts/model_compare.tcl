source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(NUM_CORES)

set RESULTS_DIR $::env(RESULTS_DIR)
set OUT_DIR $::env(MODEL_COMPARE_DIR)
set DESIGN $::env(DESIGN_NAME)
set session $::env(MODEL_SESSION)
set corner $::env(MODEL_CORNER)
set input_slew $::env(MODEL_INPUT_SLEW)
set output_load $::env(MODEL_OUTPUT_LOAD)
file mkdir $OUT_DIR

# whole commands of the models' constraints, continued lines joined
proc read_commands {path} {
  set file [open $path]
  set commands {}
  set command ""
  while {[gets $file line] >= 0} {
    if {$command eq "" && ([string trim $line] eq "" || [string match #* $line])} {
      continue
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    lappend commands [append command $line]
    set command ""
  }
  close $file
  if {$command ne ""} {
    error "$path: the last command is not complete"
  }
  return $commands
}

# clock of each port's budget
proc port_clocks {commands} {
  set clocks [dict create]
  foreach command $commands {
    if {![regexp {^set_(input|output)_delay } $command]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay [-0-9.]+ -clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{([^\}]+)\}\]$} \
        $command -> direction clock port]} {
      error "port budget not understood: $command"
    }
    if {[dict exists $clocks $port] && [dict get $clocks $port] ne $clock} {
      error "port $port has budgets on [dict get $clocks $port] and $clock"
    }
    dict set clocks $port $clock
  }
  return $clocks
}

set commands [read_commands $RESULTS_DIR/views_model.sdc]
set clocks [port_clocks $commands]

# libraries of the one corner, as the models were written
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "MODEL_CORNER $corner: the flow has the corners [dict keys $corner_tags] only"
}
set tag [dict get $corner_tags $corner]
define_corners $corner

if {$session eq "flat" || $session eq "budgets"} {
  set LIB_DIR $PLATFORM_DIR/lib/NLDM
  foreach vt $VT_FLAVORS {
    foreach lib [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty $LIB_DIR/asap7sc7p5t_$lib
    }
  }
  foreach macro $MACRO_MASTERS {
    read_liberty $LIB_DIR/$macro.lib
  }
  read_db $RESULTS_DIR/finish.odb
  read_spef $RESULTS_DIR/finish.spef

  # block constraints without the port budgets, or as written for the models
  set sdc $OUT_DIR/${corner}_${session}.sdc
  set out [open $sdc w]
  foreach command $commands {
    if {$session eq "budgets" || ![regexp {^(set_input_delay|set_output_delay|set_load) } $command]} {
      puts $out $command
    }
  }
  close $out
  read_sdc $sdc

  # ports of the block, and their buses for the wrapper
  set widths [dict create]
  set port_names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lappend port_names $name
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
      set range [list $bit $bit]
      if {[dict exists $widths $base]} {
        lassign [dict get $widths $base] direction msb lsb
        set range [list [expr {max($bit, $msb)}] [expr {min($bit, $lsb)}]]
      }
      dict set widths $base [list $direction {*}$range]
    } elseif {[regexp {^\w+$} $name]} {
      dict set widths $name [list $direction - -]
    } else {
      error "port name not understood: $name"
    }
  }

  # wrapper of one model instance
  if {$session eq "flat"} {
    set out [open $OUT_DIR/${DESIGN}_wrapper.v w]
    puts $out "module ${DESIGN}_wrapper ([join [dict keys $widths] {, }]);"
    set connections {}
    dict for {base entry} $widths {
      lassign $entry direction msb lsb
      if {$msb eq "-"} {
        puts $out "  $direction $base;"
      } else {
        puts $out "  $direction \[$msb:$lsb\] $base;"
      }
      lappend connections ".$base\($base\)"
    }
    puts $out "  $DESIGN u_$DESIGN ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    set out [open $OUT_DIR/${DESIGN}_ports.txt w]
    puts $out [join $port_names \n]
    close $out
  }
} elseif {$session eq "model"} {
  read_liberty $::env(MODEL_LIBERTY)
  read_verilog $OUT_DIR/${DESIGN}_wrapper.v
  link_design ${DESIGN}_wrapper

  # The top's own view of the block: its clocks propagated, its uncertainty, its crossing
  # and asynchronous bounds, and its 5% OCV on cell delays only, since the model's checks
  # already carry the block's derates.
  set out [open $OUT_DIR/${corner}_model.sdc w]
  foreach command $commands {
    set kind [lindex [split $command] 0]
    switch $kind {
      create_clock - set_clock_uncertainty - set_propagated_clock - set_max_delay - set_false_path -
      set_case_analysis - current_design {
        if {$kind eq "current_design"} {
          set command "current_design ${DESIGN}_wrapper"
        }
        puts $out $command
      }
      set_input_delay - set_output_delay - set_load - set_timing_derate {}
      default {
        error "command not expected in the models' constraints: $command"
      }
    }
  }
  puts $out "set_timing_derate -early -cell_delay 0.95"
  puts $out "set_timing_derate -late -cell_delay 1.05"
  close $out
  read_sdc $OUT_DIR/${corner}_model.sdc
  set file [open $OUT_DIR/${DESIGN}_ports.txt]
  set port_names [split [string trim [read $file]] \n]
  close $file
} else {
  error "MODEL_SESSION $session: flat, budgets or model"
}

# Every port gets the same condition in the flat and the model session: a zero delay on the
# clock of its budget, a fixed transition at the inputs and a fixed load at the outputs.
if {$session ne "budgets"} {
  dict for {port clock} $clocks {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock $clock $object
      set_input_transition $input_slew $object
    } else {
      set_output_delay 0 -clock $clock $object
      set_load $output_load $object
    }
  }
}

# setup and hold slack of every signal port, worst of rise and fall
set out [open $OUT_DIR/${corner}_${session}.tsv w]
puts $out "port\tdirection\tclock\tsetup_ps\thold_ps"
foreach name [lsort $port_names] {
  set port [get_ports $name]
  set clock -
  if {[dict exists $clocks $name]} {
    set clock [dict get $clocks $name]
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {$slack eq "" || abs($slack) >= 1e29} {
      lappend slacks untimed
    } else {
      lappend slacks [format %.2f $slack]
    }
  }
  puts $out [join [list $name [get_property $port direction] $clock {*}$slacks] \t]
}
close $out
puts "model_compare: $session session at $corner, [llength $port_names] ports in $OUT_DIR/${corner}_${session}.tsv"
