# Keyer ECO on the routed database
source flow/setup.tcl
set ::clock_tree_built 1
read_stage $flow_dir/5_2_route.odb
read_spef -corner slow $flow_dir/5_2_route.spef
read_spef -corner fast $flow_dir/5_2_route.spef
set block [ord::get_db_block]

# Port budgets as sign-off times them
# The constraints hang the port budgets on the register nearest the clock's
# mean arrival (at_mean_arrival). With both corners loaded it takes the
# register nearest at all corners at once, which sat 7 ps after the fast
# mean and 11 ps after the slow one in run r10; sign-off times each corner in
# a session of its own and takes a register at that corner's mean. So the
# flow saw input hold and output setup up to 11 ps better than sign-off, and
# the ECO left two input ports at -0.3 ps hold at FF. For the repair, the
# input minimum and output maximum delays move by the reference register's
# offset from the mean, the larger of the corners, so that no corner's
# reference is later than the one that sign-off takes.
proc reference_offset {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set offset 0.0
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set pin $::clock_arrival::chosen($key)
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {corner time} [dict get $arrivals $clock] {
            set offset [expr {max($offset, [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]])}]
        }
    }
    return $offset
}

proc guard_port_budgets {file} {
    set offsets {}
    foreach clock {clk_pix clk_reg} {
        dict set offsets $clock [reference_offset $clock]
        puts [format "port budgets: %s reference %.1f ps after the mean" $clock [dict get $offsets $clock]]
    }
    write_sdc $file
    set channel [open $file]
    set moved 0
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> direction value clock rest]
            || ![string match {*-reference_pin*} $rest] || ![dict exists $offsets $clock]} {
            continue
        }
        set offset [dict get $offsets $clock]
        if {$direction eq "input" && [string match {-min *} $rest]} {
            set value [expr {$value - $offset}]
        } elseif {$direction eq "output" && [string match {-max *} $rest]} {
            set value [expr {$value + $offset}]
        } else {
            continue
        }
        eval [list set_${direction}_delay $value -clock [get_clocks $clock]] $rest
        incr moved
    }
    close $channel
    if {$moved == 0} {
        error "port budgets: no referenced port delay found in $file"
    }
    puts "port budgets: $moved delays moved"
}
guard_port_budgets $flow_dir/5_3_eco_guarded.sdc

# Slew is repaired 15% under the libraries' 320 ps max_transition, since the
# route after the edits changes the wires: in run r10, repaired to the limit
# on the estimate, 8 pins came out between 320 and 331 ps. On the first
# route, 20 nets were over 272 ps.
set slew_limit 320.0
set slew_margin 15
set slew_target [expr {$slew_limit * (100 - $slew_margin) / 100.0}]

# Cell, place and orientation of an instance
# The threshold flavours of a cell share one layout, so a Vt swap keeps the
# footprint and only a change of size counts.
proc footprint {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} cell
    return [list $cell [$inst getLocation] [$inst getOrient]]
}

# Worst slack of the constrained path ends, from a path search
# The timer's incremental worst slack (worst_slack) can hold an unconstrained
# end after many swaps. In r05 it read -1,465 ps at a scan flop's SE pin, the
# arrival of the free scan_en, while every path group met, and a whole chunk
# of swaps went back for nothing. The path search reports only constrained
# ends.
proc path_slack {min_max} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc misses {} {
    return [list \
        setup [path_slack max] \
        hold [path_slack min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

# Threshold recovery
# A cell whose paths keep enough setup slack takes the next slower flavour
# of the same footprint, so no wire moves. Cells that drive the clock
# network stay as they are.
proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::find_pin [$iterm getName]]
        }
    }
    return $pins
}

