# Demodulator routing
source flow/settings.tcl

# read the clock tree
read_db $results/cts/$design.odb
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/route

# slack at both corners
proc report_slack {stage} {
  foreach corner [list $::slow_corner $::fast_corner] {
    puts [format "route: %s at %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# route globally
# Without -allow_congestion the router stops where demand exceeds the tracks that exist. Edges
# that exceed only the adjusted capacity are listed in the congestion report.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# take back series buffers that leave gated branches late on the routes
# The clock stage trims early gated branches with sg13g2_buf_2 buffers, which cost about 0.14 ns
# on the global routes against about 0.09 ns at placement, so the trimmed branches of c2 ended
# 0.08 to 0.13 ns after the core registers. A buffer comes out where the branch would then land
# nearer the core registers.
source flow/clock_taps.tcl
set core [core_register_arrival]
set removed {}
foreach {gate sinks} [gated_branches] {
  set clock [$gate findITerm CLK]
  set offset [expr {[mean_arrival $sinks] - $core}]
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_trim* [[$driver getInst] getName]]} {
    continue
  }
  set trim [$driver getInst]
  set delay [expr {[pin_arrival $clock] - [pin_arrival [$trim findITerm A]]}]
  if {$offset - $delay / 2.0 > 0} {
    lappend removed $gate $trim $offset $delay
  }
}
if {[llength $removed]} {
  global_route -start_incremental
  foreach {gate trim offset delay} $removed {
    set input [[$trim findITerm A] getNet]
    set output [[$trim findITerm X] getNet]
    [$gate findITerm CLK] disconnect
    [$trim findITerm A] disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
    [$gate findITerm CLK] connect $input
  }
  global_route -end_incremental -congestion_report_file $results/route/congestion.rpt
  estimate_parasitics -global_routing
  set core [core_register_arrival]
  foreach {gate sinks} [gated_branches] {
    set branch_offset([$gate getName]) [expr {[mean_arrival $sinks] - $core}]
  }
  foreach {gate trim offset delay} $removed {
    puts [format "route: %s without its series buffer (%.3f ns), from %+.3f to %+.3f ns against the core registers" \
      [$gate getName] $delay $offset $branch_offset([$gate getName])]
  }
  report_slack "global route without the late series buffers"
}
puts "route: [expr {[llength $removed] / 4}] series buffers taken back from gated branches"

# repair what the routes cost
# Setup reads worse on global routes than it will once extracted, so only its misses are
# repaired. Hold that slipped under its margin is repaired again.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/route/congestion.rpt
  estimate_parasitics -global_routing
  report_slack "repaired global route"
}

# repair capacitance on the global routes
# Sign-off's extraction read up to 13% more load than the global routes on two SRAM outputs, so
# slew and capacitance are repaired here with a margin.
global_route -start_incremental
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/route/congestion.rpt
estimate_parasitics -global_routing
report_slack "global route after capacitance repair"

# judge the global route
# Detailed routing starts only where timing is within 1% of the period.
set setup_limit [expr {-0.01 * [get_property [get_clocks core_clk] period]}]
if {[sta::worst_slack -max] < $setup_limit || [sta::worst_slack -min] < 0} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/route/global_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/route/global_hold.txt
  error "route: timing at global route is not met, see $results/route/global_setup.txt"
}

# repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# gather the taken stretches of each row under the keep-out's windows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $decap_region {expr {round($value * $dbu)}}] region_x0 region_y0 region_x1 region_y1
set region_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $region_y0 && [$box yMax] <= $region_y1 && [$box xMax] > $region_x0 && [$box xMin] < $region_x1} {
    dict lappend region_rows [$box yMin] $row
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $region_x0 || [$box xMin] >= $region_x1 || [$box yMin] >= $region_y1} {
    continue
  }
  dict for {y rows} $region_rows {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# put decaps into the free sites, widest first
# The stretches left over, narrower than the smallest decap, go to the fill cells below.
set decap_masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set decap_count [dict create]
set decap_area 0.0
set serial 0
dict for {y rows} $region_rows {
  foreach row $rows {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_x0 [$box xMin]
    set low [expr {max($row_x0, $region_x0)}]
    set low [expr {$row_x0 + ($low - $row_x0 + $site_width - 1) / $site_width * $site_width}]
    set high [expr {min([$box xMax], $region_x1)}]
    set stretches [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    lappend stretches [list $high $high]
    foreach stretch $stretches {
      lassign $stretch taken_x0 taken_x1
      set gap_end [expr {min($taken_x0, $high)}]
      foreach master $decap_masters {
        set width [$master getWidth]
        while {$low + $width <= $gap_end} {
          set inst [odb::dbInst_create $block $master decap_[incr serial]]
          $inst setOrient [$row getOrient]
          $inst setLocation $low $y
          $inst setPlacementStatus PLACED
          dict incr decap_count [$master getName]
          set decap_area [expr {$decap_area + double($width) * [$master getHeight] / $dbu / $dbu}]
          set low [expr {$low + $width}]
        }
      }
      if {$taken_x1 > $low} {
        set low [expr {$row_x0 + ($taken_x1 - $row_x0 + $site_width - 1) / $site_width * $site_width}]
      }
    }
  }
}
puts [format "route: %d decap cells (%s), %.0f um2, in %d rows under the keep-out's windows" $serial \
  [join [lmap {name count} $decap_count {string cat "$count $name"}] ", "] $decap_area [dict size $region_rows]]

# fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# save the global route
write_db $results/route/global.odb
puts "route: wrote $results/route/global.odb"

# route in detail
set_thread_count $route_threads
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
  -output_drc $results/route/drc.rpt -verbose 1

# save the routes
write_db $results/route/$design.odb
write_def $results/route/$design.def
puts "route: wrote $results/route/$design.odb"

# report antennas and the router's markers
check_antennas -report_file $results/route/antenna.txt
set markers 0
if {[file exists $results/route/drc.rpt]} {
  set channel [open $results/route/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $markers router markers left"
estimate_parasitics -global_routing
report_slack "detailed route, estimated"

# measure the clock branches on the routes
check_clock_taps route $clock_tap_limit

# report the gated branches on the routes
# Sign-off's clocks check bounds the skew that their drift leaves, so the routes are reported and
# not stopped on.
check_gated_branches route
