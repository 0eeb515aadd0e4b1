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
puts $channel "save_image -resolution 0.2 $picture"
puts $channel "gui::hide"
close $channel
gui::show "source $inner" false
file delete $inner
