# Bad input for the clock-rule check: a new M4 wire one track from a clock trunk
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M4]
set dbu [$block getDbUnitsPerMicron]

# Clock trunk
# The first rule net, by name, with a horizontal M4 segment of at least
# 2 um. A segment that carries the rule is taken before one that does not.
set found {}
set decoder [odb::dbWireDecoder]
set rule_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        lappend rule_nets [list [$net getName] $net]
    }
}
foreach pair [lsort -index 0 $rule_nets] {
    lassign $pair name net
    $decoder begin [$net getWire]
    set on_layer 0
    set ruled 0
    set last {}
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 - 1 - 2 {
                set on_layer [expr {[$decoder getLayer] eq $layer}]
                set ruled 0
                set last {}
            }
            11 {
                set ruled 1
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$on_layer && [llength $last] && [lindex $last 1] == [lindex $point 1] \
                    && abs([lindex $point 0] - [lindex $last 0]) >= 2 * $dbu} {
                    lappend found [list [expr {!$ruled}] $name {*}$last [lindex $point 0]]
                }
                set last $point
            }
            6 - 7 {
                set on_layer 0
            }
        }
    }
}
if {![llength $found]} {
    error "no rule net has a horizontal M4 segment of 2 um"
}
lassign [lindex [lsort -integer -index 0 $found] 0] unruled clock x0 y x1
set middle [expr {($x0 + $x1) / 2}]
set half_length [expr {$dbu / 4}]

# Wire at the kit's spacing
# Centre to centre one width plus the kit's spacing, which is half the
# rule's spacing on M4.
set offset [expr {[$layer getWidth] + [$layer getSpacing]}]
set net [odb::dbNet_create $block clock_spacing_case]
$net setSigType SIGNAL
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$middle - $half_length}] [expr {$y + $offset}]
$encoder addPoint [expr {$middle + $half_length}] [expr {$y + $offset}]
$encoder end
puts [format "clock_spacing_case: M4 wire from %.3f to %.3f um at y %.3f um, beside %s at y %.3f um%s" \
    [expr {double($middle - $half_length) / $dbu}] [expr {double($middle + $half_length) / $dbu}] \
    [expr {double($y + $offset) / $dbu}] $clock [expr {double($y) / $dbu}] \
    [expr {$unruled ? " (written without the rule)" : ""}]]

write_db $::env(CASE_OUTPUT)
