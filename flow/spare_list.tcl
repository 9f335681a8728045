# Spare-cell list
source flow/settings.tcl
set database $results/finish/$design.odb
if {![file exists $database]} {
  error "spares-list: no finished database $database"
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# count the expected cells of a group
# The tie count follows the inputs that the placement ties, at most the fanout limit on each.
set expected [dict create]
set tied 0
foreach {kind master count} $spare_cells {
  dict set expected $kind [list $master $count]
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getName] ni {CLK RESET_B}} {
      incr tied $count
    }
  }
}
dict set expected tie [list $spare_tie [expr {($tied + $spare_tie_fanout - 1) / $spare_tie_fanout}]]

# gather the spare cells by group
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+)_([a-z]+)([0-9]+)$} $name -> group kind index]} {
    error "spares-list: $name does not read as spare_<group>_<kind><index>"
  }
  dict lappend groups $group $inst
}
if {![dict size $groups]} {
  error "spares-list: no spare cells in $database"
}

# check a group's cells and wiring
# Every tied input must still hang on a tie net, every output must be open, and the flop must sit
# on a clock tree net and the core reset.
proc check_group {group insts} {
  global expected
  set found [dict create]
  foreach inst $insts {
    regexp {^spare_.+_([a-z]+)[0-9]+$} [$inst getName] -> kind
    set master [[$inst getMaster] getName]
    if {![dict exists $expected $kind] || [lindex [dict get $expected $kind] 0] ne $master} {
      error "spares-list: [$inst getName] is a $master"
    }
    if {![$inst isPlaced]} {
      error "spares-list: [$inst getName] is not placed"
    }
    dict incr found $kind
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [$iterm getMTerm]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$kind ne "tie" && $net ne "NULL"} {
          error "spares-list: [$inst getName]/[$pin getName] drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        error "spares-list: [$inst getName]/[$pin getName] is open"
      }
      set driver [$net getFirstOutput]
      set source [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      switch [$pin getName] {
        CLK {set wanted {sg13g2_buf_*}}
        RESET_B {set wanted {sg13g2_buf_* sg13g2_mux2_*}}
        default {set wanted [list [lindex [dict get $expected tie] 0]]}
      }
      set matched 0
      foreach pattern $wanted {
        if {[string match $pattern $source]} {
          set matched 1
        }
      }
      if {!$matched} {
        error "spares-list: [$inst getName]/[$pin getName] is driven by ${source}, not by [join $wanted { or }]"
      }
    }
  }
  dict for {kind entry} $expected {
    set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$count != [lindex $entry 1]} {
      error "spares-list: group $group has $count [lindex $entry 0], expected [lindex $entry 1]"
    }
  }
}

# measure each group
set rows {}
set total_cells 0
set total_area 0.0
set ordered {}
foreach {group prefix} $spare_units {
  if {[dict exists $groups $group]} {
    lappend ordered $group
  }
}
foreach group [lsort [dict keys $groups]] {
  if {$group ni $ordered} {
    lappend ordered $group
  }
}
foreach group $ordered {
  set insts [dict get $groups $group]
  check_group $group $insts
  set x0 {}
  set area 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set area [expr {$area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu) / $dbu}]
  }
  incr total_cells [llength $insts]
  set total_area [expr {$total_area + $area}]
  lappend rows [list $group [format %.1f [expr {($x0 + $x1) / 2.0 / $dbu}]] [format %.1f [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    [format "%.1f x %.1f" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]] \
    [llength $insts] [format %.1f $area]]
}

# write a table as reStructuredText
proc table {channel header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row [concat [list $header] $rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  puts $channel $rule
  puts $channel [string trimright [format $format {*}$header]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [format $format {*}$row]]
  }
  puts $channel $rule
}

# write the document
# SPARE_LIST_OUTPUT names another file for a trial beside the document, and SPARE_LIST_RUN names
# the run that the database comes from.
set output doc/spare_cells.rst
if {[info exists ::env(SPARE_LIST_OUTPUT)]} {
  set output $::env(SPARE_LIST_OUTPUT)
}
set run [expr {[info exists ::env(SPARE_LIST_RUN)] ? $::env(SPARE_LIST_RUN) : $results}]
set contents {}
dict for {kind entry} $expected {
  lassign $entry master count
  lappend contents "$count $master"
}
set area_text [regsub -all {\d(?=(\d{3})+$)} [format %.0f $total_area] {&,}]
set units {}
foreach {group prefix} $spare_units {
  lappend units "$group (``$prefix``)"
}
set channel [open $output w]

# write a paragraph wrapped at 100 columns
proc paragraph {channel text} {
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      puts $channel $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  puts $channel $line
  puts $channel ""
}

puts $channel ".. Generated by flow/spare_list.tcl (make spares-list) from $database of run $run. Do not edit."
puts $channel ""
puts $channel "Spare cells"
puts $channel "==========="
puts $channel ""
paragraph $channel "The layout carries [dict size $groups] groups of spare cells, $total_cells cells and $area_text um2 in\
  all, for fixes that change metal alone. Each group contains [join [lrange $contents 0 end-1] {, }] and\
  [lindex $contents end] cells. Every gate input and the flop's D input are tied low, and no tie cell drives\
  more than $spare_tie_fanout inputs. Every output is left open."
paragraph $channel "The flop is a leaf of the core_clk tree and is reset by the core reset, so it holds 0. It has no\
  scan input and is on no scan chain. Repair and the timing ECO leave every spare cell as placed, because\
  each is marked dont_touch."
paragraph $channel "Each instance is named ``spare_<group>_<kind><index>``, where the kind is one of\
  [join [lrange [lmap {kind entry} $expected {string cat ``$kind``}] 0 end-1] {, }] or ``tie``. For example, ``spare_g07_nand2`` is the\
  third NAND gate of group g07. To use a gate, you take its inputs off the tie net and wire its inputs and\
  output to the nets of the fix. To use the flop, you take only D off the tie, because its clock and reset\
  are already wired."
paragraph $channel "Four groups stand at the centroids of these units: [join $units {, }]. The others are spread\
  on a [format %.0f $spare_pitch] um grid over the standard-cell rows, outside the keep-out and the macro\
  halos. The location is the centre of the group's cells in um from the lower left corner of the die, and\
  the extent is the width and height that they cover after legal placement."
table $channel {Group "x (um)" "y (um)" "Extent (um)" Cells "Area (um2)"} $rows
close $channel
puts "spares-list: wrote $output with [dict size $groups] groups, $total_cells cells, $area_text um2, from $database"
