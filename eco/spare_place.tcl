# Spare-cell clusters on release 1.2's routed database before fill
set start_time [clock seconds]
source flow/setup.tcl
set spare_dir $::env(SPARE_FLOW_DIR)
file mkdir $spare_dir
set ::clock_tree_built 1
read_stage $flow_dir/5_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flavour of the register cell
# Spares take the flavour of most of the block's SDFHx1 flops, so that a spare
# register times like the registers that it stands in for.
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
if {![dict size $flavours]} {
    error "no SDFHx1 flop in the database"
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
puts "spare: register cell flavours [lsort -stride 2 $flavours], spares take $flavour"

# Cluster mixes
# The channels hold only read capture, write-data and address logic, so their
# mix keeps the two registers and the gates of a counter bit or a bypass mux,
# and leaves out the AOI22, the OA21 and the second buffer.
set band_mix {SDFHx1 2 NAND2x1 4 NOR2x1 4 INVx2 2 XNOR2x1 2 AO21x1 1 OA21x2 1 AOI22x1 1 BUFx4 2 TIEHIx1 1 TIELOx1 1}
set channel_mix {SDFHx1 2 NAND2x1 2 NOR2x1 2 INVx2 1 XNOR2x1 2 AO21x1 1 BUFx4 1 TIEHIx1 1 TIELOx1 1}

# Every master before anything is placed
set masters {}
set missing {}
foreach cell [lsort -unique [concat [dict keys $band_mix] [dict keys $channel_mix]]] {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        lappend missing ${cell}_ASAP7_75t_$flavour
    } else {
        dict set masters $cell $master
    }
}
if {[llength $missing]} {
    error "masters missing from the kit: [join $missing {, }]"
}

# Leakage by input state, TT
# Each leakage_power entry gives one state of the inputs and outputs. The
# entries of one state are summed over the supply pins, and an input state
# takes the worst of the states that share it, since a flop's QN is unknown.
set library_flavour [dict get {R RVT L LVT SL SLVT} $flavour]
set states {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    set paths [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${library_flavour}_TT_nldm_*.lib*]
    if {[llength $paths] != 1} {
        error "expected one TT $library_flavour library of $group, found [llength $paths]"
    }
    set channel [open [lindex $paths 0] rb]
    if {[string match *.gz [lindex $paths 0]]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8
    set cell ""
    set entry 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)} $line -> name]} {
            regexp {^(.*)_ASAP7_75t_} $name -> name
            set cell [expr {[dict exists $masters $name] ? $name : ""}]
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
            set entry 1
            set value ""
            set when ""
        } elseif {$entry && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
        } elseif {$entry && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> when]} {
        } elseif {$entry && [string match *\}* $line]} {
            set entry 0
            if {$when ne "" && $value ne ""} {
                dict set states $cell $when [expr {[dict exists $states $cell $when] ? [dict get $states $cell $when] + $value : $value}]
            }
        }
    }
    close $channel
}

