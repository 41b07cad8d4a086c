source [file join [file dirname [info script]] setup.tcl]

set MODE $::env(EXCEPTIONS_MODE)
set TOP_SDC $::env(SDC_FILE)
set ROOT [pwd]

# Every command that removes or changes a check is wrapped, so that each call is
# recorded with the file and line that made it before the timer takes it.
set PATH_COMMANDS {set_false_path set_multicycle_path set_max_delay set_min_delay}
set CASE_COMMANDS {set_case_analysis set_logic_zero set_logic_one set_logic_dc}
set CLOCK_COMMANDS {create_clock create_generated_clock}
set OTHER_COMMANDS {set_disable_timing set_clock_groups set_data_check set_clock_gating_check
  set_sense set_clock_sense set_max_time_borrow}
set calls {}

proc relative_path {file} {
  if {[file pathtype $file] eq "relative"} {
    return $file
  }
  if {[string first "$::ROOT/" $file] == 0} {
    return [string range $file [string length "$::ROOT/"] end]
  }
  return $file
}

proc file_lines {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  return $lines
}

# A sourced file gives its own line. The top file is evaluated command by command,
# so a call there is placed by its text, which must occur on exactly one line.
proc call_origin {frame} {
  if {[dict get $frame type] eq "source"} {
    return [list [relative_path [dict get $frame file]] [dict get $frame line]]
  }
  set text [string trim [lindex [split [dict get $frame cmd] \n] 0]]
  set found {}
  set number 0
  foreach line [file_lines $::TOP_SDC] {
    incr number
    if {[string trim $line] eq $text} {
      lappend found $number
    }
  }
  if {[llength $found] != 1} {
    error "exceptions: '$text' is on [llength $found] lines of $::TOP_SDC"
  }
  return [list [relative_path $::TOP_SDC] [lindex $found 0]]
}

proc record_call {command arguments frame} {
  lassign [call_origin $frame] file line
  lappend ::calls [dict create command $command file $file line $line arguments $arguments]
}

foreach command [concat $PATH_COMMANDS $CASE_COMMANDS $CLOCK_COMMANDS $OTHER_COMMANDS] {
  rename $command timer_$command
  proc $command {args} [string map [list COMMAND $command] {
    record_call COMMAND $args [info frame -1]
    uplevel 1 [list timer_COMMAND {*}$args]
  }]
}

# the layout as sign-off reads it, behind the tree
load_design $RESULTS_DIR/finish.odb
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/finish.spef
}
set calls {}
read_constraints_behind_tree

# Written reason: the comment block right above the line, or a comment on it or right
# after it. A line inside a loop also takes the comment block above the loop.
proc written_reason {file line} {
  set lines [file_lines $file]
  set reason {}
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {[string match "#*" $text]} {
      set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
    } elseif {[regexp {^(foreach|for|while|if)\y.*\{$} $text]} {
      set reason [linsert $reason 0 "/"]
    } else {
      break
    }
    incr index -1
  }
  set reason [string trim [join $reason " "] " /"]
  if {$reason eq {}} {
    set own [lindex $lines [expr {$line - 1}]]
    set after [string trim [lindex $lines $line]]
    if {[regexp {;\s*#\s*(.*)$} $own -> comment]} {
      set reason $comment
    } elseif {[string match "#*" $after]} {
      set reason [string trim [string range $after 1 end]]
    }
  }
  return $reason
}

proc is_object {word} {
  return [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]
}

proc object_name {word} {
  if {[is_object $word]} {
    return [get_full_name $word]
  }
  return $word
}

proc describe_arguments {arguments} {
  set words {}
  foreach argument $arguments {
    if {[string match "-*" $argument] || [llength $argument] <= 1} {
      lappend words [object_name $argument]
      continue
    }
    set names {}
    foreach object $argument {
      lappend names [object_name $object]
    }
    if {[llength $names] > 6} {
      set names [concat [lrange $names 0 5] "and [expr {[llength $names] - 6}] more"]
    }
    lappend words "{[join $names]}"
  }
  return [join $words]
}

# a clock on a port is no exception, one created on an inner pin is
proc inner_sources {sources} {
  foreach source $sources {
    if {[is_object $source] && [get_ports -quiet [get_full_name $source]] eq {}} {
      return 1
    }
  }
  return 0
}

# endpoint kinds and units
set ASYNC_PINS {}
foreach pin [all_registers -async_pins] {
  dict set ASYNC_PINS [get_full_name $pin] 1
}

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output ports"
  }
  if {[dict exists $::ASYNC_PINS [get_full_name $pin]]} {
    return "register async pins"
  }
  set instance [get_property $pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    return "macro pins"
  }
  if {[get_property $instance is_clock_gate]} {
    return "clock gate pins"
  }
  if {[get_property $instance is_sequential]} {
    if {[get_property $pin is_register_clock]} {
      return "register clock pins"
    }
    return "register data pins"
  }
  return "other pins"
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return "top-level cells"
}

