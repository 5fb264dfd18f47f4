Mutant 14 (written by eco/eco1/mutants/make_mutants.py): the toggle output left open at the top
diff -u a/rtl/biskra_cpe.sv b/rtl/biskra_cpe.sv
--- a/rtl/biskra_cpe.sv
+++ b/rtl/biskra_cpe.sv
@@ -160,7 +160,7 @@
     .done_completion (done_completion),
     .done_ready      (done_ready),
     .credit_error    (credit_error_apb),
-    .credit_clear_toggle (credit_clear_toggle),
+    .credit_clear_toggle (),
     .gate_open       (gate_open_apb)
   );
 
