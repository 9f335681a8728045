# Placed netlist for simulation
source flow/settings.tcl

# read the placed layout and write its cells as Verilog
set layout $results/place/$design.def
set netlist $::env(SCAN_NETLIST)
read_def $layout
write_verilog $netlist
puts "netlist: wrote $netlist from $layout"
