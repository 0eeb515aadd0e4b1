# Keyer clock trees
source flow/setup.tcl
read_stage $flow_dir/3_place.odb
set block [ord::get_db_block]

# Clock arrival at a pin, in ps, as sign-off measures it
# The arrivals are read from the timer's paths, so it is brought up to date
# first.
proc clock_arrival {pin clock corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Worst pin slew of every clock net, in ps, worst first
proc clock_slews {} {
    sta::worst_slack_cmd max
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set first [lindex [$net getITerms] 0]
        if {$first eq "" || [$net getSigType] in {POWER GROUND} || ![sta::is_clock [sta::find_pin [$first getName]]]} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
        }
        lappend found [list $worst $net]
    }
    return [lsort -real -decreasing -index 0 $found]
}

# A new buffer at x y, which takes over the given loads of the net
set clock_splits 0
proc split_clock_net {net loads master x y} {
    set block [ord::get_db_block]
    set name clock_split_[incr ::clock_splits]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
}

# Clock slew repair
# The tree builder takes no slew limit, and some of its upper nets drive a
# dozen leaf buffers across 100 um. A slow driver is upsized first. Past the
# largest size, a net with many loads is cut in two halves across its
# longer side, each driven by a buffer at its centre, and a net with one or
# two loads gets a buffer halfway to the farthest one.
proc repair_clock_slew {limit} {
    set block [ord::get_db_block]
    set sizes {
        BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
        ICGx1 ICGx2 ICGx3 ICGx4 ICGx5
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        estimate_parasitics -placement
        set slow {}
        foreach entry [clock_slews] {
            if {[lindex $entry 0] > $limit} {
                lappend slow [lindex $entry 1]
            }
        }
        puts "clock slew repair, pass $pass: [llength $slow] nets over $limit ps"
        if {![llength $slow]} {
            return
        }
        foreach net $slow {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set port [lindex [$net getBTerms] 0]
                if {$port eq "" || [$port getIoType] ne "INPUT"} {
                    continue
                }
                lassign [$port getFirstPinLocation] -> x y
            } else {
                set inst [$driver getInst]
                regexp {^([^_]+)_(.*)$} [[$inst getMaster] getName] -> size suffix
                set index [lsearch $sizes $size]
                set next [lindex $sizes [expr {$index + 1}]]
                if {$index >= 0 && [string index $next 0] eq [string index $size 0]} {
                    $inst swapMaster [[ord::get_db] findMaster ${next}_$suffix]
                    continue
                }
                lassign [$driver getAvgXY] -> x y
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] -> load_x load_y
                    lappend loads [list $iterm $load_x $load_y [expr {abs($load_x - $x) + abs($load_y - $y)}]]
                }
            }
            if {[llength $loads] <= 2} {
                lassign [lindex [lsort -integer -index 3 $loads] end] iterm load_x load_y
                split_clock_net $net [list $iterm] BUFx12f_ASAP7_75t_L [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
                continue
            }
            set xs [lmap load $loads {lindex $load 1}]
            set ys [lmap load $loads {lindex $load 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $axis $loads]
            set half [expr {[llength $sorted] / 2}]
            foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
                set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
                set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
                split_clock_net $net [lmap load $group {lindex $load 0}] BUFx16f_ASAP7_75t_L $centre_x $centre_y
            }
        }
    }
}

# Clock wires
# The platform's clock estimate is an average over all layers. The tree is
# routed on M4 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5

# Memory clock pins
# The tree builder would give the memories a macro tree of their own, clocked
# well before the flops. They come off the net now and are hung on the tree
# after it is built.
set memory_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set memory_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Trees
# The builder uses its root buffer for every branch of its H-trees, the
# first buffer below each clock gate and every delay buffer, so the root
# buffer sets most of the tree's power. With BUFx24 there, 368 of them drew
# 2.9 of the 5.5 mW that the clock network took at full load (run r08). A
# BUFx4 drives a branch's few loads within the slew limit, and the leaves
# take the BUFx8 that the builder picks for clusters of up to 30 registers. Dummy loads are left out, since they drew 0.2 mW for no
# measurable gain in skew. The builder's obstruction avoidance pushed leaf
# buffers out of the memory channels, up to 110 um from their registers.
# Buffers that land on a memory are moved out by the detailed placement
# instead.
clock_tree_synthesis \
    -root_buf BUFx4_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable \
    -no_obstruction_aware \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
    -dont_use_dummy_load \
    -repair_clock_nets
