# Libraries, corners and parasitics for the keyer stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
source flow/settings.tcl
set_thread_count 8

# Slow and fast corners
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    # The memory has only a typical view, which serves both corners.
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_2048x39.lib
}

proc read_stage {name} {
    global flow_dir platform_dir
    read_db $name
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    # DFFHQx4 has no scan twin, and the platform bars the small and scan cells.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
    }
    read_sdc constraints/keyer_flow.sdc
}

# Each plain flop becomes its SDFH twin of the same drive and flavour
proc scan_twin {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}
