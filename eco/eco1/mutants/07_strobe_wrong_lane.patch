Mutant 7 (written by eco/eco1/mutants/make_mutants.py): strobe 1 in place of strobe 0
diff -u a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -272,7 +272,7 @@
   // The strobe and write data are decoded directly, because the merged value
   // takes the read value where the strobe is low.
   logic credit_clear;
-  assign credit_clear = write_access & (word_address == ADDR_IRQ_STATUS) & apb_pstrb[0] & apb_pwdata[1];
+  assign credit_clear = write_access & (word_address == ADDR_IRQ_STATUS) & apb_pstrb[1] & apb_pwdata[1];
 
   always_ff @(posedge access_clk) begin
     if (reset) begin
