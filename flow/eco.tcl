source [file join [file dirname [info script]] setup.tcl]
load_design $RESULTS_DIR/route.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT
set block [ord::get_db_block]

# timing on the extracted wires of the routed block
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/route.spef
}
read_constraints_behind_tree
report_stage eco_before

# A register that global placement drew far from the others of its clock gate hangs alone
# on a long leaf wire of the gated tree. Each register later than the latency limit is moved
# onto the earliest other leaf of its own tree, beside that leaf's buffer, and the leaf
# buffer left without a load is removed. The moved registers are routed and extracted
# before the repairs below, which then see their new wires.
unset_timing_derate
set late {}
set clock_arrival [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  set register [get_property $pin instance]
  dict set clock_arrival [get_full_name $register] $arrival
  if {$arrival ne "" && $arrival ne "INF" && $arrival > $ECO_CLOCK_LATENCY_LIMIT
      && [regexp {^S?DFF|^SDFH} [get_property $register ref_name]]} {
    lappend late [get_full_name $register]
  }
}
set moved_sinks 0
set moved_registers {}
if {[llength $late] > 0} {
  global_route -start_incremental
}
foreach name $late {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name of the timer is not in the database"
  }
  set iterm [$inst findITerm CLK]
  set leaf_net [$iterm getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set tree_net [[$leaf_buffer findITerm A] getNet]
  set best ""
  set best_arrival ""
  foreach branch [$tree_net getITerms] {
    set other [$branch getInst]
    if {$other eq $leaf_buffer || ![$branch isInputSignal] || [$other findITerm Y] eq "NULL"} {
      continue
    }
    set other_net [[$other findITerm Y] getNet]
    if {$other_net eq "NULL"} {
      continue
    }
    foreach sink [$other_net getITerms] {
      if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
        set arrival [dict get $clock_arrival [string map {\\ {}} [[$sink getInst] getName]]]
        if {$best eq "" || $arrival < $best_arrival} {
          set best $other
          set best_arrival $arrival
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "eco: $name is later than $ECO_CLOCK_LATENCY_LIMIT ps and its tree has no other leaf"
  }
  set old_name [$leaf_net getName]
  set new_net [[$best findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $new_net
  lassign [$best getLocation] x y
  $inst setLocation $x $y
  lappend moved_registers $inst
  if {[llength [lmap sink [$leaf_net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]] == 0} {
    [$leaf_buffer findITerm A] disconnect
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
  puts [format "eco: %s moved from %s to %s (leaf arrival %.1f ps)" $name $old_name [$new_net getName] $best_arrival]
  incr moved_sinks
}
puts "eco: $moved_sinks registers later than $ECO_CLOCK_LATENCY_LIMIT ps moved to other leaves"

if {$moved_sinks > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_registers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  keep_domains
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  global_route -end_incremental
  detailed_route -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 0
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $RESULTS_DIR/eco_moved.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $RESULTS_DIR/eco_moved.spef
  }
}
read_constraints_behind_tree

# The route stage repairs timing on global-route estimates, and extraction moves the
# short bank ready paths by up to 10 ps of hold and the mesh ready paths by up to 20 ps
# of setup. Slew and capacitance, setup, then hold, are repaired here again on the
# extracted wires, which need only small margins.
set standing [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# The placement's setup repair can take out the buffer of a port and hang logic on the
# port itself. Each port that meets logic gets a buffer again, ahead of the repairs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $CLOCK_PORTS [$bterm getName]] >= 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $ECO_PORT_BUFFER -net [get_nets [$net getName]] -buffer_name eco_port -net_name eco_port
    incr port_buffers
  }
}
puts "eco: $port_buffers ports given a buffer again"
repair_electrical -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_cell_moves -skip_buffer_removal
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN

# The repair can leave a few ends short of the margin (RSZ-0064), on the bank ready paths,
# which also have the least setup slack. Each such end gets a cell ahead of its data pin,
# the fastest of the list that meets the hold margin without taking setup below its own.
set patched 0
set short {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $ECO_HOLD_MARGIN] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port] && [lsearch -exact $short [get_full_name $pin]] < 0} {
      lappend short [get_full_name $pin]
    }
  }
}
foreach name $short {
  set pin [get_pins $name]
  set inst [insert_buffer -buffer_cell [lindex $ECO_HOLD_CELLS 0] -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
  set chosen [lindex $ECO_HOLD_CELLS 0]
  foreach cell [lrange $ECO_HOLD_CELLS 1 end] {
    if {[get_property $pin slack_min] >= $ECO_HOLD_MARGIN} {
      break
    }
    replace_cell $inst $cell
    if {[get_property $pin slack_max] < $ECO_SETUP_MARGIN} {
      replace_cell $inst $chosen
      break
    }
    set chosen $cell
  }
  puts [format "eco: %s ahead of %s, hold %.1f ps, setup %.1f ps" $chosen $name \
    [get_property $pin slack_min] [get_property $pin slack_max]]
  incr patched
}
puts "eco: $patched cells ahead of ends that the hold repair left"
set_dont_use $HOLD_CELLS

# only new and resized cells move in legalization
set locked {}
dict for {name master} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
keep_domains
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
connect_supplies
global_route -end_incremental -congestion_report_file $REPORTS_DIR/eco_congestion.rpt

detailed_route -output_drc $REPORTS_DIR/eco_drc.rpt -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 0
check_antennas -report_file $REPORTS_DIR/eco_antennas.rpt

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
# the timer takes the extraction only through a parasitics file
write_spef $RESULTS_DIR/eco.spef
read_spef $RESULTS_DIR/eco.spef
read_constraints_behind_tree
report_stage eco

write_db $RESULTS_DIR/eco.odb
write_def $RESULTS_DIR/eco.def
