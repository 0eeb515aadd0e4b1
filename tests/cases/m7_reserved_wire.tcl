# Bad input for the M7 check: one signal wire and its via on track 15, inside the first reserved band
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set net [$block findNet vin_valid]
set wire [$net getWire]
if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
}

set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint 900 20000
$encoder addPoint 976 20000
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint 976 40000
$encoder end

write_db $::env(CASE_OUTPUT)
