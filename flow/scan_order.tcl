# Chains are cut again behind the tree so that neighbours share the driver of their clock
# pins. Their shift paths then see no skew between branches and need far fewer hold cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_port {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$port eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1} {
      set port [clock_port [[lindex $inputs 0] getNet]]
    }
  }
  set clock_cache($net) $port
  return $port
}

# inputs on the way from a scan output back to the chain's last flop, through the port
# buffer, repair buffers and the clamp
proc chain_end_path {net last depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth > 16} {
    return {}
  }
  set inst [$driver getInst]
  if {![is_buffer $inst] && ![regexp {^AND2} [[$inst getMaster] getName]]} {
    return {}
  }
  foreach iterm [signal_inputs $inst] {
    set source [driver_of [$iterm getNet]]
    if {$source ne "NULL" && [$source getInst] eq $last} {
      return [list $iterm]
    }
    set path [chain_end_path [$iterm getNet] $last [expr {$depth + 1}]]
    if {[llength $path] > 0} {
      return [concat [list $iterm] $path]
    }
  }
  return {}
}

# Repair can put a buffer on the last flop's output that also drives logic, so the end of
# the chain is taken at the input nearest that flop whose cells after it serve the scan
# output alone.
proc chain_end_pin {net last} {
  set path [chain_end_path $net $last 0]
  if {[llength $path] == 0} {
    return NULL
  }
  set pin [lindex $path 0]
  foreach closer [lrange $path 1 end] {
    set below [$pin getNet]
    if {[llength [$below getITerms]] != 2 || [llength [$below getBTerms]] > 0} {
      break
    }
    set pin $closer
  }
  return $pin
}

proc shared_clocks {members} {
  set shared 0
  foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
    if {[[$first findITerm CLK] getNet] eq [[$second findITerm CLK] getNet]} {
      incr shared
    }
  }
  return $shared
}

# Groups of flops on one clock net are walked in a serpentine over their centres, and the
# flops of a group nearest first from where the walk stands. The band height h minimises the
# length of the walk, about W*H/h across the bands and n*h/3 within them for n groups in W by H.
proc clock_walk {flops} {
  global dbu
  foreach inst $flops {
    lappend groups([[[$inst findITerm CLK] getNet] getName]) $inst
  }
  set centres {}
  foreach net [lsort [array names groups]] {
    set x 0
    set y 0
    foreach inst $groups($net) {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $groups($net)]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
  }
  set xs [lmap centre $centres {lindex $centre 0}]
  set ys [lmap centre $centres {lindex $centre 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band [expr {max($dbu, round(sqrt(3.0 * $area / [llength $centres])))}]
  puts [format "scan order: %d clock nets, band %.1f um" [llength $centres] [expr {double($band) / $dbu}]]

  set keyed {}
  foreach centre $centres {
    lassign $centre x y net
    set row [expr {($y - $bottom) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $net]
  }
  set walk {}
  set here [list [tcl::mathfunc::min {*}$xs] $bottom]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set left {}
    foreach inst $groups([lindex $item 2]) {
      lappend left [list {*}[$inst getLocation] $inst]
    }
    while {[llength $left] > 0} {
      lassign $here here_x here_y
      set nearest 0
      set index 0
      foreach entry $left {
        lassign $entry x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$index == 0 || $distance < $shortest} {
          set shortest $distance
          set nearest $index
        }
        incr index
      }
      set entry [lindex $left $nearest]
      lappend walk [lindex $entry 2]
      set here [lrange $entry 0 1]
      set left [lreplace $left $nearest $nearest]
    }
  }
  return $walk
}

# Spares and retired registers stay off the chains. Each must have its clock from a tie cell,
# so that no flop that holds state leaves the chains by its name alone.
if {$SPARE_PREFIX eq ""} {
  error "scan order: SPARE_PREFIX is empty"
}

proc set_apart {inst} {
  global SPARE_PREFIX RETIRED_REGISTERS SPARES_IN_USE
  set name [string map {\\ ""} [$inst getName]]
  return [expr {([string first $SPARE_PREFIX $name] == 0 && $name ni $SPARES_IN_USE) || $name in $RETIRED_REGISTERS}]
}

proc tied_off {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      return 1
    }
    if {![is_buffer $inst]} {
      return 0
    }
    set net [buffer_input $inst]
  }
  return 0
}

