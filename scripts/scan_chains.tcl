# Scan chains of the keyer netlist, traced from scan_in to scan_out for the shift simulation
source scripts/open_netlist.tcl

set chain_count 8
set work_dir $::env(SCAN_WORK)
set summary_path $work_dir/chains.txt
set header_path $work_dir/scan_chains.vh
set chain_list [expr {[info exists ::env(SCAN_CHAIN_LIST)] ? $::env(SCAN_CHAIN_LIST) : "$flow_dir/scan_chains.txt"}]
set fault_chain [expr {[info exists ::env(SCAN_CUT_CHAIN)] ? $::env(SCAN_CUT_CHAIN) : ""}]
set netlist_path $work_dir/netlist.v

set netlist [pick_netlist]
open_netlist $netlist
set failures {}

# Next scan input or scan_out port downstream of a net
# Buffers and inverters are followed. Every other load, and every other output
# port, is functional.
proc scan_loads {net inversions depth} {
    if {$depth > 16} {
        error "scan path through [get_full_name $net] is deeper than 16 cells"
    }
    set found {}
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
        if {[string match scan_out* [get_full_name $port]]} {
            lappend found [list port [get_full_name $port] $inversions]
        }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend found [list flop $cell $inversions]
        } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set output [get_pins -of_objects $cell -filter "direction==output"]
            set next [get_nets -quiet -of_objects $output]
            if {[llength $next]} {
                set step [expr {[get_property $library_cell is_inverter] ? 1 : 0}]
                set found [concat $found [scan_loads $next [expr {$inversions + $step}] [expr {$depth + 1}]]]
            }
        }
    }
    return $found
}

# Names compare without the escapes that the netlist writers add
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# Walk each chain
set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    set cells {}
    set inversions 0
    set net [[[sta::get_port_pin [get_ports scan_in\[$chain\]]] term] net]
    if {$net eq "NULL"} {
        set net {}
    }
    set end ""
    while {$end eq ""} {
        if {[llength $net] == 0} {
            lappend failures "chain $chain stops at an unconnected pin after [llength $flops] flops"
            break
        }
        set found [scan_loads $net 0 0]
        if {[llength $found] != 1} {
            lappend failures "chain $chain: [get_full_name $net] reaches [llength $found] scan inputs or ports after [llength $flops] flops"
            break
        }
        lassign [lindex $found 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            set end $object
            break
        }
        set name [plain_name [get_full_name $object]]
        if {[dict exists $on_chain $name]} {
            lappend failures "chain $chain meets $name a second time"
            break
        }
        dict set on_chain $name $chain
        lappend flops $name
        lappend cells $object
        # The SDFH output is QN, so each flop inverts.
        incr inversions
        set net [get_nets -quiet -of_objects [get_pins -of_objects $object -filter "lib_pin_name==QN"]]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at $end"
    }
    if {$end ne "" && [llength $flops] == 0} {
        lappend failures "chain $chain holds no flop"
    }
    lappend chains [list $chain [llength $flops] [expr {$inversions % 2}] $end $flops $cells]
}

# Chain list of the flow
# Each line is a chain number and an instance, in shift order from scan_in.
set listed [dict create]
if {![file readable $chain_list]} {
    lappend failures "cannot read the flow's chain list $chain_list"
} else {
    set handle [open $chain_list]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
            lappend failures "unparsed line in $chain_list: $line"
            continue
        }
        dict lappend listed $chain [plain_name $name]
    }
    close $handle
    foreach chain $chains {
        lassign $chain index length invert end flops
        set expected [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]
        if {$flops ne $expected} {
            set position 0
            while {[lindex $flops $position] eq [lindex $expected $position]} {
                incr position
            }
            lappend failures "chain $index: the netlist has [llength $flops] flops and the list [llength $expected], first different at position $position"
        }
    }
}

# Drivers of a pin's net, or nothing when one tie-low cell drives it
proc tie_low_miss {cell pin_name} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==$pin_name"]
    if {[llength $pin] == 0} {
        return "the cell has no such pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
        return "unconnected"
    }
    set drivers {}
    set tie_low 0
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
        lappend drivers "port [get_full_name $port]"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set master [get_property [get_cells -of_objects $driver] ref_name]
        lappend drivers "[plain_name [get_full_name $driver]] ($master)"
        set tie_low [string match TIELO* $master]
    }
    if {[llength $drivers] == 1 && $tie_low} {
        return ""
    }
    if {[llength $drivers] == 0} {
        return "net [plain_name [get_full_name $net]] has no driver"
    }
    return "driven by [join $drivers {, }]"
}

# Every scan flop on a chain
# Spare flops (spare_*) stay out of the chains with CLK, D, SI and SE tied
# low, so they are passed over. Each of those pins that is not tied fails.
set scan_flops 0
set spare_flops 0
set stray {}
foreach pin [get_pins -hierarchical */SI] {
    incr scan_flops
    set cell [get_cells -of_objects $pin]
    set name [plain_name [get_full_name $cell]]
    if {[dict exists $on_chain $name]} {
        continue
    }
    if {![string match spare_* $name]} {
        lappend stray $name
        continue
    }
    set tied 1
    foreach pin_name {CLK D SI SE} {
        set miss [tie_low_miss $cell $pin_name]
        if {$miss ne ""} {
            lappend failures "spare flop $name: $pin_name is not tied low, $miss"
            set tied 0
        }
    }
    incr spare_flops $tied
}
if {[llength $stray]} {
    lappend failures "[llength $stray] scan flops are on no chain, such as [lrange $stray 0 2]"
}

# Shift simulation inputs
set handle [open $header_path w]
puts $handle "// Generated by scripts/scan_chains.tcl from $netlist, do not edit"
foreach chain $chains {
    lassign $chain index length invert
    puts $handle "`define SCAN_LENGTH_$index $length"
    puts $handle "`define SCAN_INVERT_$index $invert"
}
close $handle

if {$fault_chain ne ""} {
    set cells [lindex $chains $fault_chain 5]
    if {[llength $cells] == 0} {
        lappend failures "chain $fault_chain has no flop to cut"
    } else {
        set position [expr {[llength $cells] / 2}]
        set victim [lindex $cells $position]
        [[sta::sta_to_db_inst $victim] findITerm SI] disconnect
        set fault_note "fault: SI of [get_full_name $victim], flop $position of chain $fault_chain, left open"
    }
}
write_verilog $netlist_path

# Summary
set handle [open $summary_path w]
puts $handle "netlist: $netlist"
puts $handle "simulated netlist: $netlist_path"
if {[info exists fault_note]} {
    puts $handle $fault_note
}
puts $handle "flow chain list: $chain_list"
puts $handle "scan flops in the netlist: $scan_flops"
puts $handle "spare flops passed over, on no chain and tied low: $spare_flops"
puts $handle [format "%-6s %8s %8s  %s" chain flops inverts end]
foreach chain $chains {
    lassign $chain index length invert end
    puts $handle [format "%-6d %8d %8s  %s" $index $length [expr {$invert ? "yes" : "no"}] [expr {$end eq "" ? "broken" : $end}]]
}
foreach failure $failures {
    puts $handle "failure: $failure"
}
close $handle

set handle [open $summary_path]
puts [read $handle]
close $handle
exit [expr {[llength $failures] ? 1 : 0}]