proc tally {counts} {
  set words {}
  foreach key [lsort [dict keys $counts]] {
    lappend words "$key [dict get $counts $key]"
  }
  if {$words eq {}} {
    return none
  }
  return [join $words {, }]
}

proc kind_counts {pins} {
  set counts [dict create "register data pins" 0 "register async pins" 0 "output ports" 0 "macro pins" 0]
  foreach pin $pins {
    dict incr counts [endpoint_kind $pin]
  }
  return $counts
}

# registers and ports by name without bit indices, the largest groups first, then by name
proc group_counts {pins} {
  set counts {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![get_property $pin is_port]} {
      regsub {/[^/]+$} $name {} name
      regsub {\$_.*$} $name {} name
    }
    regsub -all {\[[0-9]+\]} $name {[*]} name
    dict incr counts $name
  }
  set sorted [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
  set words {}
  foreach {name count} [lrange $sorted 0 23] {
    lappend words "$name $count"
  }
  if {[llength $sorted] > 24} {
    lappend words "[expr {[llength $sorted] / 2 - 12}] more"
  }
  if {$words eq {}} {
    return none
  }
  return [join $words {, }]
}

proc unit_counts {pins} {
  set counts {}
  foreach pin $pins {
    dict incr counts [unit_of $pin]
  }
  return $counts
}

# Worst path to each endpoint pin, kept as plain values because path ends go stale
# once the exceptions change. The bound of a path delay is its required time with
# the setup margin or output delay added back.
proc path_ends {side query} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$query] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $ends $name]} {
      continue
    }
    set clock [get_property $end endpoint_clock]
    set launch [get_property $end startpoint_clock]
    set bound ""
    if {[$end is_path_delay]} {
      set bound [sta::time_sta_ui [expr {[$end required] + [$end margin]}]]
    }
    set clocks {}
    foreach edge [list $launch $clock] {
      lappend clocks [expr {$edge eq "" ? "no clock" : [get_full_name $edge]}]
    }
    dict set ends $name [dict create pin $pin clock [lindex $clocks 1] pair [join $clocks " to "] bound $bound]
  }
  return $ends
}

proc timed_endpoints {} {
  return [list [dict keys [path_ends max {}]] [dict keys [path_ends min {}]]]
}

# the options that name paths, the sides that the exception acts on and its value
proc path_spec {command arguments} {
  set query {}
  set setup 0
  set hold 0
  set value ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -through - -rise_through - -fall_through - -to - -rise_to - -fall_to {
        lappend query $word [lindex $arguments [incr index]]
      }
      -setup {
        set setup 1
      }
      -hold {
        set hold 1
      }
      -ignore_clock_latency - -start - -end {
      }
      -comment {
        incr index
      }
      default {
        if {![string is double -strict $word]} {
          error "exceptions: $command $word has no counting method"
        }
        set value $word
      }
    }
  }
  switch $command {
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    set_multicycle_path { set sides [expr {$hold ? "min" : "max"}] }
    set_false_path {
      set sides {}
      if {$setup || !$hold} { lappend sides max }
      if {$hold || !$setup} { lappend sides min }
    }
  }
  set take_back {}
  if {$sides eq "max"} { set take_back -setup }
  if {$sides eq "min"} { set take_back -hold }
  return [dict create query $query sides $sides value $value take_back $take_back]
}

# calls by origin, in the order they were read
set exceptions {}
foreach call $calls {
  set key "[dict get $call file]:[dict get $call line]"
  set command [dict get $call command]
  set arguments [dict get $call arguments]
  if {$command in $CLOCK_COMMANDS && ![inner_sources [lindex $arguments end]]} {
    continue
  }
  if {![dict exists $exceptions $key]} {
    dict set exceptions $key [dict create command $command file [dict get $call file] \
      line [dict get $call line] calls {}]
  }
  set previous [dict get $exceptions $key calls]
  dict set exceptions $key calls [linsert $previous end $arguments]
}

