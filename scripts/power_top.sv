`timescale 1ns/1ps

// Project testbench with SAIF dumping of the keyer netlist from time 0 up to +saif_until_ns
module keyer_power;

  keyer_tb bench ();

  real until_ns;
  string saif_file;

  initial begin
    if ($value$plusargs("saif_until_ns=%f", until_ns)) begin
      if (!$value$plusargs("saif=%s", saif_file))
        saif_file = "keyer.saif";
      $dumpfile(saif_file);
      $dumpvars(1, bench.dut);
      #(until_ns);
      $display("SAIF %s written up to %0.3f ns", saif_file, $realtime);
      $finish;
    end
  end

endmodule
