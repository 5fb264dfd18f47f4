Mutant 27 (written by eco/eco1/mutants/make_mutants.py): the clear no longer under the overflow's else
diff -u a/rtl/credit_counters.sv b/rtl/credit_counters.sv
--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -94,7 +94,7 @@
       credit_ready <= 1'b1;
       if (|overflow)
         credit_error <= 1'b1;
-      else if (clear)
+      if (clear)
         credit_error <= 1'b0;
     end
 
