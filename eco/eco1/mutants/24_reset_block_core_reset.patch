Mutant 24 (written by eco/eco1/mutants/make_mutants.py): the core reset in place of the APB reset seen in the core domain
diff -u a/rtl/biskra_cpe.sv b/rtl/biskra_cpe.sv
--- a/rtl/biskra_cpe.sv
+++ b/rtl/biskra_cpe.sv
@@ -617,7 +617,7 @@
     .credit_ready  (credit_ready),
     .credit_error  (credit_error),
     .credit_clear_toggle (credit_clear_toggle),
-    .apb_reset_seen (apb_reset_in_core)
+    .apb_reset_seen (core_reset)
   );
 
 endmodule
