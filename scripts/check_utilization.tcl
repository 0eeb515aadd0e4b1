# Utilization and the M7 reservation on the keyer layout

set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/utilization.rpt"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set lines {}
set failures {}

source [file join [file dirname [info script]] check_report.tcl]

lappend lines "Utilization and M7 reservation of the keyer layout" "database: $database"
if {![file readable $database]} {
    lappend failures "cannot read $database"
    report_and_exit
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Utilization
# Cells, taps and macros over the core area, as sign-off counts it. Fill and
# decap are left out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
array set area {cells 0.0 taps 0.0 macros 0.0 left_out 0.0}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$inst isBlock]} {
        set area(macros) [expr {$area(macros) + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set area(taps) [expr {$area(taps) + $size}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set area(left_out) [expr {$area(left_out) + $size}]
    } else {
        set area(cells) [expr {$area(cells) + $size}]
    }
}
set utilization [expr {($area(cells) + $area(taps) + $area(macros)) / $core_area}]
set start_utilization 0.52
set tolerance 0.005
lappend lines "" [format "core %.2f by %.2f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
lappend lines [format "standard cells %.1f um2, taps %.1f um2, macros %.1f um2, fill and decap %.1f um2 (left out)" \
    $area(cells) $area(taps) $area(macros) $area(left_out)]
lappend lines [format "utilization %.2f%%" [expr {100 * $utilization}]]
lappend lines [format "limit: square core, and at least %.1f%% (the outline was set from %.0f%% at the start and never grows)" \
    [expr {100 * ($start_utilization - $tolerance)}] [expr {100 * $start_utilization}]]
if {[$core dx] != [$core dy]} {
    lappend failures "core is not square"
}
if {$utilization < $start_utilization - $tolerance} {
    lappend failures [format "utilization %.2f%% is below the start, so the outline has grown" [expr {100 * $utilization}]]
}
if {$unplaced} {
    lappend failures "$unplaced instances are not placed"
}

# Reserved M7 bands
# Track k of M7 lies at x = 16 nm + 64 nm * k from the die's left edge; tracks 0
# to 63 of every 192 belong to the top level. A band spans those track wires.
set layer [$tech findLayer M7]
set pitch [expr {round(0.064 * $dbu)}]
set offset [expr {round(0.016 * $dbu)}]
set half_width [expr {[$layer getWidth] / 2}]
set group [expr {192 * $pitch}]
set die [$block getDieArea]
set bands {}
for {set start [$die xMin]} {$start < [$die xMax]} {incr start $group} {
    lappend bands [list [expr {$start + $offset - $half_width}] [expr {$start + $offset + 63 * $pitch + $half_width}]]
}

proc in_band {x_min x_max} {
    global bands
    foreach band $bands {
        if {$x_min < [lindex $band 1] && $x_max > [lindex $band 0]} {
            return 1
        }
    }
    return 0
}

array set hits {wire 0 via 0 pin 0 special 0 supply 0}
set examples {}
proc hit {kind what box_text} {
    global hits examples
    incr hits($kind)
    if {[llength $examples] < 10} {
        lappend examples "$kind of $what at $box_text"
    }
}

proc um_box {x_min y_min x_max y_max} {
    global dbu
    return [format "(%.3f %.3f) (%.3f %.3f)" [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
        [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
}

# M7 boxes of a via placed at x, y
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq "M7"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

set m7_shapes 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set name [$net getName]

    # Routed wires and their vias
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    foreach box [via_boxes $via [$point getX] [$point getY]] {
                        incr m7_shapes
                        if {[in_band [lindex $box 0] [lindex $box 2]]} {
                            hit [expr {$supply ? "supply" : "via"}] $name [um_box {*}$box]
                        }
                    }
                } elseif {[[$shape getTechLayer] getName] eq "M7"} {
                    incr m7_shapes
                    if {[in_band [$shape xMin] [$shape xMax]]} {
                        hit [expr {$supply ? "supply" : "wire"}] $name [um_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
    }

    # Special wires, straps and their vias
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set boxes [via_boxes $via [lindex [$sbox getViaXY] 0] [lindex [$sbox getViaXY] 1]]
            } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
                set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            } else {
                set boxes {}
            }
            foreach box $boxes {
                incr m7_shapes
                if {[in_band [lindex $box 0] [lindex $box 2]]} {
                    hit [expr {$supply ? "supply" : "special"}] $name [um_box {*}$box]
                }
            }
        }
    }
}

# Block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer ne "NULL" && [$box_layer getName] eq "M7"} {
                incr m7_shapes
                if {[in_band [$box xMin] [$box xMax]]} {
                    hit pin [$bterm getName] [um_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
lappend lines "" "M7 reservation: [llength $bands] bands of 64 tracks, one every 12.288 um from the die's left edge"
lappend lines "routed nets $routed_nets, M7 shapes seen $m7_shapes"
lappend lines [format "%-22s %s" "shapes in the bands" count]
foreach {kind label} {wire "signal wires" via "signal vias" special "signal special wires" pin "block pins" supply "supply wires and vias"} {
    lappend lines [format "%-22s %d" $label $hits($kind)]
}
foreach example $examples {
    lappend lines "in a band: $example"
}
if {$routed_nets == 0} {
    lappend failures "the database has no routed net"
}
set band_hits [expr {$hits(wire) + $hits(via) + $hits(special) + $hits(pin) + $hits(supply)}]
if {$band_hits} {
    lappend failures "$band_hits M7 shapes lie in the reserved tracks"
}
report_and_exit
