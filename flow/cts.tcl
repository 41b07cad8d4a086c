source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/place.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each memory clock pin (25 fF) gets a buffer of its own beside it, ahead of the tree. The
# tree then balances the buffer's branch with the registers, where a memory pin hung on a
# register leaf loaded that leaf and arrived late.
set master [[ord::get_db] findMaster $MACRO_CLOCK_BUFFER]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![regexp $MACRO_CLOCK_PINS $pin]} {
      continue
    }
    set name "[$inst getName].${pin}_buffer"
    set buffer [odb::dbInst_create $block $master $name]
    set pin_net [odb::dbNet_create $block "[$inst getName].${pin}_clock"]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm Y] connect $pin_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - [$master getWidth] - round($MACRO_ROWS_HALO * $dbu)}]
    } else {
      set x [expr {[$box xMax] + round($MACRO_ROWS_HALO * $dbu)}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
    incr macro_buffers
  }
}
keep_domains
detailed_placement
puts "cts: $macro_buffers memory clock pins behind buffers of their own"

# Placement leaves a clock gate near its enable logic, and the gated branches set the tree's
# insertion delay, since every other branch is balanced to them. Each gate moves to the middle
# of the registers that it clocks, so that its branch starts among them.
set moved 0
foreach inst [$block getInsts] {
  set gate_clock [$inst findITerm GCLK]
  if {![regexp {^ICG} [[$inst getMaster] getName]] || $gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} {
    continue
  }
  set sinks [lmap iterm [[$gate_clock getNet] getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : [$iterm getInst]}}]
  if {[llength $sinks] == 0} {
    continue
  }
  set x_sum 0
  set y_sum 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  $inst setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
  incr moved
}
keep_domains
detailed_placement
puts "cts: $moved clock gates in the middle of their registers"

clock_tree_synthesis -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST -sink_clustering_enable {*}$::env(CTS_ARGS)

keep_domains
detailed_placement
source $FLOW_DIR/scan_order.tcl
estimate_parasitics -placement
read_constraints_behind_tree
report_clock_skew -setup -corner slow > $REPORTS_DIR/cts_skew.rpt
report_clock_skew -hold -corner fast >> $REPORTS_DIR/cts_skew.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
# hold repair may use the kit's delay cells, which the general list bars
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
set_dont_use $HOLD_CELLS
keep_domains
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
read_constraints_behind_tree
report_stage cts
write_db $RESULTS_DIR/cts.odb
write_def $RESULTS_DIR/cts.def
