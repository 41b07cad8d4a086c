source [file join [file dirname [info script]] settings.tcl]

set FLOW_DIR [file dirname [file normalize [info script]]]
set RESULTS_DIR $::env(RESULTS_DIR)
set REPORTS_DIR $::env(REPORTS_DIR)
file mkdir $RESULTS_DIR $REPORTS_DIR
set_thread_count $::env(NUM_CORES)

# libraries by corner
set LIB_DIR $PLATFORM_DIR/lib/NLDM
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEFS {}
set LIB_FILES(slow) {}
set LIB_FILES(fast) {}
foreach vt $VT_FLAVORS {
  lappend SC_LEFS $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach {corner tag} {slow SS fast FF} {
    lappend LIB_FILES($corner) \
      $LIB_DIR/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $LIB_DIR/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}
set MACRO_LEFS {}
foreach macro $MACRO_MASTERS {
  lappend MACRO_LEFS $PLATFORM_DIR/lef/$macro.lef
  lappend LIB_FILES(slow) $LIB_DIR/$macro.lib
  lappend LIB_FILES(fast) $LIB_DIR/$macro.lib
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $LIB_FILES($corner) {
    read_liberty -corner $corner $lib
  }
}

proc load_design {{stage_db ""}} {
  global TECH_LEF SC_LEFS MACRO_LEFS PLATFORM_DIR DONT_USE_CELLS
  global CTS_CLOCK_LAYER M8_RESISTANCE M9_RESISTANCE
  if {$stage_db eq ""} {
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEFS $MACRO_LEFS] {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $stage_db
  }
  read_sdc $::env(SDC_FILE)

  # wire values
  source $PLATFORM_DIR/setRC.tcl
  set_layer_rc -layer M8 -resistance $M8_RESISTANCE -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $M9_RESISTANCE -capacitance 1e-10
  set_wire_rc -clock -layer $CTS_CLOCK_LAYER

  set_dont_use $DONT_USE_CELLS
}

# Port budgets count from the mean clock arrival at the registers, which the constraints
# take from the timing as it stands. Behind the tree they are read again whenever the
# wires change, so that their reference register stays at the mean.
proc read_constraints_behind_tree {} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The constraints hold scan_en and test_mode constant in every mode, which hides the slew
# of their trees from repair, though sign-off checks it. The electrical repair runs with
# them free, and the constraints are read again after it.
proc repair_electrical {args} {
  global CASE_PORTS
  unset_case_analysis [get_ports $CASE_PORTS]
  repair_design {*}$args
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_constraints_behind_tree
  } else {
    read_sdc $::env(SDC_FILE)
  }
}

proc report_stage {stage} {
  global REPORTS_DIR
  set report $REPORTS_DIR/$stage.rpt
  set out [open $report w]
  foreach corner {slow fast} {
    puts $out [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
      [worst_negative_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_negative_slack -min -corner $corner]]
  }
  close $out
  report_design_area >> $report
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 >> $report
  puts "$stage:"
  puts [exec head -3 $report]
}

# supply pins by domain: cells of the always-on group, and cells placed in its strip, go on VDD_AO
proc connect_supplies {} {
  global AO_REGION
  set block [ord::get_db_block]
  foreach {name type} {VDD_SW POWER VDD_AO POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    set supply($name) $net
  }
  set region [$block findRegion $AO_REGION]
  set strip [lindex [$region getBoundaries] 0]
  set group [$block findGroup $AO_REGION]
  set count(VDD_SW) 0
  set count(VDD_AO) 0
  foreach inst [$block getInsts] {
    set power VDD_SW
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $AO_REGION} {
      set power VDD_AO
    } elseif {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] <= [$strip yMax] && [$box yMin] >= [$strip yMin]} {
        set power VDD_AO
      }
    }
    incr count($power)
    # a cell kept from repair still needs its supply pins
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect $supply($power) }
        GROUND { $iterm connect $supply(VSS) }
      }
    }
    $inst setDoNotTouch $kept
  }
  puts "supplies: $count(VDD_SW) instances on VDD_SW, $count(VDD_AO) on VDD_AO"
}

# buffers and inverters join no group when steps add them: one that passes an always-on signal
# (from the strip or a port) to an always-on cell or an output port joins the strip's group,
# and cells are then moved to their own side of the strip's edge ahead of legalization
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc from_always_on {net group} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getGroup] eq $group} {
      return 1
    }
    if {![is_buffer $driver]} {
      return 0
    }
    set net [buffer_input $driver]
  }
  return 0
}

proc to_always_on {inst group} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[$load_inst getGroup] eq $group || ([is_buffer $load_inst] && [to_always_on $load_inst $group])} {
        return 1
      }
    }
  }
  return 0
}

proc keep_domains {} {
  global AO_REGION AO_INSTANCES
  set block [ord::get_db_block]
  set group [$block findGroup $AO_REGION]
  set strip [lindex [[$block findRegion $AO_REGION] getBoundaries] 0]

  # Repair can put a buffer for a clamp's input into the strip's group, which would take a
  # switched signal into the always-on domain ahead of its clamp. Such a buffer leaves the
  # group and the instance path of u_ao, and is moved out of the strip below.
  set released 0
  foreach inst [$group getInsts] {
    if {![is_buffer $inst] || [from_always_on [buffer_input $inst] $group]} {
      continue
    }
    $group removeInst $inst
    if {[regsub $AO_INSTANCES [$inst getName] "" name]} {
      while {[$block findInst $name] ne "NULL"} {
        append name _sw
      }
      $inst rename $name
    }
    incr released
  }

  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [is_buffer $inst]
        && [from_always_on [buffer_input $inst] $group] && [to_always_on $inst $group]} {
      $group addInst $inst
      incr adopted
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[$inst getGroup] eq $group && [$box yMax] > [$strip yMax]} {
      $inst setLocation $x [expr {[$strip yMax] - 2 * $height}]
      incr moved
    } elseif {[$inst getGroup] eq "NULL" && [$box yMin] < [$strip yMax] - $height} {
      $inst setLocation $x [expr {[$strip yMax] + $height}]
      incr moved
    }
  }
  puts "domains: $released buffers left $AO_REGION, $adopted joined it, $moved cells moved to their side of its edge"
}
