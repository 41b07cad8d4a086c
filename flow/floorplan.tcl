source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# scan flops in place of plain ones, so that placement, repair and the core size see them
source $FLOW_DIR/scan_insert.tcl

# core size from the netlist with its scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set sized_width [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}]
set sized_width [expr {ceil($sized_width / $site_width) * $site_width}]
set sized_height [expr {ceil($sized_width * $CORE_ASPECT_RATIO / ($row_height * 2)) * $row_height * 2}]
puts [format "floorplan: the netlist asks for a core of %.3f x %.3f um" $sized_width $sized_height]

# The outline of the RTL freeze is a locked limit, so the core keeps that size once
# it is set, and the starting utilization follows from the netlist.
if {[llength $CORE_SIZE] == 2} {
  lassign $CORE_SIZE core_width core_height
} else {
  set core_width $sized_width
  set core_height $sized_height
}
set core_x0 $CORE_MARGIN
set core_y0 $CORE_MARGIN
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
set out [open $REPORTS_DIR/floorplan_size.rpt w]
puts $out [format "cell_area_um2 %.3f" $cell_area]
puts $out [format "macro_area_um2 %.3f" $macro_area]
puts $out [format "core_width_um %.3f" $core_width]
puts $out [format "core_height_um %.3f" $core_height]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $out

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [expr {$core_x1 + $CORE_MARGIN}] [expr {$core_y1 + $CORE_MARGIN}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# always-on strip along the south edge
# an even number of rows puts a VSS rail on the boundary, which both domains share
set ao_rows [expr {2 * round($AO_HEIGHT / $row_height / 2)}]
set ao_y1 [expr {$core_y0 + $ao_rows * $row_height}]
# the region reaches half a row past the boundary, so that the grids meet on the shared rail
create_voltage_domain $AO_REGION -area [list $core_x0 $core_y0 $core_x1 [expr {$ao_y1 + $row_height / 2.0}]]
set ao_region [$block findRegion $AO_REGION]
set ao_group [$block findGroup $AO_REGION]
if {$ao_group eq "NULL"} {
  set ao_group [odb::dbGroup_create $ao_region $AO_REGION]
}
set ao_count 0
foreach inst [$block getInsts] {
  if {[regexp $AO_INSTANCES [$inst getName]]} {
    $ao_group addInst $inst
    incr ao_count
  }
}
if {$ao_count == 0} {
  error "no instance matches $AO_INSTANCES for $AO_REGION"
}
puts "floorplan: $ao_count instances in $AO_REGION, strip of $ao_rows rows"

# skid buffers of the bank ports beside their request pins, just above the strip
# The ready inputs leave 333 ps inside the block, less the derate on the clock tree, so the
# output register and spare entry of each bank sit at its pins. The lane's path to them has
# a whole cycle for the distance.
lassign $REQUEST_BOX box_width box_height
set box_y0 [expr {round(($ao_y1 + $row_height) * $dbu)}]
set box_y1 [expr {round(($ao_y1 + $row_height + $box_height) * $dbu)}]
foreach side {west east} x0 [list $core_x0 [expr {$core_x1 - $box_width}]] {
  set region [odb::dbRegion_create $block request_$side]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] $box_y0 [expr {round(($x0 + $box_width) * $dbu)}] $box_y1
  set request_group($side) [odb::dbGroup_create $region request_$side]
}
set request_count 0
foreach inst [$block getInsts] {
  if {[regexp $REQUEST_PATTERN [$inst getName] -> lane]} {
    $request_group([expr {$lane < 2 ? "west" : "east"}]) addInst $inst
    incr request_count
  }
}
if {$request_count == 0} {
  error "no instance matches $REQUEST_PATTERN for the request boxes"
}
puts "floorplan: $request_count bank port request registers beside their pins"

# keep-out for the thermal sensor and droop detector
set keepout_x [expr {$core_x1 - $core_width * $KEEPOUT_FROM_EAST}]
set keepout_y [expr {$core_y0 + $core_height / 2.0}]
set half [expr {$KEEPOUT_SIZE / 2.0}]
# The south edge is raised off its row boundary by half a rail and the M1 spacing. On the
# boundary the grid would trim the rail that the row below shares, and leave its cells unfed.
set rail_clearance [expr {$RAIL_WIDTH / 2.0 + double([[[$block getTech] findLayer M1] getSpacing]) / $dbu}]
set keepout [list \
  [expr {round(($keepout_x - $half - $core_x0) / $site_width) * $site_width + $core_x0}] \
  [expr {round(($keepout_y - $half - $core_y0) / $row_height) * $row_height + $core_y0 + $rail_clearance}]]
lappend keepout [expr {[lindex $keepout 0] + $KEEPOUT_SIZE}] [expr {[lindex $keepout 1] + $KEEPOUT_SIZE}]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer $KEEPOUT_LAYERS {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keepout_dbu
}

# cut the rows at the keep-out, so that rails stop there
lassign $keepout_dbu ko_x0 ko_y0 ko_x1 ko_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ko_y0 || [$box yMin] >= $ko_y1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($ko_x0 - $x0) / $spacing}]
  set east_x [expr {$x0 + int(ceil(double($ko_x1 - $x0) / $spacing)) * $spacing}]
  set east_sites [expr {($x1 - $east_x) / $spacing}]
  odb::dbRow_create $block ${name}_west $row_site $x0 $y0 $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block ${name}_east $row_site $east_x $y0 $orient HORIZONTAL $east_sites $spacing
}

set mid_y [expr {$core_y0 + $core_height / 2.0}]
source $FLOW_DIR/macro_place.tcl

# taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO -halo_width_y $MACRO_ROWS_HALO

# pins by edge
set side_layers $PIN_LAYERS_SIDE
set south_layers $PIN_LAYERS_SOUTH
set bterm_names [lmap bterm [$block getBTerms] {$bterm getName}]
set ports_placed {}
proc pin_region {patterns region} {
  upvar bterm_names bterm_names ports_placed ports_placed
  set names {}
  foreach name $bterm_names {
    foreach pattern $patterns {
      if {[string match $pattern $name] && [lsearch -exact $ports_placed $name] < 0} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no ports for region $region"
  }
  set_io_pin_constraint -pin_names $names -region $region
  lappend ports_placed {*}$names
}
pin_region {bank0_rsp_*} "left:$mid_y-$core_y1"
pin_region {bank1_rsp_*} "left:$ao_y1-$mid_y"
pin_region {bank2_rsp_*} "right:[lindex $keepout 3]-$core_y1"
pin_region {bank3_rsp_*} "right:$ao_y1-[lindex $keepout 1]"
pin_region {bank0_req_* bank1_req_*} "left:$core_y0-$ao_y1"
pin_region {bank2_req_* bank3_req_*} "right:$core_y0-$ao_y1"
set command_end [expr {$core_x0 + $core_width * $SOUTH_COMMAND_END}]
set result_start [expr {$core_x0 + $core_width * $SOUTH_RESULT_START}]
pin_region {cmd_*} "bottom:$core_x0-$command_end"
pin_region {res_*} "bottom:$result_start-$core_x1"
pin_region {*} "bottom:$command_end-$result_start"
place_pins -hor_layers $side_layers -ver_layers $south_layers -corner_avoidance $PIN_CORNER_AVOIDANCE

source $FLOW_DIR/pdn.tcl
source $FLOW_DIR/power_sources.tcl

report_stage floorplan
write_db $RESULTS_DIR/floorplan.odb
write_def $RESULTS_DIR/floorplan.def