# Worst setup slack at the cell's data pins: outputs for the paths that
# start or pass there, inputs for a flop's own setup check
proc cell_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "" || [sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc on_clock_network {inst} {
    foreach pin [output_pins $inst] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return [string match {ICG*} [[$inst getMaster] getName]]
}

# Swaps in chunks, most slack first. After each chunk, the swapped cells
# that now sit on a path under the margin go back. Returns the swapped
# cells with their former masters.
proc recover_threshold {from to margin chunk} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *_ASAP7_75t_$from [[$inst getMaster] getName]] || [on_clock_network $inst]} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack > 2 * $margin && $slack < 1e29} {
            lappend candidates [list $slack $inst]
        }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set kept {}
    for {set start 0} {$start < [llength $candidates]} {incr start $chunk} {
        set swapped {}
        foreach entry [lrange $candidates $start [expr {$start + $chunk - 1}]] {
            set inst [lindex $entry 1]
            set master [$inst getMaster]
            regsub "_$from\$" [$master getName] "_$to" other
            set other [$db findMaster $other]
            if {$other ne "NULL"} {
                $inst swapMaster $other
                lappend swapped [list $inst $master]
            }
        }
        for {set pass 0} {$pass < 5 && [path_slack max] < $margin} {incr pass} {
            set still {}
            foreach entry $swapped {
                lassign $entry inst master
                if {[cell_slack $inst] < $margin} {
                    $inst swapMaster $master
                } else {
                    lappend still $entry
                }
            }
            set swapped $still
        }
        if {[path_slack max] < $margin} {
            foreach entry $swapped {
                lassign $entry inst master
                $inst swapMaster $master
            }
            set swapped {}
        }
        lappend kept {*}$swapped
        puts [format "threshold recovery %s to %s: %d of %d candidates, worst slack %.1f ps" \
            $from $to [llength $kept] [expr {min($start + $chunk, [llength $candidates])}] [path_slack max]]
    }
    return $kept
}

# Swapped cells that drive a net with a pin over the slew limit, or start
# a hold miss, get their former masters back. Last swaps go first, so a
# cell that took two steps can fall back one or both.
proc net_slew {pin} {
    set worst 0.0
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc restore_threshold {swapped slew_limit} {
    set kept {}
    foreach entry [lreverse $swapped] {
        lassign $entry inst master
        set bad 0
        foreach pin [output_pins $inst] {
            set hold [get_property $pin slack_min]
            if {[net_slew $pin] > $slew_limit || ($hold ne "" && $hold < 0)} {
                set bad 1
            }
        }
        if {$bad} {
            $inst swapMaster $master
        } else {
            lappend kept $entry
        }
    }
    puts "threshold recovery: [expr {[llength $swapped] - [llength $kept]}] swaps undone for slew or hold"
    return $kept
}

# Clock arrival at a pin, in ps, as sign-off measures it
proc clock_arrival {pin clock corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Offset of a clock pin from its clock's mean arrival, the larger of the
# two corners, signed
proc mean_offset {pin clock} {
    set worst 0.0
    foreach corner {slow fast} {
        set offset [expr {[clock_arrival $pin $clock $corner] - [mean_clock_arrival $clock $corner]}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# A net below no clock gate: every driver up to the port is a buffer
proc ungated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Reset synchronizers near the mean
# Sign-off holds the registers on port paths within 47 ps of their clock's
# mean arrival at every corner, and the reset synchronizers are among them.
# The tree stage hangs the video and register ports' registers near the
# mean, but the synchronizers sit on the ungated branch, whose delay chain
# ends up to 50 ps late. A synchronizer flop more than 25 ps off moves its
# clock pin to the ungated clock net, within 60 um, that brings it nearest
# the mean. Up to six nets are tried, nearest guess first.
proc center_reset_synchronizers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach {pattern clock} {u_pix_reset.u_sync.stage* clk_pix u_reg_reset.u_sync.stage* clk_reg} {
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            set iterm [$inst findITerm CLK]
            set pin [sta::find_pin [$iterm getName]]
            set offset [mean_offset $pin $clock]
            puts [format "reset synchronizer %s: %.1f ps from the mean" [$inst getName] $offset]
            if {abs($offset) <= 25.0} {
                continue
            }
            lassign [$iterm getAvgXY] -> x y
            set mean [mean_clock_arrival $clock slow]
            set candidates {}
            foreach net [$block getNets] {
                set driver [$net getFirstOutput]
                if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![ungated $net]} {
                    continue
                }
                lassign [$driver getAvgXY] -> driver_x driver_y
                set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
                set arrival [clock_arrival [sta::find_pin [$driver getName]] $clock slow]
                if {$distance > 60.0 || $arrival eq ""} {
                    continue
                }
                lappend candidates [list [expr {abs($arrival + 0.25 * $distance - $mean)}] $net]
            }
            set old [$iterm getNet]
            set best $old
            set best_offset $offset
            foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
                set net [lindex $candidate 1]
                $iterm disconnect
                $iterm connect $net
                set trial [mean_offset $pin $clock]
                puts [format "  on %s: %.1f ps" [$net getName] $trial]
                if {abs($trial) < abs($best_offset)} {
                    set best $net
                    set best_offset $trial
                }
            }
            $iterm disconnect
            $iterm connect $best
            if {abs($best_offset) > 25.0} {
                error [format "no clock net brings %s within 25 ps of the mean (best %.1f ps)" [$inst getName] $best_offset]
            }
            lappend moved [$inst getName]
        }
    }
    return $moved
}

# Leakage at SS is most of the idle load's power, and an SLVT cell leaks
# about six times as much as its LVT twin, which leaks about seven times as
# much as the RVT one. Slow flavours are taken where the slow corner keeps
# 25 ps of setup slack, which covers the gap to sign-off's own extraction.
set threshold_margin 25.0
puts "threshold recovery before: [misses]"
report_power -corner slow
set swapped [recover_threshold SL L $threshold_margin 1000]
lappend swapped {*}[recover_threshold L R $threshold_margin 2000]
set swapped [restore_threshold $swapped $slew_target]
puts "threshold recovery: [llength $swapped] swaps kept"
puts "threshold recovery after: [misses]"
report_power -corner slow

# Placement and connections before the edits
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [footprint $inst]
}
set connections {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
}

