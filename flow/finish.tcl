# Sign-off layout
# OpenROAD reads the routed DEF and writes the database, DEF and netlists that sign-off reads, so
# every view of the pads and SRAMs is in the database.
source flow/settings.tcl
set layout $results/eco/$design.def
read_def $layout
file mkdir $results/finish

# write the layout before extraction
# Extraction drops the router's patches from the database, so nothing is written after it.
write_db $results/finish/$design.odb
write_def $results/finish/$design.def
puts "finish: wrote $results/finish/$design.odb and .def from $layout"

# write the flat netlists
# Fill and decap cells have no logic. The netlist with supplies keeps the decaps, whose
# transistors LVS must find.
write_verilog -remove_cells [concat $fill_cells $decap_cells] $results/finish/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/finish/${design}_supplies.v
puts "finish: wrote $results/finish/$design.v and ${design}_supplies.v"

# extract the routed wires
# One extraction with the platform's rules serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/finish/$design.spef
puts "finish: wrote $results/finish/$design.spef"
