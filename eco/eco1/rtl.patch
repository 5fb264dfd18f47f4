diff -u a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -35,6 +35,7 @@
   output logic        done_ready,
 
   input  logic        credit_error,
+  output logic        credit_clear_toggle,
   output logic        gate_open
 );
 
@@ -267,6 +268,20 @@
     end
   end
 
+  // CREDIT_ERROR write one to clear, sent to the core domain as a toggle.
+  // The strobe and write data are decoded directly, because the merged value
+  // takes the read value where the strobe is low.
+  logic credit_clear;
+  assign credit_clear = write_access & (word_address == ADDR_IRQ_STATUS) & apb_pstrb[0] & apb_pwdata[1];
+
+  always_ff @(posedge access_clk) begin
+    if (reset) begin
+      credit_clear_toggle <= 1'b0;
+    end else if (credit_clear) begin
+      credit_clear_toggle <= !credit_clear_toggle;
+    end
+  end
+
   // descriptor window
   always_ff @(posedge access_clk) begin
     if (reset) begin
diff -u a/rtl/biskra_cpe.sv b/rtl/biskra_cpe.sv
--- a/rtl/biskra_cpe.sv
+++ b/rtl/biskra_cpe.sv
@@ -114,6 +114,7 @@
   logic gate_open;
   logic credit_error;
   logic credit_error_apb;
+  logic credit_clear_toggle;
 
   sync_bit u_gate_open_sync (
     .clk (clk),
@@ -159,6 +160,7 @@
     .done_completion (done_completion),
     .done_ready      (done_ready),
     .credit_error    (credit_error_apb),
+    .credit_clear_toggle (credit_clear_toggle),
     .gate_open       (gate_open_apb)
   );
 
@@ -613,7 +615,9 @@
     .credit_core   (credit_core),
     .credit_column (credit_column),
     .credit_ready  (credit_ready),
-    .credit_error  (credit_error)
+    .credit_error  (credit_error),
+    .credit_clear_toggle (credit_clear_toggle),
+    .apb_reset_seen (apb_reset_in_core)
   );
 
 endmodule
diff -u a/rtl/credit_counters.sv b/rtl/credit_counters.sv
--- a/rtl/credit_counters.sv
+++ b/rtl/credit_counters.sv
@@ -13,6 +13,8 @@
   input  logic [1:0]   credit_column,
   output logic         credit_ready,
   output logic         credit_error,
+  input  logic         clear_toggle,
+  input  logic         apb_reset_seen,
 
   input  logic         take_valid,
   input  logic [4:0]   take_core,
@@ -52,13 +54,33 @@
       counted_column <= credit_column;
     end
 
+  // CREDIT_ERROR clear from the APB domain
+  // The toggle is synchronized on the port clock, which runs in every
+  // functional cycle. The edge register has no reset, and the pulse is held
+  // off while the APB reset is seen here, because the toggle's own reset
+  // would look like a clear.
+  logic clear_toggle_core;
+  logic clear_toggle_seen;
+  logic clear;
+
+  sync_bit u_clear_sync (
+    .clk (port_clock),
+    .d   (clear_toggle),
+    .q   (clear_toggle_core)
+  );
+
+  always_ff @(posedge port_clock)
+    clear_toggle_seen <= clear_toggle_core;
+
+  assign clear = (clear_toggle_core != clear_toggle_seen) & !apb_reset_seen;
+
   // ready rises once the counters have seen the reset
   logic status_clock;
   logic [31:0] overflow;
 
   clock_gate u_status_gate (
     .clk_in      (clk),
-    .enable      (~credit_ready | (|overflow)),
+    .enable      (~credit_ready | (|overflow) | clear),
     .force_on    (force_on),
     .scan_enable (scan_en),
     .clk_out     (status_clock)
@@ -72,6 +94,8 @@
       credit_ready <= 1'b1;
       if (|overflow)
         credit_error <= 1'b1;
+      else if (clear)
+        credit_error <= 1'b0;
     end
 
   // counters, gated per core
diff -u a/rtl/emitter.sv b/rtl/emitter.sv
--- a/rtl/emitter.sv
+++ b/rtl/emitter.sv
@@ -39,7 +39,9 @@
   input  logic [4:0]      credit_core,
   input  logic [1:0]      credit_column,
   output logic            credit_ready,
-  output logic            credit_error
+  output logic            credit_error,
+  input  logic            credit_clear_toggle,
+  input  logic            apb_reset_seen
 );
 
   localparam int PARTITIONS = 32;
@@ -100,6 +102,8 @@
     .credit_column  (credit_column),
     .credit_ready   (credit_ready),
     .credit_error   (credit_error),
+    .clear_toggle   (credit_clear_toggle),
+    .apb_reset_seen (apb_reset_seen),
     .take_valid     (pick_valid),
     .take_core      (pick_core),
     .take_column    (pick_column),
