# Keyer finishing
source flow/setup.tcl
set ::clock_tree_built 1
read_stage $flow_dir/5_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires. Each gap takes the flavour of its neighbours, so all three
# are offered. The taps stay where the floorplan put them.
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose

# Every row full
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
        dict set physical [$master getName] 1
    }
}
set empty [expr {($row_area - $cell_area) / $dbu / $dbu}]
puts [format "rows: %.3f um2 left empty" $empty]
if {abs($empty) > 0.01} {
    error "the rows are not exactly filled"
}

# Database, DEF and netlist, before any extraction
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [dict keys $physical] $flow_dir/6_final.v

# Parasitics and final timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
