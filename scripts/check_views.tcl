# Hand-off views against the routed block, port group by port group

source [file join [file dirname [info script]] check_report.tcl]
set corner $::env(VIEW_CORNER)
set side $::env(CHECK_SIDE)
if {$side ni {block top}} {
    error "CHECK_SIDE must be block or top, not $side"
}
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/views-check"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_path $check_dir/block_$corner.txt
set handoff_sdc $views_dir/keyer.sdc
set analyses {nominal ocv}
file mkdir $check_dir

# Port groups, split by direction
# Every port that is not a clock source and matches no pattern goes to others.
set group_patterns {vin_* kout_* reg_* scan_* rst_*}
proc port_groups {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set groups {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
            continue
        }
        set direction [dict get {input in output out} [get_property $port direction]]
        set group others
        foreach pattern $::group_patterns {
            if {[string match $pattern $name]} {
                set group $pattern
                break
            }
        }
        dict lappend groups "$group $direction" $port
    }
    set ordered {}
    foreach group [list {*}$::group_patterns others] {
        foreach direction {in out} {
            if {[dict exists $groups "$group $direction"]} {
                dict set ordered "$group $direction" [dict get $groups "$group $direction"]
            }
        }
    }
    return $ordered
}

# Worst slack of ports of one direction in ps, and the port it starts or ends at
proc worst_slack {ports direction check} {
    set delay [dict get {setup max hold min} $check]
    set ends {}
    # A search frees the path ends of the one before, so each is read at once.
    if {$direction eq "in"} {
        foreach path_end [find_timing_paths -from $ports -path_delay $delay -group_path_count 1] {
            lappend ends [sta::time_sta_ui [$path_end slack]] [get_full_name [lindex [[$path_end path] pins] end]]
        }
    } else {
        foreach path_end [find_timing_paths -to $ports -path_delay $delay -group_path_count 1] {
            lappend ends [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]
        }
    }
    set worst {none {}}
    foreach {slack port} $ends {
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack $port]
        }
    }
    return $worst
}

# Output hold slack taken at the latest arrival of each output edge
# This is the hold slack that a view with only the late clock-to-output arc
# gives, so the top level's figure is compared with it.
proc late_hold_bound {ports} {
    set worst {none {}}
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set required {}
            foreach path_end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1] {
                if {![$path_end is_output_delay]} {
                    error "the hold check at $name is not an output delay check"
                }
                lappend required [expr {[$path_end data_arrival_time] - [$path_end slack]}]
            }
            if {![llength $required]} {
                continue
            }
            set arrivals {}
            foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
                if {![$path_end is_output_delay]} {
                    error "the setup check at $name is not an output delay check"
                }
                lappend arrivals [$path_end data_arrival_time]
            }
            if {![llength $arrivals]} {
                error "$name has a hold check on its $edge edge but no late arrival"
            }
            set bound [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::max {*}$required]}]]
            if {[lindex $worst 0] eq "none" || $bound < [lindex $worst 0]} {
                set worst [list $bound $name]
            }
        }
    }
    return $worst
}

# Reference pins of the port delays, by clock
proc reference_pins {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set pins {}
    foreach {line clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set pins $clock $pin 1
    }
    return $pins
}

if {![file readable $handoff_sdc]} {
    error "cannot read $handoff_sdc"
}

