# Sign-off database
# Sign-off reads a layout given as DEF without the pad views, so the last DEF is saved as a
# database with every view in it.
source flow/settings.tcl
set layout $results/place/$design.def
read_def $layout
file mkdir $results/export
write_db $results/export/$design.odb
puts "export: wrote $results/export/$design.odb from $layout"

# write the placed, scan-stitched netlist
write_verilog $results/export/$design.v
puts "export: wrote $results/export/$design.v"
