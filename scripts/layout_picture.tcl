# Layout picture of a database, for the run records
# Runs under openroad -gui=false with QT_QPA_PLATFORM=offscreen; the GUI
# draws only inside gui::show, so the drawing commands go in a second script.
set database $::env(PICTURE_DB)
set picture [file normalize $::env(PICTURE_PNG)]
read_db $database

set inner [file normalize [file join [file dirname $picture] picture_inner.tcl]]
set channel [open $inner w]
puts $channel "gui::fit"
puts $channel "gui::set_display_controls {Instances/*} visible true"
puts $channel "gui::set_display_controls {Blockages/*} visible false"
puts $channel "gui::set_display_controls {Layers/M7} visible false"
puts $channel "gui::set_display_controls {Nets/Power} visible false"
puts $channel "gui::set_display_controls {Nets/Ground} visible false"
# PICTURE_AREA (x1 y1 x2 y2 in um) draws a detail, with the cells named by
# PICTURE_HIGHLIGHT (a name pattern) highlighted.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    puts $channel "gui::set_display_controls {Layers/*} visible false"
    puts $channel "select -type Inst -name {$::env(PICTURE_HIGHLIGHT)} -highlight 0"
}
if {[info exists ::env(PICTURE_AREA)]} {
    puts $channel "save_image -area {$::env(PICTURE_AREA)} -resolution 0.05 $picture"
} else {
    puts $channel "save_image -resolution 0.2 $picture"
}
puts $channel "gui::hide"
close $channel
gui::show "source $inner" false
file delete $inner