set report $REPORTS_DIR/exceptions_$MODE.rpt
set out [open $report w]
lassign [timed_endpoints] timed_setup timed_hold
set timed [dict create]
foreach name [concat $timed_setup $timed_hold] {
  dict set timed $name 1
}
puts $out "mode $MODE: $TOP_SDC on [relative_path $RESULTS_DIR/finish.odb]"
puts $out "timed endpoints: [llength $timed_setup] setup, [llength $timed_hold] hold, [dict size $timed] in all"
puts $out ""

# paths named by each path exception as the constraints stand
set applied {}
dict for {key exception} $exceptions {
  set command [dict get $exception command]
  if {$command ni $PATH_COMMANDS} {
    continue
  }
  foreach arguments [dict get $exception calls] {
    set spec [path_spec $command $arguments]
    foreach side [dict get $spec sides] {
      set previous [expr {[dict exists $applied $key $side] ? [dict get $applied $key $side] : {}}]
      dict set applied $key $side [dict merge $previous [path_ends $side [dict get $spec query]]]
    }
  }
}

# The exceptions are taken back one by one, so that the paths that each one names
# can be found whatever the others remove. They are then set again as read, and the
# timed endpoints must come back as they were.
dict for {key exception} $exceptions {
  set command [dict get $exception command]
  if {$command ni $PATH_COMMANDS} {
    continue
  }
  foreach arguments [dict get $exception calls] {
    set spec [path_spec $command $arguments]
    unset_path_exceptions {*}[dict get $spec take_back] {*}[dict get $spec query]
  }
}
set taken_back_sdc $REPORTS_DIR/exceptions_${MODE}_taken_back.sdc
write_sdc $taken_back_sdc
foreach line [file_lines $taken_back_sdc] {
  if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)} $line]} {
    error "exceptions: a path exception is still set after taking them back: $line"
  }
}
file delete $taken_back_sdc
set matched {}
dict for {key exception} $exceptions {
  set command [dict get $exception command]
  if {$command ni $PATH_COMMANDS} {
    continue
  }
  foreach arguments [dict get $exception calls] {
    set spec [path_spec $command $arguments]
    foreach side [dict get $spec sides] {
      set previous [expr {[dict exists $matched $key $side] ? [dict get $matched $key $side] : {}}]
      dict set matched $key $side [dict merge $previous [path_ends $side [dict get $spec query]]]
    }
  }
}
dict for {key exception} $exceptions {
  set command [dict get $exception command]
  if {$command ni $PATH_COMMANDS} {
    continue
  }
  foreach arguments [dict get $exception calls] {
    timer_$command {*}$arguments
  }
}
lassign [timed_endpoints] restored_setup restored_hold
if {[llength $restored_setup] != [llength $timed_setup] || [llength $restored_hold] != [llength $timed_hold]} {
  error "exceptions: the constraints set again time [llength $restored_setup] setup and\
    [llength $restored_hold] hold endpoints, not [llength $timed_setup] and [llength $timed_hold]"
}

# startpoints of the named paths: those that -from names, or all of them
proc startpoints {ends query} {
  set pins {}
  dict for {name end} $ends {
    lappend pins [dict get $end pin]
  }
  if {$pins eq {}} {
    return {}
  }
  set from_clocks {}
  set from_names {}
  foreach {option objects} $query {
    if {![string match *from $option]} {
      continue
    }
    foreach object $objects {
      if {[string match *_p_Clock $object]} {
        lappend from_clocks [get_full_name $object]
      } else {
        lappend from_names [get_full_name $object]
      }
    }
  }
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only] {
    set port [get_property $pin is_port]
    if {$port && [get_property $pin direction] ne "input"} {
      continue
    }
    set names [list [get_full_name $pin]]
    if {!$port} {
      lappend names [get_full_name [get_property $pin instance]]
    }
    set clocks {}
    foreach clock [get_property $pin [expr {$port ? "clock_domains" : "clocks"}]] {
      lappend clocks [get_full_name $clock]
    }
    set named [expr {$from_clocks eq {} && $from_names eq {}}]
    foreach name $names {
      if {$name in $from_names} {
        set named 1
      }
    }
    foreach clock $clocks {
      if {$clock in $from_clocks} {
        set named 1
      }
    }
    if {$named} {
      lappend found $pin
    }
  }
  return $found
}

