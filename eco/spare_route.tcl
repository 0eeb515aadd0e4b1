# Spare-cell ECO, route: tie nets and split nets, with the clock rule kept
source flow/setup.tcl
source eco/spare_procs.tcl
set spare_dir $::env(SPARE_FLOW_DIR)
set ::clock_tree_built 1
read_stage $spare_dir/5_3_spare_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tie nets of the clusters
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        lappend tie_nets $net
    }
}
if {![llength $tie_nets]} {
    error "no tie net of a spare cluster"
}
puts "spare route: [llength $tie_nets] tie nets"

# Wires split inside a pin of their own net on a router region edge
# The router's work regions start and end on gcell lines. A kept wire that
# ends exactly on such a line inside one of its own pins leaves the region
# past the line without an access point, and the route stops there with
# DRT-1231 (run r12). Those nets are routed again from scratch.
set grid [$block getGCellGrid]
set x_lines {}
set y_lines {}
foreach x [$grid getGridX] {
    dict set x_lines $x 1
}
foreach y [$grid getGridY] {
    dict set y_lines $y 1
}
set split_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 - 6 - 7 {
                set layer [$decoder getLayer]
            }
            4 - 5 {
                lassign [$decoder getPoint] x y
                if {[dict exists $x_lines $x] || [dict exists $y_lines $y]} {
                    lappend points [list $layer $x $y]
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach pair [$iterm getGeometries] {
            lassign $pair pin_layer box
            foreach point $points {
                lassign $point layer x y
                if {$layer eq $pin_layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    puts [format "spare route: %s split at (%.3f, %.3f) on %s inside %s" [$net getName] \
                        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$layer getName] [$iterm getName]]
                    lappend split_nets $net
                }
            }
        }
    }
}
# The list is ordered by net name. Ordered by the handles, which carry the
# objects' memory addresses, the nets were made anew in a different order in
# each session, and the route with them (run r15 against run r14).
set split_nets [lmap name [lsort -unique [lmap net $split_nets {$net getName}]] {$block findNet $name}]
puts "spare route: [llength $split_nets] nets split inside a pin of their own"
write_list $spare_dir/5_3_spare_split_nets.txt [lmap net $split_nets {$net getName}]

# Route
# The clock nets keep the tree's double-spacing rule. The router takes up
# kept clock wires that break it, and routes them again under the rule, so
# their names are recorded from the wires that changed.
set signatures [wire_signatures]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set clock_nets [$net getName] [[$net getNonDefaultRule] getName]
    }
}
puts "spare route: [dict size $clock_nets] clock nets carry a non-default rule"
set start [clock seconds]
route_nets [concat $tie_nets $split_nets] $spare_dir/5_3_spare_route
puts [format "spare route: detailed route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

set rerouted [rerouted_nets $signatures]
write_list $spare_dir/5_3_spare_route_rerouted.txt $rerouted
set clocks_taken {}
foreach name $rerouted {
    if {[dict exists $clock_nets $name]} {
        set net [$block findNet $name]
        if {[$net getNonDefaultRule] eq "NULL"} {
            error "clock net $name lost its rule in the route"
        }
        lappend clocks_taken $name
    }
}
write_list $spare_dir/5_3_spare_route_clock_nets.txt $clocks_taken
puts "spare route: [llength $rerouted] nets have new wires, [llength $clocks_taken] of them clock nets"
write_db $spare_dir/5_3_spare_route.odb

# Judge on the new wires
# The block is extracted and judged with the port budgets guarded, as the
# earlier ECOs judge it. Misses go to the repair round, which reads them
# again on its own.
guard_port_budgets $spare_dir/5_3_spare_route_guarded.sdc
extract $spare_dir/5_3_spare_route.spef
set after [misses]
puts "spare route, extracted: $after"
report_misses
