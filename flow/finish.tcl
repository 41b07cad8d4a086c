source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/eco.odb

# fillers in each threshold flavour, since the implant of a row follows its cells
set fillers {}
foreach vt $VT_FLAVORS {
  foreach cell $FILL_CELLS {
    lappend fillers $cell$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
# the timer takes the extraction only through a parasitics file
write_spef $RESULTS_DIR/finish.spef
read_spef $RESULTS_DIR/finish.spef
read_constraints_behind_tree
report_stage finish

write_db $RESULTS_DIR/finish.odb
write_def $RESULTS_DIR/finish.def
write_verilog $RESULTS_DIR/finish.v

# views for the GDS merge: the cells' GDS where the platform has it
set out [open $RESULTS_DIR/finish_views.txt w]
foreach lef [concat [list $TECH_LEF] $SC_LEFS $MACRO_LEFS] {
  puts $out "lef $lef"
}
foreach vt $VT_FLAVORS {
  puts $out "gds $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds"
}
foreach macro $MACRO_MASTERS {
  if {[file exists $PLATFORM_DIR/gds/$macro.gds]} {
    puts $out "gds $PLATFORM_DIR/gds/$macro.gds"
  }
}
close $out
