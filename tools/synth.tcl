# Demodulator synthesis
lassign $argv top file_list sdc_file views out_dir
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir
set_thread_count 4

# read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach words {512 1024 2048} {
  read_liberty $views/RM_IHPSG13_1P_${words}x64_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# keep pads, the plain clock gate and barred cells out of mapping
# Input pads would otherwise serve as buffers. The plain clock gate has no test enable, so an
# inferred gate must be the scan one, whose test pin the scan step joins to scan_en.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# read the RTL
set channel [open $file_list]
set sources [split [string trim [read $channel]]]
close $channel
puts "synth: reading [llength $sources] source files"
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$sources
link_design

# keep instantiated clock gates, clock muxes and scan muxes
set kept [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_1 || ref_name =~ sg13g2_mux2_1" *.u_cell]
puts "synth: keeping [llength $kept] instantiated cells"
if {[llength $kept]} {
  set_dont_touch $kept
}

# keep the REVISION straps, the unused tie cell of each bit included
set straps [get_cells -hierarchical -quiet *.u_revision]
puts "synth: keeping [llength $straps] REVISION strap blocks"
if {[llength $straps] != 1} {
  error "synth: expected one REVISION strap block"
}
set_dont_touch $straps

# infer more clock gates
set_clock_gating -cells sg13g2_slgcp_1

# constrain and build
read_sdc $sdc_file
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# write the netlist and its reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/timing.txt

# count cells with and without buffers and ties
set channel [open $out_dir/cells.txt]
set total 0
set plain 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell]} {
    incr total $count
    if {![regexp {^sg13g2_(buf|tie)} $cell]} {
      incr plain $count
    }
  }
}
close $channel
set channel [open $out_dir/cell_count.txt w]
puts $channel "cells $total"
puts $channel "cells_without_buffers_and_ties $plain"
close $channel
puts "synth: $total cells, $plain without buffers and ties"
puts "synth: wrote $out_dir/$top.v"
