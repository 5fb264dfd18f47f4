// Test sequences of biskra_cpe_tb
`timescale 1ns/1ps

package biskra_tb_tests_pkg;
  import biskra_tb_pkg::*;

  class bench_tests;
    virtual biskra_tb_if bus;
    scoreboard board;

    function new(virtual biskra_tb_if bus, scoreboard board);
      this.bus = bus;
      this.board = board;
    endfunction

    // -------------------------------------------------------------------------
    // APB

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                    input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                    input bit at_once = 0);
      bus.request_write = write;
      bus.request_address = address;
      bus.request_wdata = wdata;
      bus.request_strobe = strobe;
      bus.request_at_once = at_once;
      bus.apb_request = 1;
      wait (!bus.apb_request);
      rdata = bus.response_data;
      error = bus.response_error;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data,
                   input logic [3:0] strobe = 4'hF);
      logic [31:0] unused;
      logic error;
      apb_access(1, address, data, strobe, unused, error);
      if (error !== 1'b0)
        board.fail($sformatf("APB write to %h gave PSLVERR", address));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      apb_access(0, address, 32'h0, 4'h0, data, error);
      if (error !== 1'b0)
        board.fail($sformatf("APB read of %h gave PSLVERR", address));
    endtask

    task apb_expect(input logic [11:0] address, input logic [31:0] value,
                    input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (value & mask))
        board.fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value,
                             mask));
    endtask

    // one DONE read, checked against the oldest expected completion
    task read_done(output bit got);
      logic [31:0] value;
      apb_read(REG_DONE, value);
      got = value[31] === 1'b1;
      if (!got) begin
        if (value !== 32'h0)
          board.fail($sformatf("DONE reads %h with no completion", value));
        return;
      end
      board.completions_read++;
      if (board.completions.size() == 0) begin
        board.fail($sformatf("unexpected completion %h", value));
      end else begin
        descriptor d = board.descs[board.completions.pop_front()];
        if (value[7:0] !== d.tag || value[8] !== d.error_seen || value[30:9] !== 0)
          board.fail($sformatf("DONE reads %h, expected tag %h error %0d", value, d.tag,
                               d.error_seen));
        if (d.beats_seen != d.beats_total)
          board.fail($sformatf("tag %h completed after %0d of %0d beats", d.tag, d.beats_seen,
                               d.beats_total));
      end
    endtask

    task write_window(descriptor d);
      apb_write(REG_KEY_LO, d.address[0][31:0]);
      apb_write(REG_KEY_HI, {24'h0, d.address[0][39:32]});
      for (int c = 1; c < 4; c++) begin
        apb_write(REG_PAY0_LO + 12'(8 * (c - 1)), d.address[c][31:0]);
        apb_write(REG_PAY0_LO + 12'(8 * (c - 1) + 4), {24'h0, d.address[c][39:32]});
      end
      apb_write(REG_ROWS, 32'(d.rows_register));
      apb_write(REG_FORMAT, d.format_word());
      apb_write(REG_TAG, {24'h0, d.tag});
    endtask

    // claim the window, reading DONE while the engine is full
    task claim();
      logic [31:0] value;
      bit got;
      for (int tries = 0; tries < 2000; tries++) begin
        apb_read(REG_CLAIM, value);
        if (value[0] === 1'b1)
          return;
        read_done(got);
        #50ns;
      end
      board.fail("CLAIM never granted");
    endtask

    task push(descriptor d, bit claimed = 0);
      logic [31:0] unused;
      logic error;
      if (!claimed)
        claim();
      write_window(d);
      // the engine may take the descriptor from the setup phase on, so expect it first
      board.expect_descriptor(d);
      apb_access(1, REG_PUSH, 32'h1, 4'hF, unused, error);
      if (error !== 1'b0) begin
        board.fail($sformatf("PUSH of tag %h failed", d.tag));
        board.withdraw(d);
      end
    endtask

    task expect_irq(logic value);
      repeat (3) @(posedge bus.pclk);
      @(negedge bus.pclk);
      if (bus.apb_irq !== value)
        board.fail($sformatf("apb_irq is %b, expected %b", bus.apb_irq, value));
    endtask

    // -------------------------------------------------------------------------
    // CREDIT_ERROR write one to clear

    localparam real PCLK_NS = 10.0;

    // writes to IRQ_STATUS that carry the clear since the last APB reset
    int clear_writes = 0;

    task write_irq_status(logic [31:0] data, logic [3:0] strobe = 4'hF, bit at_once = 0);
      logic [31:0] unused;
      logic error;
      apb_access(1, REG_IRQ_STATUS, data, strobe, unused, error, at_once);
      if (error !== 1'b0)
        board.fail($sformatf("IRQ_STATUS write %h strobe %h gave PSLVERR", data, strobe));
      if (data[1] && strobe[0])
        clear_writes++;
    endtask

    // long enough for a change of CREDIT_ERROR to reach IRQ_STATUS
    task settle();
      repeat (3) @(posedge bus.pclk);
    endtask

    // one credit beyond 256 on an idle ring
    task overflow(int ring);
      int dropped = board.credits_dropped;
      repeat (CREDIT_LIMIT - board.ring_credit[ring] + 1)
        board.credit_queue.push_back(ring);
      wait_credits();
      if (board.credits_dropped != dropped + 1)
        board.fail($sformatf("bench counted %0d dropped credits, expected %0d",
                             board.credits_dropped, dropped + 1));
      settle();
    endtask

    function realtime core_edge_after(realtime t);
      realtime next_edge = bus.clk_edge_time;
      while (next_edge <= t)
        next_edge += bus.clk_period;
      return next_edge;
    endfunction

    function bit near(realtime a, realtime b);
      return a - b < 0.01 && b - a < 0.01;
    endfunction

    // Returns 1 ns after a pclk edge, so that an access started at once has its setup edge
    // at the next one. Setup edges within 0.1 ns of a core edge are skipped, so that no
    // order of processes at an edge decides a case.
    task align_setup(output realtime setup_edge, output realtime first_core_edge);
      do begin
        @(posedge bus.pclk);
        #1ns;
        setup_edge = bus.pclk_edge_time + PCLK_NS;
        first_core_edge = core_edge_after(setup_edge);
      end while (first_core_edge - setup_edge < 0.1 ||
                 first_core_edge - setup_edge > bus.clk_period - 0.1);
    endtask

    // A credit queued just after the third core edge before the one at time at is shown from
    // the second and counted at the edge before. The credit inputs are registered at the
    // pins, so the full counter meets it at the edge at time at.
    task overflow_at(int ring, realtime at);
      realtime wait_ns = at - 3.0 * bus.clk_period + 0.2 - $realtime;
      if (wait_ns < 0.0)
        board.fail($sformatf("overflow at %0.3f ns placed too late", at));
      else
        #(wait_ns);
      board.credit_queue.push_back(ring);
    endtask

    task check_overflow_edge(string name, int dropped, realtime at);
      if (board.credits_dropped != dropped + 1 || !near(board.dropped_ns, at - bus.clk_period))
        board.fail($sformatf("%s: overflow credit counted at %0.3f ns (%0d dropped), planned at %0.3f ns",
                             name, board.dropped_ns, board.credits_dropped - dropped,
                             at - bus.clk_period));
    endtask

    // Read bound and interrupt. With the setup edge of the clearing write at E0, a read set
    // up at E0 + 2 (started as the write completes) still returns CREDIT_ERROR, apb_irq
    // falls at E0 + 3, and a read set up at E0 + 3 returns 0.
    task clear_timing(int ring);
      realtime setup_edge;
      realtime first;
      logic [31:0] value;
      logic error;
      apb_expect(REG_IRQ_STATUS, 32'h2);
      expect_irq(1'b1);
      align_setup(setup_edge, first);
      fork
        begin
          write_irq_status(32'h2, 4'hF, 1);
          if (!near(bus.setup_edge_time, setup_edge))
            board.fail($sformatf("clearing write set up at %0.3f ns, expected %0.3f ns",
                                 bus.setup_edge_time, setup_edge));
          apb_access(0, REG_IRQ_STATUS, 32'h0, 4'h0, value, error, 1);
          if (!near(bus.setup_edge_time, setup_edge + 2 * PCLK_NS) || value !== 32'h2)
            board.fail($sformatf("IRQ_STATUS set up %0.3f ns after the clear reads %h, expected 2 at 20 ns",
                                 bus.setup_edge_time - setup_edge, value));
        end
        begin
          #(setup_edge + 2.5 * PCLK_NS - $realtime);
          if (bus.apb_irq !== 1'b1)
            board.fail($sformatf("apb_irq is %b before E0 + 3 of a clear, expected 1", bus.apb_irq));
          #(PCLK_NS);
          if (bus.apb_irq !== 1'b0)
            board.fail($sformatf("apb_irq is %b after E0 + 3 of a clear, expected 0", bus.apb_irq));
        end
      join
      apb_expect(REG_IRQ_STATUS, 32'h0);
      expect_irq(1'b0);

      overflow(ring);
      apb_expect(REG_IRQ_STATUS, 32'h2);
      expect_irq(1'b1);
      align_setup(setup_edge, first);
      write_irq_status(32'h2, 4'hF, 1);
      @(posedge bus.pclk);
      #1ns;
      apb_access(0, REG_IRQ_STATUS, 32'h0, 4'h0, value, error, 1);
      if (!near(bus.setup_edge_time, setup_edge + 3 * PCLK_NS) || value !== 32'h0)
        board.fail($sformatf("IRQ_STATUS set up %0.3f ns after the clear reads %h, expected 0 at 30 ns",
                             bus.setup_edge_time - setup_edge, value));
      expect_irq(1'b0);
    endtask

    // writes that must not clear
    task clear_decode(int ring);
      logic [31:0] value;
      logic error;
      write_irq_status(32'h2);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h0);
      expect_irq(1'b0);
      overflow(ring);
      apb_expect(REG_IRQ_STATUS, 32'h2);

      write_irq_status(32'hFFFF_FFFD);
      write_irq_status(32'hFFFF_FFFF, 4'hE);
      apb_write(REG_CTRL, CTRL_ERROR_IRQ_EN);
      apb_write(12'h048, 32'hFFFF_FFFF);
      apb_write(REG_IRQ_STATUS - 12'h004, 32'hFFFF_FFFF);
      // APB4 keeps pstrb low in a read; here it is driven to show that only a write clears
      apb_access(0, REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, value, error);
      if (value !== 32'h2 || error !== 1'b0)
        board.fail($sformatf("IRQ_STATUS read with strobes reads %h, error %b", value, error));
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h2);
      expect_irq(1'b1);

      // strobe 0 alone is enough
      write_irq_status(32'h0000_0002, 4'h1);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h0);
      expect_irq(1'b0);
    endtask

    // Two clears back to back, with an overflow between their pulses. The second clears it.
    task clear_twice(int ring);
      realtime setup_edge;
      realtime first;
      realtime at;
      int dropped;
      overflow(ring);
      apb_expect(REG_IRQ_STATUS, 32'h2);
      dropped = board.credits_dropped;
      align_setup(setup_edge, first);
      at = core_edge_after(setup_edge + PCLK_NS);
      fork
        begin
          write_irq_status(32'h2, 4'hF, 1);
          write_irq_status(32'h2, 4'hF, 1);
          if (!near(bus.setup_edge_time, setup_edge + 2 * PCLK_NS))
            board.fail($sformatf("second clear set up %0.3f ns after the first, expected 20 ns",
                                 bus.setup_edge_time - setup_edge));
        end
        overflow_at(ring, at);
      join
      wait_credits();
      check_overflow_edge("clears back to back", dropped, at);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h0);
    endtask

    // Overflow at core edges -1 to 4, counted from the first core edge after the setup edge
    // of the clearing write (edge 0). Two synchronizer edges and the edge register put the
    // pulse at edge 2, so edges 0 and 1 lie between the toggle and the pulse. An overflow
    // before edge 2 is cleared with the earlier error, one at the pulse's edge or later stays
    // set. Each credit is checked to have been counted at its planned edge, so every offset
    // is reached exactly.
    task clear_race(int ring);
      for (int offset = -1; offset <= 4; offset++) begin
        realtime setup_edge;
        realtime first;
        realtime at;
        int dropped = board.credits_dropped;
        logic [31:0] expected = offset >= 2 ? 32'h2 : 32'h0;
        align_setup(setup_edge, first);
        at = first + offset * bus.clk_period;
        fork
          write_irq_status(32'h2, 4'hF, 1);
          overflow_at(ring, at);
        join
        wait_credits();
        check_overflow_edge($sformatf("overflow at core edge %0d of a clear", offset), dropped, at);
        board.note($sformatf("clear set up at %0.3f ns, core edge 0 %0.3f ns later, overflow at edge %0d",
                             setup_edge, first - setup_edge, offset));
        settle();
        apb_expect(REG_IRQ_STATUS, expected);
        if (expected != 0) begin
          write_irq_status(32'h2);
          settle();
          apb_expect(REG_IRQ_STATUS, 32'h0);
        end
      end
    endtask

    // core clock stopped low: two clears cancel, one waits for the clock
    task stop_clock();
      @(posedge bus.clk);
      #0.1ns;
      bus.clk_hold = 1;
      @(negedge bus.clk);
    endtask

    task clear_clock_stopped(int ring);
      overflow(ring);
      apb_expect(REG_IRQ_STATUS, 32'h2);
      stop_clock();
      write_irq_status(32'h2);
      write_irq_status(32'h2);
      settle();
      bus.clk_hold = 0;
      wait_cycles(20);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h2);

      stop_clock();
      write_irq_status(32'h2);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h2);
      #100ns;
      apb_expect(REG_IRQ_STATUS, 32'h2);
      bus.clk_hold = 0;
      wait_cycles(20);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h0);
    endtask

    // -------------------------------------------------------------------------
    // run control

    task power_on();
      bus.rst_n = 1'b0;
      bus.presetn = 1'b0;
      #60ns;
      bus.rst_n = 1'b1;
      board.ring_release();
      #7.3ns;
      bus.presetn = 1'b1;
      repeat (3) @(posedge bus.pclk);
    endtask

    // rst_n alone for the minimum width, away from pclk edges
    task core_reset_pulse();
      @(posedge bus.pclk);
      #2.5ns;
      bus.rst_n = 1'b0;
      #40ns;
      bus.rst_n = 1'b1;
      board.ring_release();
    endtask

    task wait_credits(int limit_us = 20);
      realtime stop = $realtime + limit_us * 1000.0;
      while (board.credit_queue.size() > 0 && $realtime < stop)
        @(posedge bus.clk);
      if (board.credit_queue.size() > 0)
        board.fail($sformatf("%0d credits still waiting for credit_ready",
                             board.credit_queue.size()));
    endtask

    // wait for every expected line and completion, giving up after 20 us without progress
    task drain();
      realtime stop = $realtime + 20000.0;
      int progress = -1;
      bit got;
      while ((!board.traffic_done() || board.completions.size() > 0) && $realtime < stop) begin
        got = 0;
        if (board.completions.size() > 0)
          read_done(got);
        if (!got)
          #100ns;
        if (board.lines_seen + board.requests + board.completions_read != progress) begin
          progress = board.lines_seen + board.requests + board.completions_read;
          stop = $realtime + 20000.0;
        end
      end
      if (!board.traffic_done() || board.completions.size() > 0)
        board.fail($sformatf("drain timed out: %0d lines, %0d requests, %0d bursts, %0d completions left",
                             board.lines_pending(), board.plan.size(), board.bursts.size(),
                             board.completions.size()));
    endtask

    task wait_lines(descriptor d, int count, int limit_us = 100);
      realtime stop = $realtime + limit_us * 1000.0;
      while (d.lines_seen < count && $realtime < stop)
        @(posedge bus.clk);
      if (d.lines_seen < count)
        board.fail($sformatf("tag %h sent %0d lines, waited for %0d", d.tag, d.lines_seen, count));
    endtask

    task wait_cycles(int n);
      repeat (n) @(posedge bus.clk);
    endtask

    // nothing may arrive after the traffic has ended
    task finish_run();
      wait_cycles(200);
      if (board.lines_pending() != 0 || board.plan.size() != 0)
        board.fail($sformatf("run ended with %0d lines and %0d requests still expected",
                             board.lines_pending(), board.plan.size()));
      board.note($sformatf("%0d lines, %0d requests, %0d completions read, at most %0d bursts outstanding",
                           board.lines_seen, board.requests, board.completions_read,
                           board.outstanding_max));
    endtask

    // -------------------------------------------------------------------------
    // uniform: rate of the scatter with hash keys, W = 32, one payload column

    task test_uniform();
      descriptor d;
      real rate;
      board.set_rings(2);
      for (int p = 0; p < CORES; p++) begin
        board.ring_depth[p * COLUMNS] = 32;
        board.ring_depth[p * COLUMNS + 1] = 32;
      end
      power_on();
      wait_credits();

      d = board.new_descriptor(32, 16384, 1, 1);
      board.place(d);
      push(d);
      drain();

      rate = real'(d.rows_sent) / real'(d.last_line_cycle - d.first_beat_cycle);
      board.note($sformatf("%0d rows in %0d cycles", d.rows_sent, d.last_line_cycle - d.first_beat_cycle));
      $display("FIGURE uniform_rows_per_cycle %0.3f", rate);
      if (rate < 5.0)
        board.fail($sformatf("uniform rate %0.3f rows a cycle, below 5.0", rate));
    endtask

    // -------------------------------------------------------------------------
    // virus: every lane and every bank busy each cycle, a line out every cycle

    localparam int VIRUS_MIN_CYCLES = 1800;
    localparam real VIRUS_MIN_WRITE_PCT = 97.0;
    localparam real VIRUS_MIN_READ_PCT = 99.5;
    localparam real VIRUS_MIN_LANE_PCT = 97.0;

    typedef struct {
      longint start;
      longint stop;
      real    write_pct;
      real    read_pct;
      real    lane_pct;
    } window_t;

    // Steady window of one virus descriptor, at the bank cycles. Nothing outside the engine
    // may hold it back, and it must meet the minimum figures.
    function window_t virus_window(descriptor d, int number, real gate_open_ns);
      window_t w;
      longint cycles;
      longint lanes = 0;
      longint writes = 0;
      longint reads = 0;
      int input_holds = 0;
      int line_holds = 0;
      int fewest = CREDIT_LIMIT;
      board.bank_activity(d);
      board.settled_span(w.start, w.stop);
      w.write_pct = 0.0;
      w.read_pct = 0.0;
      w.lane_pct = 0.0;
      cycles = w.stop - w.start + 1;
      if (w.start < 0 || cycles < VIRUS_MIN_CYCLES) begin
        board.fail($sformatf("virus sequence %0d: steady window of %0d cycles, below %0d",
                             number, w.start < 0 ? 0 : cycles, VIRUS_MIN_CYCLES));
        return w;
      end

      for (longint c = w.start; c <= w.stop; c++) begin
        int i = int'(c - board.activity_first);
        lanes += board.lanes_at[i];
        writes += $countones(board.written_at[i]);
        reads += board.read_at[i];
      end
      w.write_pct = 100.0 * real'(writes) / real'(8 * cycles);
      w.read_pct = 100.0 * real'(reads) / real'(cycles);
      w.lane_pct = 100.0 * real'(lanes) / real'(8 * cycles);

      // beats feeding the window, picks and transfers of the lines it reads
      for (longint c = w.start - 8; c <= w.stop + 2; c++) begin
        int i = int'(c - board.watch_first);
        if (c <= w.stop - 8 && board.input_held[i])
          input_holds++;
        if (c >= w.start + 2 && board.line_held[i])
          line_holds++;
        if (c >= w.start - 1 && board.fewest_credits[i] < fewest)
          fewest = board.fewest_credits[i];
      end
      board.note($sformatf("virus sequence %0d: bank cycles %0d to %0d (%0d), writes %0.2f%%, reads %0.2f%%, lanes %0.2f%%, read port held by the engine at %0d edges, at least %0d credits",
                           number, w.start, w.stop, cycles, w.write_pct, w.read_pct, w.lane_pct,
                           input_holds, fewest));
      if (line_holds > 0 || fewest < 4 || board.edge_time(w.start) <= gate_open_ns)
        board.fail($sformatf("virus sequence %0d: window held back: line_ready low at %0d edges, %0d credits at least, GATE_OPEN set at %0.3f ns",
                             number, line_holds, fewest, gate_open_ns));
      if (w.write_pct < VIRUS_MIN_WRITE_PCT || w.read_pct < VIRUS_MIN_READ_PCT ||
          w.lane_pct < VIRUS_MIN_LANE_PCT)
        board.fail($sformatf("virus sequence %0d: writes %0.2f%%, reads %0.2f%%, lanes %0.2f%%, below %0.1f, %0.1f and %0.1f",
                             number, w.write_pct, w.read_pct, w.lane_pct, VIRUS_MIN_WRITE_PCT,
                             VIRUS_MIN_READ_PCT, VIRUS_MIN_LANE_PCT));
      return w;
    endfunction

    task test_virus();
      int sequences = 8;
      int gaps_total = 0;
      int windows_total = 0;
      longint cycles = 0;
      int lines = 0;
      real gate_open_ns;
      window_t longest;
      longest.start = -1;
      longest.stop = -2;
      void'($value$plusargs("virus_sequences=%d", sequences));
      board.set_rings(2);
      for (int p = 0; p < CORES; p++) begin
        board.ring_depth[p * COLUMNS] = 32;
        board.ring_depth[p * COLUMNS + 1] = 32;
      end
      power_on();
      apb_write(REG_CTRL, CTRL_GATE_OPEN);
      apb_expect(REG_CTRL, CTRL_GATE_OPEN);
      gate_open_ns = $realtime;
      wait_credits();
      board.find_keys(32, 32);
      board.credit_columns = 2;
      board.watching = 1;

      // A gap under plain round robin depends on the key sequence, so several
      // sequences are run back to back, each as its own descriptor.
      for (int s = 0; s < sequences; s++) begin
        descriptor d = board.new_descriptor(32, 4 * CHUNK_ROWS, 1, 1);
        window_t w;
        int gaps;
        int windows;
        for (int k = 0; k < d.chunks(); k++)
          board.virus_chunk(d, k);
        board.place(d);
        for (int k = 0; k < d.chunks(); k++) begin
          int spread;
          int single;
          board.bank_spread(d, k, spread, single);
          if (spread < CHUNK_ROWS / 8 - 8 || single > 0)
            board.fail($sformatf("virus sequence %0d chunk %0d: %0d groups on eight banks, %0d on one core",
                                 s, k, spread, single));
          if (s == 0 && k == 0)
            board.note($sformatf("virus chunk 0: %0d of %0d groups on eight banks", spread,
                                 CHUNK_ROWS / 8));
        end
        push(d);
        drain();

        board.steady_gaps(d, windows, gaps);
        if (gaps > 0)
          board.note($sformatf("virus sequence %0d: %0d empty cycles in steady windows", s, gaps));
        gaps_total += gaps;
        windows_total += windows;
        lines += d.lines_seen;
        cycles += d.last_line_cycle - d.first_beat_cycle;

        w = virus_window(d, s, gate_open_ns);
        if (w.stop - w.start > longest.stop - longest.start)
          longest = w;
      end
      board.note($sformatf("virus: %0d sequences, %0d lines in %0d cycles, %0d steady windows, %0d empty cycles in them",
                           sequences, lines, cycles, windows_total, gaps_total));
      apb_expect(REG_CTRL, CTRL_GATE_OPEN);

      // the power window, from the first edge of the longest window to the edge after it
      if (longest.start < 0) begin
        board.fail("virus: no steady window");
      end else begin
        $display("FIGURE virus_window_start_ns %0.3f", board.edge_time(longest.start));
        $display("FIGURE virus_window_end_ns %0.3f", board.edge_time(longest.stop + 1));
        $display("FIGURE virus_window_cycles %0d", longest.stop - longest.start + 1);
        $display("FIGURE virus_bank_write_pct %0.2f", longest.write_pct);
        $display("FIGURE virus_bank_read_pct %0.2f", longest.read_pct);
        $display("FIGURE virus_lane_busy_pct %0.2f", longest.lane_pct);
      end
    endtask

    // -------------------------------------------------------------------------
    // widths: code widths, row counts, payload counts and radix fields

    typedef struct {
      int width;
      int rows;
      int payloads;
      bit hash;
      int radix_lo;
      int radix_bits;
    } shape_t;

    task test_widths();
      shape_t shapes [$] = '{
        '{1, 0, 0, 0, 0, 1},
        '{1, 1, 0, 0, 0, 1},
        '{1, 2148, 1, 0, 0, 5},
        '{2, 777, 3, 1, 0, 5},
        '{3, 700, 2, 1, 0, 5},
        '{5, 2049, 3, 0, 0, 5},
        '{7, 333, 1, 0, 2, 5},
        '{8, 4096, 1, 1, 0, 5},
        '{9, 0, 3, 1, 0, 5},
        '{11, 1234, 0, 0, 6, 5},
        '{13, 1500, 3, 0, 8, 5},
        '{16, 64, 0, 0, 11, 5},
        '{17, 2100, 1, 0, 27, 5},
        '{19, 511, 2, 0, 15, 4},
        '{23, 1, 3, 1, 0, 5},
        '{24, 999, 2, 1, 0, 5},
        '{29, 3000, 1, 0, 0, 3},
        '{31, 2048, 1, 0, 26, 5},
        '{32, 2047, 3, 0, 27, 5},
        '{32, 1, 3, 1, 31, 0},
        '{32, 300, 0, 0, 31, 1},
        '{4, 5000, 0, 0, 2, 2},
        '{6, 257, 1, 0, 0, 1},
        '{12, 2055, 2, 0, 7, 5}
      };
      board.set_rings(8);
      power_on();
      wait_credits();
      foreach (shapes[i]) begin
        descriptor d = board.new_descriptor(shapes[i].width, shapes[i].rows, shapes[i].payloads,
                                      shapes[i].hash, shapes[i].radix_lo, shapes[i].radix_bits);
        board.place(d);
        push(d);
      end
      drain();

      // ROWS above 2^21
      // Chunks 0 and 1 are modelled and sent. The engine must then request the whole of
      // chunk 2, whose first beat the slave holds back, and must not complete. Only a core
      // reset ends such a descriptor within the run.
      begin
        descriptor long_rows = board.new_descriptor(8, 2 * CHUNK_ROWS, 0, 1);
        descriptor after = board.new_descriptor(16, 3000, 1, 1);
        long_rows.rows_register = (1 << 21) + 2 * CHUNK_ROWS + 333;
        long_rows.held_chunks = 3;
        board.place(long_rows);
        push(long_rows);
        wait_lines(long_rows, long_rows.lines_total);
        for (int i = 0; i < 2000 && !(board.plan.size() > 0 && board.plan[0].chunk > 2); i++)
          @(posedge bus.clk);
        if (board.plan.size() == 0 || board.plan[0].desc != long_rows.index ||
            board.plan[0].chunk < 3)
          board.fail($sformatf("ROWS %0d: chunk 2 not requested in full", long_rows.rows_register));
        else
          board.note($sformatf("ROWS %0d: chunk 2 requested in full, next request expected at %h",
                               long_rows.rows_register, board.plan[0].address));
        apb_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
        core_reset_pulse();
        board.hold_at.delete();
        wait_credits();

        board.place(after);
        push(after);
        drain();
      end

      // three payload columns with the clock gates open
      // The core reset and the four records of the last descriptor leave the record queue
      // at entry 0, so the column 3 record lands in entry 3. With the gates open that entry
      // is clocked every cycle, and it must still hold the record until the unpacker takes it.
      begin
        descriptor three_payloads = board.new_descriptor(8, 40, 3, 0, 0, 5);
        apb_write(REG_CTRL, CTRL_GATE_OPEN);
        apb_expect(REG_CTRL, CTRL_GATE_OPEN);
        board.place(three_payloads);
        push(three_payloads);
        drain();
        if (three_payloads.rows_sent != 4 * three_payloads.rows)
          board.fail($sformatf("gates open: %0d rows sent in four columns of %0d",
                               three_payloads.rows_sent, three_payloads.rows));
        apb_write(REG_CTRL, 32'h0);
        apb_expect(REG_CTRL, 32'h0);
      end
    endtask

    // -------------------------------------------------------------------------
    // stalls: ready toggling and random, read gaps, credit starvation

    task stall_phase(string name, descriptor list [$]);
      board.note($sformatf("stalls: %s", name));
      foreach (list[i]) begin
        board.place(list[i]);
        push(list[i]);
      end
      drain();
    endtask

    task test_stalls();
      descriptor list [$];
      board.set_rings(4);
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < COLUMNS; c++)
          board.ring_depth[p * COLUMNS + c] = 1;
      power_on();
      wait_credits();

      board.line_ready_mode = TOGGLE;
      board.ar_mode = TOGGLE;
      list = '{board.new_descriptor(32, 3000, 2, 1), board.new_descriptor(13, 2500, 1, 0, 3, 5)};
      stall_phase("line_ready and m_axi_arready toggling every cycle", list);

      board.line_ready_mode = RANDOM;
      board.line_ready_percent = 40;
      board.ar_mode = RANDOM;
      board.ar_percent = 30;
      board.r_gap_percent = 50;
      list = '{board.new_descriptor(7, 4000, 3, 1), board.new_descriptor(20, 1800, 1, 0, 10, 4)};
      stall_phase("random ready and read gaps", list);

      board.line_ready_mode = ALWAYS;
      board.ar_mode = ALWAYS;
      board.r_gap_percent = 0;
      board.drain_percent = 3;
      list = '{board.new_descriptor(9, 2048, 1, 0, 0, 2)};
      stall_phase("four cores with one-line rings, slowly drained", list);

      board.line_ready_mode = TOGGLE;
      board.ar_mode = RANDOM;
      board.ar_percent = 60;
      board.r_gap_percent = 30;
      board.drain_percent = 30;
      list = '{board.new_descriptor(32, 2100, 1, 0, 0, 5), board.new_descriptor(3, 3000, 2, 1)};
      stall_phase("everything at once", list);
    endtask

    // -------------------------------------------------------------------------
    // skew: whole chunks to one core, 256-line rings that empty only when full

    task test_skew();
      descriptor radix_all;
      descriptor hash_all;
      int first = random_below(CORES);
      int second = (first + 1 + random_below(CORES - 1)) % CORES;
      logic [31:0] value;
      board.set_rings(4);
      for (int c = 0; c < 2; c++) begin
        board.ring_depth[first * COLUMNS + c] = 256;
        board.ring_mode[first * COLUMNS + c] = BATCH;
      end
      for (int c = 0; c < 3; c++) begin
        board.ring_depth[second * COLUMNS + c] = 256;
        board.ring_mode[second * COLUMNS + c] = BATCH;
      end
      power_on();
      wait_credits();
      board.find_keys(16, 32);

      radix_all = board.new_descriptor(16, 2 * CHUNK_ROWS, 1, 0, 4, 5);
      for (int i = 0; i < radix_all.rows; i++)
        radix_all.set_code(0, i, board.radix_key(radix_all, first));
      board.place(radix_all);
      hash_all = board.new_descriptor(32, CHUNK_ROWS, 2, 1);
      for (int i = 0; i < hash_all.rows; i++)
        hash_all.set_code(0, i, board.hash_key(second));
      board.place(hash_all);
      push(radix_all);
      push(hash_all);
      drain();

      for (int c = 0; c < 2; c++)
        if (board.ring_lines[first * COLUMNS + c] != 512)
          board.fail($sformatf("core %0d column %0d received %0d lines, expected 512", first, c,
                         board.ring_lines[first * COLUMNS + c]));
      for (int c = 0; c < 3; c++)
        if (board.ring_lines[second * COLUMNS + c] != 256)
          board.fail($sformatf("core %0d column %0d received %0d lines, expected 256", second, c,
                         board.ring_lines[second * COLUMNS + c]));
      apb_expect(REG_IRQ_STATUS, 32'h0, 32'h2);

      // one bank per group
      // Eight cores take one row each in every group, so their fill counts stay
      // equal and all eight rows of a group target one bank. The window then
      // runs near full, and every row must still be written in turn.
      begin
        descriptor one_bank = board.new_descriptor(32, 2 * CHUNK_ROWS, 1, 1);
        int cores [$];
        for (int p = 0; p < CORES; p++)
          cores.push_back(p);
        board.shuffle(cores);
        cores = cores[0:7];
        for (int g = 0; g < one_bank.rows / 8; g++) begin
          board.shuffle(cores);
          foreach (cores[lane])
            one_bank.set_code(0, 8 * g + lane, board.hash_key(cores[lane]));
        end
        board.place(one_bank);
        push(one_bank);
        drain();
        board.note($sformatf("one bank per group: %0d lines in %0d cycles", one_bank.lines_seen,
                             one_bank.last_line_cycle - one_bank.first_beat_cycle));
      end
    endtask

    // -------------------------------------------------------------------------
    // latency: beat at the pins to the first line_valid, less the emitter's four edges

    // Beat 1 carries the row that completes the line. With a hold it arrives once the
    // engine has finished beat 0, so the engine is idle as the definition requires.
    task latency_case(string name, descriptor d, int core, int hold, ref int worst);
      int latency;
      board.place(d);
      if (hold > 0)
        board.hold_at[d.address[0] / 32 + 1] = hold;
      board.first_valid_cycle = -1;
      push(d);
      for (int i = 0; i < 20000 && board.first_valid_cycle < 0; i++)
        @(posedge bus.clk);
      if (board.first_valid_cycle < 0 || d.beat_cycles.size() < 2) begin
        board.fail($sformatf("latency %s: no line or fewer than two beats", name));
        return;
      end
      if (board.first_valid_core != core || board.first_valid_words != 8)
        board.fail($sformatf("latency %s: first line for core %0d with %0d words, expected core %0d full",
                             name, board.first_valid_core, board.first_valid_words, core));
      if (hold == 0 && d.beat_cycles[1] != d.beat_cycles[0] + 1 ||
          hold > 0 && d.beat_cycles[1] < d.beat_cycles[0] + hold)
        board.fail($sformatf("latency %s: beats at edges %0d and %0d", name, d.beat_cycles[0],
                             d.beat_cycles[1]));
      latency = int'(board.first_valid_cycle - d.beat_cycles[1]) - 4;
      board.note($sformatf("latency %s: beat at edge %0d, line_valid at edge %0d, key latency %0d",
                           name, d.beat_cycles[1], board.first_valid_cycle, latency));
      if (latency > worst)
        worst = latency;
      drain();
      wait_cycles(100);
    endtask

    task test_latency();
      descriptor d;
      int worst = -1000;
      int others;
      board.set_rings(8);
      power_on();
      wait_credits();
      board.r_latency = 1;

      // W = 32, radix: row 8 opens beat 1 and closes the line of core 1
      d = board.new_descriptor(32, 32, 0, 0, 0, 5);
      for (int i = 0; i < 32; i++)
        d.set_code(0, i, board.radix_key(d, i < 7 || i == 8 ? 1 : 2 + i % 29));
      latency_case("W=32 radix", d, 1, 0, worst);

      // W = 8, hash: row 32 opens beat 1; no other core reaches eight rows early
      board.find_keys(1, 8);
      d = board.new_descriptor(8, 128, 0, 1);
      begin
        int target = 0;
        while (board.id_keys[target].size() == 0)
          target++;
        others = 0;
        for (int i = 0; i < 128; i++) begin
          if (i < 7 || i == 32) begin
            d.set_code(0, i, board.id_keys[target][0]);
          end else begin
            int p;
            do begin
              p = others++ % CORES;
            end while (p == target || board.id_keys[p].size() == 0);
            d.set_code(0, i, board.id_keys[p][0]);
          end
        end
        latency_case("W=8 hash", d, target, 20, worst);
      end

      // W = 12, radix: row 21 straddles beats 0 and 1 and counts from beat 1
      d = board.new_descriptor(12, 64, 0, 0, 0, 5);
      for (int i = 0; i < 64; i++)
        d.set_code(0, i, board.radix_key(d, i < 7 || i == 21 ? 3 : 4 + i % 28));
      latency_case("W=12 straddling", d, 3, 20, worst);

      $display("FIGURE key_latency_cycles %0d", worst);
      if (worst > 9)
        board.fail($sformatf("key latency %0d above the limit of 9", worst));
    endtask

    // -------------------------------------------------------------------------
    // core_reset: rst_n alone in mid-traffic, at the minimum width

    task test_core_reset();
      descriptor big;
      descriptor second;
      descriptor third;
      descriptor probe;
      descriptor list [$];
      logic [31:0] value;
      logic error;
      int rows [$];
      int held;
      board.set_rings(4);
      board.drain_percent = 60;
      power_on();
      wait_credits();
      apb_write(REG_CTRL, CTRL_DONE_IRQ_EN | CTRL_ERROR_IRQ_EN);

      big = board.new_descriptor(20, 8192, 2, 1);
      second = board.new_descriptor(10, 3000, 1, 0, 3, 5);
      third = board.new_descriptor(5, 500, 0, 1);
      board.place(big);
      board.place(second);
      board.place(third);
      push(big);
      push(second);
      push(third);
      wait_lines(big, 300);
      claim();

      // reset with credits offered and bursts outstanding
      for (int i = 0; i < 20000 && !(board.credit_queue.size() >= 2 && board.bursts.size() > 0); i++)
        @(posedge bus.clk);
      if (!(board.credit_queue.size() >= 2 && board.bursts.size() > 0))
        board.fail("no credit and burst in flight to reset");
      @(posedge bus.pclk);
      #3.1ns;
      bus.rst_n = 1'b0;
      board.note($sformatf("rst_n asserted with %0d credits offered, %0d bursts outstanding",
                     board.credit_queue.size(), board.bursts.size()));
      for (int r = 0; r < RINGS; r++)
        board.ring_mode[r] = HOLD;
      fork
        begin
          #40ns;
          bus.rst_n = 1'b1;
          board.ring_release();
        end
        begin
          repeat (2) @(posedge bus.pclk);
          #1ns;
          apb_access(1, REG_PUSH, 32'h1, 4'hF, value, error);
          if (error !== 1'b1)
            board.fail("PUSH during the core reset gave no PSLVERR");
          // first pclk edge after the release samples this setup phase
          apb_access(0, REG_KEY_LO, 32'h0, 4'h0, value, error);
          if (error !== 1'b0 || value !== third.address[0][31:0])
            board.fail($sformatf("KEY_LO reads %h after the core reset, expected %h kept", value,
                           third.address[0][31:0]));
        end
      join

      for (int i = 0; i < 20; i++) begin
        apb_read(REG_STATUS, value);
        if (value[0] === 1'b0)
          break;
      end
      if (value !== 32'h0)
        board.fail($sformatf("STATUS reads %h after the core reset, expected 0 (claim cleared, queue empty)",
                       value));
      apb_expect(REG_CTRL, CTRL_DONE_IRQ_EN | CTRL_ERROR_IRQ_EN);
      begin
        bit got;
        read_done(got);
      end
      apb_expect(REG_CLAIM, 32'h1, 32'h1);

      // every ring holds its lines: exactly four per core must arrive on four credits
      probe = board.new_descriptor(8, 1536, 0, 0, 0, 5);
      for (int p = 0; p < CORES; p++)
        repeat (48)
          rows.push_back(p);
      board.shuffle(rows);
      foreach (rows[i])
        probe.set_code(0, i, board.radix_key(probe, rows[i]));
      board.place(probe);
      push(probe, 1);
      for (int i = 0; i < 40000; i++) begin
        held = 0;
        for (int p = 0; p < CORES; p++)
          held += board.ring_lines[p * COLUMNS];
        if (held >= 4 * CORES)
          break;
        @(posedge bus.clk);
      end
      wait_cycles(500);
      for (int p = 0; p < CORES; p++)
        if (board.ring_lines[p * COLUMNS] != 4)
          board.fail($sformatf("core %0d received %0d lines on the 4 credits returned after reset", p,
                         board.ring_lines[p * COLUMNS]));
      for (int r = 0; r < RINGS; r++)
        board.ring_mode[r] = DRAIN;
      board.drain_percent = 100;
      drain();

      // full traffic afterwards
      board.drain_percent = 70;
      board.line_ready_mode = RANDOM;
      board.line_ready_percent = 80;
      list = '{board.new_descriptor(13, 5000, 3, 0, 2, 5), board.new_descriptor(32, 2100, 1, 1),
               board.new_descriptor(1, 9000, 1, 0, 0, 1)};
      foreach (list[i]) begin
        board.place(list[i]);
        push(list[i]);
      end
      drain();

      board.line_ready_mode = ALWAYS;
      for (int round = 0; round <= COLUMNS; round++)
        credit_round(round);

      // Every ring two lines deep and slowly drained, with the rows of each chunk
      // in runs of 64 per core. Each ring in turn is held back by credit, so its
      // credits are often counted at the edge of one of its picks, and a ring
      // that gains or loses a credit overflows or stops.
      board.set_rings(2);
      board.drain_percent = 30;
      core_reset_pulse();
      wait_credits();
      list = '{board.new_descriptor(9, 2 * CHUNK_ROWS, 3, 0, 2, 5)};
      for (int k = 0; k < 2; k++) begin
        int cores [$];
        for (int p = 0; p < CORES; p++)
          cores.push_back(p);
        board.shuffle(cores);
        foreach (cores[i])
          for (int j = 0; j < 64; j++)
            list[0].set_code(0, k * CHUNK_ROWS + 64 * i + j, board.radix_key(list[0], cores[i]));
      end
      board.place(list[0]);
      push(list[0]);
      drain();
      board.note($sformatf("two-line rings: %0d lines in %0d cycles", list[0].lines_seen,
                           list[0].last_line_cycle - list[0].first_beat_cycle));
    endtask

    // Credit conservation. Rings hold every line, so after a core reset a ring
    // takes exactly as many lines as the credits it returned. The descriptor's
    // last column runs short on every core by one to three lines. Those stay in
    // staging with the open line's next slot still free, so S1 never stalls and
    // the count on every ring is exact. Round 4 gives every ring exactly its need.
    task credit_round(int round);
      int needed = 6;
      int last = round < COLUMNS ? round : COLUMNS - 1;
      descriptor d;
      int expected [RINGS];
      int total = 0;
      int held = 0;
      int rows [$];
      int seen;
      int quiet;

      for (int r = 0; r < RINGS; r++) begin
        int c = r % COLUMNS;
        board.ring_mode[r] = HOLD;
        board.ring_depth[r] = needed;
        if (c == last && round < COLUMNS)
          board.ring_depth[r] = needed - 3 + random_below(3);
        expected[r] = c <= last ? board.ring_depth[r] : 0;
        total += expected[r];
      end
      core_reset_pulse();
      wait_credits();

      d = board.new_descriptor(10 + round, CORES * needed * 8, last, 0, round, 5);
      for (int p = 0; p < CORES; p++)
        repeat (needed * 8)
          rows.push_back(p);
      board.shuffle(rows);
      foreach (rows[i])
        d.set_code(0, i, board.radix_key(d, rows[i]));
      board.place(d);
      push(d);

      // wait for the lines the credits allow, then for any line beyond them
      seen = board.lines_seen;
      quiet = 0;
      for (int i = 0; i < 40000 && quiet < 2000; i++) begin
        @(posedge bus.clk);
        quiet = board.lines_seen == seen ? quiet + 1 : 0;
        seen = board.lines_seen;
      end
      for (int r = 0; r < RINGS; r++) begin
        held += board.ring_lines[r];
        if (board.ring_lines[r] != expected[r])
          board.fail($sformatf("credit round %0d: core %0d column %0d received %0d lines on %0d credits, expected %0d",
                               round, r / COLUMNS, r % COLUMNS, board.ring_lines[r],
                               board.ring_depth[r], expected[r]));
      end
      board.note($sformatf("credit round %0d: %0d lines on held credits, %0d expected", round, held,
                           total));

      for (int r = 0; r < RINGS; r++)
        board.ring_mode[r] = DRAIN;
      board.drain_percent = 100;
      drain();
    endtask

    // -------------------------------------------------------------------------
    // apb_reset: presetn alone in mid-traffic, at the minimum width

    task test_apb_reset();
      descriptor first;
      descriptor big;
      descriptor list [$];
      logic [31:0] value;
      logic error;
      int running;
      int ring = (CORES - 1) * COLUMNS + 3;
      board.set_rings(8);
      power_on();
      wait_credits();

      // a completion left unread
      first = board.new_descriptor(6, 300, 1, 1);
      board.place(first);
      push(first);
      wait_lines(first, first.lines_total);
      #1us;
      apb_write(REG_CTRL, CTRL_DONE_IRQ_EN);
      expect_irq(1'b1);

      // CREDIT_ERROR set after one clear, so that presetn meets the clear toggle at one
      write_irq_status(32'h2);
      overflow(ring);
      apb_expect(REG_IRQ_STATUS, 32'h3);

      big = board.new_descriptor(16, 10000, 1, 1);
      list = '{big, board.new_descriptor(12, 2000, 0, 0, 1, 5), board.new_descriptor(3, 100, 2, 1)};
      foreach (list[i]) begin
        board.place(list[i]);
        push(list[i]);
      end
      for (int i = 0; i < 40000 && !(big.beats_seen >= 100 && board.plan.size() > 0 &&
                                     board.plan[0].desc == big.index); i++)
        @(posedge bus.clk);

      @(posedge bus.pclk);
      #4.2ns;
      bus.presetn = 1'b0;
      if (board.plan.size() == 0 || board.plan[0].desc != big.index || big.beats_seen == 0) begin
        board.fail("presetn not asserted while the large descriptor was being read");
        running = big.index;
      end else begin
        running = board.plan[0].desc;
      end
      board.drop_queued(running);
      board.completions.delete();
      board.note($sformatf("presetn asserted after %0d of %0d beats of tag %h", big.beats_seen,
                     big.beats_total, big.tag));
      #40ns;
      bus.presetn = 1'b1;
      apb_access(0, REG_ID, 32'h0, 4'h0, value, error, 1);
      if (value !== ID_VALUE || error !== 1'b0)
        board.fail($sformatf("ID reads %h in the first cycle after presetn", value));

      for (logic [11:0] a = REG_KEY_LO; a <= REG_TAG; a += 4)
        apb_expect(a, 32'h0);
      apb_expect(REG_CTRL, 32'h0);
      apb_expect(REG_STATUS, 32'h0);
      expect_irq(1'b0);

      // the running descriptor still sends every line, and its completion never shows
      for (int i = 0; i < 400 && !board.traffic_done(); i++)
        #100ns;
      if (!board.traffic_done())
        board.fail("the running descriptor did not finish after presetn");
      #2us;
      begin
        bit got;
        read_done(got);
      end
      apb_expect(REG_IRQ_STATUS, 32'h2);
      apb_write(REG_CTRL, CTRL_ERROR_IRQ_EN);
      expect_irq(1'b1);
      write_irq_status(32'h2);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h0);
      expect_irq(1'b0);

      list = '{board.new_descriptor(21, 3100, 2, 0, 5, 5), board.new_descriptor(8, 1000, 1, 1)};
      foreach (list[i]) begin
        board.place(list[i]);
        push(list[i]);
      end
      drain();
    endtask

    // -------------------------------------------------------------------------
    // apb: registers, claim, push rules, completions and interrupt

    function logic [31:0] window_mask(logic [11:0] address);
      case (address)
        REG_KEY_LO, REG_KEY_LO + 8, REG_KEY_LO + 16, REG_KEY_LO + 24: return 32'hFFFF_FFE0;
        REG_KEY_HI, REG_KEY_HI + 8, REG_KEY_HI + 16, REG_KEY_HI + 24: return 32'h0000_00FF;
        REG_ROWS:   return 32'h00FF_FFFF;
        REG_FORMAT: return 32'h071F_133F;
        REG_TAG:    return 32'h0000_00FF;
        default:    return 32'h0;
      endcase
    endfunction

    task test_apb();
      logic [31:0] window [logic [11:0]];
      logic [31:0] value;
      logic error;
      logic [11:0] unused [$] = '{12'h048, 12'h04C, 12'h080, 12'h400, 12'hFFC};
      logic [31:0] illegal [$];
      descriptor d;
      descriptor list [$];
      int requests_before;
      board.set_rings(8);
      power_on();
      wait_credits();

      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_CTRL, 32'h0);
      apb_expect(REG_STATUS, 32'h0);
      apb_expect(REG_IRQ_STATUS, 32'h0);
      apb_expect(REG_DONE, 32'h0);
      expect_irq(1'b0);

      apb_write(REG_CTRL, 32'hFFFF_FFFF);
      apb_expect(REG_CTRL, 32'h0000_0103);
      apb_write(REG_CTRL, 32'h0);
      apb_expect(REG_CTRL, 32'h0);

      // window read-back, whole words then byte strobes
      for (logic [11:0] a = REG_KEY_LO; a <= REG_TAG; a += 4) begin
        value = random32();
        apb_write(a, value);
        window[a] = value & window_mask(a);
      end
      for (logic [11:0] a = REG_KEY_LO; a <= REG_TAG; a += 4)
        apb_expect(a, window[a]);
      for (logic [11:0] a = REG_KEY_LO; a <= REG_TAG; a += 4) begin
        logic [3:0] strobe = 4'(random32());
        logic [31:0] mask = window_mask(a);
        value = random32();
        apb_write(a, value, strobe);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            window[a][8 * b +: 8] = value[8 * b +: 8] & mask[8 * b +: 8];
      end
      for (logic [11:0] a = REG_KEY_LO; a <= REG_TAG; a += 4)
        apb_expect(a, window[a]);

      // unused addresses
      foreach (unused[i]) begin
        apb_access(1, unused[i], random32(), 4'hF, value, error);
        if (error !== 1'b0)
          board.fail($sformatf("write to unused address %h gave PSLVERR", unused[i]));
        apb_access(0, unused[i], 32'h0, 4'h0, value, error);
        if (error !== 1'b0 || value !== 32'h0)
          board.fail($sformatf("unused address %h reads %h, error %b", unused[i], value, error));
      end
      for (logic [11:0] a = REG_KEY_LO; a <= REG_TAG; a += 4)
        apb_expect(a, window[a]);
      apb_expect(REG_CTRL, 32'h0);

      // PUSH without claim
      requests_before = board.requests;
      apb_access(1, REG_PUSH, 32'h1, 4'hF, value, error);
      if (error !== 1'b1)
        board.fail("PUSH without claim gave no PSLVERR");
      #2us;
      apb_expect(REG_STATUS, 32'h0);
      if (board.requests != requests_before || board.lines_seen != 0)
        board.fail("PUSH without claim started a descriptor");

      // two cores read CLAIM in turn
      apb_expect(REG_CLAIM, 32'h1);
      apb_expect(REG_CLAIM, 32'h0);
      apb_expect(REG_STATUS, 32'h2);

      // illegal windows keep the claim
      d = board.new_descriptor(12, 900, 1, 0, 4, 5);
      board.place(d);
      write_window(d);
      illegal = '{32'h0500_0000, 32'h0500_0021, 32'h0000_103F, 32'h0000_1000, 32'h0000_0010,
                  32'h0600_0010, 32'h0700_0010, 32'h051C_0010, 32'h021F_0010};
      foreach (illegal[i]) begin
        apb_write(REG_FORMAT, illegal[i]);
        apb_access(1, REG_PUSH, 32'h1, 4'hF, value, error);
        if (error !== 1'b1)
          board.fail($sformatf("PUSH with FORMAT %h gave no PSLVERR", illegal[i]));
        apb_expect(REG_STATUS, 32'h2);
      end
      apb_write(REG_FORMAT, d.format_word());
      push(d, 1);
      apb_expect(REG_STATUS, 32'h0, 32'h2);

      // the second core claims once the push has cleared the flag
      list = '{board.new_descriptor(32, 700, 0, 0, 27, 5), board.new_descriptor(5, 100, 2, 1, 31, 0),
               board.new_descriptor(9, 2100, 1, 1)};
      foreach (list[i])
        board.place(list[i]);
      apb_expect(REG_CLAIM, 32'h1);
      push(list[0], 1);
      push(list[1]);
      push(list[2]);

      // four completions wait in order, with the interrupt following DONE_IRQ_EN
      for (int i = 0; i < 400 && !board.traffic_done(); i++)
        #100ns;
      #1us;
      apb_expect(REG_IRQ_STATUS, 32'h1);
      write_irq_status(32'hFFFF_FFFF);
      write_irq_status(32'h0);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h1);
      expect_irq(1'b0);
      apb_write(REG_CTRL, CTRL_DONE_IRQ_EN);
      expect_irq(1'b1);
      apb_write(REG_CTRL, CTRL_ERROR_IRQ_EN);
      expect_irq(1'b0);
      apb_write(REG_CTRL, CTRL_DONE_IRQ_EN);

      // with four completions unread the engine takes no descriptor
      list = '{board.new_descriptor(4, 600, 1, 0, 1, 3), board.new_descriptor(16, 50, 0, 1),
               board.new_descriptor(27, 1000, 3, 1), board.new_descriptor(2, 4000, 0, 0, 0, 2)};
      requests_before = board.requests;
      foreach (list[i]) begin
        board.place(list[i]);
        apb_expect(REG_CLAIM, 32'h1);
        push(list[i], 1);
      end
      #2us;
      apb_expect(REG_STATUS, 32'h40);
      apb_expect(REG_CLAIM, 32'h0);
      if (board.requests != requests_before)
        board.fail("the engine started a descriptor with four completions unread");
      drain();
      #1us;
      apb_expect(REG_IRQ_STATUS, 32'h0);
      apb_expect(REG_DONE, 32'h0);
      expect_irq(1'b0);
    endtask

    // -------------------------------------------------------------------------
    // errors: read errors, gaps, 4 KB boundaries, outstanding bursts, CREDIT_ERROR

    task test_errors();
      descriptor list [$];
      descriptor d;
      logic [31:0] value;
      int ring = (CORES - 1) * COLUMNS + 3;
      board.set_rings(8);
      power_on();
      wait_credits();

      board.r_latency = 40;
      list = '{board.new_descriptor(24, 3000, 2, 1), board.new_descriptor(16, 2500, 1, 0, 0, 5),
               board.new_descriptor(31, 4100, 3, 1), board.new_descriptor(32, 600, 0, 0, 0, 5)};
      board.place(list[0]);
      board.place(list[1]);
      board.place(list[2], 1);
      board.place(list[3], 1);
      board.response_at[list[0].address[0] / 32 + 5] = 2'b10;
      board.response_at[list[0].address[2] / 32 + 17] = 2'b11;
      board.response_at[list[2].address[3] / 32 + list[2].column_beats() - 1] = 2'b01;
      foreach (list[i])
        push(list[i]);
      drain();
      board.note($sformatf("long read latency: at most %0d bursts outstanding", board.outstanding_max));

      board.r_latency = 3;
      board.r_gap_percent = 40;
      list = '{board.new_descriptor(5, 3333, 1, 1), board.new_descriptor(27, 2049, 2, 0, 3, 5)};
      board.place(list[0], 1);
      board.place(list[1], 1);
      board.response_at[list[0].address[0] / 32] = 2'b10;
      foreach (list[i])
        push(list[i]);
      drain();
      board.r_gap_percent = 0;

      // a ring returning one credit too many
      apb_write(REG_CTRL, CTRL_ERROR_IRQ_EN);
      apb_expect(REG_IRQ_STATUS, 32'h0);
      expect_irq(1'b0);
      repeat (CREDIT_LIMIT - board.ring_credit[ring] + 1)
        board.credit_queue.push_back(ring);
      wait_credits();
      if (board.credits_dropped != 1)
        board.fail($sformatf("bench counted %0d dropped credits, expected 1", board.credits_dropped));
      #1us;
      apb_expect(REG_IRQ_STATUS, 32'h2);
      expect_irq(1'b1);

      // write one to clear
      clear_timing(ring);
      clear_decode(ring);
      clear_twice(ring);
      clear_race(ring);
      clear_clock_stopped(ring);

      // the APB reset alone keeps it, also with the clear toggle at one
      if (clear_writes % 2 == 0)
        write_irq_status(32'h2);
      overflow(ring);
      apb_expect(REG_IRQ_STATUS, 32'h2);
      board.note($sformatf("presetn asserted with CREDIT_ERROR set after %0d clears", clear_writes));
      @(posedge bus.pclk);
      #3.3ns;
      bus.presetn = 1'b0;
      #40ns;
      bus.presetn = 1'b1;
      clear_writes = 0;
      apb_expect(REG_IRQ_STATUS, 32'h2);
      apb_expect(REG_CTRL, 32'h0);
      expect_irq(1'b0);
      apb_write(REG_CTRL, CTRL_ERROR_IRQ_EN);
      expect_irq(1'b1);
      write_irq_status(32'h2);
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h0);
      expect_irq(1'b0);

      // a longer core reset shows in STATUS, refuses CLAIM and takes a clear without effect
      overflow(ring);
      apb_expect(REG_IRQ_STATUS, 32'h2);
      @(posedge bus.pclk);
      #2.5ns;
      bus.rst_n = 1'b0;
      #60ns;
      apb_expect(REG_STATUS, 32'h1);
      apb_expect(REG_CLAIM, 32'h0);
      write_irq_status(32'h2);
      #10ns;
      bus.rst_n = 1'b1;
      board.ring_release();
      wait_credits();
      for (int i = 0; i < 20; i++) begin
        apb_read(REG_STATUS, value);
        if (value[0] === 1'b0)
          break;
      end
      settle();
      apb_expect(REG_IRQ_STATUS, 32'h0);

      // and a minimum core reset clears CREDIT_ERROR
      overflow(ring);
      apb_expect(REG_IRQ_STATUS, 32'h2);
      core_reset_pulse();
      for (int i = 0; i < 20; i++) begin
        apb_read(REG_STATUS, value);
        if (value[0] === 1'b0)
          break;
      end
      #200ns;
      apb_expect(REG_IRQ_STATUS, 32'h0);
      apb_expect(REG_CTRL, CTRL_ERROR_IRQ_EN);
      expect_irq(1'b0);
      wait_credits();
      d = board.new_descriptor(11, 2500, 1, 1);
      board.place(d);
      push(d);
      drain();
    endtask

    // -------------------------------------------------------------------------
    // random: descriptors of random shape under changing stall patterns

    task test_random();
      board.set_rings(2 + random_below(6));
      for (int r = 0; r < RINGS; r++)
        if (chance(20))
          board.ring_depth[r] = 1 + random_below(24);
      power_on();
      wait_credits();
      for (int phase = 0; phase < 4; phase++) begin
        board.line_ready_mode = random_below(3);
        board.line_ready_percent = 20 + random_below(80);
        board.ar_mode = random_below(3);
        board.ar_percent = 20 + random_below(80);
        board.r_gap_percent = chance(50) ? 0 : random_below(60);
        board.r_latency = 1 + random_below(30);
        board.drain_percent = chance(50) ? 100 : 5 + random_below(90);
        board.note($sformatf("random phase %0d: line_ready %0d/%0d, arready %0d/%0d, gaps %0d, latency %0d, drain %0d",
                             phase, board.line_ready_mode, board.line_ready_percent, board.ar_mode,
                             board.ar_percent, board.r_gap_percent, board.r_latency,
                             board.drain_percent));
        repeat (3) begin
          int width = 1 + random_below(32);
          int radix_bits = 1 + random_below(5);
          int radix_lo = random_below(33 - radix_bits);
          int rows = chance(10) ? random_below(3) : random_below(5000);
          descriptor d = board.new_descriptor(width, rows, random_below(4), chance(50), radix_lo,
                                              radix_bits);
          board.place(d, chance(30));
          if (chance(10))
            board.response_at[d.address[0] / 32 + random_below(d.column_beats() + 1)] =
                2'(1 + random_below(3));
          push(d);
        end
        drain();
      end
    endtask

    task run(string name);
      case (name)
        "uniform":    test_uniform();
        "virus":      test_virus();
        "widths":     test_widths();
        "stalls":     test_stalls();
        "skew":       test_skew();
        "latency":    test_latency();
        "core_reset": test_core_reset();
        "apb_reset":  test_apb_reset();
        "apb":        test_apb();
        "errors":     test_errors();
        "random":     test_random();
        default:      board.fail($sformatf("unknown test %s", name));
      endcase
    endtask
  endclass

endpackage
