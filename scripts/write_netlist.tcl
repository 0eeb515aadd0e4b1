# Newest keyer netlist as Verilog for the gate-level power runs
source scripts/open_netlist.tcl

set work [expr {[info exists ::env(POWER_WORK)] ? $::env(POWER_WORK) : "build/checks/power"}]
set netlist [pick_netlist]
open_netlist $netlist
write_verilog $work/netlist.v
set handle [open $work/netlist.source w]
puts $handle $netlist
close $handle
puts "netlist: $netlist"
