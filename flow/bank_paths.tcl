# Deinterleaver bank paths

# read the routed layout at one corner
# TIMING_CORNER names the corner. One corner a session keeps the forwarded clock's latency to
# that corner. BANK_PATHS_SDC may name another copy of the constraints, to see the check fail.
set timing_corner $::env(TIMING_CORNER)
source flow/settings.tcl
read_db $results/finish/$design.odb
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(BANK_PATHS_SDC)] ? $::env(BANK_PATHS_SDC) : "constraints/demod_func.sdc"}]
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $results/finish/$design.spef
set reports $results/finish/$timing_corner
file mkdir $reports
set report $reports/bank_paths.txt
set channel [open $report w]
puts "bank_paths: at $timing_corner with $constraints, paths in $report"

set crossbar u_core.u_deinterleaver.u_bank_crossbar
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "bank_paths: FAIL $message"
}

proc data_pins {pattern} {
  return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name == D"]
}

# Judge one group of paths at both checks. Every endpoint must have a timed path, so that a
# renamed or unclocked pin shows up as a failure and not as a smaller group.
proc judge {bank group paths expected} {
  global channel timing_corner
  foreach {option objects} $paths {
    if {[llength $objects] == 0} {
      fail "$bank $group: nothing to take as $option"
      return
    }
  }
  set row {}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay {*}$paths -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] != $expected} {
      fail "$bank $group $check: [llength $ends] timed endpoints, $expected expected"
    }
    if {[llength $ends] == 0} {
      lappend row - -
      continue
    }
    set worst [lindex $ends 0]
    foreach path_end $ends {
      if {[$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    set slack [sta::format_time [$worst slack] 3]
    set endpoint [get_full_name [$worst pin]]
    if {$slack < 0} {
      fail "$bank $group $check slack $slack ns at $endpoint"
    }
    lappend row $slack $endpoint

    # keep the worst path
    sta::redirect_string_begin
    report_checks -path_delay $delay {*}$paths -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
    puts $channel "$bank $group, worst $check path of [llength $ends] endpoints"
    puts $channel [sta::redirect_string_end]
  }
  puts [format "bank_paths: %s %s %s, setup %s ns at %s, hold %s ns at %s" $timing_corner $bank $group {*}$row]
}

# compare the two clock pins of every SRAM
# A_DOUT is timed from A_CLK alone, so a BIST read is timed right only while A_BIST_CLK arrives
# with A_CLK. Both hang on one net, which leaves a few picoseconds of wire between them.
set clock_pin_tolerance 0.010
set macro_count 0
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set macro [$instance getName]
  set row {}
  foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
    set functional [get_property [get_pins $macro/A_CLK] $property]
    set bist [get_property [get_pins $macro/A_BIST_CLK] $property]
    if {$functional eq "" || $bist eq ""} {
      fail "$macro: no $edge arrival at A_CLK or A_BIST_CLK"
      continue
    }
    if {abs($functional - $bist) > $clock_pin_tolerance} {
      fail [format "%s: A_BIST_CLK arrives %.3f ns %s, A_CLK %.3f ns" $macro $bist $edge $functional]
    }
    lappend row [format "%.3f/%.3f" $functional $bist]
  }
  puts "bank_paths: $timing_corner $macro clock pins A_CLK/A_BIST_CLK late [lindex $row 0] ns, early [lindex $row 1] ns"
}
if {$macro_count != 10} {
  fail "$macro_count SRAM macros in the database, 10 expected"
}

foreach bank {0 1 2 3 4} {
  set name dint_bank$bank
  set macro $crossbar.u_dint_bank$bank.u_macro

  # find the macro and its place
  set instance [$block findInst $macro]
  if {$instance eq "NULL"} {
    fail "$name: no instance $macro in the database"
    continue
  }
  lassign [$instance getLocation] x y
  puts [format "bank_paths: %s %s at %.2f %.2f um, %s, %s, %s" $name $macro \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}] [$instance getOrient] \
    [$instance getPlacementStatus] [[$instance getMaster] getName]]

  # judge the macro's inputs
  set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $macro/ $pin}]]
  judge $name sram_inputs [list -to $inputs] 142

  # judge the BIST inputs from the wrapper's row
  set bist_inputs [get_pins -quiet [lmap pin {A_BIST_ADDR* A_BIST_DIN* A_BIST_BM* A_BIST_MEN A_BIST_WEN A_BIST_REN} {string cat $macro/ $pin}]]
  judge $name bist_inputs [list -to $bist_inputs] 142

  # judge the read data into the capture row
  set capture [data_pins "$crossbar.bank_dout_q\[$bank\]*"]
  judge $name read_data [list -from [get_pins -quiet $macro/A_CLK] -through [get_pins -quiet $macro/A_DOUT*] -to $capture] 64

  # judge the bank buses from the spine
  set rows {}
  foreach register {men wen ren addr data mask} {
    lappend rows {*}[data_pins "$crossbar.bank_$register\[$bank\]*"]
  }
  judge $name bank_bus [list -from [get_cells -quiet $crossbar.spine_*] -to $rows] 34
}
close $channel

# report the outcome
if {$failures > 0} {
  puts "bank_paths: FAIL at $timing_corner, $failures failures"
  exit 1
}
puts "bank_paths: PASS at $timing_corner"
