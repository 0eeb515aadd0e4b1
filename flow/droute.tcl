# Keyer detailed route
source flow/setup.tcl
set ::clock_tree_built 1
read_stage $flow_dir/5_1_grt.odb

# Route
# The thread count is pinned by the setup, so runs repeat exactly. A run
# that has not converged after 64 passes stops here instead of running on.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
    -output_drc $flow_dir/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "detailed route left $violations violations, see $flow_dir/5_2_route_drc.rpt"
}
if {![design_is_routed]} {
    error "detailed route left unrouted nets"
}
check_antennas -report_file $flow_dir/5_2_route_antenna.rpt

# Database and DEF first
# Extraction drops the router's patch wires, so nothing is written after it.
write_db $flow_dir/5_2_route.odb
write_def $flow_dir/5_2_route.def

# Parasitics for the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_2_route.spef
read_spef -corner slow $flow_dir/5_2_route.spef
read_spef -corner fast $flow_dir/5_2_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
