# Keyer functional mode, in ps and fF

# Pixel clock
create_clock -name clk_pix -period 941 [get_ports clk_pix]
set_clock_uncertainty -setup 28 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# Register clock
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The line memories have only a typical view, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# Test controls
# Scan shift is off
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel_reference [at_mean_arrival clk_pix]
set register_reference [at_mean_arrival clk_reg]

# Video in, west edge
set_input_delay {*}$pixel_reference -max 425 [get_ports vin_*]
set_input_delay {*}$pixel_reference -min 0 [get_ports vin_*]

# Keys out, east edge
set_output_delay {*}$pixel_reference -max 375 [get_ports kout_*]
set_output_delay {*}$pixel_reference -min 0 [get_ports kout_*]

# Register port, north edge
set_input_delay {*}$register_reference -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_reference -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_reference -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_reference -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports, 40% of the chain's clock each way
set pixel_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_reference -max 376.4 $pixel_chains
set_input_delay {*}$pixel_reference -min 0 $pixel_chains
set_output_delay {*}$pixel_reference -max 376.4 $pixel_chain_ends
set_output_delay {*}$pixel_reference -min 0 $pixel_chain_ends
set_input_delay {*}$register_reference -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$register_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_reference -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$register_reference -min 0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asynchronous at the port and enter through a two-flop
# synchronizer. The zero input delays only start the bounds below and are
# no budget.
set_input_delay 0 -clock clk_pix [get_ports rst_pix_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# rst_pix_n is bounded to one pixel period instead of a clocked check
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_pix_n]
# rst_pix_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports rst_pix_n]
# rst_reg_n is bounded to one register period instead of a clocked check
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports rst_reg_n]

# Crossings between clk_pix and clk_reg
# Settings and status words are held while their request passes a two-flop
# synchronizer, which gives them more than one pixel period. A bound of one
# pixel period on every crossing path lets each word settle before it is
# copied.
# Register to pixel paths are bounded to one pixel period
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# Pixel to register paths are bounded to one pixel period
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# The clocks are asynchronous, so register to pixel paths have no hold check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# The clocks are asynchronous, so pixel to register paths have no hold check
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
