# Demodulator clock trees
source flow/settings.tcl

# read the placement
read_db $results/place/$design.odb
read_sdc constraints/demod_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_taps.tcl

# take the early sinks off the core clock
# The SRAM clock pins and the forwarded clock's pad are hung on earlier taps of the finished tree.
# Each SRAM's A_BIST_CLK follows its A_CLK onto the same tap, because A_DOUT is timed from A_CLK
# alone and the BIST inputs are checked against A_BIST_CLK.
set early_sinks {}
set bist_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend early_sinks [$inst findITerm A_CLK]
    lappend bist_clock_pins [$inst findITerm A_BIST_CLK]
  }
}
set forwarded_clock [pad_pin llr_clk c2p]
lappend early_sinks $forwarded_clock
foreach sink [concat $early_sinks $bist_clock_pins] {
  $sink disconnect
}
puts "cts: [llength $early_sinks] early sinks and [llength $bist_clock_pins] BIST clock pins held back"

# open the test inputs of the clock multiplexers
# The tree builder does not follow the case analysis on test_mode. With core_clk on these inputs it
# built the link and SPI trees as branches of core_clk, padded to its latency, 18 levels deep.
set test_inputs {}
foreach mux [get_cells -filter "ref_name =~ sg13g2_mux2*" *clock_mux*] {
  set iterm [[$block findInst [get_full_name $mux]] findITerm A1]
  lappend test_inputs $iterm [$iterm getNet]
  $iterm disconnect
}

# build the trees
# No buffer distance is given: a forced one made the core tree 27 levels deep.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size