set tie_state {}
foreach {cell master} $masters {
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend inputs [$mterm getName]
        }
    }
    set inputs [lsort $inputs]
    if {![llength $inputs]} {
        continue
    }
    if {![dict exists $states $cell]} {
        error "no leakage states for $cell in the TT $library_flavour libraries"
    }
    set by_input {}
    dict for {when value} [dict get $states $cell] {
        set levels {}
        foreach term [split [string map {( "" ) "" " " ""} $when] *] {
            set pin [string trimleft $term !]
            if {$pin in $inputs} {
                dict set levels $pin [expr {[string index $term 0] eq "!" ? 0 : 1}]
            }
        }
        if {[dict size $levels] != [llength $inputs]} {
            error "leakage state '$when' of $cell does not set every input"
        }
        set key [lmap pin $inputs {dict get $levels $pin}]
        if {![dict exists $by_input $key] || [dict get $by_input $key] < $value} {
            dict set by_input $key $value
        }
    }
    set ordered [lsort -stride 2 -index 1 -real $by_input]
    set best [lindex $ordered 0]
    set worst_value [lindex $ordered end]
    # The flop's clock, data and scan pins are tied low whatever the table
    # says. It must never take a clock edge, and the scan check tells a spare
    # flop by its tied CLK, SI and SE.
    if {$cell eq "SDFHx1"} {
        set best [lmap pin $inputs {expr 0}]
    }
    if {![dict exists $by_input $best]} {
        error "no leakage entry for $cell at [join $best {}]"
    }
    dict set tie_state $cell [dict create pins $inputs levels $best tied [dict get $by_input $best] \
        lowest [lindex $ordered 1] worst $worst_value]
}
puts "spare: tie states from the TT $library_flavour Liberty (leakage in pW)"
puts [format "spare:   %-9s %-22s %8s %8s %8s" cell "tied state" tied lowest worst]
dict for {cell state} $tie_state {
    set text [join [lmap pin [dict get $state pins] level [dict get $state levels] {string cat $pin = $level}]]
    puts [format "spare:   %-9s %-22s %8.2f %8.2f %8.2f" $cell $text [dict get $state tied] [dict get $state lowest] [dict get $state worst]]
}

# Memory row, band and channels
set memories {}
foreach name $memory_order {
    set inst [$block findInst [string map [list * $name] $memory_pattern]]
    if {$inst eq "NULL"} {
        error "no line memory $name"
    }
    lappend memories $inst
}
set memory_top [tcl::mathfunc::max {*}[lmap inst $memories {[$inst getBBox] yMax}]]

