# Keyer flow settings that the stages and the floorplan check share

# Floorplan
set target_utilization 0.52
set utilization_tolerance 0.005
set max_utilization 0.60
set core_margin 2.16
set memory_master fakeram7_2048x39
set memory_pattern {u_pipe.u_ram_*.u_mem}
set memory_order {v0 v1 v2 v3 e0 e1 s0 s1}
set channel_width 16.0
set pair_gap 4.0
set min_strip_width 14.0
set macro_halo 1.08

# Pins
set west_pins {vin_*}
set east_pins {kout_*}
set north_pins {clk_* rst_* reg_* scan_* test_mode}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M9

# Reserved M7 tracks
# The first 64 of every 192 M7 tracks belong to the top level's video buses.
set reserved_layer M7
set reserved_group_tracks 192
set reserved_tracks 64

# Scan
set pixel_chain_count 7
set register_chain_count 1
