# Report of an own check, sourced by the layout checks
# The caller sets ::report_path, ::lines and ::failures, and ::started (clock
# milliseconds) if the run time is to be reported. The report holds the
# lines, then each failure, and ends in PASS or FAIL, and the exit status
# follows the verdict.
proc report_and_exit {} {
    global report_path lines failures
    if {[info exists ::started]} {
        lappend lines [format "run time %.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
    }
    set handle [open $report_path w]
    foreach line $lines {
        puts $handle $line
        puts $line
    }
    foreach failure $failures {
        puts $handle "failure: $failure"
        puts "failure: $failure"
    }
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    puts $handle $verdict
    puts $verdict
    close $handle
    exit [expr {[llength $failures] ? 1 : 0}]
}
