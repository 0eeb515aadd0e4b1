# Reach of the spare-cell clusters on the keyer layout

set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/spare_distance.rpt"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set reach 25.0
set lines {}
set failures {}

source [file join [file dirname [info script]] check_report.tcl]

lappend lines "Spare-cell reach of the keyer layout" "database: $database"
if {$database eq "" || ![file readable $database]} {
    lappend failures "cannot read the database '$database' (CHECK_DB)"
    report_and_exit
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Spares by cluster, and the logic cells
# Taps, fill and decap are no logic, and the memories are left out.
set members {}
set unplaced_spares {}
set logic {}
set unplaced_logic 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_([A-Za-z0-9]+)_} $name -> cluster]} {
        if {[$inst isPlaced]} {
            dict lappend members $cluster [centre $inst]
        } else {
            lappend unplaced_spares $name
        }
        continue
    }
    if {[$master isBlock] || ![string match CORE* [$master getType]]
        || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced_logic
        continue
    }
    lappend logic [list $name {*}[centre $inst]]
}
if {[llength $unplaced_spares]} {
    lappend failures "[llength $unplaced_spares] spare cells are not placed, first [lindex $unplaced_spares 0]"
}
if {$unplaced_logic} {
    lappend failures "$unplaced_logic logic cells are not placed"
}
if {![llength $logic]} {
    lappend failures "the database holds no placed logic cell"
    report_and_exit
}
if {![dict size $members]} {
    lappend failures "the database holds no spare cells (spare_<cluster>_*)"
    report_and_exit
}

# Cluster centres
set centres {}
dict for {cluster points} $members {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend centres [list $cluster $x $y [llength $points]]
}

# Nearest centre of every logic cell
set distances {}
set served {}
set farthest {}
foreach cell $logic {
    lassign $cell name x y
    set nearest 1e9
    set nearest_cluster ""
    foreach centre $centres {
        lassign $centre cluster centre_x centre_y
        set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$d < $nearest} {
            set nearest $d
            set nearest_cluster $cluster
        }
    }
    lappend distances [list $nearest $name $x $y $nearest_cluster]
    dict incr served $nearest_cluster
    if {![dict exists $farthest $nearest_cluster] || [dict get $farthest $nearest_cluster] < $nearest} {
        dict set farthest $nearest_cluster $nearest
    }
}
set distances [lsort -real -decreasing -index 0 $distances]
set worst [lindex $distances 0 0]
set beyond 0
foreach entry $distances {
    if {[lindex $entry 0] > $reach} {
        incr beyond
    }
}

lappend lines "" "limit: every logic cell within [format %.1f $reach] um (Manhattan) of a cluster centre"
lappend lines "logic cells [llength $logic], clusters [llength $centres], spare cells [tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 3}]]"
lappend lines [format "largest distance %.2f um" $worst]

lappend lines "" "Clusters (centre is the centroid of the placed spare cells)"
lappend lines [format "%-8s %6s %10s %10s %12s %12s" cluster cells "x um" "y um" "logic cells" "farthest um"]
foreach centre [lsort -index 0 $centres] {
    lassign $centre cluster x y count
    set nearest_count 0
    set far -
    if {[dict exists $served $cluster]} {
        set nearest_count [dict get $served $cluster]
        set far [format %.2f [dict get $farthest $cluster]]
    }
    lappend lines [format "%-8s %6d %10.3f %10.3f %12d %12s" $cluster $count $x $y $nearest_count $far]
}

lappend lines "" "Worst cells"
lappend lines [format "%-60s %10s %10s %8s %8s" cell "x um" "y um" cluster "um"]
foreach entry [lrange $distances 0 9] {
    lassign $entry d name x y cluster
    lappend lines [format "%-60s %10.3f %10.3f %8s %8.2f" $name $x $y $cluster $d]
}

# Histogram in 5 um bins
set bins {}
foreach entry $distances {
    set bin [expr {min(int([lindex $entry 0] / 5.0), 6)}]
    dict incr bins $bin
}
lappend lines "" "Distance histogram"
for {set bin 0} {$bin <= 6} {incr bin} {
    set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    set label [expr {$bin < 6 ? [format "%2d to %2d um" [expr {5 * $bin}] [expr {5 * $bin + 5}]] : "30 um and over"}]
    lappend lines [format "%-16s %7d" $label $count]
}

if {$worst > $reach} {
    lappend failures [format "%d logic cells lie more than %.1f um from every cluster centre, the farthest %s at %.2f um" \
        $beyond $reach [lindex $distances 0 1] $worst]
}
report_and_exit
