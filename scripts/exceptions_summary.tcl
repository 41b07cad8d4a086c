set folder [lindex $argv 0]
set modes [lrange $argv 1 end]
if {$modes eq {}} {
  puts "exceptions: no modes given"
  exit 1
}

# covered endpoints of each exception, mode by mode
set keys {}
set failed 0
foreach mode $modes {
  set file [file join $folder exceptions_$mode.rpt]
  if {![file exists $file]} {
    puts "exceptions: mode $mode has no report $file"
    exit 1
  }
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set start [lsearch -exact $lines summary]
  set end [lsearch -exact $lines "end of report"]
  if {$start < 0 || $end < $start} {
    puts "exceptions: the report of mode $mode has no complete summary"
    exit 1
  }
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {![regexp {^covered (\S+) (\S+) ([0-9]+)$} $line -> key command count]} {
      puts "exceptions: cannot read '$line' in $file"
      exit 1
    }
    if {$key ni $keys} {
      lappend keys $key
      set commands($key) $command
    }
    set counts($key,$mode) $count
  }
}

set report [file join $folder exceptions.rpt]
set out [open $report w]
set header [format "%-30s %-18s" exception command]
foreach mode $modes {
  append header [format " %7s" $mode]
}
puts $out $header
foreach key $keys {
  set row [format "%-30s %-18s" $key $commands($key)]
  set total 0
  foreach mode $modes {
    if {[info exists counts($key,$mode)]} {
      append row [format " %7d" $counts($key,$mode)]
      incr total $counts($key,$mode)
    } else {
      append row [format " %7s" -]
    }
  }
  if {$total == 0} {
    append row "  matches nothing"
    incr failed
  }
  puts $out $row
}
puts $out ""
puts $out "covered endpoints of each exception in each mode that reads it; - where a mode does not read it"
close $out

set in [open $report]
puts -nonewline [read $in]
close $in
if {$failed} {
  puts "exceptions: FAIL, $failed exceptions match nothing in any mode"
  exit 1
}
puts "exceptions: [llength $keys] exceptions, each matches endpoints in some mode"