set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Delay chain lengths
# The builder sizes its delay chains from its own delay model. With BUFx4
# stages that put the small gated branches and the ungated registers 50 to
# 150 ps behind the large datapath branches. A chain's tail (the stages that
# each drive only the next one, up to its last stage) is cut or lengthened
# by whole stages so that the registers below it arrive at the mean of the
# registers that no chain delays, at the slow corner. Chains nearer the
# port are set first, since they move every chain below them.
proc drives_only_delay_buffer {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    return [expr {[llength $loads] == 1 && [string match delaybuf_* [lindex $loads 0]]}]
}

set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_clock_pins [[sta::sta_to_db_pin $pin] getName] 1
}

proc delay_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        return ""
    }
    return [$driver getInst]
}

# Last stage of every chain tail, with its stages from first to last
proc chain_tails {} {
    set tails {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match delaybuf_* [$inst getName]] || [drives_only_delay_buffer $inst]} {
            continue
        }
        set stages [list $inst]
        while {[set previous [delay_driver [[[lindex $stages 0] findITerm A] getNet]]] ne ""
            && [drives_only_delay_buffer $previous]} {
            set stages [linsert $stages 0 $previous]
        }
        lappend tails $stages
    }
    return $tails
}

# Register clock pins below a net, through buffers and gates
proc sinks_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $::register_clock_pins [$iterm getName]]} {
                lappend found $iterm
                continue
            }
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# Number of chain tails above a net
proc chains_above {net} {
    set count 0
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]] && ![drives_only_delay_buffer $inst]} {
            incr count
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    return $count
}

proc mean_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach iterm $pins {
        set arrival [clock_arrival [sta::find_pin [$iterm getName]] $clock $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

set delay_stage_ps 24.5
set trimmed_stages 0
set added_stages 0
for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set chained {}
    set tails {}
    foreach stages [chain_tails] {
        set last [lindex $stages end]
        set sinks [sinks_below [[$last findITerm Y] getNet]]
        foreach iterm $sinks {
            dict set chained [$iterm getName] 1
        }
        lappend tails [list [chains_above [[[lindex $stages 0] findITerm A] getNet]] $stages $sinks]
    }
    set targets {}
    foreach clock {clk_pix clk_reg} {
        set free {}
        foreach iterm [sinks_below [[[ord::get_db_block] findBTerm $clock] getNet]] {
            if {![dict exists $chained [$iterm getName]]} {
                lappend free $iterm
            }
        }
        dict set targets $clock [mean_arrival $free $clock slow]
        if {[dict get $targets $clock] eq ""} {
            error "delay chains: no $clock register without a chain"
        }
        puts [format "delay chains, pass %d: %s target %.1f ps over %d registers without a chain" $pass $clock \
            [dict get $targets $clock] [llength $free]]
    }
    foreach depth {0 1 2 3} {
        estimate_parasitics -placement
        foreach tail $tails {
            lassign $tail above stages sinks
            if {$above != $depth || ![llength $sinks]} {
                continue
            }
            set clock [expr {[string match *clk_reg* [[lindex $stages end] getName]] ? "clk_reg" : "clk_pix"}]
            set arrival [mean_arrival $sinks $clock slow]
            if {$arrival eq ""} {
                continue
            }
            set last_name [[lindex $stages end] getName]
            set change [expr {int(round(($arrival - [dict get $targets $clock]) / $delay_stage_ps))}]
            set change [expr {min($change, [llength $stages])}]
            if {$change > 0} {
                foreach stage [lrange $stages 0 [expr {$change - 1}]] {
                    set input [[$stage findITerm A] getNet]
                    set output [[$stage findITerm Y] getNet]
                    foreach iterm [$output getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $input
                        }
                    }
                    odb::dbInst_destroy $stage
                    odb::dbNet_destroy $output
                    incr trimmed_stages
                }
            } elseif {$change < 0} {
                set first [lindex $stages 0]
                lassign [$first getLocation] x y
                for {set index 0} {$index < -$change} {incr index} {
                    set output [[$first findITerm Y] getNet]
                    set name delaybuf_added_[incr added_stages]
                    set buffer [odb::dbInst_create [ord::get_db_block] $delay_master $name]
                    $buffer setLocation $x $y
                    $buffer setPlacementStatus PLACED
                    set net [odb::dbNet_create [ord::get_db_block] delaynet_added_$added_stages]
                    $net setSigType CLOCK
                    foreach iterm [$output getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $net
                        }
                    }
                    [$buffer findITerm A] connect $output
                    [$buffer findITerm Y] connect $net
                }
            }
            if {$change != 0} {
                puts [format "delay chain ending at %s: %d registers at %.1f ps, %+d stages" $last_name \
                    [llength $sinks] $arrival [expr {-$change}]]
            }
        }
    }
}
puts "delay chains: $trimmed_stages stages removed, $added_stages added"

