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

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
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

# Each tree cell also gets its level below the port and its gated segment,
# the part of the tree below the port or below one clock gate.
set sinks {}
set tree_cells {}
set cell_clock {}
set cell_level {}
set cell_segment {}
set segment_top {}
set segment_sinks {}
set segment_gates {}
set segment_depths {}
set strangers {}
foreach clock {clk_pix clk_reg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock tree report: $database has no net on port $clock"
    }
    dict set segment_top $clock [list $clock $clock]
    set pending [list [list [$port getNet] {} {} 0 0 $clock 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net gates delays buffers level segment depth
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
                dict incr segment_sinks $segment
                dict lappend segment_depths $segment $depth
                continue
            }
            set library_cell [get_lib_cells -of_objects [get_cells $name]]
            set next [$inst getFirstOutput]
            set next_net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
            dict set cell_clock $name $clock
            dict set cell_level $name [expr {$level + 1}]
            dict set cell_segment $name $segment
            if {[string match ICG* $master]} {
                dict set tree_cells $name gate
                dict set cell_segment $name $name
                dict set segment_top $name [list $clock [$next getName]]
                dict lappend segment_gates $segment $name
                dict lappend segment_depths $segment $depth
                lappend pending [list $next_net [concat $gates [list [regsub {\.u_icg$} $name ""]]] $delays $buffers \
                    [expr {$level + 1}] $name 0]
            } elseif {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
                dict set strangers [$iterm getName] $master
            } elseif {$next_net eq "NULL"} {
                dict set tree_cells $name load
            } elseif {[string match delaybuf_* $name]} {
                dict set tree_cells $name [expr {[llength $gates] ? "gated_delay" : "delay"}]
                lappend pending [list $next_net $gates [concat $delays [list $name]] $buffers [expr {$level + 1}] $segment \
                    [expr {$depth + 1}]]
            } else {
                dict set tree_cells $name buffer
                lappend pending [list $next_net $gates $delays [expr {$buffers + 1}] [expr {$level + 1}] $segment \
                    [expr {$depth + 1}]]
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
    set cell_power {}
    dict for {name kind} $tree_cells {
        lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
        dict set cell_power $name [lmap value [list $internal $switching $leakage $total] {expr {1000 * $value}}]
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

# Clock network breakdown
# Each table sums the tree cells of the power section in its own way, so
# each must come back to the network total.
proc add_power {name key cell} {
    upvar $name groups
    set sum [expr {[dict exists $groups $key] ? [dict get $groups $key] : {0 0.0 0.0 0.0 0.0}}]
    set figures [dict get $::cell_power $cell]
    dict set groups $key [list [expr {[lindex $sum 0] + 1}] {*}[lmap value [lrange $sum 1 end] figure $figures {
        expr {$value + $figure}
    }]]
}

proc reconcile {label groups} {
    set count [tcl::mathop::+ 0 {*}[lmap figures [dict values $groups] {lindex $figures 0}]]
    set sum [tcl::mathop::+ 0.0 {*}[lmap figures [dict values $groups] {lindex $figures 4}]]
    lassign $::network network_count - - - network_total
    set miss [expr {100.0 * ($sum - $network_total) / $network_total}]
    say [format "check: the %s add up to %.3f mW in %d cells, the clock network to %.3f mW in %d (%+.2f%%)" \
        $label $sum $count $network_total $network_count $miss]
    if {abs($miss) > 0.5 || $count != $network_count} {
        error "clock tree report: the $label do not add up to the clock network ($sum mW in $count cells)"
    }
}

proc register_internal {instances scene} {
    set sum 0.0
    foreach instance $instances {
        set sum [expr {$sum + 1000 * [lindex [sta::instance_power $instance $scene] 0]}]
    }
    return $sum
}

proc by_total {groups} {
    return [lmap entry [lsort -real -decreasing -index 1 [lmap {key figures} $groups {list $key [lindex $figures 4]}]] {
        lindex $entry 0
    }]
}

# Wire of a net in um, from its routed segments where it has a wire and
# from the half perimeter of its pins where it has none
proc wire_length {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set length 0
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {![$box isVia]} {
                    incr length [$box getLength]
                }
            }
        }
        foreach object [list $iterator $path $shape] {
            $object -delete
        }
        return [list [expr {double($length) / $dbu}] routed]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return [list 0.0 estimated]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list [expr {double($width + $height) / $dbu}] estimated]
}

