`timescale 1ns/1ps

// Scan shift simulation: a pattern pushed through each of the eight chains of the keyer netlist
module scan_shift_tb;

  `include "scan_chains.vh"

  localparam integer CHAINS = 8;
  localparam integer COMPARED_BITS = 160;
  localparam integer MAX_LENGTH = 4096;

  reg clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // Both clocks run from one 10 ns source in shift mode.
  keyer dut (
    .clk_pix     (clk),
    .rst_pix_n   (1'b1),
    .clk_reg     (clk),
    .rst_reg_n   (1'b1),
    .vin_valid   (1'b0),
    .vin_sol     (1'b0),
    .vin_sof     (1'b0),
    .vin_luma    (10'd0),
    .kout_valid  (),
    .kout_sol    (),
    .kout_sof    (),
    .kout_key    (),
    .kout_shadow (),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (6'd0),
    .reg_wdata   (16'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  // Chain figures
  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  integer max_length;
  integer chain;

  initial begin
    length[0] = `SCAN_LENGTH_0; invert[0] = `SCAN_INVERT_0;
    length[1] = `SCAN_LENGTH_1; invert[1] = `SCAN_INVERT_1;
    length[2] = `SCAN_LENGTH_2; invert[2] = `SCAN_INVERT_2;
    length[3] = `SCAN_LENGTH_3; invert[3] = `SCAN_INVERT_3;
    length[4] = `SCAN_LENGTH_4; invert[4] = `SCAN_INVERT_4;
    length[5] = `SCAN_LENGTH_5; invert[5] = `SCAN_INVERT_5;
    length[6] = `SCAN_LENGTH_6; invert[6] = `SCAN_INVERT_6;
    length[7] = `SCAN_LENGTH_7; invert[7] = `SCAN_INVERT_7;
    max_length = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > max_length)
        max_length = length[chain];
  end

  // Pattern
  // A run of zeros, a run of ones, alternating bits, then a different LFSR
  // sequence on each chain.
  reg [COMPARED_BITS-1:0] pattern [0:CHAINS-1];
  reg [15:0] lfsr;
  integer bit_index;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hACE1 + 16'd97 * chain;
      for (bit_index = 0; bit_index < COMPARED_BITS; bit_index = bit_index + 1) begin
        if (bit_index < 8)
          pattern[chain][bit_index] = 1'b0;
        else if (bit_index < 16)
          pattern[chain][bit_index] = 1'b1;
        else if (bit_index < 32)
          pattern[chain][bit_index] = bit_index[0];
        else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[chain][bit_index] = lfsr[0];
        end
      end
    end
  end

  // Shift
  // Bit c goes in before rising edge c and reaches scan_out after edge c + L - 1.
  integer cycle = 0;
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer first_bad [0:CHAINS-1];
  integer position;
  reg expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
  end

  always @(negedge clk) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      position = cycle - length[chain] + 1;
      if (length[chain] > 0 && position >= 0 && position < COMPARED_BITS) begin
        expected = pattern[chain][position] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknowns[chain] = unknowns[chain] + 1;
          if (first_bad[chain] < 0)
            first_bad[chain] = position;
        end
      end
      scan_in[chain] <= (cycle + 1 < COMPARED_BITS) ? pattern[chain][cycle + 1] : 1'b0;
    end
    cycle = cycle + 1;
  end

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern[chain][0];
  end

  // Report
  integer report;
  reg [1023:0] report_name;
  integer failed;

  initial begin
    if (!$value$plusargs("report=%s", report_name)) begin
      $display("scan_shift_tb: no +report=FILE given");
      $finish;
    end
    report = $fopen(report_name, "w");
    #1;
    wait (cycle == max_length + COMPARED_BITS);
    failed = 0;
    $fdisplay(report, "shift mode: scan_en = test_mode = 1, clk_pix and clk_reg at 10 ns, %0d bits compared on each chain", COMPARED_BITS);
    $fdisplay(report, "%-6s %8s %8s %10s %10s %10s", "chain", "flops", "inverts", "mismatches", "unknown", "first bad");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $fdisplay(report, "%-6d %8d %8s %10d %10d %10d", chain, length[chain], invert[chain] ? "yes" : "no",
                mismatches[chain], unknowns[chain], first_bad[chain]);
      if (length[chain] == 0 || mismatches[chain] != 0)
        failed = failed + 1;
    end
    if (failed == 0)
      $fdisplay(report, "PASS");
    else begin
      $fdisplay(report, "failure: %0d chains broken", failed);
      $fdisplay(report, "FAIL");
    end
    $fclose(report);
    $finish;
  end

endmodule