# Clock slew
# Sign-off allows 60 ps at the typical corner. The tree is built to 55 ps at
# the slow one.
set clock_slew_limit 55.0
repair_clock_slew $clock_slew_limit

# Registers that a port reaches through logic alone: forward from an input,
# backward from an output
proc port_registers {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Loads hung on the tree
# Some clock pins must arrive at a set time: the memories ahead of the flops,
# the port registers at the mean. Such a group is fed from one of the
# buffered nets below its root by a chain of buffers, the first beside the
# net's driver, so the net itself hardly changes, the last at the group's
# centre, with at most 75 um between them. Arrivals are guessed from the
# driver's arrival plus 17 ps a buffer and 0.25 ps a micron, corrected by the
# last trial's miss, and up to six feeds are tried. The one that brings the
# group nearest its target at the slow corner is kept.
proc build_feed {loads source name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [[$source getFirstOutput] getAvgXY] -> driver_x driver_y
    set count [feed_buffers [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
    set created {}
    set targets $loads
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 1.0}]
        set buffer [odb::dbInst_create $block $master ${name}_buffer_$index]
        $buffer setLocation [expr {int($driver_x + $fraction * ($x - $driver_x))}] [expr {int($driver_y + $fraction * ($y - $driver_y))}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $targets {
            $iterm disconnect
            $iterm connect $net
        }
        lappend created $buffer $net
        set targets [list [$buffer findITerm A]]
    }
    [lindex $targets 0] connect $source
    return $created
}

proc feed_buffers {distance} {
    return [expr {$distance < 10 ? 1 : int(ceil($distance / 75.0)) + 1}]
}

proc hang_on_tree {loads root clock target name limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set old [lmap iterm $loads {$iterm getNet}]

    # Candidates: the root and every buffered net below it
    set candidates {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [string match {port_clock_*} [$net getName]] || [string match {memory_clock_*} [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set arrival [clock_arrival [sta::find_pin [$driver getName]] $clock slow]
            if {$arrival ne ""} {
                lassign [$driver getAvgXY] -> driver_x driver_y
                set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
                set guess [expr {$arrival + 17.0 * [feed_buffers $distance] + 0.25 * $distance}]
                lappend candidates [list $guess $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }

    # Trials, nearest guess first, each guess corrected by the last miss
    set best ""
    set best_miss 1e30
    set correction 0.0
    for {set trial 0} {$trial < 6 && [llength $candidates]} {incr trial} {
        set ranked [lsort -real -index 0 [lmap candidate $candidates {
            list [expr {abs([lindex $candidate 0] + $correction - $target)}] {*}$candidate
        }]]
        lassign [lindex $ranked 0] -> guess source
        set candidates [lmap candidate [lrange $ranked 1 end] {lrange $candidate 1 2}]
        set created [build_feed $loads $source $name]
        estimate_parasitics -placement
        set arrivals [lmap iterm $loads {clock_arrival [sta::find_pin [$iterm getName]] $clock slow}]
        set slews [lmap iterm [concat $loads [lmap {buffer net} $created {$buffer findITerm A}]] {
            get_property [sta::find_pin [$iterm getName]] slew_max
        }]
        if {"" ni $arrivals} {
            set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set correction [expr {$arrival - $guess}]
            set slew [tcl::mathfunc::max {*}$slews]
            set miss [expr {abs($arrival - $target) + max(0.0, $slew - $limit)}]
            puts [format "%s: from %s, arrival %.1f ps for %.1f, slew %.1f ps" $name [$source getName] $arrival $target $slew]
            if {$miss < $best_miss} {
                set best $source
                set best_miss $miss
            }
        }
        foreach {buffer net} $created {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        foreach iterm $loads net $old {
            if {$net ne "NULL"} {
                $iterm connect $net
            }
        }
        if {$best_miss <= 10.0} {
            break
        }
    }
    if {$best eq ""} {
        error "no clock net of [$root getName] reaches $name"
    }
    build_feed $loads $best $name
}

# The net at the top of a buffered branch
proc branch_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"
        && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Memories on the register tree
# A memory clocked 40 to 80 ps ahead of the flops gains hold margin at its
# inputs (it needs 50 ps) and time on its read path, so each one is hung
# 60 ps ahead of the mean at the slow corner.
set index 0
dict for {name old_net} $memory_nets {
    set pin [[$block findInst $name] findITerm clk]
    hang_on_tree [list $pin] [$block findNet $old_net] clk_pix [expr {[mean_clock_arrival clk_pix slow] - 60.0}] \
        memory_clock_[incr index] $clock_slew_limit
}

# Port registers near the mean
# Port budgets count from the mean register arrival, and sign-off holds the
# registers on port paths to within 30 ps of it at every corner. Registers
# more than 25 ps off are hung again, a group for each branch.
set port_pins {}
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict lappend register_pins [get_full_name [$pin instance]] $pin
}
foreach {ports clock} {vin_* clk_pix kout_* clk_pix reg_* clk_reg} {
    foreach name [port_registers [get_ports $ports]] {
        if {[dict exists $register_pins $name]} {
            foreach pin [dict get $register_pins $name] {
                lappend port_pins [list $pin $clock $ports]
            }
        }
    }
}

# Offset of each port register from its clock's mean, the larger of the
# two corners, signed
proc port_offsets {port_pins} {
    set means {}
    foreach clock {clk_pix clk_reg} {
        foreach corner {slow fast} {
            dict set means $clock $corner [mean_clock_arrival $clock $corner]
        }
    }
    set found {}
    foreach entry $port_pins {
        lassign $entry pin clock
        set worst 0.0
        foreach corner {slow fast} {
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival ne "" && abs($arrival - [dict get $means $clock $corner]) > abs($worst)} {
                set worst [expr {$arrival - [dict get $means $clock $corner]}]
            }
        }
        lappend found [list $worst {*}$entry]
    }
    return $found
}

set port_limit 25.0
set groups 0
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set off {}
    foreach entry [port_offsets $port_pins] {
        lassign $entry offset pin clock
        if {abs($offset) > $port_limit} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend off [list [[branch_root [$iterm getNet]] getName] $clock] $iterm
        }
    }
    puts "port registers, pass $pass: [llength [concat {*}[dict values $off]]] more than $port_limit ps from the mean"
    if {![dict size $off]} {
        break
    }
    dict for {key loads} $off {
        lassign $key root clock
        hang_on_tree $loads [$block findNet $root] $clock [mean_clock_arrival $clock slow] port_clock_[incr groups] $clock_slew_limit
    }
}

repair_clock_slew $clock_slew_limit
global_connect

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/keyer_flow.sdc
estimate_parasitics -placement

# Tree report
dict for {name old_net} $memory_nets {
    set pin [sta::find_pin $name/clk]
    foreach corner {slow fast} {
        set ahead [expr {[mean_clock_arrival clk_pix $corner] - [clock_arrival $pin clk_pix $corner]}]
        puts [format "memory %s %s: %.1f ps ahead of the mean" $name $corner $ahead]
    }
}
set worst {}
foreach entry [port_offsets $port_pins] {
    lassign $entry offset pin clock ports
    if {![dict exists $worst $ports] || abs($offset) > abs([dict get $worst $ports])} {
        dict set worst $ports $offset
    }
}
dict for {ports offset} $worst {
    puts [format "port registers %s: worst %.1f ps from the mean" $ports $offset]
}
lassign [lindex [clock_slews] 0] slew net
puts [format "clock slew: worst %.1f ps on %s" $slew [$net getName]]
report_clock_skew

# Timing repair at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $flow_dir/4_cts.odb
