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

# pad pin behind a port
proc pad_pin {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "cts: no pad on port $port"
}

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

# full name of a pin
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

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

# register clock pins behind a net, through buffers and clock gates
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|slgcp)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [get_pins [pin_name $iterm]]
      }
    }
  }
  return $found
}

# hang a sink on the tap that reaches it nearest to a latency
# A tap is a driver in the tree that is early enough for a new buffer and its wire to follow,
# and that drives fewer loads than Liberty's fanout limit; among those, each 100 um of distance
# counts as 40 ps of lateness. The new buffer stands halfway.
proc hang_on_tap {sink target taps} {
  global clock_tap_buffer clock_cluster_size dbu
  set allowance 0.25
  set sink_x [[$sink getBBox] xCenter]
  set sink_y [[$sink getBBox] yCenter]
  set best ""
  foreach tap $taps {
    set loads 0
    foreach iterm [[$tap getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $clock_cluster_size} {
      continue
    }
    set spare [expr {$target - $allowance - [get_property [get_pins [pin_name $tap]] arrival_max_rise]}]
    if {$spare < 0} {
      continue
    }
    set x [[$tap getBBox] xCenter]
    set y [[$tap getBBox] yCenter]
    set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
    set cost [expr {$spare + $distance * 0.0004}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq ""} {
    error "cts: no tap early enough for [pin_name $sink]"
  }
  $sink connect [$best getNet]
  set location [list [expr {($best_x + $sink_x) / 2.0 / $dbu}] [expr {($best_y + $sink_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $clock_tap_buffer -load_pins [get_pins [pin_name $sink]] -location $location \
    -buffer_name early_clock -net_name early_clock
  return [pin_name $best]
}

# mean late latency of register clock pins
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no register clock pins among [llength $pins] pins"
  }
  expr {$sum / $count}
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
  set tap [hang_on_tap $sink [expr {$rows - $sram_clock_advance}] $core_tree]
  $bist_clock connect [$sink getNet]
  estimate_parasitics -placement
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set bist_arrival [get_property [get_pins $name/A_BIST_CLK] arrival_max_rise]
  puts [format "cts: %s clocked %.2f ns before its rows (%.2f against %.2f ns, A_BIST_CLK %.2f ns) from %s" \
    $name [expr {$rows - $arrival}] $arrival $rows $bist_arrival $tap]
}
set core_rows [expr {[tcl::mathop::+ {*}$core_row_arrivals] / [llength $core_row_arrivals]}]

# balance the test inputs of the clock multiplexers
# In the test modes core_clk reaches the link and SPI registers through these inputs, so each is
# hung where the registers behind it come out level with the core registers around the SRAMs.
foreach {iterm net} $test_inputs {
  set mux [[$iterm getInst] getName]
  set behind [expr {[mean_arrival [clock_sinks [[[$iterm getInst] findITerm X] getNet]]] - \
                    [get_property [get_pins $mux/A0] arrival_max_rise]}]
  set tap [hang_on_tap $iterm [expr {$core_rows - $behind}] $core_tree]
  estimate_parasitics -placement
  puts [format "cts: %s/A1 from %s reaches its registers at %.2f ns, the SRAM rows at %.2f ns" \
    $mux $tap [expr {[get_property [get_pins $mux/A1] arrival_max_rise] + $behind}] $core_rows]
}

# join the test inputs of the multiplexers that the tree builder cloned
# The clones were made while the test inputs were open, so each takes its original's tap.
foreach {iterm net} $test_inputs {
  set mux [[$iterm getInst] getName]
  set pattern "clone_*_[string map {. _ / _} $mux]"
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      [$inst findITerm A1] connect [$iterm getNet]
      puts "cts: [$inst getName]/A1 joined to [[$iterm getNet] getName]"
    }
  }
}
estimate_parasitics -placement

# send the forwarded clock out early against the LLR data registers
set llr_data [get_fanin -to [get_ports {llr_data[*] llr_valid llr_block_start}] -startpoints_only -flat]
set rows [mean_arrival $llr_data]
set tap [hang_on_tap $forwarded_clock [expr {$rows - $forwarded_clock_advance}] $core_tree]
estimate_parasitics -placement
set arrival [get_property [get_pins [[$forwarded_clock getInst] getName]/c2p] arrival_max_rise]
puts [format "cts: llr_clk reaches its pad %.2f ns before the LLR data registers (%.2f against %.2f ns) from %s" \
  [expr {$rows - $arrival}] $arrival $rows $tap]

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
