# Bad input for the flow check: one scan flop loses its VDD pin
read_db $::env(FLOW_DIR)/3_1_global_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $::env(FLOW_DIR)/tests/open_supply.odb
