# Clock tree report of a keyer database
# usage: CLOCK_REPORT_DB=DB [CLOCK_REPORT_SPEF=SPEF] [CLOCK_REPORT_SAIF=SAIF] [CLOCK_REPORT_OUTPUT=FILE]
#        openroad -threads 2 -no_init -exit scripts/clock_tree_report.tcl

set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : ""}]
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set saif [expr {[info exists ::env(CLOCK_REPORT_SAIF)] ? $::env(CLOCK_REPORT_SAIF) : ""}]
set output [expr {[info exists ::env(CLOCK_REPORT_OUTPUT)] ? $::env(CLOCK_REPORT_OUTPUT) : ""}]
if {$database eq ""} {
    error "clock tree report: CLOCK_REPORT_DB names no database"
}
foreach file [list $database $spef $saif] {
    if {$file ne "" && ![file readable $file]} {
        error "clock tree report: cannot read $file"
    }
}
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) [file dirname $database]
}

# Libraries and corners
# setup.tcl asks for the flow's eight threads, so the command line's count is
# put back.
set threads [thread_count]
source flow/setup.tcl
set_thread_count $threads

set lines {}
proc say {line} {
    lappend ::lines $line
    puts $line
}

# Database and parasitics
# The placement estimate gives ideal clock nets no wire, so the clocks are
# propagated first. The constraints are read again afterwards, as in cts.tcl,
# because the port budgets refer to the mean register arrival.
read_stage $database
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set parasitics "extracted, $spef at both corners"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock nets as M5"
}
set ::clock_tree_built 1
read_sdc constraints/keyer_func.sdc
set block [ord::get_db_block]
say "Clock tree report of $database"
say "parasitics: $parasitics"
say "constraints: constraints/keyer_func.sdc, propagated clocks"
say ""

# Clock arrival at a pin in ps, as sign-off measures it (as in cts.tcl)
proc clock_arrival {pin clock corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Tree walk from the clock ports
# Any cell on a clock net other than a sink, buffer, inverter or clock gate
# stops the walk and is listed.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [[sta::sta_to_db_pin $pin] getName] 1
}
set sinks {}
set tree_cells {}
set cell_clock {}
set strangers {}
foreach clock {clk_pix clk_reg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock tree report: $database has no net on port $clock"
    }
    set pending [list [list [$port getNet] {} {} 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net gates delays buffers
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $register_pins [$iterm getName]]} {
                lappend sinks [list $clock $gates $delays $buffers [$iterm getName]]
                continue
            }
            set library_cell [get_lib_cells -of_objects [get_cells $name]]
            set next [$inst getFirstOutput]
            set next_net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
            dict set cell_clock $name $clock
            if {[string match ICG* $master]} {
                dict set tree_cells $name gate
                lappend pending [list $next_net [concat $gates [list [regsub {\.u_icg$} $name ""]]] $delays $buffers]
            } elseif {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
                dict set strangers [$iterm getName] $master
            } elseif {$next_net eq "NULL"} {
                dict set tree_cells $name load
            } elseif {[string match delaybuf_* $name]} {
                dict set tree_cells $name [expr {[llength $gates] ? "gated_delay" : "delay"}]
                lappend pending [list $next_net $gates [concat $delays [list $name]] $buffers]
            } else {
                dict set tree_cells $name buffer
                lappend pending [list $next_net $gates $delays [expr {$buffers + 1}]]
            }
        }
    }
}
if {![llength $sinks]} {
    error "clock tree report: no register or memory clock pin is reached from clk_pix or clk_reg"
}
set reached [llength $sinks]
set unreached [expr {[dict size $register_pins] - $reached}]
say "sinks: $reached register and memory clock pins reached, $unreached not reached from the clock ports"
if {[dict size $strangers]} {
    say "not followed: [dict size $strangers] pins of other cells on clock nets, such as [lrange [dict keys $strangers] 0 2]"
}
say ""