if {$side eq "block"} {
    # Routed block, flat
    source $platform_dir/liberty_suppressions.tcl
    foreach flavour {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
    read_db $flow_dir/6_final.odb

    # Functional constraints as the views read them
    # The port drivers stay in, because the top level adds the same ones.
    set ::clock_tree_built 1
    read_sdc constraints/keyer_func.sdc
    read_spef $flow_dir/6_final.spef
    write_sdc $check_dir/block_$corner.sdc

    # Reference registers of this session and of the hand-off SDC
    # The hand-off SDC was written at TT, and at_mean_arrival may pick another
    # register at this corner, so the arrival is measured at both.
    set pins {}
    foreach path [list $handoff_sdc $check_dir/block_$corner.sdc] {
        dict for {clock names} [reference_pins $path] {
            lappend pins {*}[dict keys $names]
        }
    }
    set lines {}
    dict for {clock names} [reference_pins $check_dir/block_$corner.sdc] {
        lappend lines [list block_reference $clock {*}[dict keys $names]]
    }
    dict for {key ports} [port_groups] {
        lappend lines [list ports {*}$key [llength $ports]]
    }

    # Both analyses
    # OCV comes first, because the derates are removed for the nominal analysis.
    foreach analysis [lreverse $analyses] {
        if {$analysis eq "nominal"} {
            unset_timing_derate
        }

        dict for {key ports} [port_groups] {
            lassign $key group direction
            foreach check {setup hold} {
                lappend lines [list slack $analysis $group $direction $check {*}[worst_slack $ports $direction $check]]
            }
            if {$analysis eq "nominal" && $direction eq "out"} {
                lappend lines [list bound $group $direction {*}[late_hold_bound $ports]]
            }
        }

        foreach pin [lsort -unique $pins] {
            set vertex [lindex [[get_pins $pin] vertices] 0]
            set arrivals {}
            foreach limit {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex ^ $limit]
                if {$path eq "NULL"} {
                    error "no clock arrives at $pin"
                }
                lappend arrivals [sta::time_sta_ui [$path arrival]]
            }
            lappend lines [list reference $analysis $pin {*}$arrivals]
        }
    }

    set handle [open $results_path w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
    exit 0
}

set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views_dir/keyer_$corner.lib"}]
set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$check_dir/views_$corner.rpt"}]
set tolerance 5.0

# Block figures of this corner
if {![file readable $results_path]} {
    error "cannot read $results_path, so the block has not been timed at $corner"
}
set handle [open $results_path]
set block_lines [split [string trim [read $handle]] "\n"]
close $handle
set latency {}
set block_slack {}
set block_bound {}
set block_ports {}
set block_reference {}
foreach line $block_lines {
    switch -- [lindex $line 0] {
        reference {
            lassign $line kind analysis pin early late
            dict set latency $analysis $pin [list $early $late]
        }
        block_reference {
            dict set block_reference [lindex $line 1] [lrange $line 2 end]
        }
        ports {
            lassign $line kind group direction count
            dict set block_ports "$group $direction" $count
        }
        slack {
            lassign $line kind analysis group direction check slack port
            dict set block_slack $analysis "$group $direction" $check [list $slack $port]
        }
        bound {
            lassign $line kind group direction slack port
            dict set block_bound "$group $direction" [list $slack $port]
        }
        default {
            error "$results_path: cannot read the line '$line'"
        }
    }
}
foreach analysis $analyses {
    if {![dict exists $latency $analysis]} {
        error "$results_path has no $analysis clock arrivals"
    }
}

# One-instance top level
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $views_dir/keyer.lef
set master [[ord::get_db] findMaster keyer]
if {$master eq "NULL"} {
    error "$views_dir/keyer.lef has no macro keyer"
}

set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
        if {[dict exists $buses $name]} {
            lassign [dict get $buses $name] direction low high
            set low [expr {min($low, $bit)}]
            set high [expr {max($high, $bit)}]
        } else {
            set low $bit
            set high $bit
        }
        dict set buses $name [list $direction $low $high]
    } else {
        dict set buses $name [list $direction]
    }
}
set top_netlist $check_dir/keyer_top.v
set handle [open $top_netlist w]
puts $handle "// Written by scripts/check_views.tcl from the keyer abstract"
puts $handle "module keyer_top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {name port} $buses {
    lassign $port direction low high
    if {$low eq ""} {
        puts $handle "  $direction $name;"
    } else {
        puts $handle "  $direction \[$high:$low\] $name;"
    }
    lappend connections ".$name\($name\)"
}
puts $handle "  keyer u_keyer ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $liberty
read_verilog $top_netlist
link_design keyer_top

# Top-level constraints from the hand-off SDC
# Port delays count from the clock arrival at a register inside the keyer,
# which the Liberty view cannot show. Each reference pin becomes the arrival
# that the block has there in the same analysis, early for -min and late for
# -max, added to an input delay and taken from an output delay. The port
# delays and derates of each analysis go to their own file, read after the
# common one.
set handle [open $handoff_sdc]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text
set top_sdc {common {} nominal {} ocv {}}
set dropped {nominal {} ocv {}}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^current_design } $line]} {
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} $line -> command value options pin ports]} {
        if {![regexp {^-clock (\[get_clocks \{[^\}]+\}\])( -min| -max)?( -add_delay)?$} $options -> clock limit]} {
            error "$handoff_sdc: cannot read the options of '$line'"
        }
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set limits [expr {$limit eq "" ? "-min -max" : [string trim $limit]}]
        foreach analysis $analyses {
            if {![dict exists $latency $analysis $pin]} {
                error "the block gives no $analysis clock arrival at $pin"
            }
            lassign [dict get $latency $analysis $pin] early late
            foreach minmax $limits {
                set offset [expr {$minmax eq "-min" ? $early : $late}]
                dict lappend top_sdc $analysis [format "%s %.4f -clock %s %s -add_delay %s" \
                    $command [expr {$value + $sign * $offset}] $clock $minmax $ports]
            }
        }
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) } $line]} {
        foreach analysis $analyses {
            dict lappend top_sdc $analysis $line
        }
        continue
    }
    # Derates go to the OCV analysis alone. The memory derates are left out,
    # because the top level has no memory cell.
    if {[regexp {^set_timing_derate } $line]} {
        dict lappend dropped nominal $line
        if {[regexp {get_lib_cells \{fakeram7_2048x39/} $line]} {
            dict lappend dropped ocv $line
        } else {
            dict lappend top_sdc ocv $line
        }
        continue
    }
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
        error "$handoff_sdc: the top level cannot see the objects of '$line'"
    }
    dict lappend top_sdc common $line
}
set top_sdc_paths {}
dict for {part commands} $top_sdc {
    set path $check_dir/keyer_top_${corner}_$part.sdc
    set handle [open $path w]
    if {$part eq "common"} {
        puts $handle "# Written by scripts/check_views.tcl from $handoff_sdc"
    } else {
        puts $handle "# Written by scripts/check_views.tcl from $handoff_sdc and the block's $part clock arrivals at $corner, read after keyer_top_${corner}_common.sdc"
    }
    puts $handle [join $commands "\n"]
    close $handle
    dict set top_sdc_paths $part $path
}

