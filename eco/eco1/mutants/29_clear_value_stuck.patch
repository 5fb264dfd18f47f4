Mutant 29 (written by eco/eco1/mutants/make_mutants.py): the pulse setting CREDIT_ERROR
diff -u a/rtl/credit_counters.sv b/rtl/credit_counters.sv
--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -95,7 +95,7 @@
       if (|overflow)
         credit_error <= 1'b1;
       else if (clear)
-        credit_error <= 1'b0;
+        credit_error <= 1'b1;
     end
 
   // counters, gated per core
