# Extracted timing of one corner
set timing_corner $::env(TIMING_CORNER)
source flow/settings.tcl
read_db $results/finish/$design.odb
set ::clock_tree_built 1
read_sdc constraints/demod_func.sdc
set_propagated_clock [all_clocks]
read_spef $results/finish/$design.spef
set reports $results/finish/$timing_corner
file mkdir $reports

# report paths and limits
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_skew > $reports/skew.txt
puts [format "timing: at %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $timing_corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts "timing: worst setup endpoint of each path group at $timing_corner"
report_checks -path_delay max -group_path_count 1 -format end
puts "timing: worst hold endpoint of each path group at $timing_corner"
report_checks -path_delay min -group_path_count 1 -format end
