# Keyer ECO on the routed database
source flow/setup.tcl
set ::clock_tree_built 1
read_stage $flow_dir/5_2_route.odb
read_spef -corner slow $flow_dir/5_2_route.spef
read_spef -corner fast $flow_dir/5_2_route.spef
set block [ord::get_db_block]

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
# 320 ps is the libraries' max_transition.
set swapped [restore_threshold $swapped 320.0]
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
dict with before {
    set clean [expr {$setup >= 0 && $hold >= $hold_floor && $slew == 0 && $capacitance == 0 && ![llength $moved]}]
}

if {!$clean} {
    # Repair
    dict with before {
        if {$slew > 0 || $capacitance > 0} {
            repair_design -verbose
        }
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
    puts "eco after (estimated on changed nets): [misses]"
}

write_db $flow_dir/5_3_eco.odb
