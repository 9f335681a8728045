# Demodulator placement
source flow/settings.tcl
source flow/scan.tcl

# read the floorplan
read_db $results/floorplan/$design.odb
read_sdc constraints/demod_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# place for wire length
global_placement -density $place_density

# stitch the chains by location
stitch_scan_chains

# place again for timing
global_placement -timing_driven -density $place_density -skip_initial_place

# add the spare cells
# They come after the stitching, so that no spare flop joins a chain, and before repair, which
# buffers the core reset net that their flops add to.
source flow/spares.tcl

# fix the REVISION straps beside the register file
# Repair and the router must leave them, so that a metal change can move one bit's strap to its
# other tie cell.
source flow/revision.tcl

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# stop on gaps in the constraints
# rst_n is bounded by set_max_delay alone, and llr_clk carries the forwarded clock, so neither counts.
file mkdir $results/place
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $results/place/constraints.txt
set channel [open $results/place/constraints.txt]
set gaps {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ne "llr_clk"} {
    lappend gaps $name
  }
}
close $channel
if {[llength $gaps]} {
  error "place: [llength $gaps] unconstrained or unclocked objects, such as [lrange $gaps 0 4]"
}

# stop on a broken supply net
check_power_grid -net VDD
check_power_grid -net VSS

# save the placement
write_db $results/place/$design.odb
write_def $results/place/$design.def
puts "place: wrote $results/place/$design.odb"

# report placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/place/setup.txt
report_checks -path_delay max -group_path_count 1 -format end > $results/place/groups.txt
report_checks -path_delay min -group_path_count 5 > $results/place/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place/electrical.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "place: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $setup_wns $setup_tns $hold_wns]
puts "place: worst setup endpoint of each path group"
report_checks -path_delay max -group_path_count 1 -format end

# measure global-route overflow
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $results/place/congestion.rpt
