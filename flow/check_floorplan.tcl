# Floorplan check
source flow/settings.tcl
source flow/pads.tcl
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $results/place/$design.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check: reading $database"

proc fail {text} {
  global failures
  puts "check: FAIL $text"
  incr failures
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# find the keep-out in the core's south-east corner
set core [$block getCoreArea]
set keepout_x0 [expr {[$core xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [$core yMin]
set keepout_x1 [$core xMax]
set keepout_y1 [expr {[$core yMin] + round($keepout_size * $dbu)}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# measure utilization
# Spare cells count as standard cells, and are also reported on their own line.
set cell_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller] && ![regexp {^sg13g2_(decap|fill)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|[./])spare_[^./]*$} [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $keepout_size * $keepout_size}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check: cells %.0f um2, macros %.0f um2, core %.0f um2, core less keep-out %.0f um2" \
  $cell_area $macro_area $core_area $free_area]
if {$spare_count > 0} {
  puts [format "check: %d spare cells of %.0f um2 are counted as cells" $spare_count $spare_area]
}
puts [format "check: utilization %.2f%% of the core less keep-out, %.2f%% of the whole core (sign-off's figure)" \
  $utilization $core_utilization]

# hold the utilization to 52% within one point
set utilization_low 51.0
set utilization_high 53.0
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization %.2f%% lies outside %.1f to %.1f%%" $utilization $utilization_low $utilization_high]
}

# keep the keep-out empty of cells and rows
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  if {[overlaps [$inst getBBox] {*}$keepout] && [[$inst getMaster] getType] ne "PAD_SPACER"} {
    fail "instance [$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    fail "row [$row getName] reaches into the keep-out"
  }
}

# find a placement blockage and a signal blockage on every routing layer
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 &&
      [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set covered 1
  }
}
if {!$covered} {
  fail "no placement blockage covers the keep-out"
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
foreach layer $routing_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$obstruction isExceptPGNetsObstruction] &&
        [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 &&
        [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no signal blockage covers the keep-out on $layer"
  }
}

# allow only top-metal straps and TopVia2 of the grid in the keep-out
set allowed {TopMetal1 TopMetal2 TopVia2}
set contents {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![overlaps $wire {*}$keepout]} {
        continue
      }
      if {[$wire isVia]} {
        if {[$wire getTechVia] ne "NULL"} {
          set via [$wire getTechVia]
        } else {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set layer [expr {$layers eq {TopMetal1 TopMetal2} ? "TopVia2" : "via [join $layers -]"}]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      dict incr contents $layer
      if {$layer ni $allowed} {
        fail "[$net getName] has a $layer shape in the keep-out"
      }
    }
  }
}
puts "check: supply shapes in the keep-out by layer: [expr {[dict size $contents] ? $contents : {none}}]"

# keep signal wires and global routes out of the keep-out
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[overlaps [$guide getBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
      fail "signal [$net getName] has a global route through the keep-out"
      break
    }
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[overlaps $shape $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
      fail "signal [$net getName] is routed through the keep-out"
      break
    }
  }
}

# check the pads' sides and bond order
set die [$block getDieArea]
set pad_count 0
foreach {side pads} $pad_sides {
  set previous -1
  foreach pad $pads {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
      fail "no pad $pad"
      continue
    }
    set box [$inst getBBox]
    switch $side {
      west {set edge [expr {[$box xMin] - [$die xMin]}]; set along [$box yMin]}
      east {set edge [expr {[$die xMax] - [$box xMax]}]; set along [$box yMin]}
      south {set edge [expr {[$box yMin] - [$die yMin]}]; set along [$box xMin]}
      north {set edge [expr {[$die yMax] - [$box yMax]}]; set along [$box xMin]}
    }
    if {$edge > round(($pad_ring_offset + 1.0) * $dbu)} {
      fail "pad $pad is not on the $side side"
    }
    if {$along <= $previous} {
      fail "pad $pad is out of bond order on the $side side"
    }
    set previous $along
    incr pad_count
  }
}
puts "check: $pad_count pads checked for side and bond order"

# check that each port sits on its pad
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set found 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [overlaps [[$iterm getInst] getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set found 1
    }
  }
  if {!$found} {
    fail "port [$bterm getName] is not placed on its pad"
  }
}

# check macro orientations and pin edges
# Every SRAM has its pins on the bottom edge of its own outline.
set spine_y0 ""
set spine_y1 ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {(u_[a-z_]+[0-9])\.u_macro$} [$inst getName] -> bank
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  set bank_box($bank) $box
  switch -glob $bank {
    u_dint_bank[012] {set wanted R0}
    u_dint_bank[34] {set wanted MX}
    u_symbol_buf* {set wanted R0}
    u_pilot_hist* {set wanted MX}
  }
  if {$orientation ne $wanted} {
    fail "$bank is $orientation, not $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$bank is not fixed"
  }
  if {[overlaps $box {*}$keepout]} {
    fail "$bank lies in the keep-out"
  }
}
set spine_y0 [tcl::mathfunc::max {*}[lmap bank {u_dint_bank3 u_dint_bank4} {expr {[$bank_box($bank) yMax]}}]]
set spine_y1 [tcl::mathfunc::min {*}[lmap bank {u_dint_bank0 u_dint_bank1 u_dint_bank2} {expr {[$bank_box($bank) yMin]}}]]
puts [format "check: spine %.1f um high" [microns [expr {$spine_y1 - $spine_y0}]]]
if {$spine_y1 - $spine_y0 < 200 * $dbu} {
  fail "the spine is under 200 um high"
}
set banks [array names bank_box]
foreach first $banks {
  foreach second $banks {
    if {$first >= $second} {
      continue
    }
    set a $bank_box($first)
    set b $bank_box($second)
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < round($macro_spacing * $dbu)} {
      fail "$first and $second are under $macro_spacing um apart"
    }
  }
}

# check the scan chains
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "A1" && [string match *u_scan_mux* [$inst getName]])} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  }
}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_link_data_$chain] findITerm p2c] getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain has [llength $loads] scan loads after $length flops"
      break
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A1"} {
      if {![string match *u_scan_mux${chain}* [$inst getName]]} {
        fail "chain $chain ends at [$inst getName], not scan multiplexer $chain"
      }
      break
    }
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length

  # a chain's last flop must not be a synchronizer's first stage
  if {$last ne ""} {
    set readers {}
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A1" &&
          ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        lappend readers [[$iterm getMTerm] getName]
      }
    }
    if {[string match *.meta* [$last getName]] || $readers eq "D"} {
      fail "chain $chain ends on [$last getName], which feeds one flop alone"
    }
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "check: chains of $lengths flops, $flops scan flops in the design"
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  fail "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
}
if {$longest > 1.02 * $shortest} {
  fail "the chains differ by more than 2%"
}

# check the signal layers of the flow
if {$signal_layers ne "Metal1-TopMetal2"} {
  fail "signals route on $signal_layers, not Metal1 to TopMetal2"
}
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "check: the database routes on $lowest to $highest"
if {$lowest ne "Metal1" || $highest ne "TopMetal2"} {
  fail "the database routes on $lowest to $highest, not Metal1 to TopMetal2"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan holds"
