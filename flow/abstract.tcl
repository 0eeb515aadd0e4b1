# Keyer abstract and hand-off constraints
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Typical libraries for the constraints
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${date}.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# Abstract with every used layer obstructed
write_abstract_lef -bloat_occupied_layers $flow_dir/keyer_abstract.lef

# Unreserved M7 tracks
# The M7 obstruction covers the wires of tracks 64 to 191 of each group,
# edge to edge. A top-level wire on track 63 or on the next group's track 0
# then sits exactly at minimum spacing from it.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set stripes {}
for {set first $reserved_tracks} {$first < $count} {incr first $reserved_group_tracks} {
    set last [expr {min($first + $reserved_group_tracks - $reserved_tracks - 1, $count - 1)}]
    set left [expr {max($origin + $first * $pitch - $half_width, [$die xMin])}]
    set right [expr {min($origin + $last * $pitch + $half_width, [$die xMax])}]
    lappend stripes [list $left $right]
}

# Our own M7 metal inside the stripes
# The router keeps signal wires out of the blockages. Straps and pins are
# checked here, since a strap placed over a reserved track would short to
# the top level's wires.
proc inside_stripes {left right} {
    foreach stripe $::stripes {
        if {$left >= [lindex $stripe 0] && $right <= [lindex $stripe 1]} {
            return 1
        }
    }
    return 0
}
set strays {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && ![inside_stripes [$box xMin] [$box xMax]]} {
                lappend strays "[$net getName] at x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] um"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer && ![inside_stripes [$box xMin] [$box xMax]]} {
                lappend strays "pin [$bterm getName]"
            }
        }
    }
}
if {[llength $strays]} {
    error "M7 metal over reserved tracks: [join [lrange $strays 0 9] {, }]"
}

# M7 obstructions in the abstract
set dbu [$block getDbUnitsPerMicron]
set obstruction "    LAYER $reserved_layer ;\n"
foreach stripe $stripes {
    append obstruction [format "     RECT  %.4f %.4f %.4f %.4f ;\n" \
        [expr {[lindex $stripe 0] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[lindex $stripe 1] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
set file [open $flow_dir/keyer_abstract.lef]
set lef [read $file]
close $file
regsub -all "\n    LAYER $reserved_layer ;\n(     RECT \[^\n\]*\n)*" $lef "\n" lef
if {![regsub "(\n  OBS\n)" $lef "\\1$obstruction" lef]} {
    regsub "(\nEND keyer\n)" $lef "\n  OBS\n${obstruction}  END\\1" lef
}

# Orientations
# Besides R0, only a mirror about the x axis (MX) keeps the block on the top
# level's track grid, so the macro allows that flip and no other.
if {![regsub {(\n  SIZE [^\n]*;\n)(  SYMMETRY [^\n]*;\n)?} $lef "\\1  SYMMETRY X ;\n" lef]} {
    error "$flow_dir/keyer_abstract.lef has no SIZE line"
}

set file [open $views_dir/keyer.lef w]
puts -nonewline $file $lef
close $file

# Hand-off constraints
set ::clock_tree_built 1
read_sdc constraints/keyer_func.sdc
read_spef $flow_dir/6_final.spef
write_sdc $views_dir/keyer.sdc
