source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/floorplan.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT

# first placement, for the chain order
global_placement -density $PLACE_DENSITY
source $FLOW_DIR/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -skip_initial_place -density $PLACE_DENSITY
source $FLOW_DIR/spares.tcl

# a buffer at every port but the clocks; those behind the output clamps join the strip
buffer_ports
keep_domains

# Each metal revision bit has its unread tie cell beside the one that drives it, so that a
# metal-only change moves the bit's wire by a few microns. The pair is fixed (FIRM) once legal.
set revision_ties {}
foreach tie_low [get_cells -hierarchical *u_metal_revision_*.u_tie_low] {
  set low [[ord::get_db_block] findInst [get_full_name $tie_low]]
  regsub {u_tie_low$} [$low getName] u_tie_high high_name
  set high [[ord::get_db_block] findInst $high_name]
  if {$high eq "NULL"} {
    error "place: $high_name is missing"
  }
  lassign [$low getLocation] x y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  lappend revision_ties $low $high
}
if {[llength $revision_ties] != 8} {
  error "place: [expr {[llength $revision_ties] / 2}] metal revision bits found, 4 expected"
}

# Each input's buffer is placed at its pin, and the buffer and its pin net are kept from
# repair, so that the net stays short and lightly loaded. A long pin net's wire delay grows
# with the input transition, which the block's timing models cannot follow, and an upsized
# buffer is pushed away from its pin by legalization.
set block [ord::get_db_block]
set strip [lindex [[$block findRegion $AO_REGION] getBoundaries] 0]
set core [$block getCoreArea]
set pin_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $CLOCK_PORTS || $name in $CASE_PORTS} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    error "place: input $name has no buffer of its own"
  }
  set buffer [[lindex $loads 0] getInst]
  set pin_box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  if {[$buffer getGroup] eq "NULL"} {
    set y [expr {max($y, [$strip yMax])}]
  } else {
    set y [expr {min($y, [$strip yMax] - 2 * $height)}]
  }
  $buffer setLocation $x $y
  lappend pin_buffers $buffer
}
detailed_placement
foreach buffer $pin_buffers {
  [[$buffer findITerm A] getNet] setDoNotTouch 1
  $buffer setDoNotTouch 1
}
puts "place: [llength $pin_buffers] input buffers at their pins"
foreach {low high} $revision_ties {
  set distance [expr {hypot([lindex [$high getLocation] 0] - [lindex [$low getLocation] 0],
                            [lindex [$high getLocation] 1] - [lindex [$low getLocation] 1]) / 1000.0}]
  puts "place: [$low getName] pair [format %.2f $distance] um apart"
  $low setPlacementStatus FIRM
  $high setPlacementStatus FIRM
}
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
