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

# macros: their M4 supply bars meet M5 straps at four times the core's density
# A register file draws over 11 mW on 8 by 28 um, through the few bars that the core straps
# would cross, so the macros get dense straps of their own on M5, joined to the core's M6.
define_pdn_grid -name macro_grid -macro -default -halo {1.0 1.0 1.0 1.0}
lassign $MACRO_M5_STRAP width spacing pitch offset
add_pdn_stripe -grid macro_grid -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

set block [ord::get_db_block]
set ground [$block findNet VSS]
set ao_top [[lindex [[$block findRegion $AO_REGION] getBoundaries] 0] yMax]

# Ground bumps sit only in every other row above the strip, so ground current runs up to twice
# as far north and south as the switched rail's. Each gap between the M9 pairs gets one more
# ground strap, with vias to every ground strap on M8 that it crosses.
set dbu [$block getDbUnitsPerMicron]
lassign $M9_STRAP width spacing
set width [expr {round($width * $dbu)}]
set spacing [expr {round($spacing * $dbu)}]
set columns {}
set ground_rows {}
set ground_via NULL
foreach net_name {VDD_SW VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$net_name eq "VSS" && $via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"
            && [[$via getTopLayer] getName] eq "M9"} {
          set ground_via $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] < $ao_top} {
        continue
      }
      if {$layer eq "M9"} {
        lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M8" && $net_name eq "VSS"} {
        lappend ground_rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
if {$ground_via eq "NULL"} {
  error "no ground via between M8 and M9 to copy"
}
set columns [lsort -integer -index 0 $columns]
set extra_wire [odb::dbSWire_create $ground ROUTED]
set extra_straps 0
set extra_vias 0
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  lassign $left -> left_x1 left_y0 left_y1
  lassign $right right_x0 -> right_y0 right_y1
  if {$right_x0 - $left_x1 < $width + 2 * $spacing} {
    continue
  }
  set x0 [expr {($left_x1 + $right_x0 - $width) / 2}]
  set x1 [expr {$x0 + $width}]
  set y0 [expr {max($left_y0, $right_y0)}]
  set y1 [expr {min($left_y1, $right_y1)}]
  odb::dbSBox_create $extra_wire [[ord::get_db_tech] findLayer M9] $x0 $y0 $x1 $y1 STRIPE
  incr extra_straps
  foreach row $ground_rows {
    lassign $row row_x0 row_x1 row_y0 row_y1
    if {$row_x0 <= $x0 && $row_x1 >= $x1 && $row_y0 >= $y0 && $row_y1 <= $y1} {
      odb::dbSBox_create $extra_wire $ground_via [expr {($x0 + $x1) / 2}] [expr {($row_y0 + $row_y1) / 2}] STRIPE
      incr extra_vias
    }
  }
}
puts "pdn: $extra_straps more ground straps on M9 with $extra_vias vias to M8"

# The south row of bumps carries VDD_AO, so the ground current of the band between the strip
# and the first ground row runs north alone, twice as far as anywhere else. Each gap between
# the M7 pairs in that band gets one more ground strap, with vias to the ground straps on M6
# and M8 that it crosses.
set strip_box [lindex [[$block findRegion $AO_REGION] getBoundaries] 0]
set ground_row_y [expr {round((([$strip_box yMin] + [$strip_box yMax]) / 2.0 + 2 * $BUMP_PITCH * $dbu) / 32.0) * 32}]
lassign $M7_STRAP width
set width [expr {round($width * $dbu)}]
set m7_columns {}
set ground_m6 {}
set ground_m8 {}
array unset ground_vias
foreach net_name {VDD_SW VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$net_name eq "VSS" && $via ne "NULL"} {
          set pair "[[$via getBottomLayer] getName]_[[$via getTopLayer] getName]"
          if {$pair in {M6_M7 M7_M8} && [$box getDX] == $width} {
            set ground_vias($pair) $via
          }
        }
        continue
      }
      if {[$box yMin] < $ao_top} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7"} {
        lappend m7_columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M6" && $net_name eq "VSS"} {
        lappend ground_m6 [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "M8" && $net_name eq "VSS"} {
        lappend ground_m8 [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach pair {M6_M7 M7_M8} {
  if {![info exists ground_vias($pair)]} {
    error "no ground via $pair on an M7 strap to copy"
  }
}
set m7_columns [lsort -integer -index 0 $m7_columns]
set south_wire [odb::dbSWire_create $ground ROUTED]
set south_straps 0
set south_vias 0
foreach left [lrange $m7_columns 0 end-1] right [lrange $m7_columns 1 end] {
  lassign $left -> left_x1 left_y0
  lassign $right right_x0 -> right_y0
  if {$right_x0 - $left_x1 < $width + 2 * $M7_SIGNAL_GAP * $dbu} {
    continue
  }
  set x0 [expr {(($left_x1 + $right_x0 - $width) / 2) / 32 * 32}]
  set x1 [expr {$x0 + $width}]
  set y0 [expr {max($left_y0, $right_y0)}]
  set y1 $ground_row_y
  odb::dbSBox_create $south_wire [[ord::get_db_tech] findLayer M7] $x0 $y0 $x1 $y1 STRIPE
  incr south_straps
  foreach {crossing pair} [list $ground_m6 M6_M7 $ground_m8 M7_M8] {
    foreach strap $crossing {
      lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
      if {$strap_x0 <= $x0 && $strap_x1 >= $x1 && $strap_y0 >= $y0 && $strap_y1 <= $y1} {
        odb::dbSBox_create $south_wire $ground_vias($pair) [expr {($x0 + $x1) / 2}] [expr {($strap_y0 + $strap_y1) / 2}] STRIPE
        incr south_vias
      }
    }
  }
}
if {$south_straps == 0} {
  error "no gap between the M7 pairs for a ground strap"
}
puts "pdn: $south_straps more ground straps on M7 south of the first ground row with $south_vias vias"

# pdngen keeps the grids of the two domains apart, so the ground straps that line up are bridged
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
