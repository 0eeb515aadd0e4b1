name,figure,value
keyer,bench_latency_clocks,49
keyer,bench_pixels_per_clock,1
keyer,bench_window_end_ns,34108
keyer,bench_window_start_ns,11890
keyer,cell_area_um2,5237.69
keyer,core_area_um2,61971.1
keyer,die_area_um2,64140.6
keyer,excepted_endpoints,2212
keyer,exceptions,20
keyer,hold_slack_ns,0.006586
keyer,latency_spread_clocks,0
keyer,max_delays_ns,14.941
keyer,period_ns,0.941
keyer,power_mw,55.0583
keyer,setup_slack_ns,0.022429
keyer,synth_cells,33956
keyer,timed_endpoints,18580
keyer,wire_length_um,179974
keyer_invert,bench_latency_clocks,49
keyer_invert,bench_pixels_per_clock,1
keyer_invert,bench_window_end_ns,34108
keyer_invert,bench_window_start_ns,11890
keyer_invert,cell_area_um2,5243.89
keyer_invert,core_area_um2,61971.1
keyer_invert,die_area_um2,64140.6
keyer_invert,excepted_endpoints,2216
keyer_invert,exceptions,20
keyer_invert,hold_slack_ns,0.006563
keyer_invert,latency_spread_clocks,0
keyer_invert,max_delays_ns,14.941
keyer_invert,period_ns,0.941
keyer_invert,power_mw,55.0606
keyer_invert,setup_slack_ns,0.022338
keyer_invert,synth_cells,33942
keyer_invert,timed_endpoints,18588
keyer_invert,wire_length_um,180267
keyer_spare,bench_latency_clocks,49
keyer_spare,bench_pixels_per_clock,1
keyer_spare,bench_window_end_ns,34108
keyer_spare,bench_window_start_ns,11890
keyer_spare,cell_area_um2,5361.9
keyer_spare,core_area_um2,61971.1
keyer_spare,die_area_um2,64140.6
keyer_spare,excepted_endpoints,2216
keyer_spare,exceptions,20
keyer_spare,hold_slack_ns,0.00706
keyer_spare,latency_spread_clocks,0
keyer_spare,max_delays_ns,14.941
keyer_spare,period_ns,0.941
keyer_spare,power_mw,55.0624
keyer_spare,setup_slack_ns,0.02215
keyer_spare,synth_cells,33942
keyer_spare,timed_endpoints,18588
keyer_spare,wire_length_um,180834
