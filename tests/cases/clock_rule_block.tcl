# Small input for the clock-rule check: a clock wire under a double-spacing rule with a signal wire beside it
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set tech [ord::get_db_tech]
set mode [expr {[info exists ::env(CASE_MODE)] ? $::env(CASE_MODE) : "break"}]
if {$mode ni {break clean}} {
    error "CASE_MODE is '$mode', not break or clean"
}

# Block, ten rows of 100 sites
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip clock_rule_block]
set site [[$db findMaster DFFHQNx1_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {100 * $site_width}] [expr {10 * $row_height}]]
for {set row 0} {$row < 10} {incr row} {
    odb::dbRow_create $block ROW_$row $site 0 [expr {$row * $row_height}] [expr {$row % 2 ? "MX" : "R0"}] \
        HORIZONTAL 100 $site_width
}

# Cells in the first row
foreach {name master column} {
    clock_buffer BUFx4_ASAP7_75t_R 10
    data_driver INVx2_ASAP7_75t_R 30
    register DFFHQNx1_ASAP7_75t_R 60
} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient R0
    $inst setLocation [expr {$column * $site_width}] 0
    $inst setPlacementStatus PLACED
}

# Clock rule
# The clock tree builder's rule keeps the kit's width and doubles its
# spacing on every routing layer, the Pad layer included.
set rule [odb::dbTechNonDefaultRule_create $block CTS_NDR_0]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
}

# Nets
set clock [odb::dbNet_create $block clock]
$clock setSigType CLOCK
$clock setNonDefaultRule $rule
[[$block findInst clock_buffer] findITerm Y] connect $clock
[[$block findInst register] findITerm CLK] connect $clock
set data [odb::dbNet_create $block data]
$data setSigType SIGNAL
[[$block findInst data_driver] findITerm Y] connect $data
[[$block findInst register] findITerm D] connect $data

# Via point on a pin, the centre of its largest M1 shape
proc pin_point {inst_name pin_name} {
    global block
    set inst [$block findInst $inst_name]
    lassign [$inst getOrigin] x y
    set best {}
    set area -1
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getDX] * [$box getDY] > $area} {
                set area [expr {[$box getDX] * [$box getDY]}]
                set best [list [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return $best
}

# Route from pin to pin: up to M3, along M4 at the given height, down again
proc route {net rule from to height} {
    global tech
    lassign $from x0 y0
    lassign $to x1 y1
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule [$tech findLayer M1]]}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    if {$layer_rule eq "NULL"} {
        $encoder newPath [$tech findLayer M1] ROUTED
    } else {
        $encoder newPath [$tech findLayer M1] ROUTED $layer_rule
    }
    $encoder addPoint $x0 $y0
    $encoder addTechVia [$tech findVia VIA12]
    $encoder addTechVia [$tech findVia VIA23]
    $encoder addPoint $x0 $height
    $encoder addTechVia [$tech findVia VIA34]
    $encoder addPoint $x1 $height
    $encoder addTechVia [$tech findVia VIA34]
    $encoder addPoint $x1 $y1
    $encoder addTechVia [$tech findVia VIA23]
    $encoder addTechVia [$tech findVia VIA12]
    $encoder end
}

# Wires
# The clock trunk lies on an M4 track. The data trunk runs beside it at the
# kit's own spacing, which the kit allows and the rule does not, or at twice
# the rule's spacing in the clean case.
set m4 [$tech findLayer M4]
set clock_height [expr {[$m4 getOffset] + 21 * [$m4 getPitch]}]
set gap [expr {$mode eq "clean" ? 2 * [[$rule getLayerRule $m4] getSpacing] : [$m4 getSpacing]}]
set data_height [expr {$clock_height + [$m4 getWidth] + $gap}]
route $clock $rule [pin_point clock_buffer Y] [pin_point register CLK] $clock_height
route $data NULL [pin_point data_driver Y] [pin_point register D] $data_height
set dbu [$block getDbUnitsPerMicron]
puts [format "clock_rule_block: %s case, M4 clock trunk at y %.3f um, data trunk at y %.3f um, gap %.3f um against the rule's %.3f um" \
    $mode [expr {double($clock_height) / $dbu}] [expr {double($data_height) / $dbu}] [expr {double($gap) / $dbu}] \
    [expr {double([[$rule getLayerRule $m4] getSpacing]) / $dbu}]]

write_db $::env(CASE_OUTPUT)
