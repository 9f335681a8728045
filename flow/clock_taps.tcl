# Clock tap measures

# full name of a pin
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# late arrival at a pin
proc pin_arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# pad pin behind a port
proc pad_pin {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "clock: no pad on port $port"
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
    error "clock: no register clock pins among [llength $pins] pins"
  }
  expr {$sum / $count}
}

# mean latency of register clock pins with test_mode high
# The constraints hold test_mode low, so the level is turned for the measure and turned back.
proc test_mode_arrival {pins} {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  set arrival [mean_arrival $pins]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  return $arrival
}

# clock multiplexers and the copies that the tree builder made of each
proc clock_muxes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_core\.u_\w+_clock_mux\.u_cell$} [$inst getName]]} {
      set copies [list $inst]
      set pattern "clone_*_[string map {. _ / _} [$inst getName]]"
      foreach copy [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$copy getName]]} {
          lappend copies $copy
        }
      }
      lappend found $copies
    }
  }
  if {[llength $found] != 2} {
    error "clock: found [llength $found] clock multiplexers, expected the link and SPI ones"
  }
  return $found
}

# registers behind a multiplexer and its copies
proc mux_sinks {copies} {
  set sinks {}
  foreach inst $copies {
    lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
  }
  return $sinks
}

# core registers, the target of the test inputs
proc core_register_arrival {} {
  mean_arrival [clock_sinks [[pad_pin core_clk p2c] getNet]]
}

# the link register that the tree builder hung alone on a chain of single-load buffers
set lone_link_register {u_core.u_link_rx.word_valid$_DFF_PN0_}

# arrivals of the test inputs' registers and of the lone link register against their targets
proc clock_tap_offsets {} {
  set target [core_register_arrival]
  set offsets {}
  foreach copies [clock_muxes] {
    set sinks [mux_sinks $copies]
    lappend offsets [[lindex $copies 0] getName]/A1 [test_mode_arrival $sinks] $target
    if {[string match *link_clock_mux* [[lindex $copies 0] getName]]} {
      set link_target [mean_arrival $sinks]
    }
  }
  set pin [get_pins $::lone_link_register/CLK]
  lappend offsets $::lone_link_register/CLK [get_property $pin arrival_max_rise] $link_target
  return $offsets
}

# report the offsets and stop on one over the limit
proc check_clock_taps {stage limit} {
  set worst 0.0
  foreach {name landing target} [clock_tap_offsets] {
    set offset [expr {$landing - $target}]
    puts [format "%s: %s reaches its registers at %.3f ns against %.3f ns, offset %+.3f ns" \
      $stage $name $landing $target $offset]
    set worst [expr {max($worst, abs($offset))}]
  }
  if {$worst > $limit} {
    error [format "%s: a clock branch ends %.3f ns from its target, over the %.2f ns limit" $stage $worst $limit]
  }
  puts [format "%s: every clock branch within %.3f ns of its target (limit %.2f ns)" $stage $worst $limit]
}

# clock gates on the core tree, each with the registers behind it
proc gated_branches {} {
  set found {}
  set nets [list [[pad_pin core_clk p2c] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks]} {
          lappend found $inst $sinks
        }
      }
    }
  }
  if {![llength $found]} {
    error "clock: no clock gate with registers on the core tree"
  }
  return $found
}

# report the gated branches against the core registers and stop on one over the limit, if given
proc check_gated_branches {stage {limit ""}} {
  set core [core_register_arrival]
  set worst 0.0
  set count 0
  foreach {gate sinks} [gated_branches] {
    set offset [expr {[mean_arrival $sinks] - $core}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_gate [$gate getName]
      set latest 0.0
      foreach pin $sinks {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    incr count
  }
  puts [format "%s: worst of %d gated branches %s, offset %+.3f ns, latest register %+.3f ns from the core registers at %.3f ns" \
    $stage $count $worst_gate $worst [expr {$latest - $core}] $core]
  if {$limit ne "" && abs($worst) > $limit} {
    error [format "%s: gated branch %s ends %.3f ns from the core registers, over the %.2f ns limit" \
      $stage $worst_gate $worst $limit]
  }
}
