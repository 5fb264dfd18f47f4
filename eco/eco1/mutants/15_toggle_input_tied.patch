Mutant 15 (written by eco/eco1/mutants/make_mutants.py): the toggle input of the credit counters tied low
diff -u a/rtl/emitter.sv b/rtl/emitter.sv
--- a/rtl/emitter.sv
+++ b/rtl/emitter.sv
@@ -102,7 +102,7 @@
     .credit_column  (credit_column),
     .credit_ready   (credit_ready),
     .credit_error   (credit_error),
-    .clear_toggle   (credit_clear_toggle),
+    .clear_toggle   (1'b0),
     .apb_reset_seen (apb_reset_seen),
     .take_valid     (pick_valid),
     .take_core      (pick_core),
