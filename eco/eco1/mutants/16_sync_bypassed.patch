Mutant 16 (written by eco/eco1/mutants/make_mutants.py): both synchronizer stages bypassed
diff -u a/rtl/credit_counters.sv b/rtl/credit_counters.sv
--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -63,11 +63,7 @@
   logic clear_toggle_seen;
   logic clear;
 
-  sync_bit u_clear_sync (
-    .clk (port_clock),
-    .d   (clear_toggle),
-    .q   (clear_toggle_core)
-  );
+  assign clear_toggle_core = clear_toggle;
 
   always_ff @(posedge port_clock)
     clear_toggle_seen <= clear_toggle_core;
