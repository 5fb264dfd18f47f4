diff -u a/tb/biskra_cpe_tb.sv b/tb/biskra_cpe_tb.sv
--- a/tb/biskra_cpe_tb.sv
+++ b/tb/biskra_cpe_tb.sv
@@ -58,15 +58,21 @@
   // clocks
   real period_ns = 0.943;
 
+  // clk_hold stops the core clock low after its next falling edge
   initial begin
     real high;
     real low;
     void'($value$plusargs("period_ns=%f", period_ns));
+    bus.clk_period = period_ns;
     high = real'(longint'(period_ns * 500.0)) / 1000.0;
     low = period_ns - high;
     forever begin
-      #(low) bus.clk = 1'b1;
+      #(low);
+      bus.clk_edge_time = $realtime;
+      bus.clk = 1'b1;
       #(high) bus.clk = 1'b0;
+      if (bus.clk_hold)
+        wait (!bus.clk_hold);
     end
   end
 
@@ -270,9 +276,10 @@
       bus.apb_penable = 1'b0;
       bus.apb_pwrite = bus.request_write;
       bus.apb_paddr = bus.request_address;
-      bus.apb_pwdata = bus.request_write ? bus.request_wdata : 32'h0;
-      bus.apb_pstrb = bus.request_write ? bus.request_strobe : 4'h0;
+      bus.apb_pwdata = bus.request_wdata;
+      bus.apb_pstrb = bus.request_strobe;
       @(posedge bus.pclk);
+      bus.setup_edge_time = $realtime;
       #1ns;
       bus.apb_penable = 1'b1;
       waits = 0;
