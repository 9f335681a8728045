# Timing model of one corner
set timing_corner $::env(TIMING_CORNER)
source flow/settings.tcl
set views build/views
if {[info exists ::env(VIEWS_FOLDER)]} {
  set views $::env(VIEWS_FOLDER)
}
read_db $results/finish/$design.odb
set ::clock_tree_built 1

# read the functional constraints without the board driver
# A driving cell in the session would be counted into every arc of the model, so its lines are
# dropped, and the integrator's own driver takes its place.
set sdc [open constraints/demod_func.sdc]
set lines [split [read $sdc] \n]
close $sdc
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "views: constraints/demod_func.sdc has no set_driving_cell line to drop"
}
uplevel #0 [join $kept \n]
set_propagated_clock [all_clocks]
puts "views: func mode at $timing_corner, [expr {[llength $lines] - [llength $kept]}] set_driving_cell line dropped"

# read the corner's parasitics and write the model
read_spef $views/${design}_$timing_corner.spef
write_timing_model -library_name ${design}_$timing_corner -cell_name $design $views/${design}_$timing_corner.lib
puts "views: wrote $views/${design}_$timing_corner.lib"
