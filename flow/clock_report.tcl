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
