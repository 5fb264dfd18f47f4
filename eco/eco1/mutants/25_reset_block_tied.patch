Mutant 25 (written by eco/eco1/mutants/make_mutants.py): the APB reset input of the credit counters tied low
diff -u a/rtl/emitter.sv b/rtl/emitter.sv
--- a/rtl/emitter.sv
+++ b/rtl/emitter.sv
@@ -103,7 +103,7 @@
     .credit_ready   (credit_ready),
     .credit_error   (credit_error),
     .clear_toggle   (credit_clear_toggle),
-    .apb_reset_seen (apb_reset_seen),
+    .apb_reset_seen (1'b0),
     .take_valid     (pick_valid),
     .take_core      (pick_core),
     .take_column    (pick_column),
