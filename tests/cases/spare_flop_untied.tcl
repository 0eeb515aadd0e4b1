# Bad input for the scan check: the first spare flop's SE moved from its tie onto scan_en
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        lappend spares [$inst getName]
    }
}
if {![llength $spares]} {
    error "$::env(CASE_DB) holds no spare flop"
}
set flop [$block findInst [lindex [lsort $spares] 0]]

# A dont_touch cell refuses a new connection, so its flag is lifted for the edit.
set scan_enable [[$block findBTerm scan_en] getNet]
set pin [$flop findITerm SE]
set held [$flop isDoNotTouch]
$flop setDoNotTouch 0
$pin disconnect
$pin connect $scan_enable
$flop setDoNotTouch $held
puts "spare_flop_untied: SE of [$flop getName] now on [$scan_enable getName]"

write_db $::env(CASE_OUTPUT)
