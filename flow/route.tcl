source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/cts.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT

# global route, then repair on its wires
global_route -congestion_report_file $REPORTS_DIR/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
keep_domains
detailed_placement
global_route -end_incremental -congestion_report_file $REPORTS_DIR/route_congestion_repaired.rpt
connect_supplies
estimate_parasitics -global_routing
report_stage global_route

repair_antennas
detailed_route -output_drc $REPORTS_DIR/route_drc.rpt -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 0
check_antennas -report_file $REPORTS_DIR/route_antennas.rpt

write_db $RESULTS_DIR/route.odb
write_def $RESULTS_DIR/route.def
