# Clock-rule spacing and width on the keyer layout

set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/clock_spacing.rpt"}]
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set breaks_path [expr {[info exists ::env(CHECK_BREAKS)] ? $::env(CHECK_BREAKS) : ""}]
set max_breaks [expr {[info exists ::env(CHECK_MAX_BREAKS)] && $::env(CHECK_MAX_BREAKS) ne "" ? $::env(CHECK_MAX_BREAKS) : 0}]
set reference_path [expr {[info exists ::env(CHECK_REFERENCE)] ? $::env(CHECK_REFERENCE) : ""}]
set started [clock milliseconds]
set lines {}
set failures {}

source [file join [file dirname [info script]] check_report.tcl]

# Read problems are kept apart so that a flood of them cannot hide the count.
set read_problems 0
proc read_problem {message} {
    global failures read_problems
    if {[incr read_problems] <= 10} {
        lappend failures $message
    }
}

lappend lines "Clock-rule spacing and width of the keyer layout" "database: $database"
if {![string is integer -strict $max_breaks] || $max_breaks < 0} {
    lappend failures "CHECK_MAX_BREAKS is '$max_breaks', not a count"
    report_and_exit
}
if {![file readable $database]} {
    lappend failures "cannot read $database"
    report_and_exit
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

# Rules and the nets that carry them
# rule_spacing and rule_width hold each rule's values by layer in database
# units, and reach the largest spacing of any rule on each layer.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set rule_nets {}
set rule_signatures {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    set rule_name [$rule getName]
    lappend rule_nets $net
    set net_rule([$net getName]) $rule_name
    if {[info exists rule_nets_count($rule_name)]} {
        incr rule_nets_count($rule_name)
        continue
    }
    set rule_nets_count($rule_name) 1
    set signature {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set spacing [$layer_rule getSpacing]
        set width [$layer_rule getWidth]
        if {$spacing <= 0 && $width <= 0} {
            continue
        }
        set name [$layer getName]
        set rule_spacing($rule_name,$name) $spacing
        set rule_width($rule_name,$name) $width
        if {![info exists reach($name)] || $spacing > $reach($name)} {
            set reach($name) $spacing
        }
        lappend signature [format "%s width %s spacing %s (kit %s, %s)" $name [um $width] [um $spacing] \
            [um [$layer getWidth]] [um [$layer getSpacing]]]
    }
    if {![llength $signature]} {
        lappend failures "rule $rule_name of net [$net getName] gives no width or spacing on any routing layer"
    }
    dict lappend rule_signatures [join $signature "\n  "] $rule_name
}
lappend lines "" "[llength [array names rule_nets_count]] non-default rules on [llength $rule_nets] nets"
dict for {signature names} $rule_signatures {
    set names [lsort -dictionary $names]
    lappend lines "[llength $names] rules ([lindex $names 0] to [lindex $names end]) give, in um:" "  $signature"
}
if {![llength $rule_nets]} {
    lappend failures "no net carries a non-default rule, so the clock rule cannot be measured"
    report_and_exit
}
set rule_layers {}
foreach name $routing_layers {
    if {[info exists reach($name)]} {
        lappend rule_layers $name
    }
}

# Metal boxes of a via placed at x y, as {layer x0 y0 x1 y1}
proc via_boxes {via x y} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                error "via [$via getName] has a box on no layer"
            }
            if {[$layer getType] eq "ROUTING"} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $boxes]} {
            error "via [$via getName] has no metal box"
        }
        set via_cache($via) $boxes
    }
    set placed {}
    foreach box $via_cache($via) {
        lassign $box layer x0 y0 x1 y1
        lappend placed [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] via]
    }
    return $placed
}