set summary {}
dict for {key exception} $exceptions {
  set command [dict get $exception command]
  set file [dict get $exception file]
  set line [dict get $exception line]
  set text [string trim [lindex [file_lines $file] [expr {$line - 1}]]]
  set settings [dict get $exception calls]
  puts $out "exception $key"
  puts $out "  line: $text"
  puts $out "  reason: [written_reason $file $line]"
  set objects [describe_arguments [lindex $settings 0]]
  if {[llength $settings] > 1} {
    append objects " (first of [llength $settings] calls)"
  }
  puts $out "  set: $command $objects"

  if {$command in $PATH_COMMANDS} {
    set covered {}
    set spec [path_spec $command [lindex $settings 0]]
    foreach side [dict get $spec sides] {
      set label [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [dict get $matched $key $side]
      set after [dict get $applied $key $side]
      set pins {}
      set clocks {}
      set pairs {}
      set changed 0
      set governed 0
      dict for {name end} $ends {
        lappend pins [dict get $end pin]
        dict set covered $name 1
        dict incr clocks [dict get $end clock]
        dict incr pairs [dict get $end pair]
        if {![dict exists $after $name]} {
          incr changed
          continue
        }
        set bound [dict get $after $name bound]
        if {$bound ne "" && abs($bound - [dict get $spec value]) < 0.05} {
          incr governed
        }
      }
      puts $out "  $label paths named: [llength $pins] endpoints"
      puts $out "    kinds: [tally [kind_counts $pins]]"
      puts $out "    endpoint clocks: [tally $clocks]"
      puts $out "    launch to capture, worst path: [tally $pairs]"
      puts $out "    units: [tally [unit_counts $pins]]"
      puts $out "    endpoint groups: [group_counts $pins]"
      set starts [startpoints $ends [dict get $spec query]]
      puts $out "    startpoint units: [tally [unit_counts $starts]]"
      puts $out "    startpoint groups: [group_counts $starts]"
      if {$command eq "set_max_delay"} {
        puts $out "    bounded at its value: $governed, otherwise: [expr {[llength $pins] - $governed}]"
      } elseif {$command eq "set_false_path"} {
        puts $out "    no $label check left: $changed, still checked: [expr {[llength $pins] - $changed}]"
      }
    }
    set count [dict size $covered]
  } elseif {$command in $CASE_COMMANDS} {
    set case_pins {}
    foreach arguments $settings {
      foreach object [lindex $arguments end] {
        lappend case_pins $object
      }
    }
    set cone {}
    set names {}
    foreach pin $case_pins {
      dict set names [get_full_name $pin] 1
    }
    if {$case_pins ne {}} {
      foreach pin [get_fanout -from $case_pins -endpoints_only -trace_arcs all] {
        if {![dict exists $names [get_full_name $pin]]} {
          lappend cone $pin
        }
      }
    }
    set unchecked {}
    set checked {}
    foreach pin $cone {
      if {[dict exists $timed [get_full_name $pin]]} {
        lappend checked $pin
      } else {
        lappend unchecked $pin
      }
    }
    puts $out "  endpoints in the fanout of [llength $case_pins] pins: [llength $cone]"
    puts $out "    kinds: [tally [kind_counts $cone]]"
    puts $out "    units: [tally [unit_counts $cone]]"
    puts $out "    groups: [group_counts $cone]"
    puts $out "    no check left: [llength $unchecked] ([tally [kind_counts $unchecked]])"
    puts $out "    still checked: [llength $checked] ([tally [kind_counts $checked]])"
    set starts {}
    if {$checked ne {}} {
      foreach pin [get_fanin -to $checked -startpoints_only] {
        if {![get_property $pin is_port] || [get_property $pin direction] eq "input"} {
          lappend starts $pin
        }
      }
    }
    puts $out "    startpoint units of those still checked: [tally [unit_counts $starts]]"
    puts $out "    startpoint groups of those still checked: [group_counts $starts]"
    set count [llength $cone]
  } else {
    error "exceptions: $key $command has no counting method"
  }
  puts $out "  covered: $count"
  puts $out ""
  lappend summary [list $key $command $count]
}

puts $out "summary"
foreach row $summary {
  puts $out [format "covered %s %s %d" {*}$row]
}
puts $out "end of report"
close $out
puts "exceptions: [llength $summary] exceptions in mode $MODE, report in $report"
