# Bad inputs for the spare tie check, one edit each (CASE_EDIT):
#   crossed  spare_b03_NAND2x1_0/A moved onto cluster b04's tie-low net
#   level    spare_b05_NOR2x1_0/A moved from its tie-high onto its tie-low net
#   output   spare_m02_SDFHx1_0/QN joined to cluster m02's tie-low net
read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc move_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "$::env(CASE_DB) holds no $inst_name or no $net_name"
    }
    # A dont_touch cell refuses a new connection, so its flag is lifted for the edit.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    puts "spare_tie_wrong: $inst_name/$pin now on $net_name"
}

switch -- $::env(CASE_EDIT) {
    crossed { move_pin spare_b03_NAND2x1_0 A spare_b04_tie_low }
    level { move_pin spare_b05_NOR2x1_0 A spare_b05_tie_low }
    output { move_pin spare_m02_SDFHx1_0 QN spare_m02_tie_low }
    default { error "unknown CASE_EDIT '$::env(CASE_EDIT)'" }
}
write_db $::env(CASE_OUTPUT)
