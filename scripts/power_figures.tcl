# Standard-cell power of the keyer netlist at SS for one load, from its window SAIF
source scripts/open_netlist.tcl

set load $::env(POWER_LOAD)
set saif $::env(POWER_SAIF)
set output $::env(POWER_OUTPUT)
set netlist [pick_netlist]
set flavours [open_netlist $netlist]
read_sdc constraints/keyer_func.sdc

# Parasitics
# Extracted SPEF belongs to the final layout only, so an earlier netlist is
# estimated from its placement where it has one.
set parasitics none
if {[string match 6_final.* [file tail $netlist]]} {
    set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
    set signoff_dir [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/keyer"}]
    set spef_files [glob -nocomplain $views_dir/keyer_SS.spef]
    if {[llength $spef_files] == 0} {
        set spef_files [lsort [glob -nocomplain $signoff_dir/parasitics/*.spef]]
        set slow [lsearch -all -inline -regexp $spef_files {(?i)(ss|slow)[^/]*\.spef$}]
        if {[llength $slow]} {
            set spef_files $slow
        }
    }
    if {[llength $spef_files] > 1} {
        error "several SPEF files and none of them marked SS: $spef_files"
    }
    if {[llength $spef_files] == 1} {
        read_spef [lindex $spef_files 0]
        set parasitics "extracted, [lindex $spef_files 0]"
    }
}
if {$parasitics eq "none" && [file extension $netlist] eq ".odb"} {
    set placed 1
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            set placed 0
            break
        }
    }
    if {$placed} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}

# Activity
read_saif -scope dut $saif
set pins [llength [get_ports *]]
foreach inst [get_cells *] {
    incr pins [llength [get_pins -of_objects $inst]]
}
set annotated 0
with_output_to_variable annotation {report_activity_annotation}
foreach line [split $annotation \n] {
    if {[regexp {^saif\s+(\d+)$} [string trim $line] -> count]} {
        set annotated $count
    }
}

# Power by group
# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
    error "design_power gave [llength $figures] figures, not 24"
}
lassign [lrange $figures 0 3] internal switching leakage total
set macro [lindex $figures 19]
set pad [lindex $figures 23]
lassign [lrange $figures 16 18] macro_internal macro_switching macro_leakage
lassign [lrange $figures 20 22] pad_internal pad_switching pad_leakage

set handle [open $output w]
puts $handle "$load netlist $netlist"
puts $handle "$load thresholds [join $flavours ,]"
puts $handle "$load parasitics $parasitics"
puts $handle "$load saif $saif"
puts $handle "$load annotated_pins $annotated"
puts $handle "$load pins $pins"
puts $handle [format "%s internal_mw %.4f" $load [expr {1000 * ($internal - $macro_internal - $pad_internal)}]]
puts $handle [format "%s switching_mw %.4f" $load [expr {1000 * ($switching - $macro_switching - $pad_switching)}]]
puts $handle [format "%s leakage_mw %.4f" $load [expr {1000 * ($leakage - $macro_leakage - $pad_leakage)}]]
puts $handle [format "%s total_mw %.4f" $load [expr {1000 * ($total - $macro - $pad)}]]
puts $handle [format "%s memory_liberty_mw %.4f" $load [expr {1000 * $macro}]]
close $handle
report_power
