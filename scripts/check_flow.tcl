# Flow check on a keyer database: one mode's constraints, the macros and the supplies
source flow/setup.tcl
read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sdc $::env(CHECK_SDC)
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-[0-9]+\].*(not found|no valid objects)} $line]} {
        lappend failures "$sdc: $line"
    }
}

# Unconstrained endpoints and unclocked registers
# In shift mode every clock gate has SE at 1, and OpenSTA then passes no
# clock edge through it, so that mode is checked by signoff instead.
if {$::env(CHECK_ENDPOINTS)} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[regexp {There (is|are) [0-9]+ (unconstrained endpoints?|unclocked register)} $line]} {
            lappend failures "$sdc: [string trim $line]"
        }
    }
}

# Macros
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend failures "no macros"
}

# Supplies
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        lappend failures "$net_name has no block pin"
        continue
    }
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend failures "$net_name grid: $message"
    }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_supplies] <= 10} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are open"
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "FLOW CHECK FAIL ($sdc)"
    exit 1
}
puts "FLOW CHECK PASS ($sdc)"
