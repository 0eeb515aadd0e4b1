# Share of flops behind a clock gate, per clock and in all
source scripts/open_netlist.tcl

set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/gated_flops.rpt"}]
set clock_ports {clk_pix clk_reg}
set min_share 0.90

set netlist [pick_netlist]
open_netlist $netlist

# Clock source of a net
# Returns the port reached through buffers, inverters and clock gates, and the
# number of gates passed, or an empty port and the cell that stopped the walk.
array set source_of {}
proc clock_source {net depth} {
    global source_of
    set name [get_full_name $net]
    if {[info exists source_of($name)]} {
        return $source_of($name)
    }
    if {$depth > 64} {
        error "clock walk from net $name is deeper than 64 cells"
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $ports] + [llength $drivers] != 1} {
        set result [list "" 0 "net $name has [expr {[llength $ports] + [llength $drivers]}] drivers"]
    } elseif {[llength $ports]} {
        set result [list [get_full_name $ports] 0 ""]
    } else {
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[string match ICG* $master]} {
            set input [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
            set upstream [clock_source [get_nets -of_objects $input] [expr {$depth + 1}]]
            set result [list [lindex $upstream 0] [expr {[lindex $upstream 1] + 1}] [lindex $upstream 2]]
        } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set input [get_pins -of_objects $cell -filter "direction==input"]
            set result [clock_source [get_nets -of_objects $input] [expr {$depth + 1}]]
        } else {
            set result [list "" 0 "[get_full_name $cell] ($master)"]
        }
    }
    set source_of($name) $result
    return $result
}

# Flops by clock
set flop_count 0
set gated_count 0
array set clock_flops {}
array set clock_gated {}
set stray {}
set memories 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    if {[[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] isBlock]} {
        incr memories
        continue
    }
    incr flop_count
    set net [get_nets -quiet -of_objects $clock_pin]
    if {[llength $net] == 0} {
        lappend stray "[get_full_name $clock_pin] is unconnected"
        continue
    }
    lassign [clock_source $net 0] port gates reason
    if {$port ni $clock_ports} {
        lappend stray "[get_full_name $clock_pin] reaches [expr {$port eq "" ? $reason : "port $port"}]"
        continue
    }
    incr clock_flops($port)
    if {$gates > 0} {
        incr clock_gated($port)
        incr gated_count
    }
}

# Report
set lines [list "Gated-flop share of the keyer netlist" "netlist: $netlist" \
    "a flop counts as gated when its clock pin reaches the clock port through buffers, inverters and at least one ICG" \
    "memories are not flops and are left out ($memories here)" "" [format "%-10s %8s %8s %8s" clock flops gated share]]
set failures {}
foreach port $clock_ports {
    set flops [expr {[info exists clock_flops($port)] ? $clock_flops($port) : 0}]
    set gated [expr {[info exists clock_gated($port)] ? $clock_gated($port) : 0}]
    set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
    lappend lines [format "%-10s %8d %8d %7.1f%%" $port $flops $gated $share]
    if {$flops == 0} {
        lappend failures "no flop is clocked from $port"
    }
}
lappend lines [format "%-10s %8d %8d %7.1f%%" other [llength $stray] 0 0.0]
set share [expr {$flop_count ? double($gated_count) / $flop_count : 0.0}]
lappend lines [format "%-10s %8d %8d %7.1f%%" all $flop_count $gated_count [expr {100.0 * $share}]]
lappend lines "" [format "limit: at least %.0f%% of all flops gated" [expr {100 * $min_share}]]
foreach item [lrange $stray 0 9] {
    lappend lines "not from a clock port: $item"
}
if {$flop_count == 0} {
    lappend failures "the netlist has no flop"
} elseif {$share < $min_share} {
    lappend failures [format "%.1f%% of flops gated, below %.0f%%" [expr {100.0 * $share}] [expr {100 * $min_share}]]
}
finish_report $report_path $lines $failures
