# chains are cut from a serpentine walk over the placed flops, one set for each domain and clock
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

proc clock_source {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$source eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1} {
      set source [clock_source [[lindex $inputs 0] getNet]]
    }
  }
  set clock_cache($net) $source
  return $source
}

# Spares and retired registers stay off the chains. Each must have its clock from a tie cell,
# so that no flop that holds state leaves the chains by its name alone.
if {$SPARE_PREFIX eq ""} {
  error "scan: SPARE_PREFIX is empty"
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

# flops by domain and clock
set ao_group [$block findGroup $AO_REGION]
set apart 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[set_apart $inst]} {
    if {![tied_off $clock_net]} {
      error "scan: [$inst getName] is set apart from the chains, but no tie cell drives its clock"
    }
    incr apart
    continue
  }
  set domain [expr {[$inst getGroup] eq $ao_group ? "AO" : "SW"}]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  lappend flops($domain,$clock) $inst
}
set wanted [list SW,$SCAN_CLOCK_SW $SCAN_CHAINS_SW AO,$SCAN_CLOCK_AO $SCAN_CHAINS_AO]
foreach key [array names flops] {
  if {![dict exists $wanted $key]} {
    error "scan: [llength $flops($key)] flops in domain and clock $key have no chain, such as [[lindex $flops($key) 0] getName]"
  }
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lsort -integer -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $order] {lindex $item 2}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc net_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc is_constant {net} {
  if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver eq "NULL" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]}]
}

# the RTL drives each scan_out from a constant, through a clamp for the switched chains:
# the chain end takes the place of that constant
proc connect_chain_end {chain net domain} {
  global AO_REGION AO_INSTANCES
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    error "scan: scan_out\[$chain\] is not connected"
  }
  set stage_net $port_net
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $stage_net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set constants [lmap iterm $inputs {expr {[is_constant [$iterm getNet]] ? $iterm : [continue]}}]
    if {$domain eq "SW" && [regexp {^AND2} $master] && [regexp $AO_INSTANCES [$inst getName]]} {
      if {[llength $constants] != 1} {
        error "scan: clamp [$inst getName] of scan_out\[$chain\] has no constant input"
      }
      [lindex $constants 0] connect $net
      return
    }
    if {$domain eq "AO" && [llength $inputs] == 1 && [llength $constants] == 1} {
      [lindex $constants 0] connect $net
      if {[$inst getGroup] eq "NULL"} {
        [$block findGroup $AO_REGION] addInst $inst
      }
      return
    }
    if {$domain eq "AO" && [llength $inputs] == 0 && [regexp {^TIE} $master]} {
      break
    }
    if {[llength $inputs] != 1} {
      error "scan: no constant ahead of scan_out\[$chain\] for a $domain chain"
    }
    set stage_net [[lindex $inputs 0] getNet]
  }

  # an always-on port tied straight to a constant gets a buffer of its own in the strip
  if {$domain ne "AO" || ($driver ne "NULL" && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]])} {
    error "scan: no constant ahead of scan_out\[$chain\] for a $domain chain"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] u_ao.scan_out_buffer_$chain]
  [$block findGroup $AO_REGION] addInst $buffer
  set out_net [odb::dbNet_create $block u_ao.scan_out_$chain]
  $port disconnect
  $port connect $out_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

set band [expr {round(5.0 * $dbu)}]
set chain 0
set out [open $RESULTS_DIR/scan_chains.txt w]
foreach {key count} $wanted {
  if {![info exists flops($key)]} {
    error "scan: no flops in domain and clock $key"
  }
  lassign [split $key ,] domain clock
  set walk [serpentine $flops($key) $band]
  set total [llength $walk]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set members [lrange $walk $first $last]

    # a synchronizer's first stage never ends a chain
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [regexp $SYNC_FIRST_STAGE [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set members [concat [lrange $members 0 $end-1] [lrange $members $end+1 end] [list [lindex $members $end]]]
    }
    if {[regexp $SYNC_FIRST_STAGE [[lindex $members end] getName]]} {
      error "scan: chain $chain can only end on a synchronizer"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [net_of_port $scan_in]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName].scan_out"]
    }
    connect_chain_end $chain $previous $domain

    puts $out "chain $chain $domain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members {
      puts $out "  [$inst getName]"
    }
    incr chain
  }
}
close $out
puts "scan: $chain chains stitched, $apart spares and retired registers left out, order in $RESULTS_DIR/scan_chains.txt"