diff -u a/tb/biskra_cpe_tests.sv b/tb/biskra_cpe_tests.sv
--- a/tb/biskra_cpe_tests.sv
+++ b/tb/biskra_cpe_tests.sv
@@ -128,6 +128,255 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // CREDIT_ERROR write one to clear
+
+    localparam real PCLK_NS = 10.0;
+
+    // writes to IRQ_STATUS that carry the clear since the last APB reset
+    int clear_writes = 0;
+
+    task write_irq_status(logic [31:0] data, logic [3:0] strobe = 4'hF, bit at_once = 0);
+      logic [31:0] unused;
+      logic error;
+      apb_access(1, REG_IRQ_STATUS, data, strobe, unused, error, at_once);
+      if (error !== 1'b0)
+        board.fail($sformatf("IRQ_STATUS write %h strobe %h gave PSLVERR", data, strobe));
+      if (data[1] && strobe[0])
+        clear_writes++;
+    endtask
+
+    // long enough for a change of CREDIT_ERROR to reach IRQ_STATUS
+    task settle();
+      repeat (3) @(posedge bus.pclk);
+    endtask
+
+    // one credit beyond 256 on an idle ring
+    task overflow(int ring);
+      int dropped = board.credits_dropped;
+      repeat (CREDIT_LIMIT - board.ring_credit[ring] + 1)
+        board.credit_queue.push_back(ring);
+      wait_credits();
+      if (board.credits_dropped != dropped + 1)
+        board.fail($sformatf("bench counted %0d dropped credits, expected %0d",
+                             board.credits_dropped, dropped + 1));
+      settle();
+    endtask
+
+    function realtime core_edge_after(realtime t);
+      realtime next_edge = bus.clk_edge_time;
+      while (next_edge <= t)
+        next_edge += bus.clk_period;
+      return next_edge;
+    endfunction
+
+    function bit near(realtime a, realtime b);
+      return a - b < 0.01 && b - a < 0.01;
+    endfunction
+
+    // Returns 1 ns after a pclk edge, so that an access started at once has its setup edge
+    // at the next one. Setup edges within 0.1 ns of a core edge are skipped, so that no
+    // order of processes at an edge decides a case.
+    task align_setup(output realtime setup_edge, output realtime first_core_edge);
+      do begin
+        @(posedge bus.pclk);
+        #1ns;
+        setup_edge = bus.pclk_edge_time + PCLK_NS;
+        first_core_edge = core_edge_after(setup_edge);
+      end while (first_core_edge - setup_edge < 0.1 ||
+                 first_core_edge - setup_edge > bus.clk_period - 0.1);
+    endtask
+
+    // A credit queued just after the third core edge before the one at time at is shown from
+    // the second and counted at the edge before. The credit inputs are registered at the
+    // pins, so the full counter meets it at the edge at time at.
+    task overflow_at(int ring, realtime at);
+      realtime wait_ns = at - 3.0 * bus.clk_period + 0.2 - $realtime;
+      if (wait_ns < 0.0)
+        board.fail($sformatf("overflow at %0.3f ns placed too late", at));
+      else
+        #(wait_ns);
+      board.credit_queue.push_back(ring);
+    endtask
+
+    task check_overflow_edge(string name, int dropped, realtime at);
+      if (board.credits_dropped != dropped + 1 || !near(board.dropped_ns, at - bus.clk_period))
+        board.fail($sformatf("%s: overflow credit counted at %0.3f ns (%0d dropped), planned at %0.3f ns",
+                             name, board.dropped_ns, board.credits_dropped - dropped,
+                             at - bus.clk_period));
+    endtask
+
+    // Read bound and interrupt. With the setup edge of the clearing write at E0, a read set
+    // up at E0 + 2 (started as the write completes) still returns CREDIT_ERROR, apb_irq
+    // falls at E0 + 3, and a read set up at E0 + 3 returns 0.
+    task clear_timing(int ring);
+      realtime setup_edge;
+      realtime first;
+      logic [31:0] value;
+      logic error;
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      expect_irq(1'b1);
+      align_setup(setup_edge, first);
+      fork
+        begin
+          write_irq_status(32'h2, 4'hF, 1);
+          if (!near(bus.setup_edge_time, setup_edge))
+            board.fail($sformatf("clearing write set up at %0.3f ns, expected %0.3f ns",
+                                 bus.setup_edge_time, setup_edge));
+          apb_access(0, REG_IRQ_STATUS, 32'h0, 4'h0, value, error, 1);
+          if (!near(bus.setup_edge_time, setup_edge + 2 * PCLK_NS) || value !== 32'h2)
+            board.fail($sformatf("IRQ_STATUS set up %0.3f ns after the clear reads %h, expected 2 at 20 ns",
+                                 bus.setup_edge_time - setup_edge, value));
+        end
+        begin
+          #(setup_edge + 2.5 * PCLK_NS - $realtime);
+          if (bus.apb_irq !== 1'b1)
+            board.fail($sformatf("apb_irq is %b before E0 + 3 of a clear, expected 1", bus.apb_irq));
+          #(PCLK_NS);
+          if (bus.apb_irq !== 1'b0)
+            board.fail($sformatf("apb_irq is %b after E0 + 3 of a clear, expected 0", bus.apb_irq));
+        end
+      join
+      apb_expect(REG_IRQ_STATUS, 32'h0);
+      expect_irq(1'b0);
+
+      overflow(ring);
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      expect_irq(1'b1);
+      align_setup(setup_edge, first);
+      write_irq_status(32'h2, 4'hF, 1);
+      @(posedge bus.pclk);
+      #1ns;
+      apb_access(0, REG_IRQ_STATUS, 32'h0, 4'h0, value, error, 1);
+      if (!near(bus.setup_edge_time, setup_edge + 3 * PCLK_NS) || value !== 32'h0)
+        board.fail($sformatf("IRQ_STATUS set up %0.3f ns after the clear reads %h, expected 0 at 30 ns",
+                             bus.setup_edge_time - setup_edge, value));
+      expect_irq(1'b0);
+    endtask
+
+    // writes that must not clear
+    task clear_decode(int ring);
+      logic [31:0] value;
+      logic error;
+      write_irq_status(32'h2);
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h0);
+      expect_irq(1'b0);
+      overflow(ring);
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+
+      write_irq_status(32'hFFFF_FFFD);
+      write_irq_status(32'hFFFF_FFFF, 4'hE);
+      apb_write(REG_CTRL, CTRL_ERROR_IRQ_EN);
+      apb_write(12'h048, 32'hFFFF_FFFF);
+      apb_write(REG_IRQ_STATUS - 12'h004, 32'hFFFF_FFFF);
+      // APB4 keeps pstrb low in a read; here it is driven to show that only a write clears
+      apb_access(0, REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, value, error);
+      if (value !== 32'h2 || error !== 1'b0)
+        board.fail($sformatf("IRQ_STATUS read with strobes reads %h, error %b", value, error));
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      expect_irq(1'b1);
+
+      // strobe 0 alone is enough
+      write_irq_status(32'h0000_0002, 4'h1);
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h0);
+      expect_irq(1'b0);
+    endtask
+
+    // Two clears back to back, with an overflow between their pulses. The second clears it.
+    task clear_twice(int ring);
+      realtime setup_edge;
+      realtime first;
+      realtime at;
+      int dropped;
+      overflow(ring);
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      dropped = board.credits_dropped;
+      align_setup(setup_edge, first);
+      at = core_edge_after(setup_edge + PCLK_NS);
+      fork
+        begin
+          write_irq_status(32'h2, 4'hF, 1);
+          write_irq_status(32'h2, 4'hF, 1);
+          if (!near(bus.setup_edge_time, setup_edge + 2 * PCLK_NS))
+            board.fail($sformatf("second clear set up %0.3f ns after the first, expected 20 ns",
+                                 bus.setup_edge_time - setup_edge));
+        end
+        overflow_at(ring, at);
+      join
+      wait_credits();
+      check_overflow_edge("clears back to back", dropped, at);
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h0);
+    endtask
+
+    // Overflow at core edges -1 to 4, counted from the first core edge after the setup edge
+    // of the clearing write (edge 0). Two synchronizer edges and the edge register put the
+    // pulse at edge 2, so edges 0 and 1 lie between the toggle and the pulse. An overflow
+    // before edge 2 is cleared with the earlier error, one at the pulse's edge or later stays
+    // set. Each credit is checked to have been counted at its planned edge, so every offset
+    // is reached exactly.
+    task clear_race(int ring);
+      for (int offset = -1; offset <= 4; offset++) begin
+        realtime setup_edge;
+        realtime first;
+        realtime at;
+        int dropped = board.credits_dropped;
+        logic [31:0] expected = offset >= 2 ? 32'h2 : 32'h0;
+        align_setup(setup_edge, first);
+        at = first + offset * bus.clk_period;
+        fork
+          write_irq_status(32'h2, 4'hF, 1);
+          overflow_at(ring, at);
+        join
+        wait_credits();
+        check_overflow_edge($sformatf("overflow at core edge %0d of a clear", offset), dropped, at);
+        board.note($sformatf("clear set up at %0.3f ns, core edge 0 %0.3f ns later, overflow at edge %0d",
+                             setup_edge, first - setup_edge, offset));
+        settle();
+        apb_expect(REG_IRQ_STATUS, expected);
+        if (expected != 0) begin
+          write_irq_status(32'h2);
+          settle();
+          apb_expect(REG_IRQ_STATUS, 32'h0);
+        end
+      end
+    endtask
+
+    // core clock stopped low: two clears cancel, one waits for the clock
+    task stop_clock();
+      @(posedge bus.clk);
+      #0.1ns;
+      bus.clk_hold = 1;
+      @(negedge bus.clk);
+    endtask
+
+    task clear_clock_stopped(int ring);
+      overflow(ring);
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      stop_clock();
+      write_irq_status(32'h2);
+      write_irq_status(32'h2);
+      settle();
+      bus.clk_hold = 0;
+      wait_cycles(20);
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+
+      stop_clock();
+      write_irq_status(32'h2);
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      #100ns;
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      bus.clk_hold = 0;
+      wait_cycles(20);
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h0);
+    endtask
+
+    // -------------------------------------------------------------------------
     // run control
 
     task power_on();
@@ -900,6 +1149,7 @@
       logic [31:0] value;
       logic error;
       int running;
+      int ring = (CORES - 1) * COLUMNS + 3;
       board.set_rings(8);
       power_on();
       wait_credits();
@@ -913,6 +1163,11 @@
       apb_write(REG_CTRL, CTRL_DONE_IRQ_EN);
       expect_irq(1'b1);
 
+      // CREDIT_ERROR set after one clear, so that presetn meets the clear toggle at one
+      write_irq_status(32'h2);
+      overflow(ring);
+      apb_expect(REG_IRQ_STATUS, 32'h3);
+
       big = board.new_descriptor(16, 10000, 1, 1);
       list = '{big, board.new_descriptor(12, 2000, 0, 0, 1, 5), board.new_descriptor(3, 100, 2, 1)};
       foreach (list[i]) begin
@@ -958,7 +1213,13 @@
         bit got;
         read_done(got);
       end
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      apb_write(REG_CTRL, CTRL_ERROR_IRQ_EN);
+      expect_irq(1'b1);
+      write_irq_status(32'h2);
+      settle();
       apb_expect(REG_IRQ_STATUS, 32'h0);
+      expect_irq(1'b0);
 
       list = '{board.new_descriptor(21, 3100, 2, 0, 5, 5), board.new_descriptor(8, 1000, 1, 1)};
       foreach (list[i]) begin
@@ -1087,6 +1348,10 @@
         #100ns;
       #1us;
       apb_expect(REG_IRQ_STATUS, 32'h1);
+      write_irq_status(32'hFFFF_FFFF);
+      write_irq_status(32'h0);
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h1);
       expect_irq(1'b0);
       apb_write(REG_CTRL, CTRL_DONE_IRQ_EN);
       expect_irq(1'b1);
@@ -1166,29 +1431,60 @@
       apb_expect(REG_IRQ_STATUS, 32'h2);
       expect_irq(1'b1);
 
-      // the APB reset alone keeps it
+      // write one to clear
+      clear_timing(ring);
+      clear_decode(ring);
+      clear_twice(ring);
+      clear_race(ring);
+      clear_clock_stopped(ring);
+
+      // the APB reset alone keeps it, also with the clear toggle at one
+      if (clear_writes % 2 == 0)
+        write_irq_status(32'h2);
+      overflow(ring);
+      apb_expect(REG_IRQ_STATUS, 32'h2);
+      board.note($sformatf("presetn asserted with CREDIT_ERROR set after %0d clears", clear_writes));
       @(posedge bus.pclk);
       #3.3ns;
       bus.presetn = 1'b0;
       #40ns;
       bus.presetn = 1'b1;
+      clear_writes = 0;
       apb_expect(REG_IRQ_STATUS, 32'h2);
       apb_expect(REG_CTRL, 32'h0);
+      expect_irq(1'b0);
       apb_write(REG_CTRL, CTRL_ERROR_IRQ_EN);
+      expect_irq(1'b1);
+      write_irq_status(32'h2);
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h0);
+      expect_irq(1'b0);
 
-      // a longer core reset shows in STATUS and refuses CLAIM
+      // a longer core reset shows in STATUS, refuses CLAIM and takes a clear without effect
+      overflow(ring);
+      apb_expect(REG_IRQ_STATUS, 32'h2);
       @(posedge bus.pclk);
       #2.5ns;
       bus.rst_n = 1'b0;
       #60ns;
       apb_expect(REG_STATUS, 32'h1);
       apb_expect(REG_CLAIM, 32'h0);
+      write_irq_status(32'h2);
       #10ns;
       bus.rst_n = 1'b1;
       board.ring_release();
       wait_credits();
+      for (int i = 0; i < 20; i++) begin
+        apb_read(REG_STATUS, value);
+        if (value[0] === 1'b0)
+          break;
+      end
+      settle();
+      apb_expect(REG_IRQ_STATUS, 32'h0);
 
       // and a minimum core reset clears CREDIT_ERROR
+      overflow(ring);
+      apb_expect(REG_IRQ_STATUS, 32'h2);
       core_reset_pulse();
       for (int i = 0; i < 20; i++) begin
         apb_read(REG_STATUS, value);
diff -u a/tb/biskra_tb_if.sv b/tb/biskra_tb_if.sv
--- a/tb/biskra_tb_if.sv
+++ b/tb/biskra_tb_if.sv
@@ -10,6 +10,9 @@
   logic         presetn = 1'b0;
   realtime      pclk_edge_time = -1.0;
   longint       cycle = 0;
+  bit           clk_hold = 0;
+  real          clk_period = 0.943;
+  realtime      clk_edge_time = -1.0;
 
   // test
   logic         scan_en = 1'b0;
@@ -66,5 +69,6 @@
   bit           request_at_once = 0;
   logic [31:0]  response_data = '0;
   logic         response_error = 1'b0;
+  realtime      setup_edge_time = -1.0;
 
 endinterface
diff -u a/tb/biskra_tb_pkg.sv b/tb/biskra_tb_pkg.sv
--- a/tb/biskra_tb_pkg.sv
+++ b/tb/biskra_tb_pkg.sv
@@ -244,6 +244,7 @@
     int              drain_percent = 100;
     int              credit_queue [$];
     int              credits_dropped = 0;
+    realtime         dropped_ns = -1.0;
     young_t          young [$];
     int              line_ready_mode = ALWAYS;
     int              line_ready_percent = 50;
@@ -619,6 +620,7 @@
       int ring = credit_queue.pop_front();
       if (ring_credit[ring] >= CREDIT_LIMIT) begin
         credits_dropped++;
+        dropped_ns = $realtime;
       end else begin
         ring_credit[ring]++;
         young.push_back('{cycle, ring});
