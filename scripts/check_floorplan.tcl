# Floorplan and scan check on a placed keyer database and the flow settings
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc near {value target {tolerance 0.1}} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# Settings against the specification
set targets {
    target_utilization 0.52 channel_width 16.0 pair_gap 4.0 min_strip_width 14.0
    min_routing_layer M2 max_routing_layer M7
    reserved_layer M7 reserved_group_tracks 192 reserved_tracks 64
    pixel_chain_count 7 register_chain_count 1
}
dict for {name target} $targets {
    if {![info exists $name]} {
        fail "setting $name is missing"
    } elseif {[set $name] ne $target && !([string is double [set $name]] && [set $name] == $target)} {
        fail "setting $name is [set $name], the target is $target"
    }
}

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$core_width != $core_height} {
    fail "core is $core_width by $core_height um, not square"
}
if {![near [expr {$core_width / 0.27}] [expr {round($core_width / 0.27)}] 1e-6]} {
    fail "core side $core_width um is off the placement grid"
}
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "utilization %.2f%%" [expr {100 * $utilization}]]
set low [expr {$target_utilization - $utilization_tolerance}]
set high [expr {$::env(CHECK_START) ? $target_utilization + $utilization_tolerance : $max_utilization}]
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.2f%% outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# Memory row
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        lappend memories [list $inst [[$inst getBBox] xMin]]
    }
}
set memories [lmap entry [lsort -integer -index 1 $memories] {lindex $entry 0}]
if {[llength $memories] != [llength $memory_order]} {
    fail "[llength $memories] memories, [llength $memory_order] expected"
    set memories {}
}
set row_top [$core yMin]
foreach inst $memories name $memory_order orientation {R180 MX R180 MX R180 MX R180 MX} {
    set expected [string map [list * $name] $memory_pattern]
    if {[$inst getName] ne $expected} {
        fail "memory [$inst getName] stands where $expected belongs"
    }
    if {[$inst getOrient] ne $orientation} {
        fail "memory [$inst getName] is [$inst getOrient], not $orientation"
    }
    if {![near [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] 0.0]} {
        fail "memory [$inst getName] is not on the south core edge"
    }
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}

# Channels, pair gaps and edge strips
proc blocked {left right bottom top} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
            return 1
        }
    }
    return 0
}
set edges [list [$core xMin]]
foreach inst $memories {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$core xMax]
for {set index 0} {$index < [llength $edges]} {incr index 2} {
    set left [lindex $edges $index]
    set right [lindex $edges [expr {$index + 1}]]
    set width [um [expr {$right - $left}]]
    set slot [expr {$index / 2}]
    set edge_strip [expr {$slot == 0 || $slot == [llength $memories]}]
    if {$edge_strip} {
        if {$width > 0 && $width < $min_strip_width && ![blocked $left $right [$core yMin] $row_top]} {
            fail [format "%.2f um strip at the core edge is not blocked" $width]
        }
    } elseif {$slot % 2} {
        if {![near $width $channel_width]} {
            fail [format "channel %d is %.2f um wide" [expr {$slot / 2}] $width]
        }
    } else {
        if {![near $width $pair_gap]} {
            fail [format "gap between pairs is %.2f um" $width]
        }
        if {![blocked $left $right [$core yMin] $row_top]} {
            fail [format "gap between pairs at x %.2f um is not blocked" [um $left]]
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            fail "row [$row getName] runs into a placement blockage"
            break
        }
    }
}

# Global placement leaves cells across blockage edges that legalisation
# clears, so cells are held to the blockages only once they are legal.
if {!$::env(CHECK_START)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                fail "[$inst getName] lies in a placement blockage"
                break
            }
        }
    }
}

# Pin sides
set band_bottom [um $row_top]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                    fail "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set side ""
    foreach {edge patterns} [list west $west_pins east $east_pins north $north_pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || ![llength $pins]} {
        fail "pin $name has no side or no shape"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
        fail "pin $name on $layer, above $max_routing_layer"
    }
    set placed [switch $side {
        west { expr {[$box xMin] == [$die xMin] && [um [$box yMin]] > $band_bottom} }
        east { expr {[$box xMax] == [$die xMax] && [um [$box yMin]] > $band_bottom} }
        north { expr {[$box yMax] == [$die yMax]} }
    }]
    if {!$placed} {
        fail "pin $name is not on the $side edge[expr {$side eq "north" ? "" : " above the memory row"}]"
    }
}

# Signal wires within the routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# Reserved M7 tracks
set reserved [$tech findLayer $reserved_layer]
lassign [[$block findTrackGrid $reserved] getGridPatternX 0] track_origin track_count track_pitch
set windows {}
for {set track 0} {$track < $track_count} {incr track $reserved_group_tracks} {
    set left [expr {$track_origin + $track * $track_pitch - $track_pitch / 2}]
    set right [expr {$left + $reserved_tracks * $track_pitch}]
    lappend windows [list [expr {max($left, [$die xMin])}] [expr {min($right, [$die xMax])}]]
}
foreach window $windows {
    lassign $window left right
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $reserved && [$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail [format "reserved M7 tracks at x %.3f um have no routing blockage" [um $left]]
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no $net_name net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $reserved} {
                continue
            }
            foreach window $windows {
                if {[$box xMin] < [lindex $window 1] && [lindex $window 0] < [$box xMax]} {
                    fail [format "$net_name strap at x %.3f um lies in reserved M7 tracks" [um [$box xMin]]]
                }
            }
        }
    }
}

# Scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# The next scan input or scan output behind a net, through buffers and inverters
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops are not scan flops"
}
set chain_count [expr {$pixel_chain_count + $register_chain_count}]
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing or open"
        continue
    }
    set expected [expr {$index < $pixel_chain_count ? "clk_pix" : "clk_reg"}]
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            fail "chain $index breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] successors)"
            break
        }
        set next [lindex $next 0]
        if {[string match *dbBTerm* $next]} {
            if {[$next getName] ne "scan_out\[$index\]"} {
                fail "chain $index ends on [$next getName]"
            }
            break
        }
        set name [$next getName]
        if {[dict get $scan_flops $name]} {
            fail "chain $index meets $name a second time"
            break
        }
        dict set scan_flops $name [expr {$index + 1}]
        set domain [clock_port [$next findITerm CLK]]
        if {$domain ne $expected} {
            fail "chain $index holds $name on '$domain', not $expected"
        }
        set last $next
        set net [[$next findITerm QN] getNet]
        incr length
    }
    if {$last ne "" && [regexp {(^|\.)stage1(\$|$)} [$last getName]]} {
        fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts "chain $index: $length flops on $expected"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    fail "$unchained scan flops are in no chain"
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
