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

# Misses on extracted parasitics
set before [misses]
puts "eco before: $before"
dict with before {
    set clean [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0}]
}

if {!$clean} {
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

    # Repair
    # Nets that the repair changes are estimated from their placement,
    # all others keep their extracted parasitics.
    est::set_parasitics_src placement
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -start_incremental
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
        if {$hold < 0} {
            repair_timing -hold -hold_margin 10 -verbose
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

    # Wires of changed nets
    # A net whose pins changed or moved is routed again from scratch.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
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
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "eco: $unrouted nets to route"

    # The other nets keep their global routes, so the incremental pass can
    # report congestion that detailed routing then resolves. The detailed
    # route below is the judge.
    global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/5_3_eco_congestion.rpt

    # Route the changes
    # The router takes no list of nets or region and passes over the whole
    # die. Holding the other nets as special wires limited it to the changed
    # ones, but it then found new access points around the held wires, left
    # a short that it could not move at one of them, and its stored access
    # no longer matched the guides for a second pass (run r07).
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
