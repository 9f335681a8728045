# Routing of the changed nets with every other wire held
# The router moves neighbouring wires and clock trunks whatever their wire type, so this
# scratch session holds them as special wires, which it never moves. Only the changed nets are
# routed, on Metal1 to Metal4, and eco/splice.py copies their wiring into the patched DEF. The
# layers above Metal4 and every other net keep the released shapes.
source flow/settings.tcl
read_def $results/eco/patched.def
set block [ord::get_db_block]
set channel [open $results/eco/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
puts "eco: route_held, [llength $changed] changed nets"
if {[llength $changed] == 0} {
  write_def $results/eco/routed.def
  puts "eco: nothing to route, wrote $results/eco/routed.def"
  return
}

# make every other routed net special, with its shapes as special wires
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held"

# check that only the changed nets are left to route
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    error "eco: changed net $name is missing or routed"
  }
}

# route the changed nets on Metal1 to Metal4
set_routing_layers -signal Metal2-Metal4
foreach {layer adjustment} $layer_adjustments {
  if {$layer in {Metal2 Metal3 Metal4}} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file $results/eco/congestion.rpt -verbose
set_thread_count $route_threads
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $results/eco/drc.rpt -verbose 1
set markers 0
if {[file exists $results/eco/drc.rpt]} {
  set channel [open $results/eco/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: the router left $markers markers"
if {$markers > 0} {
  error "eco: the router left $markers markers, see $results/eco/drc.rpt"
}

# check that every changed net is routed
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco: changed net $name has no wire"
  }
}

# drop the held shapes and save the changed nets' wiring
# The DEF writer cannot give some of the router's patches as special wires, and eco/splice.py
# reads only the changed nets from this file.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $results/eco/routed.def
puts "eco: wrote $results/eco/routed.def"
