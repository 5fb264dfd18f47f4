Mutant 28 (written by eco/eco1/mutants/make_mutants.py): the clear ahead of the overflow
diff -u a/rtl/credit_counters.sv b/rtl/credit_counters.sv
--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -92,10 +92,10 @@
       credit_error <= 1'b0;
     end else begin
       credit_ready <= 1'b1;
-      if (|overflow)
-        credit_error <= 1'b1;
-      else if (clear)
+      if (clear)
         credit_error <= 1'b0;
+      else if (|overflow)
+        credit_error <= 1'b1;
     end
 
   // counters, gated per core
