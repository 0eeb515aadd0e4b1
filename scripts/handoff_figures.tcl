# Layout and clock figures of a keyer build, for make handoff-figures

set build [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build"}]
set part $::env(HANDOFF_PART)
set output $::env(HANDOFF_OUTPUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl

foreach file [list $build/flow/6_final.odb $build/views/keyer.spef $build/flow/scan_chains.txt] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
set lines {}

# Layout: outline, track grids and memories
if {$part eq "layout"} {
    read_db $build/flow/6_final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lappend lines [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    lappend lines [format "site %s %.3f %.3f" [$site getName] [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
    foreach name {M4 M5 M7} {
        set layer [[ord::get_db_tech] findLayer $name]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            lassign [$grid getGridPatternX 0] origin count pitch
            set axis x
        } else {
            lassign [$grid getGridPatternY 0] origin count pitch
            set axis y
        }
        lappend lines [format "tracks %s %s %.4f %.4f %d %.4f" $name $axis [expr {$origin / double($dbu)}] \
            [expr {$pitch / double($dbu)}] $count [expr {[$layer getWidth] / double($dbu)}]]
    }
    lappend lines "reserved $reserved_layer $reserved_group_tracks $reserved_tracks"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $memory_master} {
            set box [$inst getBBox]
            lappend lines [format "memory %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] $memory_master [$inst getOrient] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}

# Timing: clock arrivals at one corner in one mode
# One corner a session, because with several corners loaded the fast
# corner's figures would come out with slow delays.
if {$part eq "timing"} {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    source $platform_dir/liberty_suppressions.tcl
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
    read_db $build/flow/6_final.odb
    read_spef $build/views/keyer.spef
    set ::clock_tree_built 1
    read_sdc constraints/keyer_$mode.sdc
    write_sdc $output.sdc

    # The timer passes no clock through an ICG whose SE is held at 1, so in
    # shift mode scan_en is set free before the tree is read. The ICG's
    # clock arc is the same either way.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }

    lappend lines "corner $corner" "mode $mode"
    foreach clock [all_clocks] {
        lappend lines [format "period %s %.1f" [get_name $clock] [get_property $clock period]]
    }

    # Register clock pins, midway between early and late arrival
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set clock_of {}
    dict for {clock pins} $latencies {
        set times {}
        dict for {pin corners} $pins {
            lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
            dict set clock_of [string map {\\ ""} [sta::get_full_name $pin]] $clock
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "registers %s %d %.1f %.1f %.1f" $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }

    # Memory clock pins
    foreach pin [get_pins -hierarchical */clk] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ne $memory_master} {
            continue
        }
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict size $arrivals]} {
            error "no clock reaches [get_full_name $pin]"
        }
        dict for {clock corners} $arrivals {
            lappend lines [format "memory %s %s %.1f" [get_full_name $cell] $clock \
                [sta::time_sta_ui [lindex [dict values $corners] 0]]]
        }
    }

    # Clock slew at the ports, with the SDC's driving cell
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set pin [sta::find_pin [get_full_name $port]]
            lappend lines [format "port_slew %s %s %.1f" [get_name $clock] [get_full_name $port] [get_property $pin slew_max]]
        }
    }

    # Scan chains of the flow, with the clock of each flop
    set chains {}
    set handle [open $build/flow/scan_chains.txt]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
            error "unparsed line in $build/flow/scan_chains.txt: $line"
        }
        set pin [string map {\\ ""} $name]/CLK
        if {![dict exists $clock_of $pin]} {
            error "scan flop $name of chain $chain has no clock"
        }
        dict lappend chains $chain [dict get $clock_of $pin]
    }
    close $handle
    dict for {chain clocks} $chains {
        lappend lines "chain $chain [llength $clocks] [join [lsort -unique $clocks] ,]"
    }
}

if {![llength $lines]} {
    error "HANDOFF_PART must be layout or timing, not $part"
}
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
