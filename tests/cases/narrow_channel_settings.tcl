# Bad input for the floorplan check: flow settings with channels narrower than the plan
source flow/settings.tcl
set channel_width 12.0
