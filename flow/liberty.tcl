# Keyer timing view, one corner a session
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the top level.
set flow_dir $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
read_db $flow_dir/6_final.odb

# Functional constraints without the port drivers
# write_timing_model counts a driving cell into every arc, 25 ps here, which
# the top level would count a second time.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/keyer_func.sdc
read_spef $flow_dir/6_final.spef

write_timing_model -library_name keyer_$corner -cell_name keyer $views_dir/keyer_$corner.lib
