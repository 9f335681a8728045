# Functional ECO layout
# The released routed layout is read as a DEF, because OpenROAD and the router share no database
# format. Each layout script of the series rewires cells with the procedures below, which keep
# the list of nets whose pins change. Those nets lose their wires here and are routed again in a
# session of their own (eco/route_held.tcl), so that no other wire moves.
source flow/settings.tcl
set released $::env(ECO_RELEASED)
set scripts $::env(ECO_SCRIPTS)
read_def $released
file mkdir $results/eco
puts "eco: read the released layout $released"
set block [ord::get_db_block]
set ::eco_changed_nets [dict create]
set ::eco_spares_used [dict create]

# find a released cell
proc eco_cell {name} {
  set cell [[ord::get_db_block] findInst $name]
  if {$cell eq "NULL"} {
    error "eco: no cell $name in the released layout"
  }
  return $cell
}

# take a spare cell into use
# A spare is dont_touch so that repair leaves it alone. The ECO clears that on the cells that it
# uses, and on the tie nets that they leave.
proc eco_spare {name} {
  if {![string match spare_* $name]} {
    error "eco: $name is not a spare cell"
  }
  set cell [eco_cell $name]
  $cell setDoNotTouch 0
  dict set ::eco_spares_used $name [[$cell getMaster] getName]
  return $cell
}

# check a pin's net before it is moved
proc eco_expect {cell pin name} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
    error "eco: [$cell getName]/$pin is not on $name"
  }
}

# connect a pin to a net, which is made if it does not exist
proc eco_connect {cell pin name} {
  set block [ord::get_db_block]
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$cell getMaster] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $name} {
      return
    }
    $old setDoNotTouch 0
    dict set ::eco_changed_nets [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set ::eco_changed_nets $name 1
}

# check that a net is wired on Metal1 to Metal4 alone
# Its wires are taken off and routed again on those layers, so a shape above Metal4 would change
# a held layer.
proc eco_check_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 4} {
      error "eco: [$net getName] has wires on [$layer getName], above Metal4"
    }
  }
}

# route a released net again with the change
# Only a signal net may be routed again, so the clock trees keep every shape.
proc eco_reroute {name reason} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the released layout"
  }
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    error "eco: $name is not a signal net"
  }
  dict set ::eco_changed_nets $name 1
  puts "eco: routes $name again, $reason"
}

# apply the layout scripts
foreach script $scripts {
  puts "eco: applying $script"
  source $script
}

# take the wires off every changed net
# A tie net whose loads have all been taken keeps only its tie cell and stays unrouted.
set to_route {}
foreach name [dict keys $::eco_changed_nets] {
  set net [$block findNet $name]
  eco_check_layers $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend to_route $name
  } elseif {[string match spare_*_low* $name]} {
    puts "eco: tie net $name keeps its tie cell alone"
  } else {
    error "eco: net $name is left with fewer than two pins"
  }
}
puts "eco: [dict size $::eco_spares_used] spare cells used, [llength $to_route] nets to route"
dict for {name master} $::eco_spares_used {
  puts "eco: uses $name ($master)"
}

# save the patched layout and the nets to route
write_def $results/eco/patched.def
set channel [open $results/eco/changed_nets.txt w]
puts $channel [join [lsort $to_route] \n]
close $channel
puts "eco: wrote $results/eco/patched.def and changed_nets.txt"
