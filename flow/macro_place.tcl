# macros are found by master and instance path, and pins (left edge, M4) face the logic that uses them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc macros_of {master pattern} {
  upvar macros macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set named [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]]
  return [lmap pair $named {lindex $pair 1}]
}
proc macro_size {inst} {
  upvar dbu dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
set placed_boxes {}
proc put_macro {inst x y orient} {
  upvar dbu dbu core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height placed_boxes placed_boxes
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]

  # place_macro moves the macro by a few nanometres, so that its pins lie on the routing tracks
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x0 y0 x1 y1
  foreach placed $placed_boxes {
    lassign $placed name other_x0 other_y0 other_x1 other_y1
    if {$x0 < $other_x1 && $x1 > $other_x0 && $y0 < $other_y1 && $y1 > $other_y0} {
      error "macro [$inst getName] at $x0 $y0 overlaps $name"
    }
  }
  lappend placed_boxes [list [$inst getName] $x0 $y0 $x1 $y1]
}
lappend placed_boxes [list keepout {*}$keepout]

# key batch memories: two-by-four against the north edge, pins facing a channel in each pair
set key_batch [macros_of fakeram_256x64 $KEY_BATCH_PATTERN]
if {[llength $key_batch] != 8} {
  error "expected 8 key batch memories, found [llength $key_batch]"
}
lassign [macro_size [lindex $key_batch 0]] width height
set block_width [expr {4 * $width + 2 * $MACRO_CHANNEL + $MACRO_SPACING}]
set x_start [expr {$core_x0 + ($core_width - $block_width) / 2.0}]
set column_x [list $x_start \
  [expr {$x_start + $width + $MACRO_CHANNEL}] \
  [expr {$x_start + 2 * $width + $MACRO_CHANNEL + $MACRO_SPACING}] \
  [expr {$x_start + 3 * $width + 2 * $MACRO_CHANNEL + $MACRO_SPACING}]]
set column_orient {MY R0 MY R0}
set key_batch_y0 [expr {$core_y1 - 2 * $height - $MACRO_SPACING}]
foreach inst $key_batch index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set y [expr {$index < 4 ? $core_y1 - $height : $key_batch_y0}]
  put_macro $inst [lindex $column_x $column] $y [lindex $column_orient $column]
}

# result memories: two-by-two above the strip, west pair facing west, east pair facing east
set result [macros_of fakeram7_64x256 $RESULT_PATTERN]
if {[llength $result] != 4} {
  error "expected 4 result memories, found [llength $result]"
}
lassign [macro_size [lindex $result 0]] width height
set x_centre [expr {$core_x0 + $core_width / 2.0}]
set y_base [expr {$ao_y1 + $RESULT_ABOVE_STRIP}]
set block_top [expr {$y_base + 2 * $height + $MACRO_SPACING}]
set block_east [expr {$x_centre + $MACRO_SPACING / 2.0 + $width}]
# the block moves west only as far as it must to clear the keep-out
if {$block_top > [lindex $keepout 1] && $block_east + $MACRO_CHANNEL > [lindex $keepout 0]} {
  set x_centre [expr {$x_centre - ($block_east + $MACRO_CHANNEL - [lindex $keepout 0])}]
  puts "floorplan: result memories moved west to x centre $x_centre"
}
foreach inst $result index {0 1 2 3} {
  set east [expr {$index % 2}]
  set x [expr {$east ? $x_centre + $MACRO_SPACING / 2.0 : $x_centre - $MACRO_SPACING / 2.0 - $width}]
  set y [expr {$y_base + ($index / 2) * ($height + $MACRO_SPACING)}]
  put_macro $inst $x $y [expr {$east ? "MY" : "R0"}]
}

# register files: each lane's pair stacked beside its compare, in the middle of its bank's return pins
set lane_span(0) [list $mid_y $core_y1]
set lane_span(1) [list $ao_y1 $mid_y]
set lane_span(2) [list [lindex $keepout 3] $core_y1]
set lane_span(3) [list $ao_y1 [lindex $keepout 1]]
set lanes {}
foreach inst [macros_of fakeregfile_64x64 $LANE_PATTERN] {
  regexp $LANE_PATTERN [$inst getName] -> lane
  lappend lane_files($lane) $inst
  if {[lsearch $lanes $lane] < 0} {
    lappend lanes $lane
  }
}
foreach lane $lanes {
  if {[llength $lane_files($lane)] != 2} {
    error "lane $lane has [llength $lane_files($lane)] register files"
  }
  lassign [macro_size [lindex $lane_files($lane) 0]] width height
  lassign $lane_span($lane) span_y0 span_y1
  set y [expr {($span_y0 + $span_y1) / 2.0 - $height - $MACRO_SPACING / 2.0}]
  if {$lane < 2} {
    set x [expr {$core_x0 + $LANE_RF_FROM_EDGE}]
    set orient R0
  } else {
    set x [expr {$core_x1 - $LANE_RF_FROM_EDGE - $width}]
    set orient MY
  }
  foreach inst $lane_files($lane) {
    put_macro $inst $x $y $orient
    set y [expr {$y + $height + $MACRO_SPACING}]
  }
}
if {[llength $placed_boxes] != [llength $macros] + 1} {
  error "placed [expr {[llength $placed_boxes] - 1}] of [llength $macros] macros"
}
