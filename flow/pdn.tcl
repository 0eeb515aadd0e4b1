# Keyer power grid
source flow/setup.tcl
read_stage $flow_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap places
# Each group of 192 M7 tracks carries one VDD and one VSS strap, centred on
# tracks 96 and 128, well clear of the reserved tracks 0 to 63.
set track_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $reserved_layer]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_pitch
set group_pitch [expr {$reserved_group_tracks * $track_pitch / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width 0.544
set vdd_centre [expr {($track_origin + 96 * $track_pitch) / double($dbu)}]
set vss_centre [expr {($track_origin + 128 * $track_pitch) / double($dbu)}]
set m7_offset [expr {fmod($vdd_centre - $core_left + $group_pitch, $group_pitch)}]
set m7_spacing [expr {$vss_centre - $vdd_centre - $strap_width}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $m7_spacing -pitch $group_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $group_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {2 * $group_pitch}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches above M6 keep the via arrays inside the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grid
# The memories bring VDD and VSS on M4 across their width, and the core M5
# straps that cross them take the vias.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_master -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

# Every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/2_2_pdn.odb
