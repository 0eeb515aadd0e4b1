# Spare-cell ECO, clock wires that the route left in place
source flow/setup.tcl
source eco/spare_procs.tcl
set spare_dir $::env(SPARE_FLOW_DIR)
read_db $spare_dir/5_3_spare_route.odb

# A wire as the list of its decoded operations, by name, so that two
# databases compare
proc wire_operations {wire} {
    set operations {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 {
                lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            1 {
                lappend operations [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            2 {
                lappend operations [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            4 {
                lappend operations [list point {*}[$decoder getPoint]]
            }
            5 {
                lappend operations [list point_ext {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend operations [list via [[$decoder getVia] getName]]
            }
            7 {
                lappend operations [list tech_via [[$decoder getTechVia] getName]]
            }
            8 {
                set index [$decoder getJunctionId]
                lappend operations [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            }
            9 {
                lappend operations [list iterm [[$decoder getITerm] getName]]
            }
            10 {
                lappend operations [list bterm [[$decoder getBTerm] getName]]
            }
            11 {
                set rule [$decoder getRule]
                lappend operations [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
            }
            default {
                error "wire of [[$wire getNet] getName]: operation $opcode is not handled"
            }
        }
    }
    return $operations
}

# Write a wire again from decoded operations
# A path's rule follows it as an operation of its own, so each path waits
# for the next operation before it is written.
proc write_wire {net operations} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set operation [lindex $operations $index]
        set rule ""
        set next [lindex $operations [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
            lassign $next - rule_name layer_name
            set nondefault [$block findNonDefaultRule $rule_name]
            if {$nondefault eq "NULL"} {
                set nondefault [$tech findNonDefaultRule $rule_name]
            }
            set rule [$nondefault getLayerRule [$tech findLayer $layer_name]]
        }
        switch [lindex $operation 0] {
            path {
                lassign $operation - layer type
                set layer [$tech findLayer $layer]
                if {$rule eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            }
            junction {
                lassign $operation - junction layer type
                if {$rule eq ""} {
                    $encoder newPath $junction $type
                } else {
                    $encoder newPath $junction $type $rule
                }
            }
            short {
                lassign $operation - junction layer type
                set layer [$tech findLayer $layer]
                if {$rule eq ""} {
                    $encoder newPathShort $junction $layer $type
                } else {
                    $encoder newPathShort $junction $layer $type $rule
                }
            }
            point {
                $encoder addPoint [lindex $operation 1] [lindex $operation 2]
            }
            point_ext {
                $encoder addPoint [lindex $operation 1] [lindex $operation 2] [lindex $operation 3]
            }
            via {
                $encoder addVia [$block findVia [lindex $operation 1]]
            }
            tech_via {
                $encoder addTechVia [$tech findVia [lindex $operation 1]]
            }
            rect {
                $encoder addRect {*}[lrange $operation 1 4]
            }
            iterm {
                $encoder addITerm [$block findITerm [lindex $operation 1]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $operation 1]]
            }
            rule {
            }
        }
    }
    $encoder end
}

# Rule nets that the route left in place, written back as they stood
# The router writes every clock wire again with the rule's marks, also
# where it moved no shape. Those nets are held as the start database has
# them, so that only the nets that the route took up count as routed again.
proc hold_unmoved_rule_nets {start_path} {
    set block [ord::get_db_block]
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_path
    set start_block [[$start_db getChip] getBlock]
    set held {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set start_net [$start_block findNet [$net getName]]
        if {$start_net eq "NULL" || [$start_net getWire] eq "NULL"} {
            continue
        }
        set start_operations [wire_operations [$start_net getWire]]
        set operations [wire_operations [$net getWire]]
        if {$start_operations eq $operations
            || [lsearch -all -inline -not -index 0 $start_operations rule] ne [lsearch -all -inline -not -index 0 $operations rule]} {
            continue
        }
        write_wire $net $start_operations
        if {[wire_operations [$net getWire]] ne $start_operations} {
            error "rule net [$net getName] could not be written back as it stood"
        }
        lappend held [$net getName]
    }
    odb::dbDatabase_destroy $start_db
    return $held
}

# Hold
set held [hold_unmoved_rule_nets $::env(SPARE_START)]
write_list $spare_dir/5_3_spare_hold_nets.txt $held
puts "spare hold: [llength $held] clock nets written back as they stood"
write_db $spare_dir/5_3_spare_hold.odb
