# Bad input for the spare reach check: band cluster b11 taken out, with its tie nets
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The spares are dont_touch, which odb holds against removal.
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_b11_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "no cell of cluster b11 in $::env(CASE_DB)"
}
foreach name {spare_b11_tie_high spare_b11_tie_low} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
puts "removed $removed cells of cluster b11"

write_db $::env(CASE_OUTPUT)
