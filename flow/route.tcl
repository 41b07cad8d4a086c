source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/cts.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT

# global route, then repair on its wires
global_route -congestion_report_file $REPORTS_DIR/route_congestion.rpt
estimate_parasitics -global_routing
read_constraints_behind_tree
global_route -start_incremental
# extracted slews came out up to 2% over the global routes' estimate
repair_electrical -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN

# The bank ready paths came out of extraction 20 ps slower than on the global routes, so
# the repair keeps that much setup slack in hand, and hold repair leaves it there.
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
# hold repair may use the kit's delay cells, which the general list bars
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -setup_margin $ROUTE_SETUP_MARGIN
set_dont_use $HOLD_CELLS
keep_domains
detailed_placement
global_route -end_incremental -congestion_report_file $REPORTS_DIR/route_congestion_repaired.rpt
connect_supplies
estimate_parasitics -global_routing
read_constraints_behind_tree
report_stage global_route

repair_antennas
detailed_route -output_drc $REPORTS_DIR/route_drc.rpt -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 0
check_antennas -report_file $REPORTS_DIR/route_antennas.rpt

# timing on the extracted wires
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
# the timer takes the extraction only through a parasitics file
write_spef $RESULTS_DIR/route.spef
read_spef $RESULTS_DIR/route.spef
read_constraints_behind_tree
report_stage route

write_db $RESULTS_DIR/route.odb
write_def $RESULTS_DIR/route.def
