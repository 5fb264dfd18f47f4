Mutant 26 (written by eco/eco1/mutants/make_mutants.py): the status clock gate's enable without the pulse
diff -u a/rtl/credit_counters.sv b/rtl/credit_counters.sv
--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -80,7 +80,7 @@
 
   clock_gate u_status_gate (
     .clk_in      (clk),
-    .enable      (~credit_ready | (|overflow) | clear),
+    .enable      (~credit_ready | (|overflow)),
     .force_on    (force_on),
     .scan_enable (scan_en),
     .clk_out     (status_clock)
