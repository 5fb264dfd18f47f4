Mutant 11 (written by eco/eco1/mutants/make_mutants.py): the toggle set in place of flipped
diff -u a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -278,7 +278,7 @@
     if (reset) begin
       credit_clear_toggle <= 1'b0;
     end else if (credit_clear) begin
-      credit_clear_toggle <= !credit_clear_toggle;
+      credit_clear_toggle <= 1'b1;
     end
   end
 
