# Procedures shared by the spare-cell ECO's route and repair stages

# Release 1.1's ECO procedures
# flow/eco.tcl stays as release 1.1 built it. Its procedure definitions are
# taken from it without running its commands.
proc load_flow_eco_procs {} {
    set channel [open flow/eco.tcl]
    set command ""
    foreach line [split [read $channel] "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^proc (reference_offset|guard_port_budgets|footprint|path_slack|misses) } $command]} {
            uplevel #0 $command
        }
        set command ""
    }
    close $channel
}
load_flow_eco_procs

# Placement and connections, to find what a step changed
proc layout_snapshot {} {
    set places {}
    set connections {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [footprint $inst]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        }
    }
    return [list $places $connections]
}

# Nets whose pins changed or moved since a snapshot
proc changed_nets {snapshot} {
    lassign $snapshot places connections
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set moved [expr {![dict exists $connections $name]
            || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
        foreach iterm [$net getITerms] {
            if {$moved} {
                break
            }
            set inst [$iterm getInst]
            set moved [expr {![dict exists $places [$inst getName]]
                || [dict get $places [$inst getName]] ne [footprint $inst]}]
        }
        if {$moved} {
            lappend changed $net
        }
    }
    return $changed
}

# Legalize the cells that are new since a snapshot
proc legalize_new {snapshot} {
    set places [lindex $snapshot 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Wire shapes of a net, in a form that compares between two states
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 {
                set layer [[$decoder getLayer] getName]
                set last {}
            }
            4 - 5 {
                set point [$decoder getPoint]
                if {[llength $last]} {
                    lappend shapes "$layer:[join $last ,]:[join $point ,]"
                }
                set last $point
            }
            6 {
                lappend shapes "[[$decoder getVia] getName]@[join $last ,]"
                set layer [[$decoder getLayer] getName]
            }
            7 {
                lappend shapes "[[$decoder getTechVia] getName]@[join $last ,]"
                set layer [[$decoder getLayer] getName]
            }
        }
    }
    return [lsort -unique $shapes]
}

proc wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [wire_signature $net]
        }
    }
    return $signatures
}

# Nets whose wires differ from a set of signatures
proc rerouted_nets {signatures} {
    set rerouted {}
    dict for {name signature} [wire_signatures] {
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
            lappend rerouted $name
        }
    }
    return $rerouted
}

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

# A net made anew under its own name
# The incremental global router takes up only nets that it has never seen
# or whose pins change inside its incremental mode, and a net that existed
# before the mode began and is merely connected again gets no guides (run
# r14). So each changed net is replaced by a new one. A dont_touch cell
# refuses any connection change, so its flag is lifted for that moment.
proc renew_net {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set rule [$net getNonDefaultRule]
    set type [$net getSigType]
    set fresh [odb::dbNet_create $block ${name}__renewed]
    $fresh setSigType $type
    if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $fresh
        $inst setDoNotTouch $held
    }
    foreach bterm $bterms {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    return $fresh
}

# Route of the changed nets, with every clock net's rule in force
proc route_nets {nets prefix} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -start_incremental
    set renewed {}
    foreach net $nets {
        lappend renewed [renew_net $net]
    }
    global_route -end_incremental -verbose -congestion_report_file ${prefix}_congestion.rpt
    detailed_route \
        -output_drc ${prefix}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {$violations > 0 || [llength $unrouted] || ![design_is_routed]} {
        write_db ${prefix}_failed.odb
        error "ECO route left $violations violations and [llength $unrouted] nets without wire ([lrange $unrouted 0 4]), see ${prefix}_drc.rpt"
    }
    global_connect
    return $renewed
}

# Extraction for the judge and the next stage
proc extract {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_misses {} {
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
    report_checks -path_delay max -corner slow -group_path_count 5 -format end
}
