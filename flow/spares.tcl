set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [lindex [[$block findRegion $AO_REGION] getBoundaries] 0]
set ao_group [$block findGroup $AO_REGION]
set domain_name(AO) $AO_REGION
set domain_name(SW) PD_SW
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc subtract {intervals x0 x1} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $interval
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

proc intersect {first second} {
  set result {}
  foreach one $first {
    foreach other $second {
      set a [expr {max([lindex $one 0], [lindex $other 0])}]
      set b [expr {min([lindex $one 1], [lindex $other 1])}]
      if {$b > $a} {
        lappend result [list $a $b]
      }
    }
  }
  return $result
}

# rows by level, each in PD_AO when it ends inside the strip
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend segments($y) [list [$box xMin] [$box xMax]]
  set orient($y) [$row getOrient]
}
set levels(AO) {}
set levels(SW) {}
foreach y [lsort -integer [array names segments]] {
  set segments($y) [lsort -integer -index 0 $segments($y)]
  set free($y) $segments($y)
  lappend levels([expr {$y + $row_height <= [$strip yMax] ? "AO" : "SW"}]) $y
}

# taken by query: memories with their halo, fixed cells, the keep-out, and the boxes of the
# other regions, whose cells belong to their own groups
set halo [expr {round($MACRO_ROWS_HALO * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {[$region getName] eq $AO_REGION} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set all_levels [lsort -integer [array names segments]]
foreach box $taken {
  lassign $box x0 y0 x1 y1
  foreach y $all_levels {
    if {$y >= $y1} {
      break
    }
    if {$y + $row_height > $y0} {
      set free($y) [subtract $free($y) $x0 $x1]
    }
  }
}

# cells of a group, widest first, each into the shortest of its rows
foreach {kind master count} $SPARE_MIX {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${kind}_$index [$db findMaster $master]]
  }
}
lappend cells [list tiehi [$db findMaster $SPARE_TIE_HIGH]] [list tielo [$db findMaster $SPARE_TIE_LOW]]
foreach cell $cells {
  if {[lindex $cell 1] eq "NULL"} {
    error "spares: no master for [lindex $cell 0]"
  }
}
set cells [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells]
for {set line 0} {$line < $SPARE_ROWS} {incr line} {
  set line_width($line) 0
  set line_cells($line) {}
}
foreach cell $cells {
  set shortest 0
  for {set line 1} {$line < $SPARE_ROWS} {incr line} {
    if {$line_width($line) < $line_width($shortest)} {
      set shortest $line
    }
  }
  lappend line_cells($shortest) $cell
  incr line_width($shortest) [[lindex $cell 1] getWidth]
}
set group_width 0
for {set line 0} {$line < $SPARE_ROWS} {incr line} {
  set group_width [expr {max($group_width, $line_width($line))}]
}
set group_height [expr {$SPARE_ROWS * $row_height}]

# free sites for a whole group, nearest first to a target point
proc nearest_site {domain target_x target_y} {
  global levels free row_height group_width group_height site_width SPARE_ROWS core
  set best {}
  set list $levels($domain)
  set last [expr {[llength $list] - $SPARE_ROWS}]
  for {set index 0} {$index <= $last} {incr index} {
    set y [lindex $list $index]
    if {[lindex $list [expr {$index + $SPARE_ROWS - 1}]] != $y + ($SPARE_ROWS - 1) * $row_height} {
      continue
    }
    set centre_y [expr {$y + $group_height / 2.0}]
    if {$best ne "" && abs($centre_y - $target_y) >= [lindex $best 0]} {
      continue
    }
    set room $free($y)
    for {set line 1} {$line < $SPARE_ROWS} {incr line} {
      set room [intersect $room $free([expr {$y + $line * $row_height}])]
    }
    foreach interval $room {
      lassign $interval a b
      # memory edges lie off the site grid, so the bounds are taken onto it
      set origin [$core xMin]
      set lowest [expr {$origin + int(ceil(double($a - $origin) / $site_width)) * $site_width}]
      set highest [expr {$origin + int(floor(double($b - $group_width - $origin) / $site_width)) * $site_width}]
      if {$highest < $lowest} {
        continue
      }
      set x [expr {$origin + round(($target_x - $group_width / 2.0 - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($x, $lowest), $highest)}]
      set distance [expr {hypot($x + $group_width / 2.0 - $target_x, $centre_y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  return $best
}

proc take_site {domain x y} {
  global free row_height group_width SPARE_ROWS groups
  for {set line 0} {$line < $SPARE_ROWS} {incr line} {
    set level [expr {$y + $line * $row_height}]
    set free($level) [subtract $free($level) $x [expr {$x + $group_width}]]
  }
  lappend groups($domain) [list $x $y]
}

# level pieces that no group of the domain reaches within a radius, measured from a cell's
# centre line to the nearest point of a group's outline
proc out_of_reach {domain radius} {
  global levels segments groups row_height group_width group_height
  set pieces {}
  foreach y $levels($domain) {
    set centre_y [expr {$y + $row_height / 2.0}]
    set reached {}
    foreach group $groups($domain) {
      lassign $group x0 y0
      set dy [expr {max($y0 - $centre_y, 0, $centre_y - $y0 - $group_height)}]
      if {$dy > $radius} {
        continue
      }
      set dx [expr {sqrt($radius * $radius - $dy * $dy)}]
      lappend reached [list [expr {$x0 - $dx}] [expr {$x0 + $group_width + $dx}]]
    }
    set left $segments($y)
    foreach interval $reached {
      set left [subtract $left {*}$interval]
    }
    foreach piece $left {
      if {[lindex $piece 1] - [lindex $piece 0] > 1} {
        lappend pieces [list $y {*}$piece]
      }
    }
  }
  return $pieces
}

# lattice over each domain's rows, one line along the strip
set reach [expr {$SPARE_REACH * $dbu}]
set pitch [expr {$SPARE_PITCH * $dbu}]
set span_x [expr {[$core xMax] - [$core xMin]}]
set columns [expr {int(ceil($span_x / $pitch))}]
set pitch_x [expr {double($span_x) / $columns}]
foreach domain {AO SW} {
  set groups($domain) {}
  set y0 [lindex $levels($domain) 0]
  set span_y [expr {[lindex $levels($domain) end] + $row_height - $y0}]
  set lines [expr {$domain eq "AO" ? 1 : int(ceil($span_y / $pitch))}]
  set pitch_y($domain) [expr {double($span_y) / $lines}]
  set dropped($domain) 0
  set added($domain) 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
      set target_y [expr {$y0 + ($line + 0.5) * $pitch_y($domain)}]
      # a point deep inside a memory, or beside a group already placed, is dropped
      set site [nearest_site $domain $target_x $target_y]
      if {$site eq "" || [lindex $site 0] > $pitch / 2} {
        incr dropped($domain)
        continue
      }
      lassign $site distance x y
      set centre_x [expr {$x + $group_width / 2.0}]
      set centre_y [expr {$y + $group_height / 2.0}]
      set near 0
      foreach group $groups($domain) {
        if {hypot([lindex $group 0] + $group_width / 2.0 - $centre_x, [lindex $group 1] + $group_height / 2.0 - $centre_y) < $pitch / 2} {
          set near 1
        }
      }
      if {$near} {
        incr dropped($domain)
        continue
      }
      take_site $domain $x $y
    }
  }

  # a group at the middle of the longest piece still out of reach, until none is left
  while {[llength [set pieces [out_of_reach $domain $reach]]] > 0} {
    set longest [lindex $pieces 0]
    foreach piece $pieces {
      if {[lindex $piece 2] - [lindex $piece 1] > [lindex $longest 2] - [lindex $longest 1]} {
        set longest $piece
      }
    }
    lassign $longest y a b
    set site [nearest_site $domain [expr {($a + $b) / 2.0}] [expr {$y + $row_height / 2.0}]]
    if {$site eq "" || [lindex $site 0] > $reach} {
      error [format "spares: no free sites for a group within reach of %.2f %.2f in %s" \
        [expr {($a + $b) / 2.0 / $dbu}] [expr {double($y) / $dbu}] $domain_name($domain)]
    }
    take_site $domain [lindex $site 1] [lindex $site 2]
    incr added($domain)
  }

  # the worst reach, to a hundredth of a micron
  set low 0.0
  set high $reach
  while {$high - $low > 10} {
    set middle [expr {($low + $high) / 2.0}]
    if {[llength [out_of_reach $domain $middle]] > 0} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set worst($domain) [expr {$high / $dbu}]
}

# cells of each group, named by domain, group and kind, numbered from south to north
set report [open $REPORTS_DIR/spares.rpt w]
set spare_count 0
set spare_area 0.0
foreach domain {AO SW} {
  set prefix $SPARE_PREFIX[string tolower $domain]
  set ordered [lsort -integer -index 0 $groups($domain)]
  set ordered [lsort -integer -index 1 $ordered]
  set number 0
  foreach group $ordered {
    lassign $group group_x group_y
    set name [format "%s_%02d" $prefix $number]
    incr number
    set high [odb::dbNet_create $block ${name}_tie_high]
    set low [odb::dbNet_create $block ${name}_tie_low]
    for {set line 0} {$line < $SPARE_ROWS} {incr line} {
      set y [expr {$group_y + $line * $row_height}]
      set x $group_x
      foreach cell $line_cells($line) {
        lassign $cell kind master
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        if {$domain eq "AO"} {
          $ao_group addInst $inst
        }
        $inst setOrient $orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        incr spare_count
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set tied($kind) $inst
      }
    }
    [lindex [lmap iterm [$tied(tiehi) getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $high
    [lindex [lmap iterm [$tied(tielo) getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $low
    foreach kind [array names tied] {
      if {$kind in {tiehi tielo}} {
        continue
      }
      set inst $tied($kind)
      regsub {_[0-9]+$} $kind "" base
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [expr {$base in $SPARE_TIED_HIGH ? $high : $low}]
        }
      }
    }

    # Repair and the tree builder must leave the spares alone. A spare flop stays free of
    # dont_touch, because the tree builder stops on one (ODB-0370), and is held by its fixed
    # placement alone.
    foreach kind [array names tied] {
      if {![regexp {^(SDF|DFF)} [[$tied($kind) getMaster] getName]]} {
        $tied($kind) setDoNotTouch 1
      }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    array unset tied
    puts $report [format "%s %s %.3f %.3f %.3f %.3f" $name $domain_name($domain) [expr {double($group_x) / $dbu}] \
      [expr {double($group_y) / $dbu}] [expr {double($group_x + $group_width) / $dbu}] \
      [expr {double($group_y + $group_height) / $dbu}]]
  }
}
close $report

foreach domain {AO SW} {
  puts [format "spares: %s %d groups, lattice pitch %.2f x %.2f um, %d points dropped, %d groups added, worst reach %.2f um of %.1f" \
    $domain_name($domain) [llength $groups($domain)] [expr {$pitch_x / $dbu}] [expr {$pitch_y($domain) / $dbu}] $dropped($domain) \
    $added($domain) $worst($domain) $SPARE_REACH]
}
puts [format "spares: %d cells, %.1f um2, groups of %.3f x %.3f um" $spare_count $spare_area \
  [expr {double($group_width) / $dbu}] [expr {double($group_height) / $dbu}]]