# Power
# Memories are left out of the standard-cell total, as in the power check,
# and are counted at 3 mW each instead.
set memory_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        incr memory_count
    }
}
set memory_mw 3.0
say "== Clock network power at SS"
if {$saif eq ""} {
    say "skipped: no activity file given (CLOCK_REPORT_SAIF), and OpenSTA's default activity says nothing about gated clocks"
} else {
    read_saif -scope dut $saif
    with_output_to_variable annotation {report_activity_annotation}
    set annotated 0
    foreach line [split $annotation \n] {
        regexp {^saif\s+(\d+)$} [string trim $line] -> annotated
    }
    if {$annotated == 0} {
        error "clock tree report: $saif annotates no pin under scope dut"
    }
    say "activity: $saif, $annotated pins annotated"
    set scene [sta::find_scene slow]
    with_output_to_variable power_table {report_power -scene slow}
    foreach line [split [string trim $power_table] \n] {
        say $line
    }
    set figures [sta::design_power $scene]
    set cells [expr {1000 * ([lindex $figures 3] - [lindex $figures 19] - [lindex $figures 23])}]
    set opensta_clock [expr {1000 * [lindex $figures 15]}]

    set sums {}
    foreach kind {buffer delay gated_delay gate load} {
        dict set sums $kind [list 0 0.0 0.0 0.0 0.0]
    }
    dict for {name kind} $tree_cells {
        lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
        lassign [dict get $sums $kind] count sum_internal sum_switching sum_leakage sum_total
        dict set sums $kind [list [incr count] [expr {$sum_internal + 1000 * $internal}] \
            [expr {$sum_switching + 1000 * $switching}] [expr {$sum_leakage + 1000 * $leakage}] \
            [expr {$sum_total + 1000 * $total}]]
    }
    say ""
    say "clock network in mW, and its share of the standard-cell power"
    say [format "%-24s %6s %9s %9s %9s %9s %7s" "" cells internal switching leakage total share]
    set network {0 0.0 0.0 0.0 0.0}
    foreach {kind label} {
        buffer "clock buffers" delay "delay buffers, ungated" gated_delay "delay buffers, gated"
        gate "clock gates (ICG)" load "dummy loads"
    } {
        lassign [dict get $sums $kind] count internal switching leakage total
        say [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f %6.1f%%" $label $count $internal $switching $leakage $total \
            [expr {100 * $total / $cells}]]
        set network [lmap sum $network value [dict get $sums $kind] {expr {$sum + $value}}]
    }
    lassign $network count internal switching leakage total
    say [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f %6.1f%%" "clock network" $count $internal $switching $leakage $total \
        [expr {100 * $total / $cells}]]
    say ""
    say [format "standard cells: %.3f mW, memories %d x %.1f mW apart" $cells $memory_count $memory_mw]
    say [format "clock network: %.3f mW, %.1f%% of the standard cells, %.1f%% with the memories" $total \
        [expr {100 * $total / $cells}] [expr {100 * $total / ($cells + $memory_count * $memory_mw)}]]
    say [format "clock nets' switching: %.3f mW (wires and sink pins, booked to the driving tree cell)" $switching]
    set delay_total [expr {[lindex [dict get $sums delay] 4] + [lindex [dict get $sums gated_delay] 4]}]
    say [format "delay buffers: %.3f mW, %.1f%% of the clock network" $delay_total [expr {100 * $delay_total / $total}]]
    say [format "OpenSTA's clock group: %.3f mW" $opensta_clock]
    say "counted: every buffer, inverter and clock gate reached from the clock ports, with their internal and"
    say "leakage power and the switching of the nets they drive. The port nets clk_pix and clk_reg and the"
    say "internal power of the register and memory clock pins are not counted (registers and memories)."
}
say ""

# Sink groups by clock and ordered gates
set groups {}
set sink_delays {}
foreach sink $sinks {
    lassign $sink clock gates delays buffers pin_name
    set pin [sta::find_pin $pin_name]
    set slow [clock_arrival $pin $clock slow]
    set fast [clock_arrival $pin $clock fast]
    if {$slow eq "" || $fast eq ""} {
        error "clock tree report: $pin_name has no upright $clock arrival"
    }
    dict lappend groups [list $clock $gates] [list [llength $delays] $buffers $slow $fast $pin_name]
    dict set sink_delays $pin_name $delays
}
set group_keys [lsort -command {apply {{a b} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
    if {$order == 0} {
        set order [expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}]
    }
    if {$order == 0} {
        set order [string compare [lindex $a 1] [lindex $b 1]]
    }
    return $order
}}} [dict keys $groups]]

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

say "== Sink groups (insertion delay in ps at SS and FF, midway between early and late)"
say [format "%-4s %-7s %5s %8s %9s %21s %5s %21s %5s  %s" group clock sinks delaybuf "other buf" "SS min/mean/max" skew \
    "FF min/mean/max" skew gates]
