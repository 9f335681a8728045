# REVISION straps

set revision_prefix u_core.u_reg_file.u_revision
set revision_bits 8

# gather the cells of each bit
set revision_width 0
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set cells {}
  foreach name [list u_tie_high_$bit u_bit_$bit u_tie_low_$bit] {
    set inst [$block findInst $revision_prefix.$name]
    if {$inst eq "NULL"} {
      error "place: no REVISION cell $revision_prefix.$name"
    }
    lappend cells $inst
  }
  set revision_cells($bit) $cells
  set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set revision_width [expr {max($revision_width, $width)}]
}

# centre of the register file
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_reg_file.* [$inst getName]] && ![string match $revision_prefix.* [$inst getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr count
  }
}
if {!$count} {
  error "place: no placed cells of u_core.u_reg_file"
}
set centre_x [expr {round($sum_x / $count)}]
set centre_y [expr {round($sum_y / $count)}]

# boxes of the spare cells, which the cluster must not cover
set reach [expr {100 * $dbu}]
set spare_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match spare_* [$inst getName]] &&
      abs([$box xCenter] - $centre_x) < 2 * $reach && abs([$box yCenter] - $centre_y) < 2 * $reach} {
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# rows by height, each with its segments
set revision_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend revision_rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# row segment that holds the span from x at height y
proc revision_segment {y x width} {
  global revision_rows
  if {![dict exists $revision_rows $y]} {
    return ""
  }
  foreach segment [dict get $revision_rows $y] {
    lassign $segment low high row
    if {$low <= $x && $x + $width <= $high} {
      return $row
    }
  }
  return ""
}

# find the nearest free spot
# Candidates step a site at a time along each row within 100 um of the centre.
set best ""
dict for {bottom segments} $revision_rows {
  if {abs($bottom - $centre_y) > $reach} {
    continue
  }
  foreach segment $segments {
    lassign $segment low high
    set first [expr {max($low, $centre_x - $reach)}]
    set first [expr {$low + ($first - $low + $site_width - 1) / $site_width * $site_width}]
    set last [expr {min($high - $revision_width, $centre_x + $reach)}]
    for {set x $first} {$x <= $last} {incr x $site_width} {
      set top [expr {$bottom + $revision_bits * $row_height}]
      set distance [expr {abs($x + $revision_width / 2 - $centre_x) + abs(($bottom + $top) / 2 - $centre_y)}]
      if {$best ne "" && $distance >= [lindex $best 2]} {
        continue
      }
      set fits 1
      for {set bit 1} {$bit < $revision_bits} {incr bit} {
        if {[revision_segment [expr {$bottom + $bit * $row_height}] $x $revision_width] eq ""} {
          set fits 0
          break
        }
      }
      foreach box $spare_boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $x + $revision_width && $x < $x1 && $y0 < $top && $bottom < $y1} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set best [list $x $bottom $distance]
      }
    }
  }
}
if {$best eq ""} {
  error "place: no free spot for the REVISION straps within 100 um of the register file"
}
lassign $best left bottom distance

# lay out the bits and fix them
# The buffer's input is at its left edge. A bit strapped to its tie-low is mirrored, so that the
# input faces the tie cell that drives it and the strap stays off Metal3.
set mirrored {R0 MY MX R180}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set y [expr {$bottom + $bit * $row_height}]
  set orient [[revision_segment $y $left $revision_width] getOrient]
  lassign $revision_cells($bit) tie_high buffer tie_low
  set strap [[$buffer findITerm A] getNet]
  if {$strap ne "NULL" && [[$tie_low findITerm L_LO] getNet] eq $strap} {
    set orient [dict get $mirrored $orient]
  }
  set x $left
  foreach inst $revision_cells($bit) {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "X"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr x [[$inst getMaster] getWidth]
  }
}
puts [format "place: REVISION straps fixed at %.2f %.2f um, %.0f um from the register file's centre" \
  [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$distance / double($dbu)}]]
