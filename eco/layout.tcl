# Functional ECO layout
# The released routed layout is read as a DEF, because OpenROAD and the router share no database
# format. Each layout script of the series edits it in turn, and must destroy the wires of every
# net that it rewires.
source flow/settings.tcl
set released $::env(ECO_RELEASED)
set scripts $::env(ECO_SCRIPTS)
read_def $released
file mkdir $results/eco
puts "eco: read the released layout $released"

# apply the layout scripts
if {[llength $scripts] > 0} {
  read_sdc constraints/demod_func.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  foreach script $scripts {
    puts "eco: applying $script"
    source $script
  }
  global_route -end_incremental -congestion_report_file $results/eco/congestion.rpt
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
    -output_drc $results/eco/drc.rpt -verbose 1
  set markers 0
  if {[file exists $results/eco/drc.rpt]} {
    set channel [open $results/eco/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added by the series, $markers router markers left"
  if {$markers > 0} {
    error "eco: the router left $markers markers, see $results/eco/drc.rpt"
  }
} else {
  puts "eco: the series has no layout script"
}

# save the layout
write_db $results/eco/$design.odb
write_def $results/eco/$design.def
puts "eco: wrote $results/eco/$design.odb and .def"
