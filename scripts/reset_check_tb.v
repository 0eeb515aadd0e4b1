`timescale 1ns/1ps

// Four-state reset check: no control output of the keyer is unknown once its reset has ended
module reset_check_tb;

  localparam integer PIX_RESET_CYCLES = 16;
  localparam integer REG_RESET_CYCLES = 8;
  localparam integer SETTLE_EDGES = 3;
  localparam integer CHECK_CYCLES = 400;

  reg clk_pix = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_pix_n = 1'b0;
  reg rst_reg_n = 1'b0;

  wire kout_valid;
  wire kout_sol;
  wire kout_sof;
  wire [9:0] kout_key;
  wire [9:0] kout_shadow;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [7:0] scan_out;

  keyer dut (
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .vin_valid   (1'b0),
    .vin_sol     (1'b0),
    .vin_sof     (1'b0),
    .vin_luma    (10'd0),
    .kout_valid  (kout_valid),
    .kout_sol    (kout_sol),
    .kout_sof    (kout_sof),
    .kout_key    (kout_key),
    .kout_shadow (kout_shadow),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (6'd0),
    .reg_wdata   (16'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Clocks at their functional periods, out of phase
  always #0.4705 clk_pix = ~clk_pix;

  initial begin
    #1.313;
    forever #2.0 clk_reg = ~clk_reg;
  end

  // Resets at their minimum lengths from time 0
  integer pix_edges = 0;
  integer reg_edges = 0;

  always @(posedge clk_pix) pix_edges = pix_edges + 1;
  always @(posedge clk_reg) reg_edges = reg_edges + 1;

  always @(negedge clk_pix)
    if (pix_edges == PIX_RESET_CYCLES)
      rst_pix_n = 1'b1;

  always @(negedge clk_reg)
    if (reg_edges == REG_RESET_CYCLES)
      rst_reg_n = 1'b1;

  // Outputs are sampled half a cycle after each rising edge
  integer pix_checked = 0;
  integer reg_checked = 0;
  integer valid_unknown = 0;
  integer sol_unknown = 0;
  integer sof_unknown = 0;
  integer ack_unknown = 0;
  integer key_unknown = 0;
  integer shadow_unknown = 0;
  integer rdata_unknown = 0;
  integer pix_first_known = -1;
  integer reg_first_known = -1;

  always @(negedge clk_pix) begin
    if (pix_first_known < 0 && ^{kout_valid, kout_sol, kout_sof} !== 1'bx)
      pix_first_known = pix_edges;
    if (pix_edges >= PIX_RESET_CYCLES + SETTLE_EDGES && pix_checked < CHECK_CYCLES) begin
      pix_checked = pix_checked + 1;
      if (^kout_valid === 1'bx) valid_unknown = valid_unknown + 1;
      if (^kout_sol === 1'bx) sol_unknown = sol_unknown + 1;
      if (^kout_sof === 1'bx) sof_unknown = sof_unknown + 1;
      if (^kout_key === 1'bx) key_unknown = key_unknown + 1;
      if (^kout_shadow === 1'bx) shadow_unknown = shadow_unknown + 1;
    end
  end

  always @(negedge clk_reg) begin
    if (reg_first_known < 0 && ^reg_ack !== 1'bx)
      reg_first_known = reg_edges;
    if (reg_edges >= REG_RESET_CYCLES + SETTLE_EDGES && reg_checked < CHECK_CYCLES) begin
      reg_checked = reg_checked + 1;
      if (^reg_ack === 1'bx) ack_unknown = ack_unknown + 1;
      if (^reg_rdata === 1'bx) rdata_unknown = rdata_unknown + 1;
    end
  end

  // Report
  integer report;
  reg [1023:0] report_name;
  integer control_unknown;

  initial begin
    if (!$value$plusargs("report=%s", report_name)) begin
      $display("reset_check_tb: no +report=FILE given");
      $finish;
    end
    report = $fopen(report_name, "w");
    wait (pix_checked == CHECK_CYCLES && reg_checked == CHECK_CYCLES);
    #1;

    control_unknown = valid_unknown + sol_unknown + sof_unknown + ack_unknown;
    $fdisplay(report, "Four-state reset simulation of the keyer RTL (Icarus, no initial values)");
    $fdisplay(report, "rst_pix_n low for %0d clk_pix cycles, rst_reg_n low for %0d clk_reg cycles, then released", PIX_RESET_CYCLES, REG_RESET_CYCLES);
    $fdisplay(report, "inputs idle; outputs checked from the %0drd edge after release, %0d cycles in each domain", SETTLE_EDGES, CHECK_CYCLES);
    $fdisplay(report, "");
    $fdisplay(report, "%-12s %-8s %-8s %s", "output", "kind", "domain", "unknown cycles");
    $fdisplay(report, "%-12s %-8s %-8s %0d", "kout_valid", "control", "clk_pix", valid_unknown);
    $fdisplay(report, "%-12s %-8s %-8s %0d", "kout_sol", "control", "clk_pix", sol_unknown);
    $fdisplay(report, "%-12s %-8s %-8s %0d", "kout_sof", "control", "clk_pix", sof_unknown);
    $fdisplay(report, "%-12s %-8s %-8s %0d", "reg_ack", "control", "clk_reg", ack_unknown);
    $fdisplay(report, "%-12s %-8s %-8s %0d", "kout_key", "data", "clk_pix", key_unknown);
    $fdisplay(report, "%-12s %-8s %-8s %0d", "kout_shadow", "data", "clk_pix", shadow_unknown);
    $fdisplay(report, "%-12s %-8s %-8s %0d", "reg_rdata", "data", "clk_reg", rdata_unknown);
    $fdisplay(report, "");
    $fdisplay(report, "pixel control outputs first known at clk_pix edge %0d, reg_ack at clk_reg edge %0d", pix_first_known, reg_first_known);
    $fdisplay(report, "data outputs are reported only");
    if (control_unknown == 0)
      $fdisplay(report, "PASS");
    else begin
      $fdisplay(report, "failure: %0d cycles with an unknown control output after reset", control_unknown);
      $fdisplay(report, "FAIL");
    end
    $fclose(report);
    $finish;
  end

  // Watchdog
  initial begin
    #10000;
    $display("reset_check_tb: watchdog, the check did not finish");
    $finish;
  end

endmodule
