# Keyer floorplan
source flow/setup.tcl
read_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan-ready areas
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set memories {}
foreach name $memory_order {
    set inst [$block findInst [string map [list * $name] $memory_pattern]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $memory_master} {
        error "no $memory_master for line memory $name"
    }
    lappend memories $inst
}
set all_memories [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $memory_master]
if {[llength $all_memories] != [llength $memories]} {
    error "[llength $all_memories] memories, [llength $memories] expected"
}
set memory_master_object [[lindex $memories 0] getMaster]
set memory_width [expr {[$memory_master_object getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master_object getHeight] / double($dbu)}]
set memory_area [expr {[llength $memories] * $memory_width * $memory_height}]

# Outline from the areas, with the taps measured on a trial outline
proc build_floorplan {side} {
    global block dbu core_margin memories memory_width channel_width pair_gap min_strip_width macro_halo
    set die [expr {$side + 2 * $core_margin}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die $die] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
    source $::platform_dir/openRoad/make_tracks.tcl

    # Memory row on the south edge, facing pairs
    # The left memory of a pair is R180 and the right one MX, so both pin
    # columns face the channel and the read data sit at the top.
    set x $core_margin
    foreach {left right} $memories {
        place_macro -macro_name [$left getName] -location [list $x $core_margin] -orientation R180
        set x [expr {$x + $memory_width + $channel_width}]
        place_macro -macro_name [$right getName] -location [list $x $core_margin] -orientation MX
        set x [expr {$x + $memory_width + $pair_gap}]
    }

    # Blockages between pairs and in narrow strips at the core edge
    set core [$block getCoreArea]
    set row_top [[[lindex $memories 0] getBBox] yMax]
    set edges [list [$core xMin]]
    foreach inst $memories {
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    lappend edges [$core xMax]
    set strips {}
    foreach {left right} $edges {
        set width [expr {($right - $left) / double($dbu)}]
        if {$width > 0 && $width < $min_strip_width} {
            odb::dbBlockage_create $block $left [$core yMin] $right $row_top
            lappend strips [list $left $right]
        }
    }
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach strip $strips {
            if {[$box xMin] >= [lindex $strip 0] && [$box xMax] <= [lindex $strip 1]} {
                odb::dbRow_destroy $row
                break
            }
        }
    }

    tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_L \
        -endcap_master TAPCELL_ASAP7_75t_L \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
}

proc tap_area {} {
    global block dbu
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            set area [expr {$area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
        }
    }
    return $area
}

proc clear_floorplan {} {
    global block memories
    foreach inst $memories {
        $inst setPlacementStatus UNPLACED
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        }
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
}

# The taps depend on the outline, so the size is solved again with the taps
# of the first try. The side is rounded up to whole rows.
set taps 230.0
set grid 0.27
for {set pass 0} {$pass < 3} {incr pass} {
    set side [expr {sqrt(($cell_area + $taps + $memory_area) / $target_utilization)}]
    set side [expr {ceil($side / $grid - 1e-9) * $grid}]
    if {$pass > 0 && abs($side - $last_side) < $grid / 2} {
        break
    }
    if {$pass > 0} {
        clear_floorplan
    }
    build_floorplan $side
    set taps [tap_area]
    set last_side $side
}
set utilization [expr {($cell_area + $taps + $memory_area) / ($side * $side)}]
puts [format "floorplan: core %.2f um square, cells %.1f um2 (scan-ready), taps %.1f um2, memories %.1f um2, utilization %.2f%%" \
    $side $cell_area $taps $memory_area [expr {100 * $utilization}]]

# Reserved M7 tracks
# A routing blockage over the whole die height keeps our wires and straps
# off the first 64 tracks of every 192.
set reserved [[[ord::get_db] getTech] findLayer $reserved_layer]
set die [$block getDieArea]
set track_grid [$block findTrackGrid $reserved]
set track_origin [lindex [$track_grid getGridPatternX 0] 0]
set track_pitch [lindex [$track_grid getGridPatternX 0] 2]
set group_width [expr {$reserved_group_tracks * $track_pitch}]
for {set x [expr {$track_origin - $track_pitch / 2}]} {$x < [$die xMax]} {incr x $group_width} {
    set left [expr {max($x, [$die xMin])}]
    set right [expr {min($x + $reserved_tracks * $track_pitch, [$die xMax])}]
    odb::dbObstruction_create $block $reserved $left [$die yMin] $right [$die yMax]
}

# Pins
# Video enters at the west and keys leave at the east, both centred on the
# logic band above the memory row. The register port is at the north centre.
set core [$block getCoreArea]
set band_centre [expr {([[[lindex $memories 0] getBBox] yMax] + [$core yMax]) / 2.0 / $dbu}]
set die_size [expr {[$die xMax] / double($dbu)}]

proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

proc place_row {names layer side centre pitch} {
    global block dbu die_size
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$side eq "north"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set start [expr {($origin + round(($start * $dbu - $origin) / $step) * $step) / double($dbu)}]
    foreach name $names {
        switch $side {
            west { set location [list 0 $start]; set size {0.24 0.024} }
            east { set location [list $die_size $start]; set size {0.24 0.024} }
            north { set location [list $start $die_size]; set size {0.024 0.24} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set start [expr {$start + $pitch}]
    }
}

place_row [ordered_ports $west_pins] M4 west $band_centre 1.92
place_row [ordered_ports $east_pins] M4 east $band_centre 1.92
set register_pins [ordered_ports {reg_*}]
set control_pins [ordered_ports {clk_pix rst_pix_n clk_reg rst_reg_n}]
set test_pins [ordered_ports {scan_en test_mode scan_in* scan_out*}]
set pitch 2.4
set register_span [expr {[llength $register_pins] * $pitch}]
place_row $register_pins M5 north [expr {$die_size / 2.0}] $pitch
place_row $control_pins M5 north [expr {($die_size - $register_span - [llength $control_pins] * $pitch) / 2.0}] $pitch
place_row $test_pins M5 north [expr {($die_size + $register_span + [llength $test_pins] * $pitch) / 2.0}] $pitch

write_db $flow_dir/2_1_floorplan.odb
