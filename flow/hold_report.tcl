source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/finish.odb
read_spef -corner fast $RESULTS_DIR/finish.spef
read_constraints_behind_tree

# hold cells by the path that they pad: the startpoint and endpoint of the
# worst hold path at the fast corner through each of them
set block [ord::get_db_block]
set out [open $REPORTS_DIR/hold_cells.tsv w]
puts $out "cell\tmaster\tkind\tstartpoint\tendpoint"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^HB[0-9]} $master] && ![regexp {^(hold|eco_hold)[0-9]*$} [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set output [get_pins -quiet "$name/Y"]
  set paths [find_timing_paths -path_delay min -corner fast -through $output]
  if {[llength $paths] == 0} {
    puts $out "$name\t$master\tuntimed\t-\t-"
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[get_property $end is_port]} {
    set kind output
  } elseif {[regexp {/SI$} $end_name]} {
    set kind scan
  } elseif {[get_property $start is_port]} {
    set kind input
  } else {
    set kind register
  }
  puts $out "$name\t$master\t$kind\t[get_full_name $start]\t$end_name"
}
close $out
