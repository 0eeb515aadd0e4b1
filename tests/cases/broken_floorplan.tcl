# Bad input for the floorplan check: a turned memory, a lost M7 reservation and a pin on the wrong edge
read_db $::env(FLOW_DIR)/3_1_global_place.odb
set block [ord::get_db_block]

set memory [$block findInst u_pipe.u_ram_v1.u_mem]
$memory setPlacementStatus PLACED
set before [$memory getBBox]
set left [$before xMin]
set bottom [$before yMin]
$memory setOrient R0
lassign [$memory getLocation] x y
$memory setLocation [expr {$x + $left - [[$memory getBBox] xMin]}] [expr {$y + $bottom - [[$memory getBBox] yMin]}]

foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

set pin [lindex [[$block findBTerm vin_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 [expr {[[$block getDieArea] yMax] - 240}] 100024 [[$block getDieArea] yMax]

write_db $::env(FLOW_DIR)/tests/broken_floorplan.odb