# Nets that the edits change are estimated from their placement, all
# others keep their extracted parasitics.
est::set_parasitics_src placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
set moved [center_reset_synchronizers]

# Misses on extracted parasitics
# Hold is repaired below 5 ps, not only below zero. Release 1.0 signed off
# with +0.4 ps at FF, and flat timing at the top level can read hold inside
# the block a few ps worse than the block alone.
set hold_floor 5.0
set before [misses]
puts "eco before: $before"

# Repair
dict with before {
    repair_design -slew_margin $slew_margin -verbose
    # Setup is mended by sizing and swaps alone. Buffering moves build
    # their trees from global routes, which no longer match every routed
    # net and stop the repair (RSZ-0074).
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap,sizeup,swap -verbose
    }
    if {$hold < $hold_floor} {
        repair_timing -hold -hold_margin $hold_floor -verbose
    }
}

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [lindex [dict get $places $name] 0] eq [lindex [footprint $inst] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed nets, those whose pins changed or moved
set changed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr changed_nets
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $connections $name]
        || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    foreach iterm [$net getITerms] {
        if {$changed} {
            break
        }
        set inst [$iterm getInst]
        set changed [expr {![dict exists $places [$inst getName]]
            || [dict get $places [$inst getName]] ne [footprint $inst]}]
    }
    if {$changed} {
        incr changed_nets
    }
}
puts "eco: $changed_nets nets changed"

if {$changed_nets > 0} {
    # Every wire is taken off, and the block is routed again on its guides.
    # Routing only the changed nets among the kept wires stopped three times
    # at the same untouched scan flop's SE pin (DRT-1231 in run r10), with
    # the access points worked out again and with the nets of every cell
    # beside a changed one routed again too.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # The other nets keep their global routes, so the incremental pass can
    # report congestion that detailed routing then resolves. The detailed
    # route below is the judge.
    global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/5_3_eco_congestion.rpt

    # Route
    # The router takes no list of nets or region. Holding the other nets as
    # special wires limited it to the changed ones, but it then left a short
    # that it could not move at one of them (run r07).
    detailed_route \
        -output_drc $flow_dir/5_3_eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        error "ECO route left $violations violations, see $flow_dir/5_3_eco_drc.rpt"
    }
    if {![design_is_routed]} {
        error "ECO route left unrouted nets"
    }
    global_connect
}
write_db $flow_dir/5_3_eco.odb

# Misses on the new wires
# The repair above worked on the first route's wires and estimates. The
# block is extracted again and judged as sign-off judges it: no pin over
# the libraries' max_transition, and setup and hold met with the port
# budgets guarded as above. A miss stops the flow here, and the database
# is kept for a look under another name, so that make does not take it as
# built.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
read_spef -corner slow $flow_dir/5_3_eco.spef
read_spef -corner fast $flow_dir/5_3_eco.spef
set after [misses]
puts "eco after, extracted: $after"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -corner fast -group_path_count 5 -format end
dict with after {
    if {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0} {
        file rename -force $flow_dir/5_3_eco.odb $flow_dir/5_3_eco_missed.odb
        error "ECO left misses on the extracted block: $after"
    }
}
