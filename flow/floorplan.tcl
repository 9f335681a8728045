# Demodulator floorplan
source flow/settings.tcl
source flow/pads.tcl
source flow/scan.tcl

# read the synthesized netlist
read_verilog $results/synth/$design.v
link_design $design
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold the REVISION straps
# Timing-driven placement removes buffers, the straps' among them, unless they are dont_touch.
set revision_cells 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_reg_file.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_cells
  }
}
if {$revision_cells != 24} {
  error "floorplan: found $revision_cells REVISION cells, expected 24"
}

# size the die and core
# The core corner sits on the site width in x and on the row height in y, so that sites, rows
# and the 0.42 um horizontal tracks all start on it.
set margin [expr {($die_size - $core_size) / 2}]
set core_x0 [expr {floor($margin / 0.48) * 0.48}]
set core_y0 [expr {floor($margin / 3.78) * 3.78}]
set core_x1 [expr {$core_x0 + round($core_size / 0.48) * 0.48}]
set core_y1 [expr {$core_y0 + round($core_size / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
  -die_area "0 0 $die_size $die_size" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
puts [format "floorplan: die %.0f um, core %.2f to %.2f x %.2f to %.2f um" $die_size $core_x0 $core_x1 $core_y0 $core_y1]

# lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# find the macros by name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(u_[a-z_]+[0-9])\.u_macro$} [$inst getName] -> bank]} {
    error "floorplan: macro [$inst getName] is not one of the named SRAM banks"
  }
  set macro($bank) $inst
}
foreach bank {u_dint_bank0 u_dint_bank1 u_dint_bank2 u_dint_bank3 u_dint_bank4
               u_symbol_buf0 u_symbol_buf1 u_symbol_buf2 u_pilot_hist0 u_pilot_hist1} {
  if {![info exists macro($bank)]} {
    error "floorplan: no macro $bank in the netlist"
  }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size $macro(u_dint_bank0)] bank_width bank_height
lassign [macro_size $macro(u_symbol_buf0)] buffer_width buffer_height

# set out the macro columns from the east edge
# Every SRAM has its pins on its bottom edge: R0 faces them down and MX faces them up.
set edge_margin 20.0
set column2 [expr {$core_x1 - $edge_margin - $bank_width}]
set column1 [expr {$column2 - $macro_spacing - $bank_width}]
set column0 [expr {$column1 - $macro_spacing - $bank_width}]

# place the deinterleaver banks around the spine
set upper_row [expr {$core_y1 - $edge_margin - $bank_height}]
set spine_bottom [expr {$upper_row - $spine_height}]
set lower_row [expr {$spine_bottom - $bank_height}]
set placements [list \
  u_dint_bank0 $column0 $upper_row R0 \
  u_dint_bank1 $column1 $upper_row R0 \
  u_dint_bank2 $column2 $upper_row R0 \
  u_dint_bank3 $column1 $lower_row MX \
  u_dint_bank4 $column2 $lower_row MX]

# place the symbol buffer and pilot history in the south band
# Both rows turn their pins toward the strip between them, where the sorter and estimator sit.
set buffer_row [expr {$lower_row - $macro_spacing - $buffer_height}]
set history_row [expr {$core_y0 + $edge_margin}]
lappend placements \
  u_symbol_buf0 $column0 $buffer_row R0 \
  u_symbol_buf1 $column1 $buffer_row R0 \
  u_symbol_buf2 $column2 $buffer_row R0 \
  u_pilot_hist0 $column0 $history_row MX \
  u_pilot_hist1 $column1 $history_row MX
foreach {bank x y orientation} $placements {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {$core_y0 + round(($y - $core_y0) / 3.78) * 3.78}]
  place_macro -macro_name [$macro($bank) getName] -location "$x $y" -orientation $orientation -exact
  $macro($bank) setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" $bank $x $y $orientation]
}

# cut rows beside the macros
# The wide side halo empties the channels between neighbours, and the narrow one keeps
# register rows close to the pin edges.
cut_rows -halo_width_x 40 -halo_width_y 10

# clear the south-east keep-out
# Rows are shortened rather than blocked, so that no followpin reaches the keep-out.
set keepout_x [expr {$core_x1 - $keepout_size}]
set keepout_y [expr {$core_y0 + $keepout_size}]
set keepout_box [list [expr {round($keepout_x * $dbu)}] [expr {round($core_y0 * $dbu)}] \
                      [expr {round($core_x1 * $dbu)}] [expr {round($keepout_y * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $keepout_box 3] || [$box xMax] <= [lindex $keepout_box 0]} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block {*}$keepout_box
puts [format "floorplan: keep-out %.2f to %.2f x %.2f to %.2f um" $keepout_x $core_x1 $core_y0 $keepout_y]

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# build the pad ring
# The platform's pad views name no corner site, so one is made to the corner cell's size.
make_fake_io_site -name corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site corner_site -offset $pad_ring_offset
set ring_start [expr {$pad_ring_offset + 180.0}]
set ring_length [expr {$die_size - 2 * $ring_start}]
set placed {}
foreach {side pads} $pad_sides {
  set pitch [expr {$ring_length / [llength $pads]}]
  set first [expr {$ring_start + $pitch / 2}]
  set index 0
  foreach pad $pads {
    if {[$block findInst $pad] eq "NULL"} {
      error "floorplan: no pad $pad in the netlist"
    }
    set location [expr {round(($first + $index * $pitch - 40.0) * 1000) / 1000.0}]
    place_pad -row IO_[string toupper $side] -location $location $pad
    lappend placed $pad
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $placed} {
    error "floorplan: pad [$inst getName] has no place in the bond order"
  }
}
puts "floorplan: placed [llength $placed] pads"

# fill the ring and join the pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $placed
remove_io_rows
global_connect

# swap in scan flops before the grid
replace_scan_flops
global_connect

# build the power grid
source flow/pdn.tcl

# block signals in the keep-out on every layer
# The blockages are made after the grid, which would stop its top straps at them, and they
# spare supply nets, so the straps that cross the keep-out stay legal.
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set obstruction [odb::dbObstruction_create $block $layer {*}$keepout_box]
    $obstruction setExceptPGNetsObstruction
  }
}

# save the floorplan
file mkdir $results/floorplan
write_db $results/floorplan/$design.odb
write_def $results/floorplan/$design.def
puts "floorplan: wrote $results/floorplan/$design.odb"
