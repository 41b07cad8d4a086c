source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/floorplan.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT

# first placement, for the chain order
global_placement -density $PLACE_DENSITY
source $FLOW_DIR/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -skip_initial_place -density $PLACE_DENSITY

# a buffer at every port but the clocks; those behind the output clamps join the strip
buffer_ports
keep_domains
estimate_parasitics -placement
repair_electrical
keep_domains
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
keep_domains
detailed_placement
optimize_mirroring
check_placement
connect_supplies

estimate_parasitics -placement
report_stage place
write_db $RESULTS_DIR/place.odb
write_def $RESULTS_DIR/place.def

# trial global route for congestion; its routes are not kept
global_route -allow_congestion -congestion_report_file $REPORTS_DIR/place_congestion.rpt
