# Scan insertion
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_count 4

# net on a pad's core pin
proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "scan: no pad $pad"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan: $pad/$pin is not connected"
  }
  return $net
}

# swap flops for scan flops after the floorplan
# Scan is built with the database's own calls, since the layout tool has no scan commands.
proc replace_scan_flops {} {
  global scan_flops
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [pad_net u_pad_scan_en p2c]

  # swap every flop for its scan twin
  # The twin has two more pins, so the flop is made anew under its own name.
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_flops $name]} {
      set flop [$inst getName]
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $name]] $flop]
      foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SCE] connect $scan_enable
      incr swapped
    } elseif {[regexp {^sg13g2_(df|dl)} $name]} {
      error "scan: [$inst getName] ($name) has no scan twin"
    }
  }

  # put inferred clock gates under scan_en
  # Synthesis ties the test enable of a gate it infers; the instantiated gates have theirs from the RTL.
  set gates 0
  set tied 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    incr gates
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      $enable disconnect
      $enable connect $scan_enable
      incr tied
    }
  }
  puts "scan: $swapped flops swapped, $tied of $gates clock gates joined to scan_en"
}

# flop on the same clock whose data pin alone reads a flop's output
proc next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || [$next findITerm SCD] eq "NULL"} {
    return ""
  }
  if {[clock_source [[$inst findITerm CLK] getNet]] ne [clock_source [[$next findITerm CLK] getNet]]} {
    return ""
  }
  return $next
}

# stitch the chains by location after the first global placement
proc stitch_scan_chains {} {
  global scan_chain_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # gather runs of flops that feed only each other
  # A run (a synchronizer or a plain pipeline) stays whole and in order, so no chain ends on a
  # synchronizer's first stage and its scan input is the wire that is already there.
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
      set follower($inst) ""
    }
  }
  foreach inst $flops {
    set next [next_stage $inst]
    if {$next ne "" && ![info exists leader($next)]} {
      set follower($inst) $next
      set leader($next) $inst
    }
  }
  set runs {}
  foreach inst $flops {
    if {[info exists leader($inst)]} {
      continue
    }
    set run [list $inst]
    while {$follower([lindex $run end]) ne ""} {
      lappend run $follower([lindex $run end])
    }
    lappend runs $run
    foreach member $run {
      set taken($member) 1
    }
  }

  # break loops of flops that feed only each other
  foreach inst $flops {
    if {[info exists taken($inst)]} {
      continue
    }
    set run {}
    while {$inst ne "" && ![info exists taken($inst)]} {
      lappend run $inst
      set taken($inst) 1
      set inst $follower($inst)
    }
    lappend runs $run
  }

  # order the runs by clock domain, then in a serpentine of 100 um bands
  # Link flops come first, next to the scan inputs, then SPI and core flops. So every chain
  # crosses from one functional domain into another only in that order, and only the
  # functional constraints' scan hops from link_clk and spi_sclk are needed.
  set rank [dict create u_pad_link_clk 0 u_pad_spi_sclk 1 u_pad_core_clk 2]
  set band [expr {100 * $dbu}]
  set keyed {}
  foreach run $runs {
    set domain [dict get $rank [clock_source [[[lindex $run 0] findITerm CLK] getNet]]]
    lassign [[lindex $run 0] getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $domain $row $key $run]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }

  # cut the order into balanced chains and wire them
  set total [llength $flops]
  set chain 0
  set count 0
  set lengths {}
  set previous [pad_net u_pad_link_data_0 p2c]
  foreach run $ordered {
    if {$count >= ($chain + 1) * $total / double($scan_chain_count) && $chain < $scan_chain_count - 1} {
      connect_chain_end $chain $previous
      lappend lengths [expr {$count - [tcl::mathop::+ 0 {*}$lengths]}]
      incr chain
      set previous [pad_net u_pad_link_data_$chain p2c]
    }
    foreach inst $run {
      set input [$inst findITerm SCD]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
      }
      set previous [$output getNet]
      incr count
    }
  }
  connect_chain_end $chain $previous
  lappend lengths [expr {$count - [tcl::mathop::+ 0 {*}$lengths]}]
  puts "scan: $total flops in chains of $lengths"
}

# clock pad behind a flop's clock net
# The trace passes buffers, clock gates and the functional input of the test clock multiplexers.
proc clock_source {net} {
  global clock_sources
  set start [$net getName]
  if {[info exists clock_sources($start)]} {
    return $clock_sources($start)
  }
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPad* {return [set clock_sources($start) [$inst getName]]}
      sg13g2_slgcp* {set net [[$inst findITerm CLK] getNet]}
      sg13g2_mux2* {set net [[$inst findITerm A0] getNet]}
      sg13g2_buf* -
      sg13g2_inv* {set net [[$inst findITerm A] getNet]}
      default {error "scan: no clock pad found behind [$inst getName]"}
    }
  }
}

# join a chain's last flop to its scan output multiplexer
# The multiplexer is found by tracing back from the LLR pad through buffers and inverter pairs.
proc connect_chain_end {chain net} {
  set iterm [[pad_net u_pad_llr_data_$chain c2p] getFirstOutput]
  set inversions 0
  while {![string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      error "scan: llr_data\[$chain\] is driven by [$inst getName] ($master), not a scan multiplexer"
    }
    set iterm [[[$inst findITerm A] getNet] getFirstOutput]
  }
  if {$inversions % 2} {
    error "scan: llr_data\[$chain\] inverts its scan multiplexer"
  }
  set select [[$iterm getInst] findITerm A1]
  set tie [$select getNet]
  $select disconnect
  $select connect $net

  # remove a tie cell that now drives nothing
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [$tie getFirstOutput]
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tie
  }
  puts "scan: chain $chain ends at [[$iterm getInst] getName]/A1"
}
