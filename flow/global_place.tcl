# Keyer global placement and scan stitching
source flow/setup.tcl
read_stage $flow_dir/2_3_scan.odb
set block [ord::get_db_block]

# One tie cell for each constant pin
# Synthesis leaves a single TIELO whose net would span the die.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 0 [lindex [get_lib_pins */$port] 0]
}

# Timing-driven placement keeps none of its trial buffers, so the database
# still holds the scan-ready netlist at the floorplan's utilization.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0

# Clock domain of each scan flop
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
    return ""
}

set domains {clk_pix {} clk_reg {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# Chains by location
# Each chain takes a vertical strip of the die, runs down its west half
# and back up its east half, so both ends lie near the north scan pins.
proc strip_chains {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set chains {}
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set strip [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap flop [concat $down $up] {lindex $flop 0}]
    }
    return $chains
}

# A chain must not end on a synchronizer's first stage, since the scan-out
# load would then hang on the metastable node.
proc first_stage {inst} {
    return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

proc move_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} {
            set last [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $last]]
        }
    }
    error "a chain of first stages only"
}

set chains [concat \
    [strip_chains [dict get $domains clk_pix] $pixel_chain_count] \
    [strip_chains [dict get $domains clk_reg] $register_chain_count]]

# Stitching
# SDFHx QN is inverted, so each flop shifts the complement of the last one.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_list [open $flow_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set chain [move_end $chain]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
        puts $chain_list "$index [$flop getName]"
    }

    # The RTL ties scan_out low. That driver is removed and a buffer takes its place.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm isInputSignal}] 0]] == 0} {
        set next "NULL"
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
        set old $next
    }
    set out [odb::dbNet_create $block "scan_out\[$index\]"]
    $port connect $out
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    set last [lindex $chain end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    incr index
}
close $chain_list
global_connect

write_db $flow_dir/3_1_global_place.odb
