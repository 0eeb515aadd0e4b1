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

proc misses {} {
    return [list \
        setup [worst_slack -max] \
        hold [worst_slack -min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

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
