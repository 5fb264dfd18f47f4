Mutant 20 (written by eco/eco1/mutants/make_mutants.py): the pulse's compare inverted
diff -u a/rtl/credit_counters.sv b/rtl/credit_counters.sv
--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -72,7 +72,7 @@
   always_ff @(posedge port_clock)
     clear_toggle_seen <= clear_toggle_core;
 
-  assign clear = (clear_toggle_core != clear_toggle_seen) & !apb_reset_seen;
+  assign clear = (clear_toggle_core == clear_toggle_seen) & !apb_reset_seen;
 
   // ready rises once the counters have seen the reset
   logic status_clock;