set index 0
set group_of {}
set group_depth {}
set clock_arrivals {}
foreach key $group_keys {
    lassign $key clock gates
    set members [dict get $groups $key]
    set label G[incr index]
    dict set group_depth $label [format "%s, %d gate%s" $clock [llength $gates] [expr {[llength $gates] == 1 ? "" : "s"}]]
    foreach member $members {
        dict set group_of [get_full_name [[sta::find_pin [lindex $member 4]] instance]] $label
        dict lappend clock_arrivals $clock [lrange $member 2 3]
    }
    lassign [spread [lmap member $members {lindex $member 0}]] delay_low - delay_high
    lassign [spread [lmap member $members {lindex $member 1}]] other_low - other_high
    lassign [spread [lmap member $members {lindex $member 2}]] slow_low slow_mean slow_high
    lassign [spread [lmap member $members {lindex $member 3}]] fast_low fast_mean fast_high
    say [format "%-4s %-7s %5d %8s %9s %7.1f %6.1f %6.1f %5.1f %7.1f %6.1f %6.1f %5.1f  %s" $label $clock [llength $members] \
        $delay_low-$delay_high $other_low-$other_high $slow_low $slow_mean $slow_high [expr {$slow_high - $slow_low}] \
        $fast_low $fast_mean $fast_high [expr {$fast_high - $fast_low}] [expr {[llength $gates] ? [join $gates " > "] : "(no gate)"}]]
}
say ""
dict for {clock arrivals} $clock_arrivals {
    lassign [spread [lmap arrival $arrivals {lindex $arrival 0}]] slow_low slow_mean slow_high
    lassign [spread [lmap arrival $arrivals {lindex $arrival 1}]] fast_low fast_mean fast_high
    say [format "%s: %d sinks, SS %.1f to %.1f ps (skew %.1f), FF %.1f to %.1f ps (skew %.1f), register mean SS %.1f FF %.1f" \
        $clock [llength $arrivals] $slow_low $slow_high [expr {$slow_high - $slow_low}] $fast_low $fast_high \
        [expr {$fast_high - $fast_low}] [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
say ""

# Delay buffer chains
# A chain starts at a delay buffer that no delay buffer drives. Loads of the
# chain other than the next delay buffer are taps.
say "== Delay buffer chains (delay in ps at SS from the first input to the last output)"
say [format "%-22s %6s %-20s %7s %4s %6s  %s" "first buffer" length master "delay" taps sinks "from net (driver) -> loads at the end"]
set delay_buffers [lsearch -all -inline -glob [dict keys $tree_cells] delaybuf_*]
foreach name [lsort -dictionary $delay_buffers] {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
        continue
    }
    set chain [list $name]
    set taps 0
    set masters {}
    while 1 {
        lappend masters [[$inst getMaster] getName]
        set loads {}
        set following ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match delaybuf_* [[$iterm getInst] getName]]} {
                set following [$iterm getInst]
            } else {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {$following eq ""} {
            break
        }
        incr taps [llength $loads]
        set inst $following
        lappend chain [$inst getName]
    }
    set clock [dict get $cell_clock $name]
    set start [clock_arrival [sta::find_pin $name/A] $clock slow]
    set end [clock_arrival [sta::find_pin [lindex $chain end]/Y] $clock slow]
    if {$start eq "" || $end eq ""} {
        error "clock tree report: no $clock arrival along the chain from $name"
    }
    set below 0
    dict for {pin delays} $sink_delays {
        if {[lindex $chain end] in $delays} {
            incr below
        }
    }
    set source [expr {$driver eq "NULL" ? "port" : [$driver getName]}]
    set shown [lrange $loads 0 2]
    if {[llength $loads] > 3} {
        lappend shown "+[expr {[llength $loads] - 3}] more"
    }
    say [format "%-22s %6d %-20s %7.1f %4d %6d  %s (%s) -> %s" $name [llength $chain] [join [lsort -unique $masters] ,] \
        [expr {$end - $start}] $taps $below [$input_net getName] $source [join $shown " "]]
}
say [format "%d delay buffers in all" [llength $delay_buffers]]
say ""

# Setup paths between groups
# Only the worst path of each endpoint is counted, so a pair of groups with
# paths that are never an endpoint's worst does not show.
say "== Setup paths between groups (endpoints whose worst path runs from one group to the other)"
dict for {name kind} $tree_cells {
    if {$kind eq "gate"} {
        dict set group_of [get_full_name [sta::find_instance $name]] ICG
    }
}
dict set group_depth ICG "clock gate enable"
dict set group_depth port port
dict set group_depth other "other cell"
proc group_of_pin {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [get_full_name [$pin instance]]
    return [expr {[dict exists $::group_of $name] ? [dict get $::group_of $name] : "other"}]
}
proc tally {name key slack} {
    upvar $name pairs
    set count 0
    set worst $slack
    if {[dict exists $pairs $key]} {
        lassign [dict get $pairs $key] count worst
    }
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
}
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set pairs {}
set depth_pairs {}
foreach path_end $path_ends {
    set from [group_of_pin [get_property $path_end startpoint]]
    set to [group_of_pin [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    tally pairs [list $from $to] $slack
    tally depth_pairs [list [dict get $group_depth $from] [dict get $group_depth $to]] $slack
}
say "launch group: capture group endpoints/worst slack in ps, worst first"
foreach from [lsort -dictionary -unique [lmap key [dict keys $pairs] {lindex $key 0}]] {
    set entries {}
    dict for {key figures} [dict filter $pairs key [list $from *]] {
        lappend entries [list [lindex $key 1] {*}$figures]
    }
    set words [lmap entry [lsort -real -index 2 $entries] {format "%s %d/%.0f" {*}$entry}]
    for {set first 0} {$first < [llength $words]} {incr first 8} {
        say [format "%-6s %s" [expr {$first ? "" : "$from:"}] [join [lrange $words $first [expr {$first + 7}]] ",  "]]
    }
}
say ""
say [format "%-20s %-20s %9s %11s" "launch depth" "capture depth" endpoints "worst slack"]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $depth_pairs]]] {
    say [format "%-20s %-20s %9d %11.1f" {*}$key {*}[dict get $depth_pairs $key]]
}
say [format "%d endpoints, %d group pairs" [llength $path_ends] [dict size $pairs]]

if {$output ne ""} {
    set handle [open $output w]
    puts $handle [join $lines \n]
    close $handle
}