# Routed shapes of a net, as {layer x0 y0 x1 y1 kind ruled}
# Kind is wire, via or patch, and ruled is 1 where the path carries a layer
# rule. The router writes a rule net's wire ends at its pins without the rule
# (tapered), and every wire of a net that it routed while the net had no rule,
# and those shapes read 0. The wire is decoded op by op because the path
# iterator leaves out the router's patch rectangles.
set decoder [odb::dbWireDecoder]
proc wire_shapes {net} {
    global decoder
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    array set points {}
    set layer NULL
    set layer_rule NULL
    set width 0
    set last {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 - 1 - 2 {
                set layer [$decoder getLayer]
                set layer_rule NULL
                set width [$layer getWidth]
                set last {}
                if {$opcode == 1} {
                    set junction [$decoder getJunctionValue]
                    if {![info exists points($junction)]} {
                        error "branch from unknown junction $junction"
                    }
                    set last [concat $points($junction) [expr {$width / 2}]]
                }
            }
            4 - 5 {
                if {$opcode == 5} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                }
                if {[llength $last]} {
                    lappend shapes [linsert [segment_box [$layer getName] $width $last [list $x $y $extension]] end \
                        [expr {$layer_rule ne "NULL"}]]
                }
                set points([$decoder getJunctionId]) [list $x $y]
                set last [list $x $y $extension]
            }
            6 - 7 {
                if {![llength $last]} {
                    error "via before any point"
                }
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {$via eq "NULL"} {
                    error "via of unknown master"
                }
                lassign $last x y
                foreach box [via_boxes $via $x $y] {
                    lappend shapes [linsert $box end [expr {$layer_rule ne "NULL"}]]
                }
                set layer [$decoder getLayer]
                if {$layer_rule ne "NULL"} {
                    set layer_rule [[$layer_rule getNonDefaultRule] getLayerRule $layer]
                }
                set width [expr {$layer_rule ne "NULL" ? [$layer_rule getWidth] : [$layer getWidth]}]
                set last [list $x $y [expr {$width / 2}]]
                set points([$decoder getJunctionId]) [list $x $y]
            }
            8 {
                if {![llength $last]} {
                    error "patch before any point"
                }
                set index [$decoder getJunctionId]
                lassign $last x y
                set x0 [expr {$x + [$wire getData $index]}]
                set y0 [expr {$y + [$wire getData [expr {$index + 1}]]}]
                set x1 [expr {$x + [$wire getData [expr {$index + 2}]]}]
                set y1 [expr {$y + [$wire getData [expr {$index + 3}]]}]
                lappend shapes [list [$layer getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] patch [expr {$layer_rule ne "NULL"}]]
            }
            11 {
                set layer_rule [$decoder getRule]
                set width [$layer_rule getWidth]
                if {[llength $last]} {
                    lset last 2 [expr {$width / 2}]
                }
            }
            9 - 10 {
            }
            default {
                error "wire op $opcode is not read by this check"
            }
        }
    }
    return $shapes
}

# Box of a wire segment between two points, each {x y extension}
proc segment_box {layer width from to} {
    lassign $from xa ya ea
    lassign $to xb yb eb
    set half [expr {$width / 2}]
    if {$xa == $xb && $ya == $yb} {
        set extension [expr {max($half, $ea, $eb)}]
        return [list $layer [expr {$xa - $extension}] [expr {$ya - $extension}] [expr {$xa + $extension}] [expr {$ya + $extension}] wire]
    }
    if {$ya == $yb} {
        if {$xa > $xb} {
            lassign [list $xb $eb $xa $ea] xa ea xb eb
        }
        return [list $layer [expr {$xa - $ea}] [expr {$ya - $half}] [expr {$xb + $eb}] [expr {$ya + $width - $half}] wire]
    }
    if {$xa == $xb} {
        if {$ya > $yb} {
            lassign [list $yb $eb $ya $ea] ya ea yb eb
        }
        return [list $layer [expr {$xa - $half}] [expr {$ya - $ea}] [expr {$xa + $width - $half}] [expr {$yb + $eb}] wire]
    }
    error "diagonal segment on $layer"
}

# Special wires and their vias, as {layer x0 y0 x1 y1 kind ruled}
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {$via eq "NULL"} {
                    error "special via of unknown master"
                }
                lassign [$sbox getViaXY] x y
                foreach box [via_boxes $via $x $y] {
                    lappend shapes [linsert $box end 1]
                }
            } else {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL"} {
                    error "special box on no layer"
                }
                if {[$layer getType] eq "ROUTING"} {
                    lappend shapes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] special 1]
                }
            }
        }
    }
    return $shapes
}

