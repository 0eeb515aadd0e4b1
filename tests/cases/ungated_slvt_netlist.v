// Bad input for the gated-flop and SLVT checks: two of ten flops gated, half the cells SLVT
module keyer (clk_pix, clk_reg, enable, data_in, data_out);
  input clk_pix;
  input clk_reg;
  input enable;
  input data_in;
  output data_out;

  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;
  wire reg_clk;
  wire [9:0] stage;

  // Gate, then a buffer and an inverter below it
  ICGx2_ASAP7_75t_L u_gate (.GCLK(gated_clk), .ENA(enable), .SE(1'b0), .CLK(clk_pix));
  BUFx2_ASAP7_75t_SL u_clock_buffer (.Y(buffered_clk), .A(gated_clk));
  INVx1_ASAP7_75t_SL u_clock_inverter (.Y(inverted_clk), .A(buffered_clk));
  BUFx2_ASAP7_75t_SL u_reg_buffer (.Y(reg_clk), .A(clk_reg));

  DFFHQNx1_ASAP7_75t_L u_flop_0 (.QN(stage[0]), .D(data_in), .CLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.QN(stage[1]), .D(stage[0]), .CLK(inverted_clk));
  DFFHQNx1_ASAP7_75t_L u_flop_2 (.QN(stage[2]), .D(stage[1]), .CLK(clk_pix));
  DFFHQNx1_ASAP7_75t_SL u_flop_3 (.QN(stage[3]), .D(stage[2]), .CLK(clk_pix));
  DFFHQNx1_ASAP7_75t_L u_flop_4 (.QN(stage[4]), .D(stage[3]), .CLK(clk_pix));
  DFFHQNx1_ASAP7_75t_SL u_flop_5 (.QN(stage[5]), .D(stage[4]), .CLK(reg_clk));
  DFFHQNx1_ASAP7_75t_L u_flop_6 (.QN(stage[6]), .D(stage[5]), .CLK(reg_clk));
  DFFHQNx1_ASAP7_75t_R u_flop_7 (.QN(stage[7]), .D(stage[6]), .CLK(reg_clk));
  DFFHQNx1_ASAP7_75t_R u_flop_8 (.QN(stage[8]), .D(stage[7]), .CLK(reg_clk));
  DFFHQNx1_ASAP7_75t_SL u_flop_9 (.QN(stage[9]), .D(stage[8]), .CLK(reg_clk));
  INVx1_ASAP7_75t_SL u_output (.Y(data_out), .A(stage[9]));

  // Physical cells, left out of the SLVT share
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
endmodule