proc row_extent {rows} {
    set boxes [lmap row $rows {$row getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# A channel is the gap inside a facing pair, up to the band, and every other
# row must lie above the memories, since no other spot is planned for.
set gaps {}
foreach {left right} $memories {
    lappend gaps [list [[$left getBBox] xMax] [[$right getBBox] xMin] [$left getName] [$right getName]]
}
set band_rows {}
set channel_rows {}
set stray_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set gap_index -1
    for {set index 0} {$index < [llength $gaps]} {incr index} {
        lassign [lindex $gaps $index] gap_left gap_right
        if {[$box xMin] >= $gap_left && [$box xMax] <= $gap_right} {
            set gap_index $index
        }
    }
    if {$gap_index >= 0} {
        dict lappend channel_rows $gap_index $row
    } elseif {[$box yMin] >= $memory_top} {
        lappend band_rows $row
    } else {
        incr stray_rows
    }
}
if {$stray_rows} {
    error "$stray_rows rows lie outside the band and the channels"
}
set regions [dict create band [row_extent $band_rows]]
for {set index 0} {$index < [llength $gaps]} {incr index} {
    if {![dict exists $channel_rows $index]} {
        error "no rows between [lindex $gaps $index 2] and [lindex $gaps $index 3]"
    }
    dict set regions channel$index [row_extent [dict get $channel_rows $index]]
}

# Free share of each region
set used {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {region extent} $regions {
        lassign $extent x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            dict incr used $region [expr {[$box getDX] * [$box getDY]}]
            break
        }
    }
}

proc mix_area {mix} {
    set area 0.0
    foreach {cell count} $mix {
        set master [dict get $::masters $cell]
        set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    return $area
}

# Planning figures
# The legalizer puts a cluster's cells on the free sites around their planned
# spots, so a cluster of area A in a region with free share f takes about a
# square of side sqrt(A / f). Its centroid then lies within half that side of
# the planned centre on each axis, and the side is our margin.
set reach 25.0
set plan {}
dict for {region extent} $regions {
    lassign [lmap value $extent {expr {$value / double($dbu)}}] x_min y_min x_max y_max
    set area [expr {($x_max - $x_min) * ($y_max - $y_min)}]
    set free [expr {1 - [dict get $used $region] / double($dbu * $dbu) / $area}]
    set mix [expr {$region eq "band" ? $band_mix : $channel_mix}]
    set margin [expr {sqrt([mix_area $mix] / $free)}]
    dict set plan $region [dict create x_min $x_min y_min $y_min x_max $x_max y_max $y_max \
        free $free margin $margin radius [expr {$reach - $margin}] mix $mix]
    puts [format "spare: %-8s x %.3f to %.3f, y %.3f to %.3f um, %.1f%% free, mix %.2f um2, margin %.2f um" \
        $region $x_min $x_max $y_min $y_max [expr {100 * $free}] [mix_area $mix] $margin]
}

# Band lattice
# Staggered rows, with the outer rows and the ends of the full rows half a
# margin (e) inside the band, so that a cluster's square stays on its rows.
# With row pitch p and in-row pitch a, a point lies within (a/2 + p)/2 of a
# centre between rows, e + (a/2 + p)/2 on the west and east edges, and
# a/2 + 2e in a corner. Every row count is tried, and the one with the fewest
# clusters is kept.
dict with plan band {
    set inset [expr {$margin / 2}]
    set span_x [expr {$x_max - $x_min - 2 * $inset}]
    set span_y [expr {$y_max - $y_min - 2 * $inset}]
    set best ""
    for {set rows 2} {$rows <= 12} {incr rows} {
        set row_pitch [expr {$span_y / ($rows - 1)}]
        set half [expr {min($radius - 2 * $inset, 2 * ($radius - $inset) - $row_pitch)}]
        if {$half <= 0} {
            continue
        }
        set steps [expr {int(ceil($span_x / (2 * $half)))}]
        set count [expr {($rows + 1) / 2 * ($steps + 1) + $rows / 2 * $steps}]
        if {$best eq "" || $count < [lindex $best 0]} {
            set best [list $count $rows $steps $row_pitch]
        }
    }
    lassign $best band_count band_rows band_steps row_pitch
    set pitch [expr {$span_x / $band_steps}]
    set centres {}
    for {set row 0} {$row < $band_rows} {incr row} {
        set y [expr {$y_min + $inset + $row * $row_pitch}]
        set shift [expr {$row % 2 ? $pitch / 2 : 0.0}]
        for {set x [expr {$x_min + $inset + $shift}]} {$x <= $x_max - $inset + 1e-6} {set x [expr {$x + $pitch}]} {
            lappend centres [list [format b%02d [llength $centres]] $x $y]
        }
    }
    puts [format "spare: band    %d rows %.2f um apart, in-row pitch %.2f um, %d clusters" \
        $band_rows $row_pitch $pitch [llength $centres]]
}
dict set plan band centres $centres

# Channel columns
# One column down the middle of each channel. A cluster covers the channel's
# half width plus half the column pitch, so the pitch is at most twice the
# radius less the width.
set channel_centres {}
dict for {region settings} $plan {
    if {$region eq "band"} {
        continue
    }
    dict with settings {
        set length [expr {$y_max - $y_min}]
        set count [expr {int(ceil($length / (2 * $radius - ($x_max - $x_min))))}]
        set pitch [expr {$length / $count}]
        set centres {}
        for {set index 0} {$index < $count} {incr index} {
            lappend centres [list [format m%02d [llength $channel_centres]] [expr {($x_min + $x_max) / 2}] \
                [expr {$y_min + ($index + 0.5) * $pitch}]]
            lappend channel_centres [lindex $centres end]
        }
        puts [format "spare: %-8s %.2f um wide, %d clusters %.2f um apart" $region [expr {$x_max - $x_min}] $count $pitch]
    }
    dict set plan $region centres $centres
}

# Planned reach
# Sampled at every row's middle, every 0.25 um along it, against all centres.
set all_centres [concat [dict get $plan band centres] $channel_centres]
set step 0.25
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
dict for {region settings} $plan {
    dict with settings {
        set worst 0.0
        for {set y [expr {$y_min + $row_height / 2}]} {$y < $y_max} {set y [expr {$y + $row_height}]} {
            set near {}
            foreach centre $all_centres {
                set dy [expr {abs($y - [lindex $centre 2])}]
                if {$dy < $reach} {
                    lappend near [lindex $centre 1] $dy
                }
            }
            for {set x $x_min} {$x <= $x_max + 1e-6} {set x [expr {$x + $step}]} {
                set nearest 1e9
                foreach {centre_x dy} $near {
                    set d [expr {abs($x - $centre_x) + $dy}]
                    if {$d < $nearest} {
                        set nearest $d
                    }
                }
                if {$nearest > $worst} {
                    set worst $nearest
                }
            }
        }
        puts [format "spare: %-8s planned reach %.2f um, radius %.2f um" $region $worst $radius]
        if {$worst > $radius} {
            error "planned reach of $region is [format %.2f $worst] um, over its radius of [format %.2f $radius] um"
        }
    }
    dict set plan $region planned_reach $worst
}

# Placement and connections before the edits
proc footprint {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set places {}
set logic_count 0
foreach inst [$block getInsts] {
    dict set places [$inst getName] [footprint $inst]
    if {![$inst isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr logic_count
    }
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Orientation of the rows by height
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# One cluster
# Its cells are laid out as a block of rows around the centre, widest first,
# each into the shortest block row, and the legalizer then takes them onto
# free sites. Every input goes to the cluster's tie net of its tie state.
set spares {}
set planned {}
proc add_cluster {name centre_x centre_y mix region} {
    global block dbu masters tie_state spares planned row_height row_orient

    set cells {}
    foreach {cell count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [dict get $masters $cell] spare_${name}_${cell}_$index]
            if {$inst eq "NULL"} {
                error "cannot create spare_${name}_${cell}_$index"
            }
            lappend cells $inst
            lappend spares $inst
        }
    }

    set high [odb::dbNet_create $block spare_${name}_tie_high]
    set low [odb::dbNet_create $block spare_${name}_tie_low]
    [[$block findInst spare_${name}_TIEHIx1_0] findITerm H] connect $high
    [[$block findInst spare_${name}_TIELOx1_0] findITerm L] connect $low
    foreach inst $cells {
        set cell [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
        if {![dict exists $tie_state $cell]} {
            continue
        }
        foreach pin [dict get $tie_state $cell pins] level [dict get $tie_state $cell levels] {
            [$inst findITerm $pin] connect [expr {$level ? $high : $low}]
        }
    }

    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set site_height [expr {round($row_height * $dbu)}]
    set block_rows [expr {max(1, round(sqrt(double($total) / $site_height)))}]
    set lengths [lrepeat $block_rows 0]
    set members [lrepeat $block_rows {}]
    set widest_first [lsort -integer -decreasing -index 0 [lmap inst $cells {list [[$inst getMaster] getWidth] $inst}]]
    foreach pair $widest_first {
        set inst [lindex $pair 1]
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        lset lengths $shortest [expr {[lindex $lengths $shortest] + [[$inst getMaster] getWidth]}]
        lset members $shortest [concat [lindex $members $shortest] [list $inst]]
    }

    # Block origin on the row and site grid, kept inside the region
    lassign $region x_min y_min x_max y_max
    set width [tcl::mathfunc::max {*}$lengths]
    set height [expr {$block_rows * $site_height}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set left [expr {round($centre_x * $dbu) - $width / 2}]
    set left [expr {min(max($left, $x_min), $x_max - $width)}]
    set left [expr {$x_min + ($left - $x_min) / $site * $site}]
    set bottom [expr {round($centre_y * $dbu) - $height / 2}]
    set bottom [expr {min(max($bottom, $y_min), $y_max - $height)}]
    set bottom [expr {$y_min + ($bottom - $y_min) / $site_height * $site_height}]

    set y $bottom
    foreach row_members $members length $lengths {
        set x [expr {$left + ($width - $length) / 2 / $site * $site}]
        foreach inst $row_members {
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set box [$inst getBBox]
            dict set planned [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            incr x [[$inst getMaster] getWidth]
        }
        incr y $site_height
    }
    return [llength $cells]
}

set clusters {}
dict for {region settings} $plan {
    set extent [lmap key {x_min y_min x_max y_max} {expr {round([dict get $settings $key] * $dbu)}}]
    foreach centre [dict get $settings centres] {
        lassign $centre name x y
        set count [add_cluster $name $x $y [dict get $settings mix] $extent]
        lappend clusters [list $name [expr {$region eq "band" ? "band" : "channel"}] $x $y $count [dict get $settings margin]]
    }
}

# Supplies of the new cells
global_connect
foreach inst $spares {
    foreach pin {VDD VSS} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "[$inst getName]/$pin is not connected"
        }
    }
}

# Legalize the new cells only
# Every start cell is locked, so the legalizer moves only the spares.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Protection
# It goes on last, since odb refuses any new connection to a dont_touch cell.
foreach inst $spares {
    $inst setDoNotTouch 1
}

# Start cells and nets unchanged
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [footprint $inst]} {
        incr moved
    }
}
# The supply nets gain the spares' own pins and nothing else.
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $connections $name]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]] || ![$net isSpecial]} {
            lappend pins [$iterm getName]
        }
    }
    if {[dict get $connections $name] ne [lsort $pins]} {
        incr changed
    }
}
set start_count [dict size $places]
set kept [expr {[llength [$block getInsts]] - [llength $spares]}]
set new_nets [expr {[llength [$block getNets]] - [dict size $connections]}]
if {$moved || $changed || $kept != $start_count || $new_nets != 2 * [llength $clusters]} {
    error "start cells moved or changed: $moved, start nets changed: $changed,\
        start cells left $kept of $start_count, new nets $new_nets"
}

