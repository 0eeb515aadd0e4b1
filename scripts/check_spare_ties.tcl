# Ties and open outputs of the spare cells on the keyer layout
#
# Every spare_<cluster>_<cell>_<n> must hold each signal input on its own
# cluster's tie net at the level of the integration notes (Spare cells,
# Ties), leave every output open, be dont_touch, and share its tie nets
# with no cell outside its cluster. Each cluster holds the mix of its kind
# (integration notes, Spare cells, Mix).

set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/spare_ties.rpt"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set lines {}
set failures {}

source [file join [file dirname [info script]] check_report.tcl]

# The integration notes' tables: tie level of each input, and the mixes
set levels {
    NAND2x1 {A low B low}
    NOR2x1 {A high B high}
    INVx2 {A high}
    XNOR2x1 {A high B high}
    AO21x1 {A1 high A2 high B high}
    OA21x2 {A1 low A2 low B low}
    AOI22x1 {A1 high A2 high B1 high B2 high}
    BUFx4 {A low}
    SDFHx1 {CLK low D low SE low SI low}
}
set mixes {
    b {SDFHx1 2 NAND2x1 4 NOR2x1 4 INVx2 2 XNOR2x1 2 AO21x1 1 OA21x2 1 AOI22x1 1 BUFx4 2 TIEHIx1 1 TIELOx1 1}
    m {SDFHx1 2 NAND2x1 2 NOR2x1 2 INVx2 1 XNOR2x1 2 AO21x1 1 BUFx4 1 TIEHIx1 1 TIELOx1 1}
}
set tie_pins {TIEHIx1 {H high} TIELOx1 {L low}}

lappend lines "Spare-cell ties of the keyer layout" "database: $database"
if {$database eq "" || ![file readable $database]} {
    lappend failures "cannot read the database '$database' (CHECK_DB)"
    report_and_exit
}
read_db $database
set block [ord::get_db_block]

proc fail {text} {
    lappend ::failures $text
}

proc sequence {count} {
    set values {}
    for {set i 0} {$i < $count} {incr i} {
        lappend values $i
    }
    return $values
}

proc signal_iterms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend terms $iterm
        }
    }
    return $terms
}

# Spares by cluster
set clusters {}
set names_bad {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(([bm])[0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} $name -> cluster kind cell n]} {
        lappend names_bad $name
        continue
    }
    set master [[$inst getMaster] getName]
    if {![string match ${cell}_ASAP7_75t_* $master]} {
        fail "$name is a $master, not the $cell that its name gives"
    }
    dict lappend clusters $cluster [list $inst $cell $n]
}
foreach name $names_bad {
    fail "$name does not follow spare_<cluster>_<cell>_<n> with a cluster b<n> or m<n>"
}
if {![dict size $clusters]} {
    fail "the database holds no spare cells (spare_<cluster>_*)"
    report_and_exit
}

set counted {inputs 0 high 0 low 0 outputs 0 cells 0}
set cluster_rows {}
foreach cluster [lsort [dict keys $clusters]] {
    set kind [string index $cluster 0]
    set members [dict get $clusters $cluster]

    # Mix and numbering
    set count {}
    set numbers {}
    foreach member $members {
        lassign $member inst cell n
        dict incr count $cell
        dict lappend numbers $cell $n
    }
    set mix [dict get $mixes $kind]
    foreach cell [lsort -unique [concat [dict keys $mix] [dict keys $count]]] {
        set want [expr {[dict exists $mix $cell] ? [dict get $mix $cell] : 0}]
        set have [expr {[dict exists $count $cell] ? [dict get $count $cell] : 0}]
        if {$want != $have} {
            fail "cluster $cluster holds $have $cell, its mix gives $want"
        } elseif {$have && [lsort -integer [dict get $numbers $cell]] ne [sequence $have]} {
            fail "cluster $cluster numbers its $cell as [lsort -integer [dict get $numbers $cell]], not from 0"
        }
    }

    # Tie cells and their nets
    set tie_nets {}
    foreach {tie pin_level} $tie_pins {
        lassign $pin_level pin level
        set inst [$block findInst spare_${cluster}_${tie}_0]
        if {$inst eq "NULL"} {
            continue
        }
        set net_name spare_${cluster}_tie_$level
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            fail "spare_${cluster}_${tie}_0 drives no net on $pin"
            continue
        }
        if {[$net getName] ne $net_name} {
            fail "spare_${cluster}_${tie}_0 drives [$net getName], not $net_name"
        }
        if {[llength [$net getBTerms]]} {
            fail "[$net getName] reaches a port"
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name ne [$inst getName] && ![string match spare_${cluster}_* $other_name]} {
                fail "[$net getName] of cluster $cluster reaches $other_name/[[$other getMTerm] getName]"
            }
        }
        dict set tie_nets $level [$net getName]
    }

    # Inputs, outputs and dont_touch of every spare
    set inputs 0
    foreach member $members {
        lassign $member inst cell n
        set name [$inst getName]
        dict incr counted cells
        if {![$inst isDoNotTouch]} {
            fail "$name is not dont_touch"
        }
        foreach iterm [signal_iterms $inst OUTPUT] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$cell in {TIEHIx1 TIELOx1}} {
                continue
            }
            dict incr counted outputs
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                fail "$name/$pin is not open: it drives [$net getName]"
            }
        }
        if {$cell in {TIEHIx1 TIELOx1}} {
            continue
        }
        if {![dict exists $levels $cell]} {
            fail "$name: no tie levels are written for $cell"
            continue
        }
        set pins [lsort [lmap iterm [signal_iterms $inst INPUT] {[$iterm getMTerm] getName}]]
        if {$pins ne [lsort [dict keys [dict get $levels $cell]]]} {
            fail "$name has inputs $pins, the tie table gives [lsort [dict keys [dict get $levels $cell]]]"
        }
        foreach iterm [signal_iterms $inst INPUT] {
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $levels $cell $pin]} {
                continue
            }
            incr inputs
            dict incr counted inputs
            set level [dict get $levels $cell $pin]
            dict incr counted $level
            set net [$iterm getNet]
            set want spare_${cluster}_tie_$level
            if {$net eq "NULL"} {
                fail "$name/$pin is not connected, it should be on $want"
            } elseif {[$net getName] ne $want} {
                fail "$name/$pin is on [$net getName], not on $want"
            } elseif {![dict exists $tie_nets $level]} {
                fail "$name/$pin is on $want, which its cluster's tie cell does not drive"
            }
        }
    }
    lappend cluster_rows [format "%-8s %6d %7d %10s %10s" $cluster [llength $members] $inputs \
        [expr {[dict exists $tie_nets high] ? "yes" : "no"}] [expr {[dict exists $tie_nets low] ? "yes" : "no"}]]
}

# Every tie net belongs to a cluster that holds spares
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^spare_(([bm])[0-9]+)_tie_(high|low)$} $name -> cluster]} {
        continue
    }
    if {![dict exists $clusters $cluster]} {
        fail "tie net $name has no cluster $cluster"
    }
}

lappend lines "" "clusters [dict size $clusters], spare cells [dict get $counted cells]"
lappend lines "inputs tied [dict get $counted inputs] ([dict get $counted high] high, [dict get $counted low] low), outputs open [dict get $counted outputs]"
lappend lines "" [format "%-8s %6s %7s %10s %10s" cluster cells inputs "tie high" "tie low"]
lappend lines {*}$cluster_rows
report_and_exit
