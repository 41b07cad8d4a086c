source [file join [file dirname [info script]] setup.tcl]
set base_dir $::env(ECO_BASE)
set edit_file $::env(ECO_EDITS)

load_design $base_dir/finish.odb
set block [ord::get_db_block]

# edit list, with names spelt as in the netlist
set edits {}
set channel [open $edit_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  if {[list [lindex $words 0] [llength $words]] ni {{net 2} {connect 4} {disconnect 4}}} {
    error "eco metal: $edit_file:$number: not understood: [string trim $line]"
  }
  lappend edits [list "$edit_file:$number" {*}$words]
}
close $channel
if {[llength $edits] == 0} {
  error "eco metal: $edit_file holds no edits"
}

# the database escapes the brackets of a flattened name
proc stored {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_pin {place name pin} {
  set inst [[ord::get_db_block] findInst [stored $name]]
  if {$inst eq "NULL"} {
    error "eco metal: $place: no instance $name, so the change would need a new cell"
  }
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
    error "eco metal: $place: $name ([[$inst getMaster] getName]) has no signal pin $pin"
  }
  return [$inst findITerm $pin]
}

# Every edit is checked against the database before anything changes. A pin's net is
# followed through the list, so a connect must come after the pin was freed, and a
# disconnect names the net that the pin leaves, so that a list written for another layout
# stops here.
set new_nets {}
set touched_nets {}
set touched_insts {}
set points {}
foreach edit $edits {
  lassign $edit place kind name pin net_name
  if {$kind eq "net"} {
    if {[$block findNet [stored $name]] ne "NULL" || $name in $new_nets} {
      error "eco metal: $place: net $name already exists"
    }
    lappend new_nets $name
    continue
  }
  set iterm [find_pin $place $name $pin]
  set key $name/$pin
  if {![info exists pin_net($key)]} {
    set pin_net($key) [expr {[$iterm getNet] eq "NULL" ? "" : [plain [[$iterm getNet] getName]]}]
  }
  if {$pin_net($key) ne ""} {
    lappend touched_nets $pin_net($key)
  }
  if {$kind eq "disconnect"} {
    if {$pin_net($key) ne $net_name} {
      error "eco metal: $place: $key is on [expr {$pin_net($key) eq "" ? "no net" : $pin_net($key)}], not $net_name"
    }
    set pin_net($key) ""
  } else {
    if {$pin_net($key) ne ""} {
      error "eco metal: $place: $key is still on $pin_net($key), disconnect it first"
    }
    if {[$block findNet [stored $net_name]] eq "NULL" && $net_name ni $new_nets} {
      error "eco metal: $place: no net $net_name"
    }
    set pin_net($key) $net_name
    lappend touched_nets $net_name
  }
  lappend touched_insts $name
  lappend points $key
}
set touched_nets [lsort -unique $touched_nets]
set touched_insts [lsort -unique $touched_insts]

# the output pins of every touched cell are timed too
foreach name $touched_insts {
  foreach iterm [[$block findInst [stored $name]] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points $name/[[$iterm getMTerm] getName]
    }
  }
}
set points [lsort -unique $points]

# timing of the release on its own extraction
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/finish.spef
}
read_constraints_behind_tree

# worst setup and hold through each pin at both corners, "-" where no path is timed
proc touched_slack {points} {
  set slack {}
  foreach point $points {
    set row {}
    set pin [get_pins -quiet [stored $point]]
    foreach {delay corner} {max slow max fast min slow min fast} {
      set paths {}
      if {$pin ne ""} {
        set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
      }
      lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    dict set slack $point $row
  }
  return $slack
}
set slack_before [touched_slack $points]

proc block_slack {} {
  lmap {delay corner} {max slow max fast min slow min fast} {format %.1f [worst_slack -$delay -corner $corner]}
}
set block_before [block_slack]

# cells and wires as the release has them
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc wire_shapes {wire} {
  set shapes ""
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    append shapes [$wire getOpcode $i] " " [$wire getData $i] " "
  }
  return $shapes
}

set places_before [cell_places]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [plain [$net getName]] ni $touched_nets} {
    set wires_before([$net getName]) [wire_shapes $wire]
  }
}

