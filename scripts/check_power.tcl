# Power ratios of the three loads, and the short power report for the hand-off
# usage: tclsh scripts/check_power.tcl REPORT HANDOFF FIGURES...

if {[llength $argv] < 3} {
    puts stderr "usage: check_power.tcl REPORT HANDOFF FIGURES..."
    exit 2
}
lassign $argv report_path handoff_path
set figure_files [lrange $argv 2 end]

set loads {full partial idle}
set numbers {internal_mw switching_mw leakage_mw total_mw memory_liberty_mw annotated_pins pins}
set texts {netlist thresholds parasitics saif window_ns}
set idle_limit 0.15
set partial_limit 0.60
set full_limit_mw 8.5
set min_annotated 0.95
set memory_count 8
set memory_mw 3.0
set failures {}

# Figures
# Each line is a load, a key and a value, or a comment.
set figures [dict create]
foreach file $figure_files {
    if {![file readable $file]} {
        lappend failures "cannot read $file"
        continue
    }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        if {![regexp {^(\w+) (\w+) (.+)$} $line -> load key value] || $load ni $loads || ($key ni $numbers && $key ni $texts)} {
            lappend failures "unparsed line in $file: $line"
        } elseif {$key in $numbers && ![string is double -strict $value]} {
            lappend failures "$file: $key of $load is not a number: $value"
        } else {
            dict set figures $load $key $value
        }
    }
    close $handle
}
foreach load $loads {
    foreach key [concat $numbers $texts] {
        if {![dict exists $figures $load $key]} {
            lappend failures "no $key for the $load load"
            dict set figures $load $key [expr {$key in $numbers ? 0 : "unknown"}]
        }
    }
}

proc figure {load key} {
    return [dict get $::figures $load $key]
}

# Ratios and coverage
set full [figure full total_mw]
set idle_ratio [expr {$full > 0 ? [figure idle total_mw] / $full : 1.0}]
set partial_ratio [expr {$full > 0 ? [figure partial total_mw] / $full : 1.0}]
if {$full <= 0} {
    lappend failures "full-load power is not positive"
}
if {$full > $full_limit_mw} {
    lappend failures [format "full load is %.3f mW, above %.1f mW" $full $full_limit_mw]
}
if {$idle_ratio > $idle_limit} {
    lappend failures [format "idle is %.1f%% of full load, above %.0f%%" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}]]
}
if {$partial_ratio > $partial_limit} {
    lappend failures [format "partial load is %.1f%% of full load, above %.0f%%" [expr {100 * $partial_ratio}] [expr {100 * $partial_limit}]]
}
foreach load $loads {
    set pins [figure $load pins]
    set share [expr {$pins > 0 ? [figure $load annotated_pins] / double($pins) : 0.0}]
    if {$share < $min_annotated} {
        lappend failures [format "the %s activity covers %.1f%% of the pins, below %.0f%%" $load [expr {100 * $share}] [expr {100 * $min_annotated}]]
    }
}

# Hand-off report
set lines {}
lappend lines "Keyer standard-cell power at SS (0.63 V, 100 C)"
lappend lines "" "Activity comes from the gate-level testbench runs on the netlist, over six video lines of each load."
lappend lines "netlist: [figure full netlist]" "thresholds: [figure full thresholds]" "parasitics: [figure full parasitics]"
lappend lines [format "memories: %d x %.1f mW = %.1f mW, counted apart and not in the ratios" \
    $memory_count $memory_mw [expr {$memory_count * $memory_mw}]]
lappend lines "" [format "%-8s %12s %12s %12s %12s %14s" load internal_mw switching_mw leakage_mw total_mw window_ns]
foreach load $loads {
    lappend lines [format "%-8s %12.3f %12.3f %12.3f %12.3f %14s" $load [figure $load internal_mw] [figure $load switching_mw] \
        [figure $load leakage_mw] [figure $load total_mw] [string map {" " -} [figure $load window_ns]]]
}
lappend lines "" [format "full load            %5.3f mW  (ceiling %.1f mW)" $full $full_limit_mw]
lappend lines [format "idle / full load     %5.1f%%  (limit %.0f%%)" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}]]
lappend lines [format "partial / full load  %5.1f%%  (limit %.0f%%)" [expr {100 * $partial_ratio}] [expr {100 * $partial_limit}]]
set handoff $lines

# Check report
lappend lines ""
foreach load $loads {
    lappend lines [format "%-8s activity on %s of %s pins, memories by Liberty %.3f mW, SAIF %s" $load \
        [figure $load annotated_pins] [figure $load pins] [figure $load memory_liberty_mw] [figure $load saif]]
}
foreach failure $failures {
    lappend lines "failure: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines $verdict

file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# The hand-off report is written only from figures that passed their reading.
if {$handoff_path ne "-" && ![llength [lsearch -all -glob $failures "unparsed*"]] && ![llength [lsearch -all -glob $failures "no *"]]} {
    file mkdir [file dirname $handoff_path]
    set handle [open $handoff_path w]
    puts $handle [join $handoff \n]
    close $handle
}
exit [expr {[llength $failures] ? 1 : 0}]
