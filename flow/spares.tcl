# Spare cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# find the core clock and the core reset
# The reset leaves the synchronizer through its test bypass, the one cell in it without a clock.
set spare_clock [pad_net u_pad_core_clk p2c]
set spare_resets {}
foreach inst [$block getInsts] {
  if {![string match u_core.u_ctrl.u_core_reset.* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend spare_resets [$iterm getNet]
    }
  }
}
if {[llength $spare_resets] != 1} {
  error "place: the core reset synchronizer u_core.u_ctrl.u_core_reset drives [llength $spare_resets] nets from cells without a clock, expected 1"
}
set spare_reset [lindex $spare_resets 0]

# size a group
set spare_width 0
foreach {kind master count} $spare_cells {
  set spare_master($kind) [$db findMaster $master]
  if {$spare_master($kind) eq "NULL"} {
    error "place: no spare cell $master"
  }
  set spare_width [expr {$spare_width + $count * [$spare_master($kind) getWidth]}]
}
set spare_tie_master [$db findMaster $spare_tie]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_span [expr {int(ceil($spare_width / double($spare_tiers) / $site_width) + 8) * $site_width}]

# gather the row segments by height
# Rows were cut beside the macros and in the keep-out, so a spot on the rows is clear of both.
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
}

# tell whether a row holds the span from x
proc row_holds {y x} {
  global row_segments spare_span
  if {![dict exists $row_segments $y]} {
    return 0
  }
  foreach segment [dict get $row_segments $y] {
    if {[lindex $segment 0] <= $x && $x + $spare_span <= [lindex $segment 1]} {
      return 1
    }
  }
  return 0
}

# find the nearest spot whose rows hold a whole group, and its distance from the target centre
proc spare_spot {x y} {
  global row_segments spare_span spare_tiers row_height site_width dbu
  set best ""
  dict for {row_y segments} $row_segments {
    foreach segment $segments {
      lassign $segment low high
      set high [expr {$high - $spare_span}]
      if {$high < $low} {
        continue
      }
      set left [expr {min(max($x - $spare_span / 2, $low), $high)}]
      set left [expr {$low + ($left - $low) / $site_width * $site_width}]
      set fits 1
      for {set tier 1} {$tier < $spare_tiers} {incr tier} {
        if {![row_holds [expr {$row_y + $tier * $row_height}] $left]} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        continue
      }
      set distance [expr {abs($left + $spare_span / 2 - $x) + abs($row_y + $spare_tiers * $row_height / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $left $row_y $distance]
      }
    }
  }
  if {$best eq ""} {
    error [format "place: no rows hold a spare group near %.0f %.0f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $best
}

# add a group, its tie cells and their nets
# Spare cells and tie nets are marked dont_touch, because repair would otherwise remove gates
# whose outputs are open.
proc add_spare_group {group left bottom} {
  global block spare_cells spare_master spare_tie_master spare_tie_fanout spare_span spare_clock spare_reset
  global row_height
  set x $left
  set y $bottom
  set inputs {}
  set added {}
  foreach {kind master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $spare_master($kind) spare_${group}_$kind$index]
      lappend added $inst
      foreach mterm [$spare_master($kind) getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK {[$inst findITerm CLK] connect $spare_clock}
          RESET_B {[$inst findITerm RESET_B] connect $spare_reset}
          default {lappend inputs [$inst findITerm [$mterm getName]]}
        }
      }
    }
  }
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $spare_tie_master spare_${group}_tie$index]
    lappend added $tie
    set net [odb::dbNet_create $block spare_${group}_low$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }

  # lay the cells out in tiers from the lower left
  foreach inst $added {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $spare_span} {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr x $width
  }
  return $added
}

# place a group at each unit's centroid
set spare_groups {}
foreach {group prefix} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr count
    }
  }
  if {!$count} {
    error "place: no placed instances of $prefix"
  }
  lassign [spare_spot [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] left bottom distance
  lappend spare_groups [list $group $left $bottom]
  puts [format "spares: group %s near %s (%d cells), %.0f um from their centroid" \
    $group $prefix $count [expr {$distance / double($dbu)}]]
}

# spread the other groups on a square grid
# A grid point off the rows takes the nearest spot within a quarter pitch, or none. A point that
# falls within half a pitch of a group already placed is dropped.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {[$core dx] / $pitch}]
set lines [expr {[$core dy] / $pitch}]
set number 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2 + $column * $pitch}]
    set y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2 + $line * $pitch}]
    lassign [spare_spot $x $y] left bottom distance
    if {$distance > $pitch / 4} {
      continue
    }
    set crowded 0
    foreach placed $spare_groups {
      if {abs([lindex $placed 1] - $left) + abs([lindex $placed 2] - $bottom) < $pitch / 2} {
        set crowded 1
      }
    }
    if {!$crowded} {
      incr number
      lappend spare_groups [list [format g%02d $number] $left $bottom]
    }
  }
}

# add the groups
set spare_count 0
set spare_area 0.0
foreach placed $spare_groups {
  lassign $placed group left bottom
  foreach inst [add_spare_group $group $left $bottom] {
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts [format "spares: group %s at %.2f %.2f um" $group [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
}
global_connect
puts [format "place: %d spare groups, %d cells, %s um2" [llength $spare_groups] $spare_count \
  [regsub -all {\d(?=(\d{3})+$)} [format %.0f $spare_area] {&,}]]
