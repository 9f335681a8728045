# Timing ECO on the routed layout
set step $::env(ECO_STEP)
if {$step ne "extract"} {
  set timing_corner $::env(TIMING_CORNER)
}
source flow/settings.tcl
set label $::env(ECO_LABEL)
set folder $results/eco/$label
file mkdir $folder

# hold targets by mode
# The specification asks for +0.05 ns of hold in the shift and capture modes at every corner, so
# an endpoint under it there is repaired like a miss. The functional mode is held to zero.
set hold_targets {func 0.0 shift 0.05 capture 0.05}

# pins that sign-off holds to their tables
# The pads' outside pins face the board's 10 pF and 5 pF, and the SRAM outputs carry the kit's
# unusable capacitance limit, so their limits are never counted here and their nets never repaired.
set listed_pins $::env(ECO_LISTED_PINS)
if {[llength $listed_pins] == 0} {
  error "eco: sign-off's configuration lists no macro pins"
}

# wire capacitance by corner
# Sign-off times the slow corner with 12% more wire capacitance than extracted and the fast
# corner with 12% less (the unit line of its SPEF files in run full5), so each corner gets a copy
# of the SPEF with that unit.
set capacitance_unit [dict create $slow_corner 1.12 $fast_corner 0.88]

# extraction, in OpenROAD like sign-off
if {$step eq "extract"} {
  # read the layout
  # Extraction drops the router's patches from the database, so the database is written first.
  set layout $::env(ECO_LAYOUT)
  read_def $layout
  write_db $folder/extracted.odb

  # extract the routed wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $folder/$design.spef

  # write a SPEF for each corner
  set channel [open $folder/$design.spef]
  set text [read $channel]
  close $channel
  dict for {corner unit} $capacitance_unit {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled] != 1} {
      error "eco: no capacitance unit of 1 PF in $folder/$design.spef"
    }
    set channel [open $folder/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
  puts "eco: $label, extracted $layout, [llength [[ord::get_db_block] getInsts]] instances"

# judgement of one corner and mode, in OpenROAD like sign-off
} elseif {$step eq "judge"} {
  # read one corner and mode
  # Judge sessions run side by side, one thread each.
  set_thread_count 1
  set mode $::env(ECO_MODE)
  read_db $folder/extracted.odb
  set ::clock_tree_built 1
  read_sdc constraints/demod_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $folder/$timing_corner.spef
  foreach pattern $listed_pins {
    if {[llength [get_pins -quiet $pattern]] == 0} {
      error "eco: listed pin $pattern names nothing"
    }
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]

  # report paths and limits
  set prefix $folder/${mode}_$timing_corner
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $prefix.setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $prefix.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

  # count limit violations beside the listed pins
  # Every violation row of the report must parse, or the count would pass a miss.
  set kinds {"max slew" slew "max capacitance" capacitance "max fanout" fanout}
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set listed 0
  set rows 0
  set kind ""
  set channel [open $prefix.electrical.txt]
  foreach line [split [read $channel] \n] {
    if {[dict exists $kinds [string trim $line]]} {
      set kind [dict get $kinds [string trim $line]]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      # A fanout row has no slack column.
      if {![regexp {^(\S+)\s+\S+\s+\S+(\s+\S+)?\s+\(VIOLATED\)$} $line -> pin] || $kind eq ""} {
        error "eco: unread row in $prefix.electrical.txt: $line"
      }
      incr rows
      set known 0
      foreach pattern $listed_pins {
        if {[string match $pattern $pin]} {
          set known 1
        }
      }
      if {$known} {
        incr listed
      } else {
        dict incr counts $kind
      }
    }
  }
  close $channel
  set reported [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {$rows != $reported} {
    error "eco: $rows violation rows in $prefix.electrical.txt, but the timer counts $reported"
  }

  # write the verdict
  set hold_target [dict get $hold_targets $mode]
  set missed [expr {$setup < 0 || $hold < $hold_target || [dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout] > 0}]
  set verdict [expr {$missed ? "violated" : "met"}]
  set channel [open $prefix.verdict w]
  puts $channel [list $verdict setup $setup hold $hold {*}$counts listed $listed]
  close $channel
  puts [format "eco: %s, %s at %s, setup WNS %.3f ns, hold WNS %.3f ns (target %+.3f ns), %d slew, %d capacitance, %d fanout violations (%d on listed pins), %s" \
    $label $mode $timing_corner $setup $hold $hold_target [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] $listed $verdict]

# repair round in the router
} elseif {$step eq "repair"} {
  # read the layout, one corner and mode
  # Each round loads a single corner, because with both OpenROAD mixes them in the forwarded
  # clock's latency and would repair the LLR port's false misses.
  set mode $::env(ECO_MODE)
  set channel [open $::env(ECO_VERDICT)]
  set figures [lrange [gets $channel] 1 end]
  close $channel
  read_db $::env(ECO_INPUT)
  set ::clock_tree_built 1
  read_sdc constraints/demod_$mode.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_spef $::env(ECO_SPEF)
  set block [ord::get_db_block]

  # keep the listed pins' nets
  set kept 0
  foreach pattern $listed_pins {
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $pattern]] {
      set_dont_touch $net
      incr kept
    }
  }
  puts "eco: $label, $mode at $timing_corner, $kept nets of listed pins kept"

  # note the cells before repair
  # Only the plain fill cells come out. The decaps stay where the routing stage put them, because
  # decaps placed after detailed routing broke the kit's rule M1.b.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # repair
  # Repair aims 0.03 ns past zero, or past the mode's hold target, to leave room for the routes of
  # the new cells.
  set eco_margin 0.03
  set hold_target [dict get $hold_targets $mode]
  global_route -start_incremental
  if {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0} {
    repair_design
  }
  if {[dict get $figures setup] < 0} {
    repair_timing -setup -setup_margin $eco_margin
  }
  if {[dict get $figures hold] < $hold_target} {
    repair_timing -hold -hold_margin [expr {$hold_target + $eco_margin}]
  }

  # place new and resized cells around the locked rest
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  puts "eco: $label, $mode at $timing_corner, [llength $changed] cells new or resized, $added cells added"

  # reroute the nets of changed cells
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $folder/congestion.rpt
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
    -output_drc $folder/drc.rpt -verbose 1
  set markers 0
  if {[file exists $folder/drc.rpt]} {
    set channel [open $folder/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "eco: $label, [dict size $nets] nets routed again, $markers router markers left"
  if {$markers > 0} {
    error "eco: the router left $markers markers, see $folder/drc.rpt"
  }

  # fill the rows and save
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $folder/$design.odb
  write_def $folder/$design.def
  check_antennas -report_file $folder/antenna.txt
  puts "eco: wrote $folder/$design.odb and .def"
}
