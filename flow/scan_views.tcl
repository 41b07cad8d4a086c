source [file join [file dirname [info script]] settings.tcl]
set RESULTS_DIR $::env(RESULTS_DIR)
set DESIGN $::env(DESIGN_NAME)
file mkdir $RESULTS_DIR/views

# a session that has opened a database already, such as a bad-input case, keeps it
if {[ord::get_db_block] eq "NULL"} {
  read_db $RESULTS_DIR/finish.odb
}
set block [ord::get_db_block]
set ao_group [$block findGroup $AO_REGION]
if {$ao_group eq "NULL"} {
  error "scan views: no group $AO_REGION in finish.odb"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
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

# the netlist's own spelling, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

# buffers and inverters that repair and hold fixing put on the scan path: 0 passes, 1 inverts
proc stage_inversion {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return -1
}

# A clamp has the chain on one input and its pass control on the other. The chain input is
# the one that leads back, through buffers and inverters only, to a scan flop or a scan input.
proc leads_to_chain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string match scan_in* [input_port_of $net]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      return 1
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[stage_inversion $master] < 0 || [llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# clock port of a flop, through the tree's buffers and inverters and the clock gates
proc clock_port {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set port [input_port_of $net]
  set driver [driver_of $net]
  if {$port eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [signal_inputs $inst]
    if {[regexp {^ICG} $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[stage_inversion $master] >= 0 && [llength $inputs] == 1} {
      set port [clock_port [[lindex $inputs 0] getNet]]
    }
  }
  set clock_cache($net) $port
  return $port
}

# Spares and retired registers stay off the chains. Each must have its clock from a tie cell,
# so that no flop that holds state leaves the chains by its name alone.
if {$SPARE_PREFIX eq ""} {
  error "scan views: SPARE_PREFIX is empty"
}

proc set_apart {inst} {
  global SPARE_PREFIX RETIRED_REGISTERS SPARES_IN_USE
  set name [plain [$inst getName]]
  return [expr {([string first $SPARE_PREFIX $name] == 0 && $name ni $SPARES_IN_USE) || $name in $RETIRED_REGISTERS}]
}

# a spare that a metal-only change puts on a chain must be a spare scan flop
foreach name $SPARES_IN_USE {
  set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  if {$inst eq "NULL" || [string first $SPARE_PREFIX $name] != 0 || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
    error "scan views: spare in use $name is not a spare scan flop"
  }
}

proc tied_off {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIE} $master]} {
      return 1
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[stage_inversion $master] < 0 || [llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set clamp_pattern {[./]u_clamp\w*\.g_bit\[\d+\]\.u_and$}
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
if {$chain_count == 0} {
  error "scan views: finish.odb has no scan_out ports"
}

# each chain traced back from its scan output to its scan input
set on_chain 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan views: scan_out\[$chain\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops {}
  set behind {}
  set inversions 0
  set steps 0
  while {[input_port_of $net] eq ""} {
    if {[incr steps] > 100000} {
      error "scan views: chain $chain has no end after $steps steps"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan views: chain $chain: net [$net getName] is undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      if {[set_apart $inst]} {
        error "scan views: chain $chain holds [plain [$inst getName]], which is set apart from the chains"
      }
      # the flop's only output is QN, so it inverts
      incr inversions
      lappend flops $inst
      lappend behind $inversions
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        error "scan views: chain $chain: [plain [$inst getName]] has no scan input"
      }
      continue
    }
    set inputs [signal_inputs $inst]
    set inversion [stage_inversion $master]
    if {$inversion >= 0 && [llength $inputs] == 1} {
      incr inversions $inversion
      set net [[lindex $inputs 0] getNet]
      continue
    }
    if {[regexp {^AND2} $master] && [regexp $clamp_pattern [plain [$inst getName]]]} {
      set leads [lmap iterm $inputs {expr {[leads_to_chain [$iterm getNet]] ? $iterm : [continue]}}]
      if {[llength $leads] == 1} {
        set net [[lindex $leads 0] getNet]
        continue
      }
    }
    error "scan views: chain $chain: net [$net getName] is driven by [plain [$inst getName]] ($master)"
  }
  set port_in [input_port_of $net]
  if {$port_in ne "scan_in\[$chain\]"} {
    error "scan views: chain $chain begins at $port_in"
  }
  if {[llength $flops] == 0} {
    error "scan views: chain $chain holds no flops"
  }

  # order from scan-in, each flop with the polarity of its state against the scan-in bit
  set members {}
  set domains {}
  set clocks {}
  foreach inst [lreverse $flops] count [lreverse $behind] {
    set polarity [expr {($inversions - $count) % 2 ? "-" : "+"}]
    lappend members [list [plain [$inst getName]] $polarity]
    lappend domains [expr {[$inst getGroup] eq $ao_group ? $AO_REGION : "PD_SW"}]
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
  }
  set domains [lsort -unique $domains]
  set clocks [lsort -unique $clocks]
  if {[llength $domains] != 1 || [llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    error "scan views: chain $chain spans domains {$domains} and clocks {$clocks}"
  }
  set chains($chain) [list [lindex $domains 0] [lindex $clocks 0] $port_in "scan_out\[$chain\]" $inversions $members]
  incr on_chain [llength $members]
}

# every other scan flop of the block is on one of the chains
set scan_flops 0
set apart 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  if {![set_apart $inst]} {
    incr scan_flops
  } elseif {[tied_off [[$inst findITerm CLK] getNet]]} {
    incr apart
  } else {
    error "scan views: [plain [$inst getName]] is set apart from the chains, but no tie cell drives its clock"
  }
}
if {$scan_flops != $on_chain} {
  error "scan views: $scan_flops scan flops in finish.odb besides $apart spares and retired registers, $on_chain on the chains"
}

# written under a temporary name, so that a failed run leaves no partial file
set path $RESULTS_DIR/views/$DESIGN.scan
set out [open $path.part w]
puts $out "# scan chains of $DESIGN, traced in finish.odb by flow/scan_views.tcl"
puts $out "# chain INDEX DOMAIN CLOCK LENGTH SCAN_IN SCAN_OUT INVERSIONS, then the flops from scan-in"
puts $out "# to scan-out, one a line: instance and polarity of its state against the scan-in bit"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign $chains($chain) domain clock port_in port_out inversions members
  puts $out ""
  puts $out "chain $chain $domain $clock [llength $members] $port_in $port_out $inversions"
  foreach member $members {
    puts $out "  [lindex $member 0] [lindex $member 1]"
  }
}
close $out
file rename -force $path.part $path
puts "scan views: $chain_count chains, $on_chain flops, $apart spares and retired registers left out, written to $path"
