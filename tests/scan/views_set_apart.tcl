set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set out_dir $::env(RESULTS_DIR)
file mkdir $out_dir
read_db $::env(FINISH_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a register of the switched domain and the flop behind it on its chain
set retired NULL
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set source [driver_inst [[$inst findITerm SI] getNet]]
  if {$source ne "NULL" && [regexp {^SDFH} [[$source getMaster] getName]] && [$source getGroup] eq "NULL"} {
    set retired $source
    set successor $inst
    break
  }
}
if {$retired eq "NULL"} {
  error "views bad inputs: no two switched flops next to each other on a chain"
}
set retired_name [string map {\\ ""} [$retired getName]]

# two spare flops on a tie cell of their own
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_bad_tie]
set low [odb::dbNet_create $block spare_bad_low]
[$tie findITerm L] connect $low
foreach index {0 1} {
  set spare($index) [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_bad_flop_$index]
  foreach pin {CLK D SE SI} {
    [$spare($index) findITerm $pin] connect $low
  }
}

# the register retired: its successor takes its scan input, and its inputs are tied
set clock_net [[$retired findITerm CLK] getNet]
[$successor findITerm SI] connect [[$retired findITerm SI] getNet]
foreach pin {CLK D SE SI} {
  [$retired findITerm $pin] connect $low
}
puts "views bad inputs: $retired_name retired, [$successor getName] behind it"

# Each case lists its retired registers in a settings file of its own, which the views
# script reads through FLOW_SETTINGS, and expects a pass or an error with the given text.
set misses 0
proc run_case {name retired expected} {
  global out_dir flow_dir misses
  set settings $out_dir/$name.tcl
  set file [open $settings w]
  puts $file [list set RETIRED_REGISTERS $retired]
  close $file
  set ::env(FLOW_SETTINGS) $settings
  array unset ::clock_cache
  set failed [catch {uplevel #0 [list source $flow_dir/scan_views.tcl]} message]
  if {$expected eq "PASS" && !$failed} {
    puts "views case $name: passed"
  } elseif {$expected ne "PASS" && $failed && [string first $expected $message] >= 0} {
    puts "views case $name: failed as expected, $message"
  } else {
    puts "views case $name: UNEXPECTED, [expr {$failed ? $message : "passed"}]"
    incr misses
  }
}

run_case listed [list $retired_name] PASS
run_case unlisted {} "scan flops in finish.odb besides"

[$spare(1) findITerm CLK] connect $clock_net
run_case spare_clocked [list $retired_name] "no tie cell drives its clock"
[$spare(1) findITerm CLK] connect $low

$successor rename spare_bad_chained
run_case spare_chained [list $retired_name] "which is set apart from the chains"

if {$misses > 0} {
  error "views bad inputs: $misses cases did not end as expected"
}
puts "views bad inputs: every case ended as expected"
