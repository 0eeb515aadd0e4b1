# Share of SLVT cells among the standard cells of the keyer netlist
source scripts/open_netlist.tcl

set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/slvt_share.rpt"}]
set max_share 0.28

set netlist [pick_netlist]
open_netlist $netlist

# Count by threshold
# Fill, tap and decap cells carry no logic and stay out of both counts.
array set count {R 0 L 0 SL 0}
set physical 0
set macros 0
set others {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
        incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        incr count($suffix)
    } else {
        lappend others $master
    }
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
set share [expr {$cells ? double($count(SL)) / $cells : 0.0}]

# Report
set lines [list "SLVT share of the keyer netlist" "netlist: $netlist" \
    "fill, tap and decap cells ($physical here) and macros ($macros) are left out" "" \
    [format "%-8s %8s %8s" threshold cells share]]
foreach {suffix name} {R RVT L LVT SL SLVT} {
    lappend lines [format "%-8s %8d %7.1f%%" $name $count($suffix) [expr {$cells ? 100.0 * $count($suffix) / $cells : 0.0}]]
}
lappend lines [format "%-8s %8d" all $cells] "" [format "limit: at most %.0f%% SLVT" [expr {100 * $max_share}]]

set failures {}
if {[llength $others]} {
    lappend failures "cells of no ASAP7 threshold: [lrange [lsort -unique $others] 0 9]"
}
if {$cells == 0} {
    lappend failures "the netlist has no standard cell"
} elseif {$share > $max_share} {
    lappend failures [format "%.1f%% of cells are SLVT, above %.0f%%" [expr {100.0 * $share}] [expr {100 * $max_share}]]
}
finish_report $report_path $lines $failures
