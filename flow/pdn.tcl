connect_supplies

set_voltage_domain -name Core -power VDD_SW -ground VSS
set_voltage_domain -region $AO_REGION -power VDD_AO -ground VSS

# switched rail and ground over the core, meshed on M8 and M9 under the bumps
define_pdn_grid -name core_grid -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $RAIL_WIDTH -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set ${layer}_STRAP] width spacing pitch offset
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $CUT_PITCH_M6_M7
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $CUT_PITCH_M8_M9

# always-on rail over the strip, with straps of its own up to the south bump row
define_pdn_grid -name ao_grid -voltage_domains $AO_REGION -pins {M9}
add_pdn_stripe -grid ao_grid -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid ao_grid -layer M2 -width $RAIL_WIDTH -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set ${layer}_STRAP] width spacing pitch offset
  add_pdn_stripe -grid ao_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid ao_grid -layers {M1 M2}
add_pdn_connect -grid ao_grid -layers {M2 M5}
add_pdn_connect -grid ao_grid -layers {M5 M6}
add_pdn_connect -grid ao_grid -layers {M6 M7} -cut_pitch $CUT_PITCH_M6_M7
add_pdn_connect -grid ao_grid -layers {M7 M8}
add_pdn_connect -grid ao_grid -layers {M8 M9} -cut_pitch $CUT_PITCH_M8_M9

# macros: their M4 supply bars meet the M5 straps
define_pdn_grid -name macro_grid -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# pdngen keeps the grids of the two domains apart, so the ground straps that line up are bridged
set block [ord::get_db_block]
set ground [$block findNet VSS]
set ao_top [[lindex [[$block findRegion $AO_REGION] getBoundaries] 0] yMax]
set bridge_wire [odb::dbSWire_create $ground ROUTED]
set bridges 0
foreach layer {M5 M7 M9} {
  set below {}
  set above {}
  foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box yMax] <= $ao_top} {
        lappend below $box
      } elseif {[$box yMin] >= $ao_top - 2} {
        lappend above $box
      }
    }
  }
  foreach low $below {
    foreach high $above {
      if {[$low xMin] == [$high xMin] && [$low xMax] == [$high xMax] && [$high yMin] > [$low yMax]
          && [$high yMin] - [$low yMax] < 4000} {
        odb::dbSBox_create $bridge_wire [$low getTechLayer] [$low xMin] [$low yMax] [$low xMax] [$high yMin] STRIPE
        incr bridges
      }
    }
  }
}
if {$bridges == 0} {
  error "no ground strap of $AO_REGION lines up with one of the core"
}
puts "pdn: $bridges ground bridges between $AO_REGION and the core"

# The rail on the row boundary below the keep-out belongs to the cut row above it, so the
# grid stops it at the keep-out. It is drawn across again, clear of the blockages, to feed
# the whole row below.
lassign $keepout_dbu ko_x0 ko_y0 ko_x1 ko_y1
set rail_bridges 0
foreach net_name {VDD_SW VSS} {
  set net [$block findNet $net_name]
  set bridge_wire NULL
  foreach layer {M1 M2} {
    set west {}
    set east {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer
            || [$box yMax] >= $ko_y0 || [$box yMin] < $ko_y0 - round($row_height * $dbu)} {
          continue
        }
        if {[$box xMax] <= $ko_x0} {
          lappend west $box
        } elseif {[$box xMin] >= $ko_x1} {
          lappend east $box
        }
      }
    }
    foreach low $west {
      foreach high $east {
        if {[$low yMin] == [$high yMin] && [$low yMax] == [$high yMax]} {
          if {$bridge_wire eq "NULL"} {
            set bridge_wire [odb::dbSWire_create $net ROUTED]
          }
          odb::dbSBox_create $bridge_wire [$low getTechLayer] [$low xMax] [$low yMin] [$high xMin] [$low yMax] FOLLOWPIN
          incr rail_bridges
        }
      }
    }
  }
}
if {$rail_bridges == 0} {
  error "no rail below the keep-out to draw across it"
}
puts "pdn: $rail_bridges rails drawn across below the keep-out"
foreach net {VDD_SW VDD_AO VSS} {
  check_power_grid -net $net
}
