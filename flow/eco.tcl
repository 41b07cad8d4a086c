source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/route.odb

# a change order edits the database here, then routes the touched nets with
# global_route -start_incremental and -end_incremental around a detailed_placement,
# and detailed_route

estimate_parasitics -placement
read_constraints_behind_tree
report_stage eco
write_db $RESULTS_DIR/eco.odb
write_def $RESULTS_DIR/eco.def
