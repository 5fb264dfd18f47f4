// Directed cases for the scatter's room flags and the descriptor queue count
`timescale 1ps/1ps

module directed_tb;

  localparam int APB_PERIOD = 10_000;
  localparam int APB_FIRST_EDGE = 8_700;
  localparam int RINGS = 128;
  localparam int START_CREDITS = 8;
  localparam int SETTLE_CYCLES = 1_500;
  localparam int DRAIN_CYCLES = 1_000;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLAIM = 12'h00C;
  localparam logic [11:0] REG_KEY_LO = 12'h010;
  localparam logic [11:0] REG_ROWS = 12'h030;
  localparam logic [11:0] REG_FORMAT = 12'h034;
  localparam logic [11:0] REG_TAG = 12'h038;
  localparam logic [11:0] REG_PUSH = 12'h03C;
  localparam logic [11:0] REG_DONE = 12'h040;

  localparam logic [31:0] KEY_BASE = 32'h1000_0000;

  // clocks, asynchronous
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #435 clk = 1'b1;
    #434 clk = 1'b0;
  end

  initial begin
    #(APB_FIRST_EDGE - APB_PERIOD / 2);
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [55:0]  scan_in = '0;
  logic         m_axi_arready = 1'b1;
  logic         m_axi_rvalid = 1'b0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  logic         line_ready = 1'b1;
  logic         credit_valid = 1'b0;
  logic [4:0]   credit_core = '0;
  logic [1:0]   credit_column = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;

  logic [55:0]  scan_out;
  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arid;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rready;
  logic         line_valid;
  logic [255:0] line_data;
  logic [3:0]   line_words;
  logic [4:0]   line_core;
  logic [1:0]   line_column;
  logic [7:0]   line_tag;
  logic         credit_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  biskra_cpe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arid   (m_axi_arid),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot (m_axi_arprot),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .m_axi_rid    (m_axi_rid),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_words   (line_words),
    .line_core    (line_core),
    .line_column  (line_column),
    .line_tag     (line_tag),
    .credit_valid (credit_valid),
    .credit_core  (credit_core),
    .credit_column(credit_column),
    .credit_ready (credit_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq)
  );

  int unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // failures
  // The first failure names the case's result, and later ones go to the log.
  string failure = "";

  function automatic void fail(string reason);
    $display("%0d FAIL %s", cycle, reason);
    if (failure == "")
      failure = reason;
  endfunction

  // key column
  // The column is bit-packed at KEY_BASE with key_width bits a code. Rows
  // past the planned codes read zero.
  int          key_width = 32;
  logic [31:0] key_codes [$];

  function automatic logic [255:0] memory(logic [39:0] address);
    logic [255:0] beat;
    longint first_bit;
    first_bit = longint'(address[31:0] - KEY_BASE) * 8;
    for (int j = 0; j < 256; j++) begin
      longint position = first_bit + j;
      longint row = position / key_width;
      int bit_index = int'(position % key_width);
      beat[j] = row < key_codes.size() ? key_codes[row][bit_index] : 1'b0;
    end
    return beat;
  endfunction

  // AXI read port
  // One beat a cycle, bursts in order. The fabric shares rst_n, so its
  // reset drops every burst in flight.
  logic [39:0] burst_address [$];
  int          burst_beats [$];
  int          beat = 0;
  int          beats_taken = 0;

  always @(posedge clk)
    if (!rst_n) begin
      burst_address.delete();
      burst_beats.delete();
      beat = 0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        $display("%0d AR %h %0d", cycle, m_axi_araddr, m_axi_arlen);
        burst_address.push_back(m_axi_araddr);
        burst_beats.push_back(m_axi_arlen + 1);
      end
      if (m_axi_rvalid && m_axi_rready) begin
        beats_taken++;
        beat++;
        if (beat == burst_beats[0]) begin
          beat = 0;
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
        end
      end
    end

  always @(negedge clk) begin
    m_axi_rvalid = rst_n && burst_address.size() > 0;
    m_axi_rlast = 1'b0;
    if (m_axi_rvalid) begin
      m_axi_rdata = memory(burst_address[0] + 40'(32 * beat));
      m_axi_rlast = beat == burst_beats[0] - 1;
    end
  end

  // rings
  // After each release of rst_n every ring returns start_credits[ring]
  // credits, one round over the rings at a time, and it returns one more for
  // each line it takes. A ring is numbered {core, column}.
  int         start_credits [RINGS];
  logic [6:0] credit_queue [$];

  initial
    foreach (start_credits[ring])
      start_credits[ring] = START_CREDITS;

  function automatic void return_credits(logic [6:0] ring, int count);
    repeat (count)
      credit_queue.push_back(ring);
  endfunction

  always @(posedge rst_n)
    for (int round = 0; round < 256; round++)
      for (int ring = 0; ring < RINGS; ring++)
        if (round < start_credits[ring])
          credit_queue.push_back(7'(ring));

  always @(posedge clk)
    if (!rst_n)
      credit_queue.delete();
    else if (credit_valid && credit_ready)
      void'(credit_queue.pop_front());

  always @(negedge clk) begin
    credit_valid = rst_n && credit_queue.size() > 0;
    if (credit_valid)
      {credit_core, credit_column} = credit_queue[0];
  end

  // line stream
  // expected_rows holds each core's key rows in row order. Every planned
  // descriptor has one chunk and no payload, so a core's lines are its rows
  // cut into eights.
  logic [31:0] expected_rows [32][$];
  logic [7:0]  expected_tag;
  int          lines_sent = 0;
  int          core_lines [32];
  bit          line_held = 1'b0;
  logic [275:0] held_outputs;

  always @(posedge clk)
    if (rst_n) begin
      if (line_held && {line_valid, line_data, line_words, line_core, line_column, line_tag}
                       !== held_outputs)
        fail($sformatf("line outputs changed before the transfer (core %0d)", line_core));
      line_held = line_valid && !line_ready;
      held_outputs = {line_valid, line_data, line_words, line_core, line_column, line_tag};

      if (line_valid && line_ready) begin
        $display("%0d LINE core %0d column %0d tag %h words %0d data %h", cycle, line_core,
                 line_column, line_tag, line_words, line_data);
        check_line();
        lines_sent++;
        core_lines[line_core]++;
        return_credits({line_core, line_column}, 1);
      end
    end

  task automatic check_line();
    int words;
    words = expected_rows[line_core].size() < 8 ? expected_rows[line_core].size() : 8;
    if (words == 0) begin
      fail($sformatf("unplanned line for core %0d", line_core));
      return;
    end
    if (line_column != 2'd0 || line_tag != expected_tag || line_words != 4'(words))
      fail($sformatf("line for core %0d has column %0d, tag %h, %0d words, expected 0, %h, %0d",
                     line_core, line_column, line_tag, line_words, expected_tag, words));
    for (int w = 0; w < 8; w++) begin
      logic [31:0] expected;
      expected = w < words ? expected_rows[line_core].pop_front() : 32'h0;
      if (line_data[32*w +: 32] !== expected)
        fail($sformatf("line for core %0d word %0d is %h, expected %h", line_core, w,
                       line_data[32*w +: 32], expected));
    end
  endtask

  function automatic int rows_left();
    int count = 0;
    foreach (expected_rows[core])
      count += expected_rows[core].size();
    return count;
  endfunction

  // key plan
  // Radix mode with RADIX_LO 0 and RADIX_BITS 5, so a row's core is the low
  // five bits of its key. At W = 32 the row number is kept above those bits,
  // so every word of a line tells which row it holds.
  function automatic void plan_rows(int core, int count, bit with_index);
    repeat (count) begin
      logic [31:0] code;
      code = with_index ? {27'(key_codes.size()), 5'(core)} : 32'(core);
      key_codes.push_back(code);
      expected_rows[core].push_back(code);
    end
  endfunction

  function automatic logic [31:0] radix_format(int width);
    return (32'd5 << 24) | 32'(width);
  endfunction

  // APB requester
  // An access that follows the previous one at once starts in the next cycle,
  // so reads run back to back. setup_time is the edge that ends the setup
  // phase, where the bank decodes the access.
  time bus_free_time = 0;
  time setup_time = 0;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    if ($time != bus_free_time || $time == 0) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge pclk);
    setup_time = $time;
    #1;
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    bus_free_time = $time;
    if (write)
      $display("%0d APB write %h %h error %b", cycle, address, data, error);
    else
      $display("%0d APB read %h %h error %b", cycle, address, read_data, error);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("PSLVERR on a read of %h", address));
  endtask

  // descriptors
  task automatic push_descriptor(int rows, logic [31:0] format, logic [7:0] tag);
    logic [31:0] value;
    logic error;
    apb_read(REG_CLAIM, value);
    if (value !== 32'h1)
      fail($sformatf("CLAIM read %h for tag %h", value, tag));
    apb_write(REG_KEY_LO, KEY_BASE, error);
    apb_write(REG_ROWS, rows, error);
    apb_write(REG_FORMAT, format, error);
    apb_write(REG_TAG, tag, error);
    apb_write(REG_PUSH, 32'h1, error);
    if (error)
      fail($sformatf("PUSH of tag %h failed", tag));
  endtask

  task automatic expect_done(logic [7:0] tag);
    logic [31:0] value;
    int tries = 0;
    do begin
      apb_read(REG_DONE, value);
      tries++;
    end while (value[31] !== 1'b1 && tries < 20);
    if (value !== {1'b1, 23'd0, tag})
      fail($sformatf("DONE read %h, expected the completion of tag %h", value, tag));
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] value;
    int tries = 0;
    do begin
      apb_read(REG_STATUS, value);
      tries++;
    end while (value[0] !== 1'b0 && tries < 20);
    if (value[0] !== 1'b0)
      fail($sformatf("STATUS still reads %h after %0d reads", value, tries));
  endtask

  task automatic start_engine();
    #100_000;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_out_of_reset();
  endtask

  task automatic wait_credits_counted();
    int waited = 0;
    while (credit_queue.size() > 0 && waited < 4 * RINGS * START_CREDITS) begin
      @(posedge clk);
      waited++;
    end
    if (credit_queue.size() > 0)
      fail($sformatf("%0d start credits not counted after %0d cycles", credit_queue.size(),
                     waited));
    repeat (4)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_lines(int count, int limit);
    int waited = 0;
    while (lines_sent < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(50);
  endtask

  // The stream is clean when every planned row has left and nothing is shown.
  task automatic check_drained(int lines);
    if (lines_sent != lines || rows_left() != 0 || line_valid !== 1'b0)
      fail($sformatf("%0d of %0d lines sent, line_valid %b and rows still planned: %0d",
                     lines_sent, lines, line_valid, rows_left()));
  endtask

  // ring_stall
  // Ring (STALLED_CORE, 0) has no credit and gets three full lines first.
  // Every other core then gets one full line, and those must leave while the
  // three wait.
  localparam int STALLED_CORE = 5;

  task automatic ring_stall();
    int other_lines = 31;
    logic [7:0] tag = 8'hA5;

    start_credits[{5'(STALLED_CORE), 2'd0}] = 0;
    plan_rows(STALLED_CORE, 24, 1'b1);
    for (int core = 0; core < 32; core++)
      if (core != STALLED_CORE)
        plan_rows(core, 8, 1'b1);
    expected_tag = tag;

    start_engine();
    wait_credits_counted();
    push_descriptor(key_codes.size(), radix_format(32), tag);
    wait_cycles(SETTLE_CYCLES);

    $display("%0d SETTLED %0d beats, %0d lines, %0d of core %0d", cycle, beats_taken,
             lines_sent, core_lines[STALLED_CORE], STALLED_CORE);
    if (beats_taken != 34 || lines_sent != other_lines)
      fail($sformatf("%0d of 34 beats taken and %0d of %0d lines sent in %0d cycles",
                     beats_taken, lines_sent, other_lines, SETTLE_CYCLES));
    if (core_lines[STALLED_CORE] != 0)
      fail($sformatf("%0d lines of core %0d left without credit", core_lines[STALLED_CORE],
                     STALLED_CORE));
    if (failure != "")
      return;
    expect_done(tag);

    $display("%0d CREDIT ring (%0d, 0)", cycle, STALLED_CORE);
    return_credits({5'(STALLED_CORE), 2'd0}, START_CREDITS);
    wait_lines(other_lines + 3, DRAIN_CYCLES);
    check_drained(other_lines + 3);
  endtask

  // ring_stall_wait
  // As ring_stall, with 16 more rows for STALLED_CORE at the end. Its
  // partition then has three lines waiting and the slot after its open line
  // taken, so S1 must hold the group of row 272 until the ring gets credit.
  // The descriptor's last group is behind that one, so DONE must read empty
  // until then.
  task automatic ring_stall_wait();
    int other_lines = 31;
    int stalled_lines = 5;
    int other_sent;
    logic [7:0] tag = 8'h3C;
    logic [31:0] value;

    start_credits[{5'(STALLED_CORE), 2'd0}] = 0;
    plan_rows(STALLED_CORE, 24, 1'b1);
    for (int core = 0; core < 32; core++)
      if (core != STALLED_CORE)
        plan_rows(core, 8, 1'b1);
    plan_rows(STALLED_CORE, 16, 1'b1);
    expected_tag = tag;

    start_engine();
    wait_credits_counted();
    push_descriptor(key_codes.size(), radix_format(32), tag);
    wait_cycles(SETTLE_CYCLES);

    // before the credit
    other_sent = lines_sent - core_lines[STALLED_CORE];
    $display("%0d SETTLED %0d beats, %0d lines, %0d of core %0d", cycle, beats_taken,
             lines_sent, core_lines[STALLED_CORE], STALLED_CORE);
    if (other_sent != other_lines)
      fail($sformatf("%0d of %0d other lines sent in %0d cycles (%0d of 36 beats taken)",
                     other_sent, other_lines, SETTLE_CYCLES, beats_taken));
    if (core_lines[STALLED_CORE] != 0)
      fail($sformatf("%0d lines of core %0d left without credit", core_lines[STALLED_CORE],
                     STALLED_CORE));
    apb_read(REG_DONE, value);
    if (value !== 32'h0)
      fail($sformatf("DONE read %h before ring (%0d, 0) got credit, expected 0", value,
                     STALLED_CORE));

    // after the credit
    $display("%0d CREDIT ring (%0d, 0)", cycle, STALLED_CORE);
    return_credits({5'(STALLED_CORE), 2'd0}, START_CREDITS);
    wait_lines(other_lines + stalled_lines, DRAIN_CYCLES);
    check_drained(other_lines + stalled_lines);
    if (core_lines[STALLED_CORE] != stalled_lines || beats_taken != 36)
      fail($sformatf("%0d of %0d lines of core %0d sent and %0d of 36 beats taken after credit",
                     core_lines[STALLED_CORE], stalled_lines, STALLED_CORE, beats_taken));
    expect_done(tag);
    apb_read(REG_DONE, value);
    if (value !== 32'h0)
      fail($sformatf("DONE read %h after the completion, expected 0", value));
  endtask

  // ring_stall_backpressure
  // Sorted keys, three full lines a core and line_ready low, so the 96 lines
  // must all be allocated in the 128 staging slots before any leaves.
  task automatic ring_stall_backpressure();
    logic [7:0] tag = 8'h5B;

    key_width = 5;
    for (int core = 0; core < 32; core++)
      plan_rows(core, 24, 1'b0);
    expected_tag = tag;
    line_ready = 1'b0;

    start_engine();
    wait_credits_counted();
    push_descriptor(key_codes.size(), radix_format(key_width), tag);
    wait_cycles(SETTLE_CYCLES);

    $display("%0d SETTLED %0d beats, line_valid %b", cycle, beats_taken, line_valid);
    if (beats_taken != 15)
      fail($sformatf("%0d of 15 beats taken in %0d cycles with line_ready low", beats_taken,
                     SETTLE_CYCLES));
    if (failure != "")
      return;
    expect_done(tag);

    $display("%0d RELEASE line_ready", cycle);
    line_ready = 1'b1;
    wait_lines(96, DRAIN_CYCLES);
    check_drained(96);
  endtask

  // queued_reset
  // `taken` zero-row descriptors are run and their completions read, four
  // more fill the completion queue, and two stay queued. rst_n then falls
  // alone, mid-cycle, while STATUS is read back to back. With `late` clear
  // the even pclk edges after the fall decode a read, and with it set the
  // odd ones. The pointers of the four-entry queue count modulo 8, so the
  // read pointer at the fall is taken + 4 modulo 8.
  localparam int RESET_READS = 8;
  localparam int STATUS_READS = 24;

  logic [7:0] next_tag = 8'h10;
  int         taken_since_reset = 0;
  string      round_reports [$];

  task automatic push_zero(output logic [7:0] tag);
    tag = next_tag++;
    push_descriptor(0, radix_format(32), tag);
  endtask

  task automatic queued_round(int taken, bit late);
    logic [31:0] value;
    logic [7:0] tag;
    time fall_time = 0;
    bit fallen = 1'b0;
    bit reset_seen = 1'b0;
    string first_bad = "";
    string round;

    round = $sformatf("%0d taken, read pointer %0d at the fall, %s edges", taken,
                      (taken + 4) % 8, late ? "odd" : "even");
    while (taken_since_reset < taken) begin
      push_zero(tag);
      expect_done(tag);
      taken_since_reset++;
    end
    repeat (4)
      push_zero(tag);
    repeat (2)
      push_zero(tag);
    repeat (10)
      @(posedge pclk);
    apb_read(REG_STATUS, value);
    if (value[6:4] !== 3'd2 || value[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS reads %h before the reset, expected QUEUED 2", round,
                     value));
      return;
    end

    for (int read = 0; read < STATUS_READS || value[0] !== 1'b0; read++) begin
      if (read == 2)
        fork
          begin
            #(APB_PERIOD + APB_PERIOD / 2 + (late ? APB_PERIOD : 0));
            rst_n = 1'b0;
            fall_time = $time;
            fallen = 1'b1;
            $display("%0d FALL rst_n", cycle);
          end
        join_none
      if (read == 2 + RESET_READS)
        fork
          begin
            #(APB_PERIOD + APB_PERIOD / 2);
            rst_n = 1'b1;
            $display("%0d RISE rst_n", cycle);
          end
        join_none
      if (read >= STATUS_READS + 20) begin
        fail($sformatf("%s: CORE_RESET still 1 after %0d reads", round, read));
        break;
      end

      apb_read(REG_STATUS, value);
      if (value[0] === 1'b1)
        reset_seen = 1'b1;
      if (value[6:4] > 3'd2 || (reset_seen && value[6:4] != 3'd0) || $isunknown(value)) begin
        string at;
        at = fallen && setup_time > fall_time
             ? $sformatf("pclk edge %0d after the fall",
                         (setup_time - APB_FIRST_EDGE) / APB_PERIOD
                         - (fall_time - APB_FIRST_EDGE) / APB_PERIOD)
             : "before the fall";
        $display("%0d STATUS %h is CORE_RESET %b, QUEUED %0d", cycle, value, value[0],
                 value[6:4]);
        fail($sformatf("%s: STATUS 0x%h decoded at %s", round, value, at));
        if (first_bad == "")
          first_bad = $sformatf("%s: STATUS 0x%h decoded at %s", round, value, at);
      end
    end
    if (!reset_seen)
      fail($sformatf("%s: no STATUS read showed CORE_RESET 1", round));
    if (first_bad != "")
      round_reports.push_back(first_bad);

    // engine back
    apb_read(REG_DONE, value);
    if (value !== 32'h0)
      fail($sformatf("%s: DONE read %h after the reset, expected 0", round, value));
    push_zero(tag);
    expect_done(tag);
    taken_since_reset = 1;
    apb_read(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("%s: STATUS read %h at the end, expected 0", round, value));
  endtask

  task automatic queued_reset();
    start_engine();
    queued_round(5, 1'b0);
    queued_round(1, 1'b0);
    queued_round(5, 1'b1);
    queued_round(1, 1'b1);
    // The first bad read of each round goes into the reason, so that every
    // failing round is named.
    if (round_reports.size() > 0) begin
      string reports = round_reports[0];
      for (int i = 1; i < round_reports.size(); i++)
        reports = {reports, "; ", round_reports[i]};
      failure = failure == round_reports[0] ? reports : {failure, "; ", reports};
    end
  endtask

  // cases
  string case_name = "";

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("directed_tb: case %s", case_name);
    case (case_name)
      "ring_stall": ring_stall();
      "ring_stall_wait": ring_stall_wait();
      "ring_stall_backpressure": ring_stall_backpressure();
      "queued_reset": queued_reset();
      default: fail($sformatf({"no case %s (ring_stall, ring_stall_wait, ",
                               "ring_stall_backpressure, queued_reset)"}, case_name));
    endcase

    if (failure == "") begin
      $display("directed_tb: PASS %s", case_name);
    end else begin
      $error("directed_tb: %s failed", case_name);
      $display("directed_tb: FAIL %s: %s", case_name, failure);
    end
    $finish;
  end

endmodule
