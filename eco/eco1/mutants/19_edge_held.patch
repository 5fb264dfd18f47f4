Mutant 19 (written by eco/eco1/mutants/make_mutants.py): the edge register holding its value
diff -u a/rtl/credit_counters.sv b/rtl/credit_counters.sv
--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -70,7 +70,7 @@
   );
 
   always_ff @(posedge port_clock)
-    clear_toggle_seen <= clear_toggle_core;
+    clear_toggle_seen <= clear_toggle_seen;
 
   assign clear = (clear_toggle_core != clear_toggle_seen) & !apb_reset_seen;
 