set failures {}
proc read_top_sdc {path} {
    utl::teeStringBegin
    read_sdc $path
    foreach message [split [utl::teeStringEnd] "\n"] {
        if {[regexp {WARNING STA-[0-9]+\].*(not found|no valid objects)} $message]} {
            lappend ::failures "$path: [string trim $message]"
        }
    }
}

# Top-level slack in both analyses
# The port delays of the nominal analysis are removed clock by clock before
# the OCV ones are read, so that no delay of the first stays behind.
read_top_sdc [dict get $top_sdc_paths common]
set groups [port_groups]
set inputs {}
set outputs {}
dict for {key ports} $groups {
    if {[lindex $key 1] eq "in"} {
        lappend inputs {*}$ports
    } else {
        lappend outputs {*}$ports
    }
}
set top_slack {}
foreach analysis $analyses {
    if {$analysis eq "ocv"} {
        foreach clock [all_clocks] {
            unset_input_delay -clock [get_name $clock] $inputs
            unset_output_delay -clock [get_name $clock] $outputs
        }
    }
    read_top_sdc [dict get $top_sdc_paths $analysis]
    dict for {key ports} $groups {
        lassign $key group direction
        foreach check {setup hold} {
            dict set top_slack $analysis $key $check [worst_slack $ports $direction $check]
        }
    }
}

# Report
set row_format "%-8s %-4s %-6s %-16s %9s %-16s %9s %10s  %s"
proc row {args} {
    return [format $::row_format {*}$args]
}
proc signed {value} {
    if {$value eq "none"} {
        return none
    }
    return [format %+.1f $value]
}
set lines [list "Hand-off views against the routed block at $corner" \
    "views: $views_dir (Liberty $liberty)" "block: $flow_dir/6_final.odb with 6_final.spef" ""]

lappend lines "Clock arrival at the reference registers, ps" \
    [format "%-8s %-8s %-66s %8s %8s" analysis clock register early late]
foreach analysis $analyses {
    dict for {clock names} [reference_pins $handoff_sdc] {
        set shown [dict keys $names]
        if {[dict exists $block_reference $clock]} {
            foreach pin [dict get $block_reference $clock] {
                if {$pin ni $shown} {
                    lappend shown $pin
                }
            }
        }
        foreach pin $shown {
            lassign [dict get $latency $analysis $pin] early late
            set label [expr {[dict exists $names $pin] ? $pin : "$pin (block at $corner)"}]
            lappend lines [format "%-8s %-8s %-66s %8.1f %8.1f" $analysis $clock $label $early $late]
        }
    }
}
lappend lines ""

# Port counts
dict for {key ports} $groups {
    set count [expr {[dict exists $block_ports $key] ? [dict get $block_ports $key] : 0}]
    if {$count != [llength $ports]} {
        lappend failures "$key has [llength $ports] ports at the top and $count in the block"
    }
}
dict for {key count} $block_ports {
    if {![dict exists $groups $key]} {
        lappend failures "$key has $count ports in the block and none at the top"
    }
}

# Model fidelity
lappend lines [format "Model fidelity: derates removed on both sides, top within %.1f ps of the block" $tolerance] \
    [row group dir check "top port" top "block port" block difference result]
