# Hand-off views of the layout
source flow/settings.tcl
set views build/views
if {[info exists ::env(VIEWS_FOLDER)]} {
  set views $::env(VIEWS_FOLDER)
}
file mkdir $views
read_db $results/finish/$design.odb

# write the abstract
# Every routing layer is one obstruction over the die, so only the bond pads are open.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $views/$design.lef"

# write the flat netlists
write_verilog -remove_cells [concat $fill_cells $decap_cells] $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${design}_supplies.v
puts "views: wrote $views/$design.v and ${design}_supplies.v"

# extract the routed wires once
# Extraction changes the database in memory, so every view from the database is written above.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $views/$design.nominal.spef
write_spef $nominal

# scale the capacitance for the two corners
# The kit's rules are nominal only. Sign-off takes max RC at the slow corner and min RC at the
# fast corner as the capacitance times 1.12 and 0.88, by the capacitance unit of the file, and
# the views do the same, so that each equals sign-off's file but for its date.
proc write_scaled_spef {nominal scaled factor} {
  set in [open $nominal r]
  set out [open $scaled w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "views: $nominal has $line, not *C_UNIT 1 PF"
      }
      puts $out "*C_UNIT $factor PF"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    error "views: $nominal has no *C_UNIT line"
  }
  fcopy $in $out
  close $in
  close $out
}
write_scaled_spef $nominal $views/${design}_$slow_corner.spef 1.12
write_scaled_spef $nominal $views/${design}_$fast_corner.spef 0.88
file delete $nominal
puts "views: wrote $views/${design}_$slow_corner.spef (max RC) and ${design}_$fast_corner.spef (min RC)"
