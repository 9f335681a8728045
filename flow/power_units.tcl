# Workload power of the finished layout
set design demod_chip
set results build/flow
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
}
set activity $::env(POWER_ACTIVITY)
set reports $::env(POWER_REPORTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist}
file mkdir $reports

# read the typical corner, the layout and its parasitics
# Power is taken at the typical corner, the one that sign-off's power figures use.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory $memories {
  read_liberty $platform/lib/${memory}_typ_1p20V_25C.lib
}
read_db $results/finish/$design.odb
read_sdc constraints/demod_func.sdc
set_propagated_clock [all_clocks]
read_spef $results/finish/$design.spef

# annotate the workload activity
read_saif -scope demod_tb/demod_tb/dut $activity
report_activity_annotation > $reports/annotation.txt
report_activity_annotation -report_unannotated > $reports/unannotated.txt
puts "power: read $activity"

# report the design by group
report_power -digits 5 > $reports/power.txt
puts "power: report_power of the design"
report_power

# write each instance's power
set table [open $reports/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set count 0
foreach instance [get_cells *] {
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] \
    $internal $switching $leakage $total] "\t"]
  incr count
}
close $table
puts "power: wrote $count instances to $reports/instances.tsv"

# write the signal connections of every instance
# The summary traces clock trees and logic cones from them.
set table [open $reports/connections.tsv w]
puts $table "instance\tcell\tpin\tdirection\tnet"
set count 0
foreach instance [[ord::get_db_block] getInsts] {
  set name [$instance getName]
  set cell [[$instance getMaster] getName]
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $table [join [list $name $cell [[$terminal getMTerm] getName] [$terminal getIoType] [$net getName]] "\t"]
    incr count
  }
}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $table [join [list [$port getName] port [$port getName] [$port getIoType] [$net getName]] "\t"]
  }
}
close $table
puts "power: wrote $count pin connections to $reports/connections.tsv"

# swap the LLR data, valid and block start pads to 4 mA for the estimate
# The forwarded clock keeps its 16 mA pad. Only power is read after the swap, and nothing is saved.
foreach pad [get_cells {u_pad_llr_data_* u_pad_llr_valid u_pad_llr_block_start}] {
  replace_cell $pad sg13g2_IOPadOut4mA
}
report_power -digits 5 > $reports/power_llr_4ma.txt
puts "power: report_power with 4 mA LLR outputs in $reports/power_llr_4ma.txt"
