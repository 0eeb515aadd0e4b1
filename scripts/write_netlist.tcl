# Newest keyer netlist as Verilog for the gate-level power runs
source scripts/open_netlist.tcl

set netlist [pick_netlist]
open_netlist $netlist
write_verilog build/checks/power/netlist.v
set handle [open build/checks/power/netlist.source w]
puts $handle $netlist
close $handle
puts "netlist: $netlist"
