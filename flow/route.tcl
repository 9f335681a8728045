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
