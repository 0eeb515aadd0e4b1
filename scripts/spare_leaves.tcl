# Nearest gated and free clock leaves of each spare cluster, for the integration notes

set database $::env(LEAVES_DB)
set spef $::env(LEAVES_SPEF)
set chain_list $::env(LEAVES_CHAINS)
set output $::env(LEAVES_OUTPUT)
set text_output [file rootname $output].txt
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slew_limit 60.0

file delete $output $text_output
foreach file [list $database $spef $chain_list] {
    if {![file readable $file]} {
        error "spare leaves: cannot read $file"
    }
}

# TT libraries, as for the hand-off figures
source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${date}.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib

read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/keyer_func.sdc
# Slews at ideal clock pins are the ideal transition, so the tree is propagated.
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Spare clusters
# Cells are named spare_<cluster>_<cell><n>, and a cluster's centre is the
# centroid of its placed cells.
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "spare leaves: [$inst getName] is not placed"
    }
    dict lappend members $cluster [centre $inst]
}
if {![dict size $members]} {
    error "spare leaves: $database holds no spare_* cell"
}
set clusters {}
dict for {cluster points} $members {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set clusters $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Chain list
# A new flop is stitched after a chain flop, never after the last one of a
# chain, so that every scan_out keeps its driver.
set chain_of {}
set handle [open $chain_list]
set chains {}
while {[gets $handle line] >= 0} {
    if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
        error "spare leaves: unparsed line in $chain_list: $line"
    }
    dict lappend chains $chain [plain_name $name]
}
close $handle
dict for {chain names} $chains {
    foreach name [lrange $names 0 end-1] {
        dict set chain_of $name $chain
    }
}

# Clock tree walk from the ports
# Buffers, inverters and clock gates are followed. A leaf is a net that
# reaches register clock pins, and it is gated when a clock gate sits
# between the port and the leaf.
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [[sta::sta_to_db_pin $pin] getName] 1
}
set leaves {}
foreach clock {clk_pix clk_reg} {
    set pending [list [list [[$block findBTerm $clock] getNet] ""]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net gate
        set pending [lrange $pending 0 end-1]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $register_pins [$iterm getName]]} {
                lappend sinks $iterm
                continue
            }
            set inst [$iterm getInst]
            set next [$inst getFirstOutput]
            if {$next eq "NULL" || [$next getNet] eq "NULL"} {
                continue
            }
            set master [[$inst getMaster] getName]
            set library_cell [lindex [get_lib_cells */$master] 0]
            if {[string match ICG* $master]} {
                lappend pending [list [$next getNet] [$inst getName]]
            } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                lappend pending [list [$next getNet] $gate]
            }
        }
        if {[llength $sinks]} {
            dict set leaves [$net getName] [list $clock $gate $sinks]
        }
    }
}
if {![dict size $leaves]} {
    error "spare leaves: no register clock pin is reached from clk_pix or clk_reg"
}

# Sinks' centroid and stitch candidates of each leaf
# Leaves without a chain flop to stitch after are of no use to a spare flop.
set candidates {}
dict for {name leaf} $leaves {
    lassign $leaf clock gate sinks
    set x 0.0
    set y 0.0
    set flops {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            lassign [centre [$iterm getInst]] pin_x pin_y
        }
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        if {[dict exists $chain_of [plain_name [[$iterm getInst] getName]]]} {
            lappend flops [$iterm getInst]
        }
    }
    if {[llength $flops]} {
        set centroid [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
        dict set candidates $name [list $centroid $flops]
    }
}

