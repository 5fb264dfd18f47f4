Mutant 13 (written by eco/eco1/mutants/make_mutants.py): the toggle's reset lost
diff -u a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -275,9 +275,7 @@
   assign credit_clear = write_access & (word_address == ADDR_IRQ_STATUS) & apb_pstrb[0] & apb_pwdata[1];
 
   always_ff @(posedge access_clk) begin
-    if (reset) begin
-      credit_clear_toggle <= 1'b0;
-    end else if (credit_clear) begin
+    if (credit_clear) begin
       credit_clear_toggle <= !credit_clear_toggle;
     end
   end