# Clock shapes into bins
# Every wire, via and patch of a rule net goes into a grid of 2 um bins on
# its layer, where the neighbours below look it up. Patches only widen the
# wire that they touch, so they take no width check.
set bin_size [expr {2 * $dbu}]
set clock_count 0
array set clock_kinds {wire 0 via 0 patch 0 special 0 unruled 0}
set narrow {}
foreach net $rule_nets {
    set name [$net getName]
    set rule_name $net_rule($name)
    if {[$net getWire] eq "NULL"} {
        read_problem "rule net $name has no routed wire"
        continue
    }
    if {[catch {concat [wire_shapes $net] [special_shapes $net]} shapes]} {
        read_problem "rule net $name: $shapes"
        continue
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 kind ruled
        if {![info exists rule_spacing($rule_name,$layer)]} {
            continue
        }
        incr clock_kinds($kind)
        if {!$ruled} {
            incr clock_kinds(unruled)
        }
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$kind in {wire special} && $width < $rule_width($rule_name,$layer)} {
            lappend narrow [list $layer $name [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $width \
                $rule_width($rule_name,$layer) $ruled]
        }
        set clock_shape($clock_count) [list $name $x0 $y0 $x1 $y1 $rule_spacing($rule_name,$layer) $ruled]
        for {set ix [expr {$x0 / $bin_size}]} {$ix <= $x1 / $bin_size} {incr ix} {
            for {set iy [expr {$y0 / $bin_size}]} {$iy <= $y1 / $bin_size} {incr iy} {
                lappend bins($layer,$ix,$iy) $clock_count
            }
        }
        incr clock_count
    }
}
lappend lines "" [format "clock shapes on rule layers: %d wires, %d via boxes, %d patches, %d special; %d of them written without the rule" \
    $clock_kinds(wire) $clock_kinds(via) $clock_kinds(patch) $clock_kinds(special) $clock_kinds(unruled)]
if {!$clock_count} {
    read_problem "the rule nets have no shape on a rule layer"
}

# Neighbour check
# The distance is taken edge to edge between rectangles, and Euclidean
# across corners as the kit's LEF measures it. Each hit keeps the gap box
# between the two shapes.
proc check_neighbour {other kind layer x0 y0 x1 y1} {
    global reach bins bin_size clock_shape hits
    if {![info exists reach($layer)]} {
        return
    }
    set margin $reach($layer)
    set candidates {}
    for {set ix [expr {($x0 - $margin) / $bin_size}]} {$ix <= ($x1 + $margin) / $bin_size} {incr ix} {
        for {set iy [expr {($y0 - $margin) / $bin_size}]} {$iy <= ($y1 + $margin) / $bin_size} {incr iy} {
            if {[info exists bins($layer,$ix,$iy)]} {
                lappend candidates {*}$bins($layer,$ix,$iy)
            }
        }
    }
    foreach id [lsort -integer -unique $candidates] {
        lassign $clock_shape($id) clock cx0 cy0 cx1 cy1 spacing ruled
        if {$clock eq $other} {
            continue
        }
        set dx [expr {max(0, $cx0 - $x1, $x0 - $cx1)}]
        set dy [expr {max(0, $cy0 - $y1, $y0 - $cy1)}]
        set square [expr {$dx * $dx + $dy * $dy}]
        if {$square >= $spacing * $spacing} {
            continue
        }
        set gx0 [expr {$cx0 >= $x1 ? $x1 : ($x0 >= $cx1 ? $cx1 : max($x0, $cx0))}]
        set gx1 [expr {$cx0 >= $x1 ? $cx0 : ($x0 >= $cx1 ? $x0 : min($x1, $cx1))}]
        set gy0 [expr {$cy0 >= $y1 ? $y1 : ($y0 >= $cy1 ? $cy1 : max($y0, $cy0))}]
        set gy1 [expr {$cy0 >= $y1 ? $cy0 : ($y0 >= $cy1 ? $y0 : min($y1, $cy1))}]
        lappend hits([list $layer $clock $other $kind]) [list $gx0 $gy0 $gx1 $gy1 $square $spacing $ruled]
    }
}

# Wires, vias and special wires of every net
set other_shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[catch {wire_shapes $net} shapes]} {
        read_problem "net $name: $shapes"
        set shapes {}
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        incr other_shapes
        check_neighbour $name wire $layer $x0 $y0 $x1 $y1
    }
    if {[catch {special_shapes $net} shapes]} {
        read_problem "net $name: $shapes"
        set shapes {}
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        incr other_shapes
        check_neighbour $name special $layer $x0 $y0 $x1 $y1
    }
}

