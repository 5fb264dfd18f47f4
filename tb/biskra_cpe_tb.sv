// Self-checking top-level testbench of biskra_cpe
`timescale 1ns/1ps

module biskra_cpe_tb;
  import biskra_tb_pkg::*;
  import biskra_tb_tests_pkg::*;

  biskra_tb_if bus ();
  scoreboard   board = new();

  biskra_cpe dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .pclk          (bus.pclk),
    .presetn       (bus.presetn),
    .scan_en       (bus.scan_en),
    .test_mode     (bus.test_mode),
    .scan_in       ('0),
    .scan_out      (),
    .m_axi_arvalid (bus.m_axi_arvalid),
    .m_axi_arready (bus.m_axi_arready),
    .m_axi_araddr  (bus.m_axi_araddr),
    .m_axi_arlen   (bus.m_axi_arlen),
    .m_axi_arsize  (bus.m_axi_arsize),
    .m_axi_arburst (bus.m_axi_arburst),
    .m_axi_arid    (bus.m_axi_arid),
    .m_axi_arcache (bus.m_axi_arcache),
    .m_axi_arprot  (bus.m_axi_arprot),
    .m_axi_rvalid  (bus.m_axi_rvalid),
    .m_axi_rready  (bus.m_axi_rready),
    .m_axi_rdata   (bus.m_axi_rdata),
    .m_axi_rresp   (bus.m_axi_rresp),
    .m_axi_rlast   (bus.m_axi_rlast),
    .m_axi_rid     (bus.m_axi_rid),
    .line_valid    (bus.line_valid),
    .line_ready    (bus.line_ready),
    .line_data     (bus.line_data),
    .line_words    (bus.line_words),
    .line_core     (bus.line_core),
    .line_column   (bus.line_column),
    .line_tag      (bus.line_tag),
    .credit_valid  (bus.credit_valid),
    .credit_core   (bus.credit_core),
    .credit_column (bus.credit_column),
    .credit_ready  (bus.credit_ready),
    .apb_psel      (bus.apb_psel),
    .apb_penable   (bus.apb_penable),
    .apb_pwrite    (bus.apb_pwrite),
    .apb_paddr     (bus.apb_paddr),
    .apb_pwdata    (bus.apb_pwdata),
    .apb_pstrb     (bus.apb_pstrb),
    .apb_prdata    (bus.apb_prdata),
    .apb_pready    (bus.apb_pready),
    .apb_pslverr   (bus.apb_pslverr),
    .apb_irq       (bus.apb_irq)
  );

  // clocks
  real period_ns = 0.943;

  // clk_hold stops the core clock low after its next falling edge
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk_period = period_ns;
    high = real'(longint'(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low);
      bus.clk_edge_time = $realtime;
      bus.clk = 1'b1;
      #(high) bus.clk = 1'b0;
      if (bus.clk_hold)
        wait (!bus.clk_hold);
    end
  end

  // pclk starts 3.7 ns in, off any multiple of the core period
  initial begin
    #3.7;
    forever begin
      bus.pclk_edge_time = $realtime;
      bus.pclk = 1'b1;
      #5.0 bus.pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge bus.clk)
    bus.cycle <= bus.cycle + 1;

  // outputs are judged only once a reset has acted
  int core_low_edges = 0;
  bit core_judged = 0;
  int apb_low_edges = 0;

  always @(posedge bus.clk) begin
    if (!bus.rst_n) begin
      if (core_low_edges < 1000)
        core_low_edges <= core_low_edges + 1;
      if (core_low_edges >= 4)
        core_judged <= 1'b1;
    end else begin
      core_low_edges <= 0;
    end
  end

  always @(posedge bus.pclk) begin
    if (!bus.presetn) begin
      if (apb_low_edges < 1000)
        apb_low_edges <= apb_low_edges + 1;
      if (apb_low_edges >= 3 && bus.apb_pready !== 1'b0)
        board.fail("apb_pready not low while presetn is asserted");
    end else begin
      apb_low_edges <= 0;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI read slave

  bit          beat_taken;
  bit          ar_waiting = 0;
  logic [39:0] ar_held_address = '0;
  logic [7:0]  ar_held_length = '0;

  always @(posedge bus.clk) begin
    if (!bus.rst_n) begin
      ar_waiting = 0;
      bus.m_axi_rvalid <= 1'b0;
      if (core_low_edges >= 4) begin
        if (bus.m_axi_arvalid !== 1'b0)
          board.fail("m_axi_arvalid not low while rst_n is asserted");
        if (bus.m_axi_rready !== 1'b0)
          board.fail("m_axi_rready not low while rst_n is asserted");
      end
    end else if (core_judged) begin
      // read data, held until taken
      beat_taken = 0;
      if (bus.m_axi_rvalid && bus.m_axi_rready !== 1'b0) begin
        if (bus.m_axi_rready !== 1'b1) begin
          board.fail("m_axi_rready unknown with a beat shown");
        end else begin
          board.take_beat(bus.m_axi_rresp, bus.cycle);
          beat_taken = 1;
        end
      end
      if (!bus.m_axi_rvalid || beat_taken) begin
        if (board.beat_ready(bus.cycle)) begin
          bus.m_axi_rvalid <= 1'b1;
          bus.m_axi_rdata <= board.memory_beat(board.next_beat());
          bus.m_axi_rresp <= board.response_of(board.next_beat());
          bus.m_axi_rlast <= board.beat_index == board.bursts[0].length;
        end else begin
          bus.m_axi_rvalid <= 1'b0;
          bus.m_axi_rdata <= '0;
          bus.m_axi_rresp <= 2'b00;
          bus.m_axi_rlast <= 1'b0;
        end
      end

      // read address
      if (bus.m_axi_arvalid !== 1'b0 && bus.m_axi_arvalid !== 1'b1)
        board.fail("m_axi_arvalid unknown");
      if (ar_waiting && (bus.m_axi_arvalid !== 1'b1 || bus.m_axi_araddr !== ar_held_address ||
                         bus.m_axi_arlen !== ar_held_length))
        board.fail($sformatf("AR request %h length code %0d withdrawn or changed before ready",
                             ar_held_address, ar_held_length));
      ar_waiting = 0;
      if (bus.m_axi_arvalid === 1'b1) begin
        if (bus.m_axi_arready) begin
          board.accept_request(bus.m_axi_araddr, bus.m_axi_arlen, bus.m_axi_arsize,
                               bus.m_axi_arburst, bus.m_axi_arid, bus.m_axi_arcache,
                               bus.m_axi_arprot, bus.cycle);
        end else begin
          ar_waiting = 1;
          ar_held_address = bus.m_axi_araddr;
          ar_held_length = bus.m_axi_arlen;
        end
      end
    end
    bus.m_axi_arready <= board.ready_now(board.ar_mode, board.ar_percent, bus.m_axi_arready);
  end

  // ---------------------------------------------------------------------------
  // Line stream and rings

  bit           line_waiting = 0;
  logic [255:0] held_data;
  logic [3:0]   held_words;
  logic [4:0]   held_core;
  logic [1:0]   held_column;
  logic [7:0]   held_tag;

  always @(posedge bus.clk) begin
    if (!bus.rst_n) begin
      line_waiting = 0;
      board.reset_core();
      bus.credit_valid <= 1'b0;
      if (core_low_edges >= 4) begin
        if (bus.line_valid !== 1'b0)
          board.fail("line_valid not low while rst_n is asserted");
        if (bus.credit_ready !== 1'b0)
          board.fail("credit_ready not low while rst_n is asserted");
      end
    end else if (core_judged) begin
      board.forget_credits(bus.cycle);

      // line outputs hold while shown and not taken
      if (bus.line_valid !== 1'b0 && bus.line_valid !== 1'b1)
        board.fail("line_valid unknown");
      if (line_waiting && (bus.line_valid !== 1'b1 || bus.line_data !== held_data ||
                           bus.line_words !== held_words || bus.line_core !== held_core ||
                           bus.line_column !== held_column || bus.line_tag !== held_tag))
        board.fail($sformatf("line for core %0d column %0d changed or withdrawn before ready",
                             held_core, held_column));
      line_waiting = 0;
      if (bus.line_valid === 1'b1) begin
        if (board.first_valid_cycle < 0) begin
          board.first_valid_cycle = bus.cycle;
          board.first_valid_core = int'(bus.line_core);
          board.first_valid_words = int'(bus.line_words);
        end
        if (bus.line_ready) begin
          board.take_line(int'(bus.line_core), int'(bus.line_column), int'(bus.line_words),
                          bus.line_tag, bus.line_data, bus.cycle);
        end else begin
          line_waiting = 1;
          held_data = bus.line_data;
          held_words = bus.line_words;
          held_core = bus.line_core;
          held_column = bus.line_column;
          held_tag = bus.line_tag;
        end
      end

      // credit port
      if (bus.credit_ready !== 1'b0 && bus.credit_ready !== 1'b1)
        board.fail("credit_ready unknown");
      if (bus.credit_valid && bus.credit_ready === 1'b1)
        board.count_credit(bus.cycle);
      board.drain_rings();
      if (board.credit_queue.size() > 0) begin
        bus.credit_valid <= 1'b1;
        bus.credit_core <= 5'(board.credit_queue[0] / COLUMNS);
        bus.credit_column <= 2'(board.credit_queue[0] % COLUMNS);
      end else begin
        bus.credit_valid <= 1'b0;
      end
    end
    bus.line_ready <= board.ready_now(board.line_ready_mode, board.line_ready_percent,
                                      bus.line_ready);
  end

  // port stalls for the virus window
  always @(posedge bus.clk)
    if (bus.rst_n && core_judged)
      board.watch(bus.cycle, $realtime, bus.m_axi_rvalid && bus.m_axi_rready !== 1'b1,
                  bus.line_ready !== 1'b1);

  // ---------------------------------------------------------------------------
  // APB master: inputs change 1 ns after a pclk edge and outputs are sampled at the falling
  // edge before the edge that completes the access, so no order of processes at an edge matters

  initial begin
    int waits;
    logic ready;
    forever begin
      wait (bus.apb_request);
      if (!bus.request_at_once && $realtime != bus.pclk_edge_time + 1.0) begin
        @(posedge bus.pclk);
        #1ns;
      end
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = bus.request_write;
      bus.apb_paddr = bus.request_address;
      bus.apb_pwdata = bus.request_wdata;
      bus.apb_pstrb = bus.request_strobe;
      @(posedge bus.pclk);
      bus.setup_edge_time = $realtime;
      #1ns;
      bus.apb_penable = 1'b1;
      waits = 0;
      do begin
        @(negedge bus.pclk);
        ready = bus.apb_pready;
        bus.response_data = bus.apb_prdata;
        bus.response_error = bus.apb_pslverr;
        @(posedge bus.pclk);
        waits++;
      end while (ready !== 1'b1 && waits < 16);
      if (ready !== 1'b1)
        board.fail($sformatf("APB access to %h never completed", bus.request_address));
      if (bus.response_error !== 1'b0 && bus.response_error !== 1'b1)
        board.fail($sformatf("apb_pslverr unknown at %h", bus.request_address));
      #1ns;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      bus.apb_request = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run control

  initial begin
    longint limit = 400;
    void'($value$plusargs("watchdog_us=%d", limit));
    #(limit * 1us);
    board.fail($sformatf("watchdog after %0d us", limit));
    $display("BENCH FAIL (%0d errors)", board.errors);
    $finish;
  end

  initial begin
    bench_tests tests;
    string test_name = "uniform";
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    tests = new(bus, board);
    if (crc32c(32'h0) !== 32'h4867_4BC7 || crc32c(32'h1) !== 32'h9522_E17F)
      board.fail("bench CRC-32C disagrees with the specification's examples");
    board.note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns));
    tests.run(test_name);
    tests.finish_run();
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", board.errors);
    $finish;
  end

endmodule