# time with the built tree
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# buffer outputs of a tree, from the pad that feeds it
# The pad itself is no tap: its weak output already drives a long wire to the root buffer.
proc tree_taps {source} {
  set found {}
  set nets [list [$source getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        lappend found $output
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# hang sinks on the tap that lands them nearest a latency without overshooting
# The tree builder balanced each tap's branch without the new load, so a tap that the new buffer
# slows against the root by more than the slowdown limit is refused, and only the strong buffers
# serve as taps. In route-7-p3 an SRAM hung on a buf_2 made the demapper's gated branch 0.3 ns
# late, and in route-7-c1 the extracted delay of two buf_2 taps left symbol_buf1's clock 0.08 ns
# after its BIST registers. Each tap nearest by estimate (0.1 ns for
# the buffer, 40 ps for each 100 um) is tried with the buffer beside it and halfway to the sink,
# and the latest measured landing within the tolerance wins. A landing script, where given,
# measures the registers behind the sinks, which follow them by the given delay.
proc hang_on_tap {sinks target taps {landing_script ""} {behind 0.0}} {
  global clock_tap_buffer clock_cluster_size dbu clock_tap_tolerance clock_tap_slowdown clock_tap_tries
  global clock_tap_reach
  set sink [lindex $sinks 0]
  set sink_x [[$sink getBBox] xCenter]
  set sink_y [[$sink getBBox] yCenter]
  set root [lindex $taps 0]
  set ranked {}
  foreach tap $taps {
    if {[[[$tap getInst] getMaster] getName] ni $::clock_tap_masters} {
      continue
    }
    set loads 0
    foreach iterm [[$tap getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $clock_cluster_size} {
      continue
    }
    set x [[$tap getBBox] xCenter]
    set y [[$tap getBBox] yCenter]
    set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
    set estimate [expr {[pin_arrival $tap] + 0.1 + $distance * 0.0004}]
    foreach step [list [expr {min(20.0, $distance / 2.0) / max($distance, 1.0)}] 0.5] {
      if {$distance * max($step, 1.0 - $step) > $clock_tap_reach} {
        continue
      }
      set location [list [expr {($x + ($sink_x - $x) * $step) / $dbu}] [expr {($y + ($sink_y - $y) * $step) / $dbu}]]
      lappend ranked [list [expr {abs($estimate + $behind - $target)}] $tap $location]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 $clock_tap_tries-1] {
    lassign $candidate error tap location
    set tap_before [pin_arrival $tap]
    set root_before [pin_arrival $root]
    set landing [try_tap $sinks $tap $location]
    if {$landing_script ne ""} {
      set landing [uplevel #0 $landing_script]
    }
    set slowdown [expr {[pin_arrival $tap] - $tap_before - ([pin_arrival $root] - $root_before)}]
    puts [format "tap: %s on %s lands at %.3f ns against %.3f ns, the tap %.3f ns slower" \
      [pin_name $sink] [pin_name $tap] $landing $target $slowdown]
    unhang $sinks [$tap getNet]
    if {$landing <= $target + $clock_tap_tolerance && $slowdown <= $clock_tap_slowdown
        && ($best eq "" || $landing > $best_landing)} {
      set best $candidate
      set best_landing $landing
      if {$target - $landing <= $clock_tap_tolerance} {
        break
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  if {$best eq ""} {
    error [format "cts: no tap reaches %s by %.3f ns" [pin_name $sink] $target]
  }
  lassign $best error tap location
  try_tap $sinks $tap $location
  return [pin_name $tap]
}

# hang sinks on a tap through a new buffer and measure the first one's landing
proc try_tap {sinks tap location} {
  foreach iterm $sinks {
    $iterm connect [$tap getNet]
  }
  insert_buffer -buffer_cell $::clock_tap_buffer -load_pins [get_pins [lmap iterm $sinks {pin_name $iterm}]] \
    -location $location -buffer_name early_clock -net_name early_clock
  estimate_parasitics -placement
  pin_arrival [lindex $sinks 0]
}

# take sinks off their tap buffer, remove the buffer and put them back on the tap's net
proc unhang {sinks tap_net} {
  set net [[lindex $sinks 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  foreach iterm $sinks {
    $iterm connect $tap_net
  }
  estimate_parasitics -placement
}

# add series clock buffers ahead of pins until the registers behind them land within the tolerance
# A buffer that would overshoot by more than the branch was early is taken back, since a late
# branch cannot be mended by delay.
proc trim_branch {pins landing_script target} {
  global clock_trim_buffer clock_tap_tolerance dbu
  set added 0
  set landing [uplevel #0 $landing_script]
  while {$target - $landing > $clock_tap_tolerance && $added < 8} {
    set box [[lindex $pins 0] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + 4.0}]]
    set early $landing
    set input [[lindex $pins 0] getNet]
    insert_buffer -buffer_cell $clock_trim_buffer -load_pins [get_pins [lmap pin $pins {pin_name $pin}]] \
      -location $location -buffer_name clock_trim -net_name clock_trim
    estimate_parasitics -placement
    set landing [uplevel #0 $landing_script]

    # take back a buffer that leaves the branch later than it was early
    if {$landing - $target > $target - $early} {
      unhang $pins $input
      set landing $early
      break
    }
    incr added
  }
  list $added $landing
}

# clock each SRAM early against its pin-edge register rows
# The BIST registers stay out of the mean: they are few, and the rows of the functional pins
# set the hold margin that the early clock must give.
set core_tree [tree_taps [pad_pin core_clk p2c]]
set core_row_arrivals {}
foreach sink [lrange $early_sinks 0 end-1] bist_clock $bist_clock_pins {
  set name [[$sink getInst] getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set functional_inputs {}
  foreach pin $inputs {
    if {![string match A_BIST_* [get_property $pin lib_pin_name]]} {
      lappend functional_inputs $pin
    }
  }
  set launch {}
  foreach start [get_fanin -to $functional_inputs -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {![string match $name/* $start_name] && ![string match *bist_* $start_name]} {
      lappend launch $start
    }
  }
  set capture {}
  foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    if {![string match *bist_* [get_full_name $end]]} {
      lappend capture {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
    }
  }
  set rows [mean_arrival [concat $launch $capture]]
  lappend core_row_arrivals $rows
  set tap [hang_on_tap [list $sink $bist_clock] [expr {$rows - $sram_clock_advance}] $core_tree]
  set landing_script [list get_property [get_pins $name/A_CLK] arrival_max_rise]
  lassign [trim_branch [list $sink $bist_clock] $landing_script [expr {$rows - $sram_clock_advance}]] added
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set bist_arrival [get_property [get_pins $name/A_BIST_CLK] arrival_max_rise]
  puts [format "cts: %s clocked %.2f ns before its rows (%.2f against %.2f ns, A_BIST_CLK %.2f ns) from %s and %d series buffers" \
    $name [expr {$rows - $arrival}] $arrival $rows $bist_arrival $tap $added]
}
set core_rows [expr {[tcl::mathop::+ {*}$core_row_arrivals] / [llength $core_row_arrivals]}]

# balance the test inputs of the clock multiplexers
# In the test modes core_clk reaches the link and SPI registers through these inputs. Each is hung
# on a tap early enough together with the copies that the tree builder made of its multiplexer, and
# series buffers make up the rest, so that its registers land level with the core registers.
set core_arrival [core_register_arrival]
set branches {}
foreach {iterm net} $test_inputs {
  set mux [[$iterm getInst] getName]
  set copies [list [$iterm getInst]]
  set pattern "clone_*_[string map {. _ / _} $mux]"
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend copies $inst
    }
  }
  set sinks [mux_sinks $copies]
  set inputs [list $iterm]
  foreach inst [lrange $copies 1 end] {
    lappend inputs [$inst findITerm A1]
  }
  set behind [expr {[mean_arrival $sinks] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  set landing_script [list test_mode_arrival $sinks]
  set tap [hang_on_tap $inputs $core_arrival $core_tree $landing_script $behind]
  foreach input [lrange $inputs 1 end] {
    puts "cts: [[$input getInst] getName]/A1 joined to [[$iterm getNet] getName]"
  }
  lassign [trim_branch $inputs $landing_script $core_arrival] added landing
  lappend branches $inputs $landing_script core_register_arrival
  if {[string match *link_clock_mux* $mux]} {
    set link_sinks $sinks
  }
  puts [format "cts: %s/A1 from %s and %d series buffers reaches its registers at %.3f ns, the core registers at %.3f ns" \
    $mux $tap $added $landing $core_arrival]
}

# level the lone link register
# The tree builder hangs word_valid alone at the end of a chain of single-load buffers, early
# against the other link registers in func mode, so its branch is trimmed like the test inputs.
set lone_pin [[$block findInst $lone_link_register] findITerm CLK]
set landing_script [list get_property [get_pins $lone_link_register/CLK] arrival_max_rise]
set link_arrival [mean_arrival $link_sinks]
lassign [trim_branch [list $lone_pin] $landing_script $link_arrival] added landing
lappend branches [list $lone_pin] $landing_script [list mean_arrival $link_sinks]
puts [format "cts: %s with %d series buffers at %.3f ns, the link registers at %.3f ns" \
  $lone_link_register $added $landing $link_arrival]

# send the forwarded clock out early against the LLR data registers
set llr_data [get_fanin -to [get_ports {llr_data[*] llr_valid llr_block_start}] -startpoints_only -flat]
set rows [mean_arrival $llr_data]
set tap [hang_on_tap [list $forwarded_clock] [expr {$rows - $forwarded_clock_advance}] $core_tree]
estimate_parasitics -placement
set arrival [get_property [get_pins [[$forwarded_clock getInst] getName]/c2p] arrival_max_rise]
puts [format "cts: llr_clk reaches its pad %.2f ns before the LLR data registers (%.2f against %.2f ns) from %s" \
  [expr {$rows - $arrival}] $arrival $rows $tap]

# drive every LLR pad from a buffer beside it
# The pads stand up to about 1.2 mm further from the port's registers than on route-6. Each pad,
# the forwarded clock's among them, gets the same last stage at the core's edge, so that all see
# the same slew and the clock and data wires differ in length alone. The buffers are dont_touch,
# because hold repair shrank a data pad's buffer to sg13g2_buf_1 and slowed its pad by 0.55 ns.
set core_box [$block getCoreArea]
foreach port {llr_clk llr_valid llr_block_start llr_data[0] llr_data[1] llr_data[2] llr_data[3]
              llr_data[4] llr_data[5] llr_data[6] llr_data[7]} {
  set pad [pad_pin $port c2p]
  set location [list [expr {[$core_box xMax] / double($dbu) - 10.0}] \
                     [expr {[[[$pad getInst] getBBox] yCenter] / double($dbu)}]]
  insert_buffer -buffer_cell $clock_tap_buffer -load_pins [get_pins [pin_name $pad]] -location $location \
    -buffer_name llr_pad -net_name llr_pad
  foreach iterm [[$pad getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement
set arrival [get_property [get_pins [[$forwarded_clock getInst] getName]/c2p] arrival_max_rise]
puts [format "cts: llr_clk reaches its pad %.2f ns before the LLR data registers with the pad buffers" \
  [expr {$rows - $arrival}]]

# level the gated branches
# The taps above load the tree after the tree builder balanced it, and a clock gate's branch is
# deeper than its neighbours, so each gate is measured by the mean of its registers. A late gate
# is hung on an earlier tap where one lands it within the tolerance, and an early one gets series
# buffers ahead of its clock pin.
proc level_gated_branches {taps} {
  global clock_tap_tolerance
  set core [core_register_arrival]
  set moved 0
  set trimmed 0
  foreach {gate sinks} [gated_branches] {
    set clock [$gate findITerm CLK]
    set landing [mean_arrival $sinks]
    if {$landing - $core > $clock_tap_tolerance} {
      set net [$clock getNet]
      set behind [expr {$landing - [pin_arrival $clock]}]
      $clock disconnect
      if {[catch {hang_on_tap [list $clock] $core $taps [list mean_arrival $sinks] $behind} tap]} {
        $clock connect $net
        puts [format "cts: %s late by %.3f ns, %s" [$gate getName] [expr {$landing - $core}] $tap]
        continue
      }
      set late $landing
      set landing [mean_arrival $sinks]
      if {$core - $landing > $clock_tap_tolerance} {
        unhang [list $clock] $net
        puts [format "cts: %s stays %.3f ns late, because its best earlier tap %s would land it %.3f ns early" \
          [$gate getName] [expr {$late - $core}] $tap [expr {$core - $landing}]]
        continue
      }
      incr moved
      puts [format "cts: %s moved to %s, its registers from %.3f to %.3f ns, the core registers at %.3f ns" \
        [$gate getName] $tap $late $landing $core]
    }
    if {$core - $landing > $clock_tap_tolerance} {
      lassign [trim_branch [list $clock] [list mean_arrival $sinks] $core] added landing
      incr trimmed $added
      puts [format "cts: %s with %d series buffers at %.3f ns, the core registers at %.3f ns" \
        [$gate getName] $added $landing $core]
    }
  }
  list $moved $trimmed
}
lassign [level_gated_branches $core_tree] moved trimmed
puts "cts: $moved gated branches moved to earlier taps and $trimmed series buffers added"
check_gated_branches cts $clock_tap_limit

# report the trees before repair
file mkdir $results/cts
report_clock_latency > $results/cts/latency.txt
report_clock_skew > $results/cts/skew.txt
foreach corner [list $slow_corner $fast_corner] {
  puts [format "cts: before repair at %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# repair setup and hold together at both corners
# The LLR outputs need delay for the receiver's hold at the fast corner and have little setup to
# spare at the slow one, so both repairs must see them at once. The place-and-route tool keeps the
# forwarded clock's latency apart by corner, so the LLR slack printed below equals that of a
# session with one corner, which OpenROAD itself does not give.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
set llr_ports [get_ports {llr_data[*] llr_valid llr_block_start}]
foreach corner [list $slow_corner $fast_corner] {
  puts [format "cts: LLR port at %s, setup %.3f ns, hold %.3f ns" $corner \
    [get_property [lindex [find_timing_paths -path_delay max -to $llr_ports -corner $corner] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -to $llr_ports -corner $corner] 0] slack]]
}

# legalize
detailed_placement
check_placement -verbose

# trim the branches again after repair and legalization
# Most of route-6's drift came after the taps were chosen, so the branches are measured again,
# trimmed where they fell early, and legalized once more before the check.
set added 0
foreach {pins landing_script target_script} $branches {
  incr added [lindex [trim_branch $pins $landing_script [uplevel #0 $target_script]] 0]
}
lassign [level_gated_branches $core_tree] moved trimmed
incr added [expr {$moved + $trimmed}]
if {$added} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
puts "cts: $added series buffers and taps added after repair"
check_clock_taps cts $clock_tap_limit
check_gated_branches cts $clock_tap_limit

# save the tree
write_db $results/cts/$design.odb
write_def $results/cts/$design.def
puts "cts: wrote $results/cts/$design.odb"

# report timing after repair
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/cts/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/cts/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts/electrical.txt
report_design_area
foreach corner [list $slow_corner $fast_corner] {
  puts [format "cts: at %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts "cts: worst setup endpoint of each path group"
report_checks -path_delay max -group_path_count 1 -format end
puts "cts: worst hold endpoint of each path group"
report_checks -path_delay min -group_path_count 1 -format end
