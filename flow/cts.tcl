source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/place.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT
set block [ord::get_db_block]

# the tree builder would give the memories a tree of their own, clocked well ahead of the
# registers: their clock pins leave the net now and join the register tree afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp $MACRO_CLOCK_PINS [[$iterm getMTerm] getName]]} {
      continue
    }
    set registers {}
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![[[$load getInst] getMaster] isBlock]
          && [regexp {^SDFH} [[[$load getInst] getMaster] getName]]} {
        lappend registers [$load getInst]
      }
    }
    if {[llength $registers] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName]: no register shares its clock net [$net getName]"
    }
    lappend macro_clocks [list $iterm $registers]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] memory clock pins held off the tree"

clock_tree_synthesis -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST -sink_clustering_enable {*}$::env(CTS_ARGS)

# each memory clock pin joins the nearest leaf of the registers that shared its net
foreach entry $macro_clocks {
  lassign $entry iterm registers
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach register $registers {
    set leaf [[$register findITerm CLK] getNet]
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
keep_domains
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $REPORTS_DIR/cts_skew.rpt
report_clock_skew -hold -corner fast >> $REPORTS_DIR/cts_skew.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
keep_domains
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_stage cts
write_db $RESULTS_DIR/cts.odb
write_def $RESULTS_DIR/cts.def
