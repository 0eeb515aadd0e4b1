# Keyer timing view, one corner a session
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the top level.
set flow_dir $::env(FLOW_DIR)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
lappend libraries $platform_dir/lib/NLDM/fakeram7_2048x39.lib
foreach library $libraries {
    read_liberty $library
}
read_db $flow_dir/6_final.odb

# Slews of the port drivers
# A driving cell can't be removed once it is set, so the functional
# constraints are read whole into a mode of their own, and the slew that
# each driver gives into its port's load (pins and extracted wire) is read
# there.
read_spef $flow_dir/6_final.spef
set_mode drivers
set ::clock_tree_built 1
read_sdc constraints/keyer_func.sdc
set input_slews {}
foreach port [all_inputs] {
    foreach limit {min max} {
        foreach edge {rise fall} {
            dict set input_slews [get_full_name $port] $limit $edge [get_property $port slew_${limit}_${edge}]
        }
    }
}

# Functional constraints without the port drivers
# write_timing_model counts a driving cell into every arc, 25 ps here, which
# the top level would count a second time. Each input gets its driver's slew
# instead, so the arcs are measured with the edges of the block's own timing.
set_mode model
define_scene model -mode model -liberty $libraries
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc constraints/keyer_func.sdc

# The parasitics are read after the constraints. Read before them, they make
# write_timing_model add the 10 fF output load to every point of its load
# tables.
read_spef -corner model $flow_dir/6_final.spef

# Driver slews at the inputs
dict for {name limits} $input_slews {
    dict for {limit edges} $limits {
        dict for {edge slew} $edges {
            set_input_transition -$edge -$limit $slew [get_ports $name]
        }
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set slews [dict get $input_slews [get_full_name $source] max]
        puts [format "%s input slew rise %.1f ps, fall %.1f ps" [get_full_name $source] [dict get $slews rise] [dict get $slews fall]]
    }
}

write_timing_model -scene model -library_name keyer_$corner -cell_name keyer $views_dir/keyer_$corner.lib
