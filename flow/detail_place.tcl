# Keyer detailed placement with timing repair
source flow/setup.tcl
read_stage $flow_dir/3_1_global_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Electrical repair at both corners
buffer_ports
repair_design
detailed_placement

# Setup repair at the worse of the two corners
# Hold waits for the clock tree, since ideal clocks give it no skew to repair.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization 60
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set report $flow_dir/3_place.rpt
report_design_area
puts "cells: [llength [$block getInsts]]"
set summary [open $report w]
puts $summary "cells: [llength [$block getInsts]]"
close $summary
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -format full >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/3_place.odb
