.. Written by scripts/spare_leaves.tcl from build/spare/flow/6_final.odb with build/spare/flow/6_final.spef and build/spare/flow/scan_chains.txt, do not edit.

.. list-table:: Nearest clock leaves of each spare cluster, slews at TT
   :header-rows: 1

   * - Cluster
     - Centre (um)
     - Leaf
     - Net
     - Driver
     - Sinks
     - Distance to sinks (um)
     - Worst slew (ps)
     - Headroom (ps)
     - Stitch after
   * - b00
     - 3.2, 171.1
     - clk_pix, gated by ``u_pipe.u_v0_capture_gate.u_icg``
     - ``clknet_2_3__leaf_u_pipe.u_v0_capture_gate.gated_clk``
     - ``clkbuf_2_3__f_u_pipe.u_v0_capture_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 5
     - 34.6
     - 14.2
     - 45.8
     - ``u_pipe.v0_rd_q[2]$_DFF_P_`` (chain 0)
   * - b00
     - 3.2, 171.1
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 111.4
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - b01
     - 38.5, 171.0
     - clk_pix, gated by ``u_pipe.u_v1_capture_gate.u_icg``
     - ``clknet_2_2__leaf_u_pipe.u_v1_capture_gate.gated_clk``
     - ``clkbuf_2_2__f_u_pipe.u_v1_capture_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 8
     - 11.8
     - 15.4
     - 44.6
     - ``u_pipe.v1_rd_q[1]$_DFF_P_`` (chain 0)
   * - b01
     - 38.5, 171.0
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 76.3
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - b02
     - 74.1, 171.3
     - clk_pix, gated by ``u_pipe.u_vertical.u_tap_gate.u_icg``
     - ``clknet_3_5__leaf_u_pipe.u_vertical.tap_clk``
     - ``clkbuf_3_5__f_u_pipe.u_vertical.tap_clk`` (BUFx4_ASAP7_75t_L)
     - 10
     - 4.4
     - 23.2
     - 36.8
     - ``u_pipe.u_vertical.taps[22]$_DFF_P_`` (chain 0)
   * - b02
     - 74.1, 171.3
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 42.5
     - 13.4
     - 46.6
     - ``u_pipe.hold_luma[4]$_DFF_P_`` (chain 0)
   * - b03
     - 109.2, 171.2
     - clk_pix, gated by ``u_pipe.u_vertical.u_datapath.u_total_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_vertical.u_datapath.total_clk``
     - ``clkbuf_1_0__f_u_pipe.u_vertical.u_datapath.total_clk`` (BUFx4_ASAP7_75t_L)
     - 10
     - 4.5
     - 16.8
     - 43.2
     - ``u_pipe.u_vertical.u_datapath.total[1]$_DFF_P_`` (chain 2)
   * - b03
     - 109.2, 171.2
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 24.4
     - 26.0
     - 34.0
     - ``u_pipe.capture_sof$_SDFF_PN0_`` (chain 2)
   * - b04
     - 144.7, 171.4
     - clk_pix, gated by ``u_pipe.u_control.u_vertical.u_count_gate.u_icg``
     - ``clknet_2_2__leaf_u_pipe.u_control.u_vertical.count_clk``
     - ``clkbuf_2_2__f_u_pipe.u_control.u_vertical.count_clk`` (BUFx4_ASAP7_75t_L)
     - 8
     - 3.7
     - 16.4
     - 43.6
     - ``u_pipe.u_control.u_vertical.write_count[7]$_SDFFE_PP0P_`` (chain 4)
   * - b04
     - 144.7, 171.4
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 33.5
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - b05
     - 179.8, 171.5
     - clk_pix, gated by ``u_pipe.u_shadow.u_shift_gate.u_icg``
     - ``clknet_leaf_16_u_pipe.u_shadow.shift_clk``
     - ``clkbuf_leaf_16_u_pipe.u_shadow.shift_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 3.0
     - 27.6
     - 32.4
     - ``u_pipe.u_shadow.delay[173]$_DFF_P_`` (chain 5)
   * - b05
     - 179.8, 171.5
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 68.5
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - b06
     - 215.0, 171.0
     - clk_pix, gated by ``u_pipe.u_shadow.u_multiply_gate.u_icg``
     - ``clknet_2_2__leaf_u_pipe.u_shadow.multiply_clk``
     - ``clkbuf_2_2__f_u_pipe.u_shadow.multiply_clk`` (BUFx4_ASAP7_75t_L)
     - 15
     - 13.6
     - 25.3
     - 34.7
     - ``u_pipe.u_shadow.product_carry[15]$_DFF_P_`` (chain 6)
   * - b06
     - 215.0, 171.0
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 104.1
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - b07
     - 250.3, 171.0
     - clk_pix, gated by ``u_pipe.u_shadow.u_multiply_gate.u_icg``
     - ``clknet_2_2__leaf_u_pipe.u_shadow.multiply_clk``
     - ``clkbuf_2_2__f_u_pipe.u_shadow.multiply_clk`` (BUFx4_ASAP7_75t_L)
     - 15
     - 48.9
     - 25.3
     - 34.7
     - ``u_pipe.u_shadow.product_carry[15]$_DFF_P_`` (chain 6)
   * - b07
     - 250.3, 171.0
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 139.5
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - b08
     - 20.8, 197.5
     - clk_pix, gated by ``u_pipe.u_v0_capture_gate.u_icg``
     - ``clknet_2_3__leaf_u_pipe.u_v0_capture_gate.gated_clk``
     - ``clkbuf_2_3__f_u_pipe.u_v0_capture_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 5
     - 43.4
     - 14.2
     - 45.8
     - ``u_pipe.v0_rd_q[2]$_DFF_P_`` (chain 0)
   * - b08
     - 20.8, 197.5
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 67.4
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - b09
     - 56.1, 197.5
     - clk_pix, gated by ``u_pipe.u_vertical.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_2_u_pipe.u_vertical.u_datapath.multiply_clk``
     - ``clkbuf_leaf_2_u_pipe.u_vertical.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 15.8
     - 40.7
     - 19.3
     - ``u_pipe.u_vertical.u_datapath.product_sum[12]$_DFF_P_`` (chain 0)
   * - b09
     - 56.1, 197.5
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 32.1
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - b10
     - 91.6, 197.6
     - clk_pix, gated by ``u_settings_load.u_settings_gate.u_icg``
     - ``clknet_leaf_8_u_settings_load.settings_clk``
     - ``clkbuf_leaf_8_u_settings_load.settings_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 4.8
     - 39.2
     - 20.8
     - ``u_settings_load.active_rest[240]$_DFF_P_`` (chain 1)
   * - b10
     - 91.6, 197.6
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 33.6
     - 13.4
     - 46.6
     - ``u_pipe.hold_luma[3]$_DFF_P_`` (chain 0)
   * - b11
     - 126.8, 197.6
     - clk_pix, gated by ``u_pipe.u_horizontal.u_window_gate.u_icg``
     - ``clknet_4_8__leaf_u_pipe.u_horizontal.u_window_gate.gated_clk``
     - ``clkbuf_4_8__f_u_pipe.u_horizontal.u_window_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 14
     - 2.8
     - 35.2
     - 24.8
     - ``u_pipe.u_horizontal.delay[134]$_DFF_P_`` (chain 3)
   * - b11
     - 126.8, 197.6
     - clk_pix, free
     - ``clknet_2_1_0_clk_pix_regs``
     - ``clkbuf_2_1_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 10
     - 12.5
     - 33.7
     - 26.3
     - ``u_status_send.status_request$_SDFF_PN0_`` (chain 2)
   * - b12
     - 162.0, 197.5
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_15_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_15_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 9.0
     - 29.1
     - 30.9
     - ``u_pipe.u_horizontal.u_datapath.product_carry[65]$_DFF_P_`` (chain 5)
   * - b12
     - 162.0, 197.5
     - clk_pix, free
     - ``clknet_2_1_0_clk_pix_regs``
     - ``clkbuf_2_1_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 10
     - 47.8
     - 33.7
     - 26.3
     - ``u_pipe.hold_valid$_SDFF_PN0_`` (chain 3)
   * - b13
     - 197.3, 197.5
     - clk_pix, gated by ``u_pipe.u_shadow.u_select_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_shadow.select_clk``
     - ``clkbuf_1_0__f_u_pipe.u_shadow.select_clk`` (BUFx4_ASAP7_75t_L)
     - 11
     - 12.0
     - 20.7
     - 39.3
     - ``u_pipe.u_shadow.key_selected[5]$_DFF_P_`` (chain 6)
   * - b13
     - 197.3, 197.5
     - clk_pix, free
     - ``clknet_2_1_0_clk_pix_regs``
     - ``clkbuf_2_1_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 10
     - 83.2
     - 33.7
     - 26.3
     - ``u_pipe.hold_valid$_SDFF_PN0_`` (chain 3)
   * - b14
     - 232.7, 197.5
     - clk_pix, gated by ``u_pipe.u_output.u_port_gate.u_icg``
     - ``clknet_1_1__leaf_u_pipe.u_output.port_clk``
     - ``clkbuf_1_1__f_u_pipe.u_output.port_clk`` (BUFx4_ASAP7_75t_L)
     - 11
     - 16.0
     - 19.5
     - 40.5
     - ``u_pipe.u_output.kout_shadow[8]$_SDFF_PP0_`` (chain 6)
   * - b14
     - 232.7, 197.5
     - clk_pix, free
     - ``clknet_2_1_0_clk_pix_regs``
     - ``clkbuf_2_1_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 10
     - 118.5
     - 33.7
     - 26.3
     - ``u_pipe.hold_valid$_SDFF_PN0_`` (chain 3)
   * - b15
     - 3.2, 223.8
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_3_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_3_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 84.1
     - 55.4
     - 4.6
     - ``u_pipe.u_horizontal.u_datapath.product_carry[218]$_DFF_P_`` (chain 0)
   * - b15
     - 3.2, 223.8
     - clk_pix, free
     - ``clknet_2_3_0_clk_pix_regs``
     - ``clkbuf_2_3_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 11
     - 77.8
     - 15.0
     - 45.0
     - ``u_pipe.capture_luma[5]$_DFF_P_`` (chain 0)
   * - b16
     - 38.5, 223.7
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_3_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_3_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 48.9
     - 55.4
     - 4.6
     - ``u_pipe.u_horizontal.u_datapath.product_carry[218]$_DFF_P_`` (chain 0)
   * - b16
     - 38.5, 223.7
     - clk_pix, free
     - ``clknet_2_3_0_clk_pix_regs``
     - ``clkbuf_2_3_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 11
     - 42.4
     - 15.0
     - 45.0
     - ``u_pipe.capture_luma[5]$_DFF_P_`` (chain 0)
   * - b17
     - 73.8, 223.7
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_3_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_3_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 13.6
     - 55.4
     - 4.6
     - ``u_pipe.u_horizontal.u_datapath.product_carry[218]$_DFF_P_`` (chain 0)
   * - b17
     - 73.8, 223.7
     - clk_pix, free
     - ``clknet_2_3_0_clk_pix_regs``
     - ``clkbuf_2_3_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 11
     - 7.1
     - 15.0
     - 45.0
     - ``u_pipe.capture_luma[5]$_DFF_P_`` (chain 0)
   * - b18
     - 109.5, 223.9
     - clk_reg, gated by ``u_register_port.g_hcoef\[9\].u_gate.u_icg``
     - ``clknet_1_0__leaf_u_register_port.g_hcoef\[9\].coef_clk``
     - ``clkbuf_1_0__f_u_register_port.g_hcoef\[9\].coef_clk`` (BUFx4_ASAP7_75t_L)
     - 6
     - 1.2
     - 13.2
     - 46.8
     - ``u_register_port.g_hcoef[9].coef_q[2]$_DFF_P_`` (chain 7)
   * - b18
     - 109.5, 223.9
     - clk_reg, free
     - ``clknet_1_0__leaf_clk_reg_regs``
     - ``clkbuf_1_0__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 6
     - 21.9
     - 17.3
     - 42.7
     - ``u_register_port.update_request$_SDFF_PN0_`` (chain 7)
   * - b19
     - 144.7, 223.7
     - clk_pix, gated by ``u_pipe.u_key.u_key_gate.u_icg``
     - ``clknet_1_1__leaf_u_pipe.u_key.key_clk``
     - ``clkbuf_1_1__f_u_pipe.u_key.key_clk`` (BUFx4_ASAP7_75t_L)
     - 7
     - 1.8
     - 15.6
     - 44.4
     - ``u_pipe.u_key.key[12]$_SDFF_PP1_`` (chain 4)
   * - b19
     - 144.7, 223.7
     - clk_reg, free
     - ``clknet_1_0__leaf_clk_reg_regs``
     - ``clkbuf_1_0__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 6
     - 36.3
     - 17.3
     - 42.7
     - ``u_register_port.u_update_ack_sync.stage2$_DFF_P_`` (chain 7)
   * - b20
     - 179.7, 223.7
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_11_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_11_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 21.4
     - 32.9
     - 27.1
     - ``u_pipe.u_horizontal.u_datapath.product_carry[17]$_DFF_P_`` (chain 5)
   * - b20
     - 179.7, 223.7
     - clk_reg, free
     - ``clknet_1_0__leaf_clk_reg_regs``
     - ``clkbuf_1_0__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 6
     - 71.2
     - 17.3
     - 42.7
     - ``u_register_port.u_update_ack_sync.stage2$_DFF_P_`` (chain 7)
   * - b21
     - 215.0, 223.7
     - clk_pix, gated by ``u_pipe.u_shadow.u_multiply_gate.u_icg``
     - ``clknet_2_3__leaf_u_pipe.u_shadow.multiply_clk``
     - ``clkbuf_2_3__f_u_pipe.u_shadow.multiply_clk`` (BUFx4_ASAP7_75t_L)
     - 14
     - 33.8
     - 24.5
     - 35.5
     - ``u_pipe.u_shadow.product_carry[23]$_DFF_P_`` (chain 6)
   * - b21
     - 215.0, 223.7
     - clk_reg, free
     - ``clknet_1_0__leaf_clk_reg_regs``
     - ``clkbuf_1_0__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 6
     - 106.5
     - 17.3
     - 42.7
     - ``u_register_port.u_update_ack_sync.stage2$_DFF_P_`` (chain 7)
   * - b22
     - 250.3, 223.8
     - clk_pix, gated by ``u_pipe.u_output.u_port_gate.u_icg``
     - ``clknet_1_1__leaf_u_pipe.u_output.port_clk``
     - ``clkbuf_1_1__f_u_pipe.u_output.port_clk`` (BUFx4_ASAP7_75t_L)
     - 11
     - 59.9
     - 19.5
     - 40.5
     - ``u_pipe.u_output.kout_shadow[8]$_SDFF_PP0_`` (chain 6)
   * - b22
     - 250.3, 223.8
     - clk_reg, free
     - ``clknet_1_0__leaf_clk_reg_regs``
     - ``clkbuf_1_0__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 6
     - 141.9
     - 17.3
     - 42.7
     - ``u_register_port.u_update_ack_sync.stage2$_DFF_P_`` (chain 7)
   * - b23
     - 20.8, 250.2
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_4_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_4_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 81.7
     - 36.3
     - 23.7
     - ``u_pipe.u_horizontal.u_datapath.product_carry[247]$_DFF_P_`` (chain 1)
   * - b23
     - 20.8, 250.2
     - clk_pix, free
     - ``clknet_2_3_0_clk_pix_regs``
     - ``clkbuf_2_3_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 11
     - 86.5
     - 15.0
     - 45.0
     - ``u_pipe.capture_luma[5]$_DFF_P_`` (chain 0)
   * - b24
     - 56.1, 250.2
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_4_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_4_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 46.4
     - 36.3
     - 23.7
     - ``u_pipe.u_horizontal.u_datapath.product_carry[247]$_DFF_P_`` (chain 1)
   * - b24
     - 56.1, 250.2
     - clk_pix, free
     - ``clknet_2_3_0_clk_pix_regs``
     - ``clkbuf_2_3_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 11
     - 51.2
     - 15.0
     - 45.0
     - ``u_pipe.capture_luma[5]$_DFF_P_`` (chain 0)
   * - b25
     - 91.4, 250.2
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_4_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_4_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 11.1
     - 36.3
     - 23.7
     - ``u_pipe.u_horizontal.u_datapath.product_sum[246]$_DFF_P_`` (chain 1)
   * - b25
     - 91.4, 250.2
     - clk_reg, free
     - ``clknet_1_1__leaf_clk_reg_regs``
     - ``clkbuf_1_1__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 4
     - 34.2
     - 20.8
     - 39.2
     - ``u_reg_reset.u_sync.stage1$_DFF_P_`` (chain 7)
   * - b26
     - 126.7, 250.2
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_9_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_9_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 11.5
     - 30.2
     - 29.8
     - ``u_pipe.u_horizontal.u_datapath.product_carry[299]$_DFF_P_`` (chain 3)
   * - b26
     - 126.7, 250.2
     - clk_reg, free
     - ``clknet_1_1__leaf_clk_reg_regs``
     - ``clkbuf_1_1__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 4
     - 17.4
     - 20.8
     - 39.2
     - ``u_reg_reset.u_sync.stage2$_DFF_P_`` (chain 7)
   * - b27
     - 162.0, 250.2
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_10_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_10_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 19.8
     - 34.0
     - 26.0
     - ``u_pipe.u_horizontal.u_datapath.product_carry[325]$_DFF_P_`` (chain 5)
   * - b27
     - 162.0, 250.2
     - clk_reg, free
     - ``clknet_1_1__leaf_clk_reg_regs``
     - ``clkbuf_1_1__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 4
     - 52.7
     - 20.8
     - 39.2
     - ``u_reg_reset.u_sync.stage2$_DFF_P_`` (chain 7)
   * - b28
     - 197.4, 250.2
     - clk_pix, gated by ``u_pipe.u_horizontal.u_datapath.u_multiply_gate.u_icg``
     - ``clknet_leaf_10_u_pipe.u_horizontal.u_datapath.multiply_clk``
     - ``clkbuf_leaf_10_u_pipe.u_horizontal.u_datapath.multiply_clk`` (BUFx8_ASAP7_75t_L)
     - 30
     - 55.1
     - 34.0
     - 26.0
     - ``u_pipe.u_horizontal.u_datapath.product_carry[325]$_DFF_P_`` (chain 5)
   * - b28
     - 197.4, 250.2
     - clk_reg, free
     - ``clknet_1_1__leaf_clk_reg_regs``
     - ``clkbuf_1_1__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 4
     - 88.1
     - 20.8
     - 39.2
     - ``u_reg_reset.u_sync.stage2$_DFF_P_`` (chain 7)
   * - b29
     - 232.7, 250.2
     - clk_pix, gated by ``u_pipe.u_output.u_port_gate.u_icg``
     - ``clknet_1_1__leaf_u_pipe.u_output.port_clk``
     - ``clkbuf_1_1__f_u_pipe.u_output.port_clk`` (BUFx4_ASAP7_75t_L)
     - 11
     - 68.6
     - 19.5
     - 40.5
     - ``u_pipe.u_output.kout_shadow[8]$_SDFF_PP0_`` (chain 6)
   * - b29
     - 232.7, 250.2
     - clk_reg, free
     - ``clknet_1_1__leaf_clk_reg_regs``
     - ``clkbuf_1_1__f_clk_reg_regs`` (BUFx4_ASAP7_75t_L)
     - 4
     - 123.4
     - 20.8
     - 39.2
     - ``u_reg_reset.u_sync.stage2$_DFF_P_`` (chain 7)
   * - m00
     - 30.6, 16.3
     - clk_pix, gated by ``u_pipe.u_vertical_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_vertical_high_gate.gated_clk``
     - ``clkbuf_1_0__f_u_pipe.u_vertical_high_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 127.1
     - 16.8
     - 43.2
     - ``u_pipe.vertical_write_high[15]$_DFF_P_`` (chain 1)
   * - m00
     - 30.6, 16.3
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 238.9
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - m01
     - 30.6, 44.3
     - clk_pix, gated by ``u_pipe.u_vertical_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_vertical_high_gate.gated_clk``
     - ``clkbuf_1_0__f_u_pipe.u_vertical_high_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 99.0
     - 16.8
     - 43.2
     - ``u_pipe.vertical_write_high[15]$_DFF_P_`` (chain 1)
   * - m01
     - 30.6, 44.3
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 210.9
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - m02
     - 30.6, 72.1
     - clk_pix, gated by ``u_pipe.u_vertical_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_vertical_high_gate.gated_clk``
     - ``clkbuf_1_0__f_u_pipe.u_vertical_high_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 71.2
     - 16.8
     - 43.2
     - ``u_pipe.vertical_write_high[15]$_DFF_P_`` (chain 1)
   * - m02
     - 30.6, 72.1
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 183.1
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - m03
     - 30.6, 100.2
     - clk_pix, gated by ``u_pipe.u_v1_capture_gate.u_icg``
     - ``clknet_2_1__leaf_u_pipe.u_v1_capture_gate.gated_clk``
     - ``clkbuf_2_1__f_u_pipe.u_v1_capture_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 10
     - 48.5
     - 19.8
     - 40.2
     - ``u_pipe.v1_rd_q[31]$_DFF_P_`` (chain 0)
   * - m03
     - 30.6, 100.2
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 155.0
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - m04
     - 30.6, 128.3
     - clk_pix, gated by ``u_pipe.u_v1_capture_gate.u_icg``
     - ``clknet_2_1__leaf_u_pipe.u_v1_capture_gate.gated_clk``
     - ``clkbuf_2_1__f_u_pipe.u_v1_capture_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 10
     - 20.5
     - 19.8
     - 40.2
     - ``u_pipe.v1_rd_q[31]$_DFF_P_`` (chain 0)
   * - m04
     - 30.6, 128.3
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 126.9
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - m05
     - 30.6, 156.1
     - clk_pix, gated by ``u_pipe.u_v0_capture_gate.u_icg``
     - ``clknet_2_2__leaf_u_pipe.u_v0_capture_gate.gated_clk``
     - ``clkbuf_2_2__f_u_pipe.u_v0_capture_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 8
     - 7.7
     - 16.9
     - 43.1
     - ``u_pipe.v0_rd_q[8]$_DFF_P_`` (chain 0)
   * - m05
     - 30.6, 156.1
     - clk_pix, free
     - ``clknet_2_2_0_clk_pix_regs``
     - ``clkbuf_2_2_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 9
     - 99.1
     - 13.4
     - 46.6
     - ``u_pipe.capture_luma[4]$_DFF_P_`` (chain 0)
   * - m06
     - 91.2, 16.3
     - clk_pix, gated by ``u_pipe.u_vertical_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_vertical_high_gate.gated_clk``
     - ``clkbuf_1_0__f_u_pipe.u_vertical_high_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 66.4
     - 16.8
     - 43.2
     - ``u_pipe.vertical_write_high[15]$_DFF_P_`` (chain 1)
   * - m06
     - 91.2, 16.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 197.3
     - 26.0
     - 34.0
     - ``u_pipe.capture_sof$_SDFF_PN0_`` (chain 2)
   * - m07
     - 91.2, 44.3
     - clk_pix, gated by ``u_pipe.u_vertical_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_vertical_high_gate.gated_clk``
     - ``clkbuf_1_0__f_u_pipe.u_vertical_high_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 38.3
     - 16.8
     - 43.2
     - ``u_pipe.vertical_write_high[15]$_DFF_P_`` (chain 1)
   * - m07
     - 91.2, 44.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 169.2
     - 26.0
     - 34.0
     - ``u_pipe.capture_sof$_SDFF_PN0_`` (chain 2)
   * - m08
     - 91.2, 72.1
     - clk_pix, gated by ``u_pipe.u_vertical_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_vertical_high_gate.gated_clk``
     - ``clkbuf_1_0__f_u_pipe.u_vertical_high_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 10.5
     - 16.8
     - 43.2
     - ``u_pipe.vertical_write_high[15]$_DFF_P_`` (chain 1)
   * - m08
     - 91.2, 72.1
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 141.4
     - 26.0
     - 34.0
     - ``u_pipe.capture_sof$_SDFF_PN0_`` (chain 2)
   * - m09
     - 91.2, 100.2
     - clk_pix, gated by ``u_pipe.u_vertical_low_gate.u_icg``
     - ``clknet_1_1__leaf_u_pipe.u_vertical_low_gate.gated_clk``
     - ``clkbuf_1_1__f_u_pipe.u_vertical_low_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 7
     - 12.2
     - 16.2
     - 43.8
     - ``u_pipe.vertical_write_low[0]$_DFF_P_`` (chain 1)
   * - m09
     - 91.2, 100.2
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 113.3
     - 26.0
     - 34.0
     - ``u_pipe.capture_sof$_SDFF_PN0_`` (chain 2)
   * - m10
     - 91.2, 128.3
     - clk_pix, gated by ``u_pipe.u_v3_capture_gate.u_icg``
     - ``clknet_2_1__leaf_u_pipe.u_v3_capture_gate.gated_clk``
     - ``clkbuf_2_1__f_u_pipe.u_v3_capture_gate.gated_clk`` (BUFx4_ASAP7_75t_L)
     - 11
     - 20.3
     - 20.1
     - 39.9
     - ``u_pipe.v3_rd_q[26]$_DFF_P_`` (chain 1)
   * - m10
     - 91.2, 128.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 85.3
     - 26.0
     - 34.0
     - ``u_pipe.capture_sof$_SDFF_PN0_`` (chain 2)
   * - m11
     - 91.3, 156.2
     - clk_pix, gated by ``u_pipe.u_vertical.u_current_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.u_vertical.current_clk``
     - ``clkbuf_1_0__f_u_pipe.u_vertical.current_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 5.4
     - 17.3
     - 42.7
     - ``u_pipe.u_vertical.current[12]$_DFF_P_`` (chain 1)
   * - m11
     - 91.3, 156.2
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 57.3
     - 26.0
     - 34.0
     - ``u_pipe.capture_sof$_SDFF_PN0_`` (chain 2)
   * - m12
     - 151.9, 16.3
     - clk_pix, gated by ``u_pipe.u_erode_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.erode_high_clk``
     - ``clkbuf_1_0__f_u_pipe.erode_high_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 63.9
     - 17.7
     - 42.3
     - ``u_pipe.erode_write_high[15]$_DFF_P_`` (chain 5)
   * - m12
     - 151.9, 16.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 195.8
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m13
     - 151.9, 44.3
     - clk_pix, gated by ``u_pipe.u_erode_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.erode_high_clk``
     - ``clkbuf_1_0__f_u_pipe.erode_high_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 35.8
     - 17.7
     - 42.3
     - ``u_pipe.erode_write_high[15]$_DFF_P_`` (chain 5)
   * - m13
     - 151.9, 44.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 167.8
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m14
     - 151.9, 72.1
     - clk_pix, gated by ``u_pipe.u_erode_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.erode_high_clk``
     - ``clkbuf_1_0__f_u_pipe.erode_high_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 8.0
     - 17.7
     - 42.3
     - ``u_pipe.erode_write_high[15]$_DFF_P_`` (chain 5)
   * - m14
     - 151.9, 72.1
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 140.0
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m15
     - 151.9, 100.2
     - clk_pix, gated by ``u_pipe.u_erode_low_gate.u_icg``
     - ``clknet_1_1__leaf_u_pipe.erode_low_clk``
     - ``clkbuf_1_1__f_u_pipe.erode_low_clk`` (BUFx4_ASAP7_75t_L)
     - 8
     - 11.1
     - 17.7
     - 42.3
     - ``u_pipe.erode_write_low[0]$_DFF_P_`` (chain 5)
   * - m15
     - 151.9, 100.2
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 111.9
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m16
     - 151.9, 128.3
     - clk_pix, gated by ``u_pipe.u_e0_capture_gate.u_icg``
     - ``clknet_2_0__leaf_u_pipe.e0_capture_clk``
     - ``clkbuf_2_0__f_u_pipe.e0_capture_clk`` (BUFx4_ASAP7_75t_L)
     - 12
     - 13.9
     - 19.2
     - 40.8
     - ``u_pipe.e0_rd_q[21]$_DFF_P_`` (chain 4)
   * - m16
     - 151.9, 128.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 83.8
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m17
     - 152.1, 156.4
     - clk_pix, gated by ``u_pipe.u_control.u_shadow.u_count_gate.u_icg``
     - ``clknet_2_3__leaf_u_pipe.u_control.u_shadow.count_clk``
     - ``clkbuf_2_3__f_u_pipe.u_control.u_shadow.count_clk`` (BUFx4_ASAP7_75t_L)
     - 10
     - 1.7
     - 19.1
     - 40.9
     - ``u_pipe.u_control.u_shadow.write_count[6]$_SDFFE_PP0P_`` (chain 4)
   * - m17
     - 152.1, 156.4
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 55.8
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m18
     - 212.6, 16.3
     - clk_pix, gated by ``u_pipe.u_shadow_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.shadow_high_clk``
     - ``clkbuf_1_0__f_u_pipe.shadow_high_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 68.4
     - 17.1
     - 42.9
     - ``u_pipe.shadow_write_high[14]$_DFF_P_`` (chain 6)
   * - m18
     - 212.6, 16.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 256.5
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m19
     - 212.6, 44.3
     - clk_pix, gated by ``u_pipe.u_shadow_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.shadow_high_clk``
     - ``clkbuf_1_0__f_u_pipe.shadow_high_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 40.3
     - 17.1
     - 42.9
     - ``u_pipe.shadow_write_high[14]$_DFF_P_`` (chain 6)
   * - m19
     - 212.6, 44.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 228.4
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m20
     - 212.6, 72.1
     - clk_pix, gated by ``u_pipe.u_shadow_high_gate.u_icg``
     - ``clknet_1_0__leaf_u_pipe.shadow_high_clk``
     - ``clkbuf_1_0__f_u_pipe.shadow_high_clk`` (BUFx4_ASAP7_75t_L)
     - 9
     - 12.5
     - 17.1
     - 42.9
     - ``u_pipe.shadow_write_high[14]$_DFF_P_`` (chain 6)
   * - m20
     - 212.6, 72.1
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 200.6
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m21
     - 212.6, 100.2
     - clk_pix, gated by ``u_pipe.u_shadow_low_gate.u_icg``
     - ``clknet_1_1__leaf_u_pipe.shadow_low_clk``
     - ``clkbuf_1_1__f_u_pipe.shadow_low_clk`` (BUFx4_ASAP7_75t_L)
     - 7
     - 13.4
     - 15.6
     - 44.4
     - ``u_pipe.shadow_write_low[0]$_DFF_P_`` (chain 6)
   * - m21
     - 212.6, 100.2
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 172.5
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m22
     - 212.6, 128.3
     - clk_pix, gated by ``u_pipe.u_s0_capture_gate.u_icg``
     - ``clknet_2_0__leaf_u_pipe.s0_capture_clk``
     - ``clkbuf_2_0__f_u_pipe.s0_capture_clk`` (BUFx4_ASAP7_75t_L)
     - 7
     - 8.7
     - 18.6
     - 41.4
     - ``u_pipe.s0_rd_q[22]$_DFF_P_`` (chain 6)
   * - m22
     - 212.6, 128.3
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 144.4
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
   * - m23
     - 212.6, 156.1
     - clk_pix, gated by ``u_pipe.u_s1_capture_gate.u_icg``
     - ``clknet_2_3__leaf_u_pipe.s1_capture_clk``
     - ``clkbuf_2_3__f_u_pipe.s1_capture_clk`` (BUFx4_ASAP7_75t_L)
     - 8
     - 5.4
     - 16.7
     - 43.3
     - ``u_pipe.s1_rd_q[7]$_DFF_P_`` (chain 6)
   * - m23
     - 212.6, 156.1
     - clk_pix, free
     - ``clknet_2_0_0_clk_pix_regs``
     - ``clkbuf_2_0_0_clk_pix_regs`` (BUFx8_ASAP7_75t_L)
     - 8
     - 116.6
     - 26.0
     - 34.0
     - ``u_pipe.line_active$_SDFF_PN0_`` (chain 3)