# the edits, in an incremental session of the global router
global_route -start_incremental
foreach name $new_nets {
  odb::dbNet_create $block [stored $name]
}
foreach edit $edits {
  lassign $edit place kind name pin net_name
  if {$kind eq "net"} {
    continue
  }
  set inst [$block findInst [stored $name]]
  set iterm [$inst findITerm $pin]
  set net [expr {$kind eq "disconnect" ? [$iterm getNet] : [$block findNet [stored $net_name]]}]

  # spares and their tie nets are kept from repair, yet can be wired
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$kind eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

# each touched net with loads has one driver, and no touched cell has an open input
set faults {}
foreach name $touched_nets {
  set net [$block findNet [stored $name]]
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    incr [expr {[$bterm getIoType] eq "INPUT" ? "drivers" : "loads"}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 && $drivers == 0} {
    lappend faults "net $name has $loads loads and no driver, so the change would need a new cell"
  } elseif {$drivers > 1} {
    lappend faults "net $name has $drivers drivers"
  }
}
foreach name $touched_insts {
  foreach iterm [[$block findInst [stored $name]] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "$name/[[$iterm getMTerm] getName] is left open, so the change would need a tie cell"
    }
  }
}
if {[llength $faults]} {
  error "eco metal: [join $faults {; }]"
}

foreach name $touched_nets {
  set wire [[$block findNet [stored $name]] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco metal: [llength $edits] edits, [llength $touched_nets] nets touched: [join $touched_nets {, }]"

# reroute of the touched nets alone
set start [clock milliseconds]
global_route -end_incremental -congestion_report_file $REPORTS_DIR/eco_metal_congestion.rpt
set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
detailed_route -output_drc $REPORTS_DIR/eco_metal_drc.rpt -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1
set reroute_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
check_antennas -report_file $REPORTS_DIR/eco_metal_antennas.rpt

# no cell placed, moved, resized or removed, and no other net rewired
set places_after [cell_places]
set moved {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    lappend moved [plain $name]
  }
}
if {[dict size $places_after] != [dict size $places_before] || [llength $moved]} {
  error "eco metal: cells were added, moved, resized or removed, such as [lrange $moved 0 9]"
}
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists wires_before($name)]} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_shapes $wire] ne $wires_before($name)} {
      lappend rewired [plain $name]
    }
  }
}

# timing on the extracted wires of the changed block
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
# the timer takes the extraction only through a parasitics file
write_spef $RESULTS_DIR/finish.spef
read_spef $RESULTS_DIR/finish.spef
read_constraints_behind_tree
report_stage finish
set slack_after [touched_slack $points]
set block_after [block_slack]

set report $REPORTS_DIR/eco_metal.rpt
set out [open $report w]
puts $out "edits [llength $edits] from $edit_file on $base_dir/finish.odb"
puts $out "touched nets [llength $touched_nets]"
foreach name $touched_nets {
  puts $out "  $name"
}
puts $out [format "reroute %.1f s, of which global %.1f s" $reroute_seconds $global_seconds]
puts $out "cells added, moved, resized or removed 0"
puts $out "other nets rewired [llength $rewired]"
foreach name [lrange $rewired 0 49] {
  puts $out "  $name"
}
puts $out ""
puts $out "slack in ps, setup at SS and FF and hold at SS and FF, before -> after"
puts $out [format "%-60s %s -> %s" "worst of the block" $block_before $block_after]
foreach point $points {
  puts $out [format "%-60s %s -> %s" $point [dict get $slack_before $point] [dict get $slack_after $point]]
}
close $out
puts [exec cat $report]

if {[llength $rewired]} {
  error "eco metal: the router rewired [llength $rewired] nets that the change does not touch, see $report"
}

write_db $RESULTS_DIR/finish.odb
write_def $RESULTS_DIR/finish.def
write_verilog $RESULTS_DIR/finish.v

# views for the GDS merge: the cells' GDS where the platform has it
set out [open $RESULTS_DIR/finish_views.txt w]
foreach lef [concat [list $TECH_LEF] $SC_LEFS $MACRO_LEFS] {
  puts $out "lef $lef"
}
foreach vt $VT_FLAVORS {
  puts $out "gds $PLATFORM_DIR/gds/asap7sc7p5t_28_${vt}_220121a.gds"
}
foreach macro $MACRO_MASTERS {
  if {[file exists $PLATFORM_DIR/gds/$macro.gds]} {
    puts $out "gds $PLATFORM_DIR/gds/$macro.gds"
  }
}
close $out