# Nearest gated and free leaf of each cluster
set rows {}
foreach cluster [lsort [dict keys $clusters]] {
    set point [dict get $clusters $cluster]
    set nearest {gated {} free {}}
    set best {gated 1e30 free 1e30}
    dict for {name candidate} $candidates {
        set centroid [lindex $candidate 0]
        set kind [expr {[lindex [dict get $leaves $name] 1] eq "" ? "free" : "gated"}]
        set length [distance $point $centroid]
        if {$length < [dict get $best $kind]} {
            dict set best $kind $length
            dict set nearest $kind $name
        }
    }
    foreach kind {gated free} {
        set name [dict get $nearest $kind]
        if {$name eq ""} {
            error "spare leaves: no $kind clock leaf holds a chain flop to stitch after"
        }
        lassign [dict get $leaves $name] clock gate sinks
        set driver [list $clock port]
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
            }
        }

        set worst 0.0
        foreach iterm $sinks {
            set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
        }

        set after ""
        set after_length 1e30
        foreach flop [lindex [dict get $candidates $name] 1] {
            set length [distance $point [centre $flop]]
            if {$length < $after_length} {
                set after $flop
                set after_length $length
            }
        }
        set after_name [plain_name [$after getName]]

        lappend rows [list $cluster {*}[lmap value $point {expr {$value / $dbu}}] $kind $clock $gate $name {*}$driver \
            [llength $sinks] [expr {[dict get $best $kind] / $dbu}] $worst [expr {$slew_limit - $worst}] \
            $after_name [dict get $chain_of $after_name]]
    }
}

# Table for the integration notes, and a plain text copy
set source_note "from $database with $spef and $chain_list"
set handle [open $output w]
puts $handle ".. Written by scripts/spare_leaves.tcl $source_note, do not edit."
puts $handle ""
puts $handle ".. list-table:: Nearest clock leaves of each spare cluster, slews at TT"
puts $handle "   :header-rows: 1"
puts $handle ""
foreach heading {
    Cluster "Centre (um)" Leaf Net Driver Sinks "Distance to sinks (um)" "Worst slew (ps)" "Headroom (ps)" "Stitch after"
} {
    puts $handle [expr {$heading eq "Cluster" ? "   * - $heading" : "     - $heading"}]
}
foreach row $rows {
    lassign $row cluster x y kind clock gate net driver master sinks length worst headroom after chain
    set leaf [expr {$gate eq "" ? "$clock, free" : "$clock, gated by ``$gate``"}]
    puts $handle "   * - $cluster"
    puts $handle [format "     - %.1f, %.1f" $x $y]
    puts $handle "     - $leaf"
    puts $handle "     - ``$net``"
    puts $handle "     - ``$driver`` ($master)"
    puts $handle "     - $sinks"
    puts $handle [format "     - %.1f" $length]
    puts $handle [format "     - %.1f" $worst]
    puts $handle [format "     - %.1f" $headroom]
    puts $handle "     - ``$after`` (chain $chain)"
}
close $handle

# Columns of the text copy are as wide as their longest entry.
set lines [list {cluster centre kind clock gate net driver sinks distance slew headroom {stitch after}}]
lappend lines {{} um {} {} {} {} {} {} um ps ps chain}
foreach row $rows {
    lassign $row cluster x y kind clock gate net driver master sinks length worst headroom after chain
    lappend lines [list $cluster [format "%.1f %.1f" $x $y] $kind $clock [expr {$gate eq "" ? "-" : $gate}] $net \
        "$driver ($master)" $sinks [format %.1f $length] [format %.1f $worst] [format %.1f $headroom] "$after ($chain)"]
}
set widths [lrepeat 12 0]
foreach line $lines {
    set widths [lmap width $widths field $line {expr {max($width, [string length $field])}}]
}
set handle [open $text_output w]
puts $handle "Written by scripts/spare_leaves.tcl $source_note"
puts $handle "Distance is Manhattan from the cluster's centre to the centroid of the leaf's sinks. Slew is the worst at the"
puts $handle [format "leaf's sinks at TT with the parasitics above, against the %.0f ps clock slew limit." $slew_limit]
foreach line $lines {
    puts $handle [string trimright [join [lmap width $widths field $line {format "%-*s" $width $field}] "  "]]
}
close $handle

set handle [open $text_output]
puts [read $handle]
close $handle