# Cell pins and obstructions near clock shapes
# A pin is not a wire, so these are counted for information only. A cell is
# looked at only when a clock bin lies within reach of its outline.
proc near_clock {x0 y0 x1 y1} {
    global reach bins bin_size
    foreach layer [array names reach] {
        set margin $reach($layer)
        for {set ix [expr {($x0 - $margin) / $bin_size}]} {$ix <= ($x1 + $margin) / $bin_size} {incr ix} {
            for {set iy [expr {($y0 - $margin) / $bin_size}]} {$iy <= ($y1 + $margin) / $bin_size} {incr iy} {
                if {[info exists bins($layer,$ix,$iy)]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Master box placed by the cell's origin and orientation
proc placed_box {inst box} {
    lassign [$inst getOrigin] x y
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch -- [$inst getOrient] {
        R0 {return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
        MX {return [list [expr {$x + $x0}] [expr {$y - $y1}] [expr {$x + $x1}] [expr {$y - $y0}]]}
        MY {return [list [expr {$x - $x1}] [expr {$y + $y0}] [expr {$x - $x0}] [expr {$y + $y1}]]}
        R180 {return [list [expr {$x - $x1}] [expr {$y - $y1}] [expr {$x - $x0}] [expr {$y - $y0}]]}
        R90 {return [list [expr {$x - $y1}] [expr {$y + $x0}] [expr {$x - $y0}] [expr {$y + $x1}]]}
        R270 {return [list [expr {$x + $y0}] [expr {$y - $x1}] [expr {$x + $y1}] [expr {$y - $x0}]]}
        MYR90 {return [list [expr {$x - $y1}] [expr {$y - $x1}] [expr {$x - $y0}] [expr {$y - $x0}]]}
        MXR90 {return [list [expr {$x + $y0}] [expr {$y + $x0}] [expr {$x + $y1}] [expr {$y + $x1}]]}
    }
    error "orientation [$inst getOrient]"
}

set cells_seen 0
foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {![near_clock [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} {
        continue
    }
    incr cells_seen
    set inst_name [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set other [expr {$net eq "NULL" ? "open:$inst_name/[[$iterm getMTerm] getName]" : [$net getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    read_problem "pin [$iterm getName] has a box on no layer"
                    continue
                }
                check_neighbour $other pin [$layer getName] {*}[placed_box $inst $box]
            }
        }
    }
    foreach box [[$inst getMaster] getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            check_neighbour "obstruction:$inst_name" obstruction [$layer getName] {*}[placed_box $inst $box]
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set other [expr {$net eq "NULL" ? "open:[$bterm getName]" : [$net getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                check_neighbour $other pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
lappend lines "shapes of all nets read: $other_shapes, cells near clock shapes: $cells_seen"

# Breaks
# Hits of one net against one clock net merge where their gap boxes touch,
# so a via on a clock wire, or a rail and its own via, make no second break.
# A break counts as ruled when any of its hits is on a ruled clock shape.
set breaks {}
set notes {}
foreach key [array names hits] {
    lassign $key layer clock other kind
    set groups {}
    foreach hit $hits($key) {
        set box [lrange $hit 0 3]
        set best $hit
        set ruled [lindex $hit 6]
        set kept {}
        foreach group $groups {
            lassign $group bx0 by0 bx1 by1 group_best group_ruled
            lassign $box gx0 gy0 gx1 gy1
            if {$gx0 <= $bx1 && $bx0 <= $gx1 && $gy0 <= $by1 && $by0 <= $gy1} {
                set box [list [expr {min($gx0, $bx0)}] [expr {min($gy0, $by0)}] [expr {max($gx1, $bx1)}] [expr {max($gy1, $by1)}]]
                if {[lindex $group_best 4] < [lindex $best 4]} {
                    set best $group_best
                }
                set ruled [expr {$ruled || $group_ruled}]
            } else {
                lappend kept $group
            }
        }
        set groups [linsert $kept end [concat $box [list $best $ruled]]]
    }
    foreach group $groups {
        lassign [lindex $group 4] gx0 gy0 gx1 gy1 square spacing
        set entry [list $layer $clock $other [expr {($gx0 + $gx1) / 2.0}] [expr {($gy0 + $gy1) / 2.0}] \
            [expr {sqrt($square)}] $spacing $kind [lindex $group 5]]
        if {$kind in {wire special}} {
            lappend breaks $entry
        } else {
            lappend notes $entry
        }
    }
}
foreach entry $narrow {
    lassign $entry layer clock x y width rule ruled
    lappend breaks [list $layer $clock "(narrow)" $x $y $width $rule narrow $ruled]
}

# Order: breaks at ruled clock shapes first, then by layer, then the tightest
proc break_order {a b} {
    global routing_layers
    if {[lindex $a 8] != [lindex $b 8]} {
        return [expr {[lindex $a 8] ? -1 : 1}]
    }
    set by_layer [expr {[lsearch $routing_layers [lindex $a 0]] - [lsearch $routing_layers [lindex $b 0]]}]
    if {$by_layer} {
        return $by_layer
    }
    set ratio_a [expr {[lindex $a 5] / double([lindex $a 6])}]
    set ratio_b [expr {[lindex $b 5] / double([lindex $b 6])}]
    if {$ratio_a != $ratio_b} {
        return [expr {$ratio_a < $ratio_b ? -1 : 1}]
    }
    return [string compare [lrange $a 1 4] [lrange $b 1 4]]
}
set breaks [lsort -command break_order $breaks]
set notes [lsort -command break_order $notes]

proc break_text {entry} {
    lassign $entry layer clock other x y distance spacing kind ruled
    return [format "%s %s %s %s %s %s %s %s" $layer $clock $other [um $x] [um $y] [um $distance] [um $spacing] \
        [expr {$ruled ? "ruled" : "unruled"}]]
}

# Counts
array set count {}
foreach entry [concat $breaks $notes] {
    set keys [list [lindex $entry 0],[lindex $entry 7]]
    if {[lindex $entry 7] in {wire special narrow} && ![lindex $entry 8]} {
        lappend keys [lindex $entry 0],unruled
    }
    foreach key $keys {
        set count($key) [expr {[info exists count($key)] ? $count($key) + 1 : 1}]
    }
}
set kinds {
    wire "signal wire" special "special wire" narrow "narrow clock wire" unruled "of them unruled"
    pin "cell pin (info)" obstruction "obstruction (info)"
}
set header [format "%-6s" layer]
dict for {kind label} $kinds {
    append header [format " %18s" $label]
}
lappend lines "" "A break is one shape of another net closer to a clock net's shapes on a rule layer than the rule's" \
    "spacing (edge to edge, Euclidean at corners), or a clock wire narrower than the rule's width. A break" \
    "is unruled when every clock shape in it was written without the rule. Pins and obstructions of cells" \
    "are not wires and are counted for information only." "" $header
foreach layer $rule_layers {
    set row [format "%-6s" $layer]
    dict for {kind label} $kinds {
        append row [format " %18d" [expr {[info exists count($layer,$kind)] ? $count($layer,$kind) : 0}]]
    }
    lappend lines $row
}
set row [format "%-6s" total]
dict for {kind label} $kinds {
    set total 0
    foreach layer $rule_layers {
        if {[info exists count($layer,$kind)]} {
            incr total $count($layer,$kind)
        }
    }
    append row [format " %18d" $total]
}
lappend lines $row

lappend lines "" "breaks: [llength $breaks], allowed: $max_breaks"
if {[llength $breaks]} {
    lappend lines "first breaks (layer, clock net, other net, x, y, distance, rule in um, clock shape):"
    foreach entry [lrange $breaks 0 19] {
        lappend lines "  [break_text $entry]"
    }
}
if {$breaks_path ne ""} {
    if {[catch {
        set handle [open $breaks_path w]
        foreach entry [lsort [lmap entry $breaks {break_text $entry}]] {
            puts $handle $entry
        }
        close $handle
    } message]} {
        lappend failures "cannot write $breaks_path: $message"
    } else {
        lappend lines "full list: $breaks_path"
    }
}
# Comparison with another build's list
# Breaks match on layer, nets, place, distance and rule, not on whether the
# clock shape was written with the rule.
if {$reference_path ne ""} {
    if {[catch {
        set handle [open $reference_path]
        set reference [split [string trim [read $handle]] "\n"]
        close $handle
    } message]} {
        lappend failures "cannot read the reference list $reference_path: $message"
    } else {
        foreach line $reference {
            set in_reference([lrange [split $line] 0 6]) 1
        }
        set new {}
        foreach entry $breaks {
            set key [lrange [split [break_text $entry]] 0 6]
            set in_own($key) 1
            if {![info exists in_reference($key)]} {
                lappend new $entry
            }
        }
        set gone {}
        foreach line $reference {
            if {![info exists in_own([lrange [split $line] 0 6])]} {
                lappend gone $line
            }
        }
        lappend lines "" "against $reference_path: [llength $new] breaks new, [llength $gone] gone"
        foreach entry [lrange $new 0 19] {
            lappend lines "  new: [break_text $entry]"
        }
        foreach line [lrange $gone 0 19] {
            lappend lines "  gone: $line"
        }
    }
}
if {$read_problems > 10} {
    lappend failures "[expr {$read_problems - 10}] more read problems"
}
if {[llength $breaks] > $max_breaks} {
    lappend failures "[llength $breaks] breaks of the clock rule, more than the $max_breaks allowed; first: [break_text [lindex $breaks 0]]"
}
report_and_exit
