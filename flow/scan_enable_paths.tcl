# Scan enable paths

# read the routed layout at one corner in capture mode
# TIMING_CORNER names the corner. The capture mode is the one that times scan_en, because the func
# and shift modes hold it at its level. SCAN_ENABLE_SDC may name another copy of the capture
# constraints, to see the check fail.
set timing_corner $::env(TIMING_CORNER)
source flow/settings.tcl
read_db $results/finish/$design.odb
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC) : "constraints/demod_capture.sdc"}]
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $results/finish/$design.spef
set reports $results/finish/$timing_corner
file mkdir $reports
set report $reports/scan_enable_paths.txt
puts "scan_enable_paths: at $timing_corner with $constraints, paths in $report"

# The test modes' hold target, as in the timing ECO stage.
set hold_target 0.05
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "scan_enable_paths: FAIL $message"
}

# count the endpoints by kind
# Every scan flop, clock gate and scan output multiplexer takes scan_en, so each kind must have
# timed endpoints.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
set expected_flops [llength $scan_flops]
set channel [open $report w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -from [get_ports scan_en] -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "$check: no timed path from scan_en"
    continue
  }
  set kinds [dict create flop 0 gate 0 output 0 macro 0 other 0]
  set worst [lindex $ends 0]
  foreach path_end $ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
    set pin [$path_end pin]
    if {[get_property $pin direction] eq "output"} {
      dict incr kinds output
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob $cell {
      sg13g2_sdf* {dict incr kinds flop}
      sg13g2_slgcp* {dict incr kinds gate}
      RM_IHPSG13* {dict incr kinds macro}
      default {dict incr kinds other}
    }
  }
  if {[dict get $kinds flop] < $expected_flops} {
    fail "$check: [dict get $kinds flop] scan flop endpoints, $expected_flops scan flops in the layout"
  }
  foreach kind {gate output} {
    if {[dict get $kinds $kind] == 0} {
      fail "$check: no $kind endpoint"
    }
  }
  set slack [sta::format_time [$worst slack] 3]
  set endpoint [get_full_name [$worst pin]]
  set target [expr {$check eq "hold" ? $hold_target : 0.0}]
  if {$slack < $target} {
    fail [format "%s slack %.3f ns at %s, target %+.3f ns" $check $slack $endpoint $target]
  }
  puts [format "scan_enable_paths: %s capture %s, worst %s ns at %s, %d endpoints (%d scan flops, %d clock gates, %d outputs, %d SRAM pins, %d other)" \
    $timing_corner $check $slack $endpoint [llength $ends] {*}[dict values $kinds]]

  # keep the worst path
  sta::redirect_string_begin
  report_checks -path_delay $delay -from [get_ports scan_en] -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
  puts $channel "worst $check path of [llength $ends] endpoints"
  puts $channel [sta::redirect_string_end]
}
close $channel

# report the outcome
if {$failures > 0} {
  puts "scan_enable_paths: FAIL at $timing_corner, $failures failures"
  exit 1
}
puts "scan_enable_paths: PASS at $timing_corner"
