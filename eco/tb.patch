--- a/tb/keyer_tb.sv
+++ b/tb/keyer_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns/1ps
 
-// Self-checking top-level testbench of the keyer, run on one case of tests/cases per +test=NAME
+// Self-checking top-level testbench of the keyer, run on one case of build/eco/src/tests/cases per +test=NAME
 module keyer_tb;
 
   localparam integer CASE_WORDS = 1 << 20;
@@ -9,6 +9,7 @@
   localparam integer LINE_SLOTS = 1 << 16;
   localparam integer ERROR_LIMIT = 20;
   localparam real REG_PERIOD_NS = 4.0;
+  localparam string CASE_DIR = "build/eco/src/tests/cases/";
 
   // clk_reg starts at an odd phase, so its edges drift across clk_pix cycles over a run.
   localparam real REG_PHASE_NS = 1.313;
@@ -232,9 +233,9 @@
       end
       for (index = 0; index < OPERATION_WORDS; index = index + 1)
         operations[index] = 64'hFFFF_FFFF_00FF_0000;
-      $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
-      $readmemh({"tests/cases/", test_name, ".exp.hex"}, expected);
-      $readmemh({"tests/cases/", test_name, ".regs.hex"}, operations);
+      $readmemh({CASE_DIR, test_name, ".stim.hex"}, stimulus);
+      $readmemh({CASE_DIR, test_name, ".exp.hex"}, expected);
+      $readmemh({CASE_DIR, test_name, ".regs.hex"}, operations);
 
       // Lengths
       case_length = 0;
@@ -248,13 +249,13 @@
         operation_count = operation_count + 1;
 
       if (case_length == 0)
-        report_error($sformatf("tests/cases/%s.stim.hex is missing or empty", test_name));
+        report_error($sformatf("%s%s.stim.hex is missing or empty", CASE_DIR, test_name));
       if (case_length == CASE_WORDS)
-        report_error($sformatf("tests/cases/%s.stim.hex is longer than %0d words", test_name, CASE_WORDS - 1));
+        report_error($sformatf("%s%s.stim.hex is longer than %0d words", CASE_DIR, test_name, CASE_WORDS - 1));
       if (expected_length != case_length)
-        report_error($sformatf("tests/cases/%s.exp.hex has %0d words, the stimulus %0d", test_name, expected_length, case_length));
+        report_error($sformatf("%s%s.exp.hex has %0d words, the stimulus %0d", CASE_DIR, test_name, expected_length, case_length));
       if (operation_count == OPERATION_WORDS || operations[operation_count][23:16] != 8'h00)
-        report_error($sformatf("tests/cases/%s.regs.hex is missing or has no end word", test_name));
+        report_error($sformatf("%s%s.regs.hex is missing or has no end word", CASE_DIR, test_name));
 
       // Reserved bits
       for (index = 0; index < case_length; index = index + 1)