set hold_gaps {}
set reset_rows {}
dict for {key ports} $groups {
    lassign $key group direction
    foreach check {setup hold} {
        lassign [dict get $top_slack nominal $key $check] top_value top_port
        if {![dict exists $block_slack nominal $key $check]} {
            lappend failures "$results_path has no nominal $key $check slack"
            continue
        }
        lassign [dict get $block_slack nominal $key $check] block_value block_port
        set label block
        if {$direction eq "out" && $check eq "hold"} {
            if {![dict exists $block_bound $key]} {
                lappend failures "$results_path has no late-arrival hold bound for $key"
                continue
            }
            set actual $block_value
            lassign [dict get $block_bound $key] block_value block_port
            if {$actual ne "none" && $block_value ne "none"} {
                lappend hold_gaps [list $key $block_value $actual $block_port]
            }
        }
        set judged [expr {!($group eq "rst_*" && $check eq "setup")}]
        if {$top_value eq "none" && $block_value eq "none"} {
            lappend lines [row $group $direction $check - none - none - [expr {$judged ? "pass" : "not judged"}]]
            continue
        }
        if {$top_value eq "none" || $block_value eq "none"} {
            lappend lines [row $group $direction $check $top_port [signed $top_value] $block_port [signed $block_value] - \
                [expr {$judged ? "FAIL" : "not judged"}]]
            if {$judged} {
                lappend failures "fidelity $key $check at $corner is timed on one side only"
            }
            continue
        }
        set difference [expr {$top_value - $block_value}]
        if {!$judged} {
            set result "not judged"
            lappend reset_rows [list $key $difference]
        } elseif {abs($difference) > $tolerance} {
            set result FAIL
            lappend failures [format "fidelity %s %s at %s: top %+.1f ps, block %+.1f ps, %.1f ps apart" \
                $key $check $corner $top_value $block_value [expr {abs($difference)}]]
        } else {
            set result pass
        }
        if {$direction eq "out" && $check eq "hold"} {
            append result " (block at latest arrival)"
        }
        lappend lines [row $group $direction $check $top_port [signed $top_value] $block_port [signed $block_value] \
            [signed $difference] $result]
    }
}
lappend lines ""

# What the fidelity comparison leaves out
lappend lines "Output hold is compared with a bound, not with the block's own hold slack." \
    "The view has one clock-to-output arc per output edge, the late one, and the top level times hold with it." \
    "The top level's output hold is therefore compared with the block's hold slack taken at the latest arrival" \
    "of each output edge. The block's own hold slack is lower by the gap below, which the view cannot show:" \
    [format "  %-12s %12s %12s %8s  %s" group "latest" "own" gap port]
foreach gap $hold_gaps {
    lassign $gap key bound actual port
    lappend lines [format "  %-12s %+12.1f %+12.1f %8.1f  %s" $key $bound $actual [expr {$bound - $actual}] $port]
}
lappend lines "" \
    "Reset bounds are not judged: rst_* setup is left out of the pass/fail." \
    "set_max_delay -ignore_clock_latency bounds each reset from its port to its synchronizer without the clock" \
    "latency inside the block. The view turns the path into a setup check against its clock pin, which counts that" \
    "latency, and the top level's -ignore_clock_latency cannot take it out, so no view can represent the bound." \
    "The top level reads it high by:"
foreach reset $reset_rows {
    lassign $reset key difference
    lappend lines [format "  %-12s %+.1f ps" $key $difference]
}
lappend lines "Nothing else is left out." ""

# The top level's view with derates
lappend lines "As the top level sees it: derates on both sides, top level against the block (no limit)" \
    [row group dir check "top port" top "block port" block difference "margin to keep"]
dict for {key ports} $groups {
    lassign $key group direction
    foreach check {setup hold} {
        lassign [dict get $top_slack ocv $key $check] top_value top_port
        if {![dict exists $block_slack ocv $key $check]} {
            lappend failures "$results_path has no ocv $key $check slack"
            continue
        }
        lassign [dict get $block_slack ocv $key $check] block_value block_port
        if {$top_value eq "none" && $block_value eq "none"} {
            lappend lines [row $group $direction $check - none - none - -]
            continue
        }
        if {$top_value eq "none" || $block_value eq "none"} {
            lappend lines [row $group $direction $check $top_port [signed $top_value] $block_port [signed $block_value] - -]
            lappend failures "ocv $key $check at $corner is timed on one side only"
            continue
        }
        set difference [expr {$top_value - $block_value}]
        lappend lines [row $group $direction $check $top_port [signed $top_value] $block_port [signed $block_value] \
            [signed $difference] [format %.1f [expr {max($difference, 0.0)}]]]
    }
}
lappend lines "The top level must keep the last column as slack on each group, because the views read that much high."
foreach analysis $analyses {
    if {[llength [dict get $dropped $analysis]]} {
        lappend lines "" "Hand-off SDC lines left out at the top level, $analysis:" {*}[dict get $dropped $analysis]
    }
}

report_and_exit
