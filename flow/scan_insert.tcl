# each plain rising-edge flop becomes the scan flop of the same drive; SDFH has only QN, as DFFHQN
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# the always-on flops get their own enable buffer in the strip
set ao_enable_net [odb::dbNet_create $block u_ao.scan_enable]
set ao_enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] u_ao.scan_enable_buffer]
[$ao_enable_buffer findITerm A] connect $scan_en_net
[$ao_enable_buffer findITerm Y] connect $ao_enable_net

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      error "[$inst getName]: $master_name has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {[regexp $AO_INSTANCES $name]} {
    [$scan_inst findITerm SE] connect $ao_enable_net
  } else {
    [$scan_inst findITerm SE] connect $scan_en_net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
