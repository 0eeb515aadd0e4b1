# Newest keyer netlist, read with its LEF views and SS Liberty for the own checks

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set flavour_names {R RVT L LVT SL SLVT}

# CHECK_NETLIST picks a file. Otherwise the final netlist is taken, and before
# it exists the newest netlist or database of the flow.
proc pick_netlist {} {
    global flow_dir
    if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
        return $::env(CHECK_NETLIST)
    }
    if {[file exists $flow_dir/6_final.v]} {
        return $flow_dir/6_final.v
    }
    set newest ""
    foreach file [glob -nocomplain $flow_dir/*.v $flow_dir/*.odb] {
        if {$newest eq "" || [file mtime $file] > [file mtime $newest]} {
            set newest $file
        }
    }
    if {$newest eq ""} {
        error "no netlist or database in $flow_dir"
    }
    return $newest
}

# Reads the design and the SS Liberty of each threshold that it uses
proc open_netlist {path} {
    global platform_dir flavour_names
    if {![file readable $path]} {
        error "cannot read $path"
    }
    if {[file extension $path] eq ".odb"} {
        read_db $path
        set masters {}
        foreach inst [[ord::get_db_block] getInsts] {
            lappend masters [[$inst getMaster] getName]
        }
    } else {
        set handle [open $path]
        set masters [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL)\M} [read $handle]]
        close $handle
    }
    set flavours {}
    foreach master [lsort -unique $masters] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
            lappend flavours [dict get $flavour_names $suffix]
        }
    }
    set flavours [lsort -unique $flavours]
    if {[llength $flavours] == 0} {
        error "$path uses no ASAP7 standard cell"
    }

    source $platform_dir/liberty_suppressions.tcl
    foreach flavour $flavours {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib.gz
        }
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    }
    read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib

    if {[file extension $path] ne ".odb"} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach suffix {R L SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
        }
        read_lef $platform_dir/lef/fakeram7_2048x39.lef
        read_verilog $path
        link_design keyer
    }
    return $flavours
}

# Writes a report and leaves with the verdict
proc finish_report {path lines failures} {
    set handle [open $path w]
    foreach line $lines {
        puts $handle $line
    }
    foreach failure $failures {
        puts $handle "failure: $failure"
    }
    puts $handle [expr {[llength $failures] ? "FAIL" : "PASS"}]
    close $handle
    foreach line $lines {
        puts $line
    }
    foreach failure $failures {
        puts "failure: $failure"
    }
    puts [expr {[llength $failures] ? "FAIL" : "PASS"}]
    exit [expr {[llength $failures] ? 1 : 0}]
}