if {$saif eq ""} {
    say "== Clock network breakdown"
    say "skipped: the tables by master, level, gated segment and fanout and the register clock pins all rest on"
    say "the activity, and no activity file was given (CLOCK_REPORT_SAIF)"
    say ""
} else {
    # Nets driven by tree cells
    # Dummy loads drive no net.
    set net_figures {}
    set wire_methods {routed 0 estimated 0}
    set origins {}
    set pin_cap_sum 0.0
    set wire_cap_sum 0.0
    set pin_switching 0.0
    set wire_switching 0.0
    foreach name [dict keys $tree_cells] {
        set driver [[$block findInst $name] getFirstOutput]
        if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
            continue
        }
        set net [$driver getNet]
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        lassign [wire_length $net] wire method
        dict incr wire_methods $method
        set sta_net [sta::find_net [$net getName]]
        set pin_cap [$sta_net pin_capacitance $scene max]
        set wire_cap [$sta_net wire_capacitance $scene max]
        set pin_cap_sum [expr {$pin_cap_sum + $pin_cap}]
        set wire_cap_sum [expr {$wire_cap_sum + $wire_cap}]
        set switching [lindex [dict get $cell_power $name] 1]
        if {$pin_cap + $wire_cap > 0} {
            set pin_switching [expr {$pin_switching + $switching * $pin_cap / ($pin_cap + $wire_cap)}]
            set wire_switching [expr {$wire_switching + $switching * $wire_cap / ($pin_cap + $wire_cap)}]
        }
        dict incr origins [lindex [get_property [sta::find_pin [$driver getName]] activity] 2]
        dict set net_figures $name [list $loads $wire]
    }

    # By master
    set masters {}
    set master_nets {}
    dict for {name kind} $tree_cells {
        set master [[[$block findInst $name] getMaster] getName]
        add_power masters $master $name
        if {[dict exists $net_figures $name]} {
            lassign [dict get $net_figures $name] loads wire
            set sum [expr {[dict exists $master_nets $master] ? [dict get $master_nets $master] : {0 0 0.0}}]
            lassign $sum nets load_sum wire_sum
            dict set master_nets $master [list [incr nets] [expr {$load_sum + $loads}] [expr {$wire_sum + $wire}]]
        }
    }
    say "== Clock network by buffer master (mW at SS)"
    say [format "%-26s %6s %9s %9s %9s %9s %10s %8s" master cells internal switching leakage total loads/cell "wire um"]
    foreach master [by_total $masters] {
        lassign [dict get $masters $master] count internal switching leakage total
        set loads 0.0
        set wire -
        if {[dict exists $master_nets $master]} {
            lassign [dict get $master_nets $master] nets load_sum wire_sum
            set loads [expr {double($load_sum) / $count}]
            set wire [format %.1f [expr {$wire_sum / $nets}]]
        }
        say [format "%-26s %6d %9.3f %9.3f %9.3f %9.3f %10.1f %8s" $master $count $internal $switching $leakage $total $loads $wire]
    }
    say "loads/cell counts every cell of the master, dummy loads with none; wire is the mean over the nets they drive"
    reconcile masters $masters
    say ""

    # By level
    set levels {}
    set level_masters {}
    dict for {name level} $cell_level {
        if {![dict exists $tree_cells $name]} {
            continue
        }
        add_power levels $level $name
        dict lappend level_masters $level [regsub {_ASAP7_75t} [[[$block findInst $name] getMaster] getName] ""]
    }
    say "== Clock network by tree level (the first tree cell below the port is level 1, mW at SS)"
    say [format "%-5s %6s %9s %9s %9s %9s  %s" level cells internal switching leakage total masters]
    foreach level [lsort -integer [dict keys $levels]] {
        lassign [dict get $levels $level] count internal switching leakage total
        set counts {}
        foreach master [dict get $level_masters $level] {
            dict incr counts $master
        }
        set present [lmap {master number} $counts {list $master $number}]
        set present [lmap entry [lsort -integer -decreasing -index 1 $present] {join $entry :}]
        say [format "%-5d %6d %9.3f %9.3f %9.3f %9.3f  %s" $level $count $internal $switching $leakage $total $present]
    }
    reconcile levels $levels
    say ""

    # By gated segment
    # A clock gate is counted in the segment that it drives, because its
    # output is that segment's top net.
    set segments {}
    dict for {name segment} $cell_segment {
        if {[dict exists $tree_cells $name]} {
            add_power segments $segment $name
        }
    }
    dict for {segment top} $segment_top {
        if {![dict exists $segments $segment]} {
            dict set segments $segment {0 0.0 0.0 0.0 0.0}
        }
    }
    say "== Clock network by gated segment (from a clock port or a clock gate down to the next gates and sinks, mW at SS)"
    say [format "%5s %6s %5s %5s %9s %9s %9s %9s %8s %-7s %s" cells depth sinks gates internal switching leakage total \
        activity source segment]
    foreach segment [by_total $segments] {
        lassign [dict get $segments $segment] count internal switching leakage total
        lassign [dict get $segment_top $segment] clock top
        if {$segment eq $clock} {
            set label "$clock (port)"
            set activity [get_property [get_ports $clock] activity]
        } else {
            set label [regsub {\.u_icg$} $segment ""]
            set activity [get_property [sta::find_pin $top] activity]
        }
        lassign $activity density - origin
        set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]
        set depth -
        if {[dict exists $segment_depths $segment]} {
            lassign [spread [dict get $segment_depths $segment]] low - high
            set depth $low-$high
        }
        set sink_count [expr {[dict exists $segment_sinks $segment] ? [dict get $segment_sinks $segment] : 0}]
        set gate_count [expr {[dict exists $segment_gates $segment] ? [llength [dict get $segment_gates $segment]] : 0}]
        say [format "%5d %6s %5d %5d %9.3f %9.3f %9.3f %9.3f %8.3f %-7s %s" $count $depth $sink_count $gate_count \
            $internal $switching $leakage $total [expr {$density * $period / 2}] $origin $label]
    }
    say "cells: tree cells of the segment, its own gate included; depth: buffers from the top net to the sinks and"
    say "gates it feeds; activity: transitions of the top net per clock period / 2, with the source of that figure"
    reconcile segments $segments
    say ""

    # By fanout
    set bins {}
    set bin_wires {}
    dict for {name kind} $tree_cells {
        if {[dict exists $net_figures $name]} {
            lassign [dict get $net_figures $name] loads wire
            set bin [expr {$loads == 0 ? "none" : $loads == 1 ? "1" : $loads <= 4 ? "2-4" : $loads <= 10 ? "5-10" :
                $loads <= 20 ? "11-20" : $loads <= 40 ? "21-40" : "over 40"}]
            dict lappend bin_wires $bin $wire
        } else {
            set bin "none"
        }
        add_power bins $bin $name
    }
    say "== Loads and wire per driving tree cell (mW at SS)"
    say [format "%-8s %6s %9s %9s %9s %9s %8s" loads cells internal switching leakage total "wire um"]
    foreach bin {1 2-4 5-10 11-20 21-40 "over 40" none} {
        if {![dict exists $bins $bin]} {
            say [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f %8s" $bin 0 0 0 0 0 -]
            continue
        }
        lassign [dict get $bins $bin] count internal switching leakage total
        set wire -
        if {[dict exists $bin_wires $bin]} {
            set wire [format %.1f [lindex [spread [dict get $bin_wires $bin]] 1]]
        }
        say [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f %8s" $bin $count $internal $switching $leakage $total $wire]
    }
    say "none: dummy loads, which drive no net; wire um: mean length of the driven nets"
    reconcile "fanout bins" $bins
    say [format "wire length: %d nets from their routed segments in the database, %d from the half perimeter of their pins" \
        [dict get $wire_methods routed] [dict get $wire_methods estimated]]
    set net_count [dict size $net_figures]
    say [format "net capacitance at SS over the %d nets driven by tree cells: pins %.1f fF, wire %.1f fF (%.1f%% wire)" \
        $net_count [expr {1e15 * $pin_cap_sum}] [expr {1e15 * $wire_cap_sum}] [expr {100 * $wire_cap_sum / ($pin_cap_sum + $wire_cap_sum)}]]
    set port_caps {}
    foreach clock {clk_pix clk_reg} {
        set sta_net [sta::find_net [[[$block findBTerm $clock] getNet] getName]]
        lappend port_caps [format "%s pins %.1f fF, wire %.1f fF" $clock [expr {1e15 * [$sta_net pin_capacitance $scene max]}] \
            [expr {1e15 * [$sta_net wire_capacitance $scene max]}]]
    }
    say "port nets, not in the network's switching: [join $port_caps {; }]"
    say "capacitance source: OpenSTA's Net pin_capacitance and wire_capacitance, slow scene, maximum, parasitics as above"
    say [format "nets' switching split by each net's capacitance ratio: pins %.3f mW, wire %.3f mW" $pin_switching $wire_switching]

    # The timer takes the clock's own rate on the ungated nets below the
    # ports, even where the activity file covers them.
    set from_file [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
    set from_clock [expr {[dict exists $origins clock] ? [dict get $origins clock] : 0}]
    say [format "activity of the %d nets driven by tree cells: %d from the activity file, %d at the clock's own rate,\
        %d without annotation (sources: %s)" $net_count $from_file $from_clock [expr {$net_count - $from_file - $from_clock}] \
        [join [lmap {origin number} $origins {list $origin $number}] ", "]]
    say ""

    # Register clock pins
    # The registers' internal power is taken with the activity file and again
    # with every pin but the clock held still. A pin activity set by command
    # replaces the file's in this OpenSTA, which is checked below. The pins get
    # their old figures back afterwards.
    set register_instances {}
    set idle_pins {}
    set saved {}
    set before {}
    set memory_sinks 0
    foreach sink $sinks {
        lassign $sink clock - - - pin_name
        set clock_pin [sta::find_pin $pin_name]
        set instance [$clock_pin instance]
        if {[[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] getName] eq $memory_master} {
            incr memory_sinks
            continue
        }
        dict lappend register_instances $clock $instance
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin lib_pin_name] ne [get_property $clock_pin lib_pin_name]} {
                lappend idle_pins $pin
                lappend saved [list $pin {*}[get_property $pin activity]]
            }
        }
    }
    dict for {clock instances} $register_instances {
        dict set before $clock [register_internal $instances $scene]
    }
    set_power_activity -pins $idle_pins -activity 0 -duty 0
    set moving {}
    foreach pin $idle_pins {
        if {[lindex [get_property $pin activity] 0] > 0} {
            lappend moving [get_full_name $pin]
        }
    }
    if {[llength $moving]} {
        error "clock tree report: [llength $moving] register pins keep their activity after set_power_activity, such as [lindex $moving 0]"
    }
    say "== Register clock pins (internal power at SS, memories left out)"
    say [format "%-8s %9s %9s %9s %9s" clock registers internal data "clock pin"]
    set all {0 0.0 0.0 0.0}
    dict for {clock instances} $register_instances {
        set after [register_internal $instances $scene]
        set internal [dict get $before $clock]
        set row [list [llength $instances] $internal [expr {$internal - $after}] $after]
        say [format "%-8s %9d %9.3f %9.3f %9.3f" $clock {*}$row]
        set all [lmap sum $all value $row {expr {$sum + $value}}]
    }
    say [format "%-8s %9d %9.3f %9.3f %9.3f" all {*}$all]
    set clock_pin_total [lindex $all 3]

    # Activity put back
    foreach entry $saved {
        lassign $entry pin density duty origin
        if {$origin in {saif user}} {
            sta::set_power_pin_activity $pin $density $duty
        } else {
            sta::unset_power_pin_activity $pin
        }
    }
    set figures [sta::design_power $scene]
    set restored [expr {1000 * ([lindex $figures 3] - [lindex $figures 19] - [lindex $figures 23])}]
    say [format "method: internal power of the %d registers with the activity file, then with their %d non-clock pins at" \
        [llength [concat {*}[dict values $register_instances]]] [llength $idle_pins]]
    say "activity 0 and duty 0 (set_power_activity -pins, which replaced the file's figure on every one of them). The"
    say "difference is data related, the rest is drawn by the clock pins. Leakage and the registers' output nets are"
    say "not in these figures."
    say [format "memories: %d clock pins left out, because their Liberty internal power is not credible, and the power" $memory_sinks]
    say [format "check counts them at %.1f mW each instead" $memory_mw]
    say [format "activity put back afterwards: standard cells %.3f mW, %.3f mW before" $restored $cells]
    if {abs($restored - $cells) > 1e-4 * $cells} {
        error "clock tree report: the activity was not put back ($restored against $cells mW)"
    }
    say ""

    # Summary
    set buffer_internal 0.0
    foreach kind {buffer delay gated_delay} {
        set buffer_internal [expr {$buffer_internal + [lindex [dict get $sums $kind] 1]}]
    }
    lassign $network - - network_switching network_leakage network_total
    say [format "summary: clock network %.3f mW = buffers' internal %.3f + nets' switching %.3f (pins %.3f, wire %.3f by the\
        capacitance ratio) + gates' internal %.3f + dummy loads' internal %.3f + leakage %.3f, plus register clock pins %.3f mW" \
        $network_total $buffer_internal $network_switching $pin_switching $wire_switching [lindex [dict get $sums gate] 1] \
        [lindex [dict get $sums load] 1] $network_leakage $clock_pin_total]
    say ""
}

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
