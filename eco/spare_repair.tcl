# Spare-cell ECO, second repair round on the extracted block
source flow/setup.tcl
source eco/spare_procs.tcl
set spare_dir $::env(SPARE_FLOW_DIR)
set ::clock_tree_built 1
read_stage $spare_dir/5_3_spare_hold.odb
read_spef -corner slow $spare_dir/5_3_spare_route.spef
read_spef -corner fast $spare_dir/5_3_spare_route.spef
set block [ord::get_db_block]
guard_port_budgets $spare_dir/5_3_eco_guarded.sdc

# Sign-off's 5% derate
# The route takes up clock wires and their neighbours over the whole die,
# and hold at FF had only 6.6 ps in release 1.2, so the block is judged
# here as sign-off times it. Hold is kept 2 ps above zero for the
# difference between this extraction and sign-off's.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set hold_floor 2.0
set before [misses]
puts "repair round, derated: $before"
report_misses

proc missed {figures floor} {
    dict with figures {
        return [expr {$setup < 0 || $hold < $floor || $slew > 0 || $capacitance > 0}]
    }
}

if {![missed $before $hold_floor]} {
    puts "repair round: nothing to repair"
    write_db $spare_dir/5_3_eco.odb
    file copy -force $spare_dir/5_3_spare_route.spef $spare_dir/5_3_eco.spef
    exit
}

# Repair with new buffers
# Only the buffers that this round adds may be sized. A start cell that
# changes its master would break the frozen placement, so it stops the round.
set snapshot [layout_snapshot]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
dict with before {
    repair_design -slew_margin 15 -verbose
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0 -sequence buffer -verbose
    }
    if {$hold < $hold_floor} {
        repair_timing -hold -hold_margin $hold_floor -verbose
    }
}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        error "repair round resized start cell $name to [[$inst getMaster] getName]"
    }
}
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
        error "repair round removed start cell $name"
    }
}
puts "repair round: $added buffers added"
legalize_new $snapshot

# Route the repaired nets
set changed [changed_nets $snapshot]
write_list $spare_dir/5_3_eco_changed_nets.txt [lmap net $changed {$net getName}]
puts "repair round: [llength $changed] nets changed"
route_nets $changed $spare_dir/5_3_eco
write_db $spare_dir/5_3_eco.odb

# Judge again
# A miss keeps the database under another name, so that make does not
# take it as built.
extract $spare_dir/5_3_eco.spef
set after [misses]
puts "repair round after, extracted and derated: $after"
report_misses
if {[missed $after 0.0]} {
    file rename -force $spare_dir/5_3_eco.odb $spare_dir/5_3_eco_missed.odb
    error "repair round left misses on the extracted block: $after"
}