# a net left without loads goes, with the buffers and inverters that fed only it
proc drop_unloaded {name} {
  global removed_cells removed_nets
  set net [[ord::get_db_block] findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver ne "NULL")} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      incr removed_nets
      return
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {![is_buffer $inst] || [llength $inputs] != 1 || [$inst isDoNotTouch]} {
      return
    }
    set input_net [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_cells
    incr removed_nets
    set net $input_net
  }
}

# chains as placement stitched them
set previous_order $RESULTS_DIR/scan_chains.txt
set file [open $previous_order]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\w+) (\w+) \d+ } $line -> chain domain clock]} {
    set before($chain) {}
    set before_key($chain) $domain,$clock
  } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists chain]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan order: $name of chain $chain in $previous_order is not in the design"
    }
    if {[set_apart $inst]} {
      error "scan order: $name of chain $chain in $previous_order is set apart from the chains"
    }
    lappend before($chain) $inst
  } else {
    error "scan order: line not understood in $previous_order: $line"
  }
}
close $file

# the net at the head of each chain and the pin at its end stay where they are
set chains [lsort -integer [array names before]]
set shared_before 0
foreach chain $chains {
  set head($chain) [[[lindex $before($chain) 0] findITerm SI] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan order: scan_out\[$chain\] is missing or unconnected"
  }
  set tail($chain) [chain_end_pin [$port getNet] [lindex $before($chain) end]]
  if {$head($chain) eq "NULL" || $tail($chain) eq "NULL"} {
    error "scan order: chain $chain has no head net or no end pin as placement stitched it"
  }
  incr shared_before [shared_clocks $before($chain)]
}

# flops by domain and clock, with the chain counts of the placement
set ao_group [$block findGroup $AO_REGION]
set total_flops 0
set apart 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  if {[set_apart $inst]} {
    if {![tied_off [[$inst findITerm CLK] getNet]]} {
      error "scan order: [$inst getName] is set apart from the chains, but no tie cell drives its clock"
    }
    incr apart
    continue
  }
  set domain [expr {[$inst getGroup] eq $ao_group ? "AO" : "SW"}]
  lappend flops($domain,[clock_port [[$inst findITerm CLK] getNet]]) $inst
  lappend unloaded [[[$inst findITerm SI] getNet] getName]
  incr total_flops
}
set wanted [list SW,$SCAN_CLOCK_SW $SCAN_CHAINS_SW AO,$SCAN_CLOCK_AO $SCAN_CHAINS_AO]
foreach key [array names flops] {
  if {![dict exists $wanted $key]} {
    error "scan order: [llength $flops($key)] flops in domain and clock $key have no chain"
  }
}

# walk, cut and stitch each set
set chain 0
set shared_after 0
set removed_cells 0
set removed_nets 0
set out [open $RESULTS_DIR/scan_chains_cts.txt w]
foreach {key count} $wanted {
  lassign [split $key ,] domain clock
  set walk [clock_walk $flops($key)]
  set total [llength $walk]
  for {set part 0} {$part < $count} {incr part} {
    if {$before_key($chain) ne $key} {
      error "scan order: chain $chain was on $before_key($chain) at placement, now on $key"
    }
    set members [lrange $walk [expr {$total * $part / $count}] [expr {$total * ($part + 1) / $count - 1}]]

    # a synchronizer's first stage never ends a chain
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [regexp $SYNC_FIRST_STAGE [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set members [concat [lrange $members 0 $end-1] [lrange $members $end+1 end] [list [lindex $members $end]]]
    }
    if {[regexp $SYNC_FIRST_STAGE [[lindex $members end] getName]]} {
      error "scan order: chain $chain can only end on a synchronizer"
    }

    set previous $head($chain)
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "scan order: [$inst getName] has no net on QN"
      }
    }
    lappend unloaded [[$tail($chain) getNet] getName]
    $tail($chain) connect $previous
    incr shared_after [shared_clocks $members]

    puts $out "chain $chain $domain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members {
      puts $out "  [$inst getName]"
    }
    incr chain
  }
}
close $out
if {$chain != [llength $chains]} {
  error "scan order: $chain chains cut, $previous_order has [llength $chains]"
}

foreach name [lsort -unique $unloaded] {
  drop_unloaded $name
}
set pairs [expr {$total_flops - $chain}]
puts "scan order: $shared_after of $pairs neighbours share a clock net, $shared_before as placement stitched them"
puts "scan order: $apart spares and retired registers left out"
puts "scan order: $removed_cells buffers and $removed_nets nets left without loads removed, order in $RESULTS_DIR/scan_chains_cts.txt"
