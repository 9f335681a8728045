# Timing of the ECO's new logic and of the LLR port
# Reads a layout as the timing ECO stage extracted it, one corner and mode a session, and gives
# the worst paths through the spare cells that the ECO uses and the LLR port's worst slack, so
# that the ECO can be set beside the released layout.
set timing_corner $::env(TIMING_CORNER)
source flow/settings.tcl
set_thread_count 1
set mode $::env(ECO_MODE)
set folder $::env(ECO_TIMING_SOURCE)
set label $::env(ECO_LABEL)
read_db $folder/extracted.odb
set ::clock_tree_built 1
read_sdc constraints/demod_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $folder/$timing_corner.spef
set prefix $folder/timing_${mode}_$timing_corner

# output pins of the spare cells in use
# Tie cells aside, a spare cell's output is open until the ECO uses it.
set new_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend new_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# slack of the worst path of a kind
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    error "eco-timing: no path for $args"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# worst paths through the new logic
if {[llength $new_pins] > 0} {
  report_checks -path_delay max -through $new_pins -format full_clock_expanded > $prefix.new_setup.txt
  report_checks -path_delay min -through $new_pins -format full_clock_expanded > $prefix.new_hold.txt
  set setup [worst_slack -path_delay max -through $new_pins]
  set hold [worst_slack -path_delay min -through $new_pins]
  puts "eco-timing: $label, $mode at $timing_corner, [llength $new_pins] spare outputs in use, new logic setup $setup ns, hold $hold ns"
} else {
  puts "eco-timing: $label, $mode at $timing_corner, no spare output in use"
}

# worst slack at the LLR port
# The shift mode times no LLR output.
if {$mode eq "func"} {
  set llr [get_ports {llr_data* llr_valid llr_block_start}]
  set setup [worst_slack -path_delay max -to $llr]
  set hold [worst_slack -path_delay min -to $llr]
  report_checks -path_delay max -to $llr -format full_clock_expanded > $prefix.llr_setup.txt
  report_checks -path_delay min -to $llr -format full_clock_expanded > $prefix.llr_hold.txt
  puts "eco-timing: $label, $mode at $timing_corner, LLR port setup $setup ns, hold $hold ns"
}
