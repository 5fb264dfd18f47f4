// Top smoke run: one small descriptor over APB, an AXI slave, credits and line checks
`timescale 1ps/1ps

module top_smoke_tb;

  localparam int CORE_PERIOD = 943;
  localparam int APB_PERIOD = 10_000;
  localparam int ROW_COUNT = 20;
  localparam int WIDTH = 8;
  localparam logic [39:0] KEY_BASE = 40'h00_0000_1000;
  localparam logic [39:0] PAYLOAD_BASE = 40'h00_0000_2000;
  localparam logic [7:0] TAG_VALUE = 8'hA5;
  localparam int START_CREDITS = 2;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] CLAIM = 12'h00C;
  localparam logic [11:0] KEY_LO = 12'h010;
  localparam logic [11:0] PAY0_LO = 12'h018;
  localparam logic [11:0] ROWS = 12'h030;
  localparam logic [11:0] FORMAT = 12'h034;
  localparam logic [11:0] TAG = 12'h038;
  localparam logic [11:0] PUSH = 12'h03C;
  localparam logic [11:0] DONE = 12'h040;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(777);
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  // ports
  logic [39:0]  scan_out;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arid;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         line_valid;
  logic         line_ready = 1'b0;
  logic [255:0] line_data;
  logic [3:0]   line_words;
  logic [4:0]   line_core;
  logic [1:0]   line_column;
  logic [7:0]   line_tag;
  logic         credit_valid = 1'b0;
  logic [4:0]   credit_core = '0;
  logic [1:0]   credit_column = '0;
  logic         credit_ready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  biskra_cpe u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (4'd0),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .line_words    (line_words),
    .line_core     (line_core),
    .line_column   (line_column),
    .line_tag      (line_tag),
    .credit_valid  (credit_valid),
    .credit_core   (credit_core),
    .credit_column (credit_column),
    .credit_ready  (credit_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  int errors = 0;

  // column contents: key code i and payload code i, W = 8
  function automatic logic [7:0] key_code(input int row);
    key_code = (row < 9) ? 8'd3 : 8'((row * 5) % 7);
  endfunction

  function automatic logic [7:0] payload_code(input int row);
    payload_code = 8'(8'h80 + row);
  endfunction

  function automatic logic [7:0] memory_byte(input logic [39:0] address);
    if (address >= KEY_BASE && address < KEY_BASE + 40'(ROW_COUNT)) begin
      memory_byte = key_code(int'(address - KEY_BASE));
    end else if (address >= PAYLOAD_BASE && address < PAYLOAD_BASE + 40'(ROW_COUNT)) begin
      memory_byte = payload_code(int'(address - PAYLOAD_BASE));
    end else begin
      memory_byte = 8'hEE;
    end
  endfunction

  function automatic logic [255:0] memory_beat(input logic [39:0] address);
    for (int b = 0; b < 32; b++) begin
      memory_beat[8*b +: 8] = memory_byte(address + 40'(b));
    end
  endfunction

  // expected lines, per ring, in order
  typedef struct {
    logic [3:0]   words;
    logic [255:0] data;
  } line_t;

  line_t expected [32][4][$];
  int expected_count = 0;

  task automatic build_expected();
    for (int column = 0; column < 2; column++) begin
      for (int core = 0; core < 32; core++) begin
        line_t line;
        line.words = 0;
        line.data = '0;
        for (int row = 0; row < ROW_COUNT; row++) begin
          if (int'(key_code(row)) % 32 == core) begin
            line.data[32*line.words +: 32] = {24'd0, column == 0 ? key_code(row) : payload_code(row)};
            line.words++;
            if (line.words == 8) begin
              expected[core][column].push_back(line);
              expected_count++;
              line.words = 0;
              line.data = '0;
            end
          end
        end
        if (line.words != 0) begin
          expected[core][column].push_back(line);
          expected_count++;
        end
      end
    end
  endtask

  // AXI slave: in-order bursts, ready toggled at random
  logic [39:0] burst_address [$];
  int          burst_length [$];
  logic        burst_active = 1'b0;
  logic [39:0] beat_address;
  int          beats_left;
  int          bursts_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rvalid <= 1'b0;
      m_axi_arready <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        if (m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1 || m_axi_araddr[4:0] != 5'd0) begin
          $error("bad AR request: size %0d burst %0d address %h", m_axi_arsize, m_axi_arburst, m_axi_araddr);
          errors++;
        end
        burst_address.push_back(m_axi_araddr);
        burst_length.push_back(int'(m_axi_arlen) + 1);
        bursts_seen++;
      end
      m_axi_arready <= ($urandom % 4) != 0;
      if (!m_axi_rvalid || m_axi_rready) begin
        if (!burst_active && burst_address.size() != 0) begin
          burst_active = 1'b1;
          beat_address = burst_address.pop_front();
          beats_left = burst_length.pop_front();
        end
        if (burst_active && ($urandom % 5) != 0) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= memory_beat(beat_address);
          m_axi_rlast <= beats_left == 1;
          beat_address = beat_address + 40'd32;
          beats_left--;
          if (beats_left == 0) begin
            burst_active = 1'b0;
          end
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // ring side: check each line, return its credit
  logic [6:0] credits [$];
  int lines_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      line_ready <= ($urandom % 3) != 0;
      if (line_valid && line_ready) begin
        line_t wanted;
        lines_seen++;
        if (line_tag != TAG_VALUE) begin
          $error("line tag %h", line_tag);
          errors++;
        end
        if (expected[line_core][line_column].size() == 0) begin
          $error("unexpected line for core %0d column %0d", line_core, line_column);
          errors++;
        end else begin
          wanted = expected[line_core][line_column].pop_front();
          if (line_words != wanted.words || line_data != wanted.data) begin
            $error("core %0d column %0d: %0d words %h, expected %0d words %h",
                   line_core, line_column, line_words, line_data, wanted.words, wanted.data);
            errors++;
          end
        end
        credits.push_back({line_core, line_column});
      end
      if (credit_valid && credit_ready) begin
        void'(credits.pop_front());
      end
      if (!credit_valid || credit_ready) begin
        if (credits.size() != 0) begin
          credit_valid <= 1'b1;
          credit_core <= credits[0][6:2];
          credit_column <= credits[0][1:0];
        end else begin
          credit_valid <= 1'b0;
        end
      end
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready) begin
      @(posedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      $error("write %h failed", address);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  logic [31:0] data;

  initial begin
    build_expected();
    #(60_000);
    rst_n = 1'b1;
    presetn = 1'b1;

    // each ring returns its starting credits
    @(posedge clk);
    for (int core = 0; core < 32; core++) begin
      for (int column = 0; column < 4; column++) begin
        for (int c = 0; c < START_CREDITS; c++) begin
          credits.push_back({5'(core), 2'(column)});
        end
      end
    end

    repeat (4) @(posedge pclk);
    #1;
    apb_write(CTRL, 32'h0000_0001);
    apb_read(CLAIM, data);
    if (data != 32'd1) begin
      $error("CLAIM returned %h", data);
      errors++;
    end
    apb_write(KEY_LO, KEY_BASE[31:0]);
    apb_write(PAY0_LO, PAYLOAD_BASE[31:0]);
    apb_write(ROWS, ROW_COUNT);
    apb_write(FORMAT, {5'd0, 3'd5, 3'd0, 5'd0, 3'd0, 1'b0, 2'd0, 2'd1, 2'd0, 6'(WIDTH)});
    apb_write(TAG, {24'd0, TAG_VALUE});
    apb_write(PUSH, 32'd1);

    // wait for the completion and the last line
    fork
      begin
        while (!apb_irq) begin
          @(posedge pclk);
        end
        #1;
      end
      begin
        #(100_000_000);
        $error("no completion interrupt within 100 us");
        errors++;
      end
    join_any
    disable fork;
    apb_read(DONE, data);
    if (data != {1'b1, 22'd0, 1'b0, TAG_VALUE}) begin
      $error("DONE returned %h", data);
      errors++;
    end
    repeat (200) @(posedge pclk);

    for (int core = 0; core < 32; core++) begin
      for (int column = 0; column < 4; column++) begin
        if (expected[core][column].size() != 0) begin
          $error("%0d lines missing for core %0d column %0d", expected[core][column].size(), core, column);
          errors++;
        end
      end
    end
    $display("top_smoke_tb: %0d bursts, %0d of %0d lines", bursts_seen, lines_seen, expected_count);
    if (errors == 0) begin
      $display("top_smoke_tb: 1 passed, 0 failed");
    end else begin
      $display("top_smoke_tb: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
