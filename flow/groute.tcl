# Keyer global route
source flow/setup.tcl
set ::clock_tree_built 1
read_stage $flow_dir/4_cts.odb

# Layers
# M1 carries only the cell pins. The M7 routing blockages from the floorplan
# keep the top level's reserved tracks empty.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route
# Without -allow_congestion the router stops with an error on overflow.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed parasitics
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_grt_congestion_repair.rpt
check_placement -verbose
global_connect

# Antennas
# ASAP7 has no antenna rules, so this only confirms that none are read.
check_antennas -report_file $flow_dir/5_1_grt_antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $flow_dir/5_1_grt.odb