# Displacement and centroids
set largest 0.0
set largest_name ""
set centroids {}
foreach inst $spares {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [dict get $planned $name] planned_x planned_y
    set displacement [expr {(abs($x - $planned_x) + abs($y - $planned_y)) / double($dbu)}]
    if {$displacement > $largest} {
        set largest $displacement
        set largest_name $name
    }
    regexp {^spare_([^_]+)_} $name -> cluster
    dict lappend centroids $cluster [list $x $y]
}
set largest_shift 0.0
foreach cluster $clusters {
    lassign $cluster name kind centre_x centre_y count margin
    set points [dict get $centroids $name]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
    set shift [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set largest_shift [expr {max($largest_shift, $shift)}]
    if {$shift > $margin} {
        error [format "cluster %s settled %.2f um from its planned centre, over its margin of %.2f um" $name $shift $margin]
    }
}

# Database and cluster list
write_db $spare_dir/5_3_spare_place.odb
set list [open $spare_dir/spare_clusters.txt w]
foreach cluster $clusters {
    lassign $cluster name kind x y count
    puts $list [format "%s %s %.3f %.3f %d" $name $kind $x $y $count]
}
close $list

# Summary
set kinds {}
foreach cluster $clusters {
    dict incr kinds [lindex $cluster 1]
}
set by_master {}
foreach inst $spares {
    dict incr by_master [[$inst getMaster] getName]
}
puts "spare summary"
puts "spare:   clusters [llength $clusters] ([join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }])"
puts [format "spare:   cells %d, %.2f%% of the %d logic cells before the edits" [llength $spares] \
    [expr {100.0 * [llength $spares] / $logic_count}] $logic_count]
dict for {master count} $by_master {
    puts [format "spare:     %-24s %4d" $master $count]
}
puts "spare:   tie nets [expr {2 * [llength $clusters]}]"
puts [format "spare:   largest displacement %.3f um (%s), largest centroid shift %.3f um" $largest $largest_name $largest_shift]
puts "spare:   check_placement passed, start cells and nets unchanged"
puts "spare:   run time [expr {[clock seconds] - $start_time}] s"
