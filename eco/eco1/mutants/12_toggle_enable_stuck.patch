Mutant 12 (written by eco/eco1/mutants/make_mutants.py): the toggle's enable stuck low
diff -u a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -277,7 +277,7 @@
   always_ff @(posedge access_clk) begin
     if (reset) begin
       credit_clear_toggle <= 1'b0;
-    end else if (credit_clear) begin
+    end else if (1'b0) begin
       credit_clear_toggle <= !credit_clear_toggle;
     end
   end
