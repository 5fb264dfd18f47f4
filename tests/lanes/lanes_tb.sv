// biskra_cpe at a chosen lane count against the reference model's lines
`timescale 1ns/1ps

module lanes_tb;
  parameter int LANES = 8;

  localparam int MAX_DESCS = 64;
  localparam int MAX_LINES = 32768;
  localparam int MAX_BEATS = 32768;
  localparam int DESC_WORDS = 11;
  localparam int HEADER_WORDS = 5;
  localparam int RINGS = 128;
  localparam int RING_DEPTH = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;

  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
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
  logic         m_axi_rlast = 1'b0;

  logic         line_valid;
  logic         line_ready = 1'b1;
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
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  biskra_cpe #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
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
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (4'h0),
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
    .apb_pstrb     (4'hF),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  // 1 ns core clock, 10 ns APB clock off its edges
  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("%12.3f ns ERROR %s", $realtime, message);
  endfunction

  // case files from tests/lanes/make_case.py
  logic [31:0]  header [HEADER_WORDS + DESC_WORDS * MAX_DESCS];
  logic [287:0] expected [MAX_LINES];
  logic [255:0] memory [MAX_BEATS];
  int           descs;
  int           line_count;
  int           beat_count;
  longint unsigned base;
  int           pending [32][$];
  int           lines_seen = 0;

  initial begin
    string folder;
    folder = "build/lanes/case";
    void'($value$plusargs("case=%s", folder));
    $readmemh({folder, "/desc.hex"}, header);
    $readmemh({folder, "/lines.hex"}, expected);
    $readmemh({folder, "/memory.hex"}, memory);
    descs = int'(header[0]);
    line_count = int'(header[1]);
    beat_count = int'(header[2]);
    base = {header[4], header[3]};
    for (int i = 0; i < line_count; i++)
      pending[int'(expected[i][287:280])].push_back(i);
  end

  // AXI read slave, in order, with random gaps and arready
  typedef struct {
    longint unsigned beat;
    int              left;
  } burst_t;

  burst_t bursts [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rvalid <= 1'b0;
      bursts.delete();
    end else begin
      if (m_axi_rvalid && m_axi_rready) begin
        bursts[0].beat++;
        bursts[0].left--;
        if (bursts[0].left == 0)
          void'(bursts.pop_front());
      end
      if (m_axi_arvalid && m_axi_arready) begin
        burst_t b;
        if (m_axi_araddr[4:0] != 0 || m_axi_araddr < base || m_axi_arlen > 15 ||
            {28'h0, m_axi_araddr[11:0]} + 32 * (m_axi_arlen + 1) > 4096)
          fail($sformatf("AR at %h length code %0d", m_axi_araddr, m_axi_arlen));
        b.beat = (m_axi_araddr - base) / 32;
        b.left = int'(m_axi_arlen) + 1;
        bursts.push_back(b);
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        if (bursts.size() > 0 && $urandom_range(99) >= 15) begin
          if (bursts[0].beat >= beat_count)
            fail($sformatf("read of beat %0d beyond the image", bursts[0].beat));
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= memory[bursts[0].beat];
          m_axi_rlast <= bursts[0].left == 1;
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast <= 1'b0;
        end
      end
      m_axi_arready <= $urandom_range(99) < 80;
    end
  end

  // rings: each frees a line as it arrives and returns its credit
  int credit [RINGS];
  int returns [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      if (credit_valid && credit_ready) begin
        credit[returns[0]]++;
        void'(returns.pop_front());
      end
      if (line_valid && line_ready) begin
        int ring;
        ring = int'(line_core) * 4 + int'(line_column);
        lines_seen++;
        credit[ring]--;
        if (credit[ring] < 0)
          fail($sformatf("line for core %0d column %0d without credit", line_core, line_column));
        returns.push_back(ring);
        if (pending[line_core].size() == 0) begin
          fail($sformatf("unexpected line for core %0d column %0d tag %h", line_core,
                         line_column, line_tag));
        end else begin
          logic [287:0] e;
          e = expected[pending[line_core].pop_front()];
          if (line_column != e[273:272] || line_words != e[267:264] || line_tag != e[263:256] ||
              line_data !== e[255:0])
            fail($sformatf("core %0d: column %0d words %0d tag %h data %h, expected column %0d words %0d tag %h data %h",
                           line_core, line_column, line_words, line_tag, line_data,
                           e[273:272], e[267:264], e[263:256], e[255:0]));
        end
      end
      credit_valid <= returns.size() > 0;
      if (returns.size() > 0) begin
        credit_core <= 5'(returns[0] / 4);
        credit_column <= 2'(returns[0] % 4);
      end
      line_ready <= $urandom_range(99) < 85;
    end
  end

  // APB master; read data is sampled at the falling edge before the completing edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    logic ready;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
    end while (ready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb(1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h gave PSLVERR", data, address));
  endtask

  int completions = 0;

  task automatic read_done();
    logic [31:0] value;
    logic error;
    apb(0, 12'h040, 32'h0, value, error);
    if (value[31] !== 1'b1)
      return;
    if (value !== {23'h40_0000, 1'b0, header[HEADER_WORDS + DESC_WORDS * completions + 10][7:0]})
      fail($sformatf("DONE reads %h for descriptor %0d", value, completions));
    completions++;
  endtask

  initial begin
    logic [31:0] value;
    logic error;

    #60ns;
    rst_n = 1'b1;
    for (int i = 0; i < RING_DEPTH; i++)
      for (int r = 0; r < RINGS; r++)
        returns.push_back(r);
    #7.3ns;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb(0, 12'h000, 32'h0, value, error);
    if (value !== 32'h4243_5045)
      fail($sformatf("ID reads %h", value));

    for (int d = 0; d < descs; d++) begin
      int word;
      int tries;
      word = HEADER_WORDS + DESC_WORDS * d;
      tries = 0;
      do begin
        apb(0, 12'h00C, 32'h0, value, error);
        if (value[0] !== 1'b1)
          read_done();
      end while (value[0] !== 1'b1 && ++tries < 10000);
      for (int i = 0; i < 8; i++)
        apb_write(12'h010 + 12'(4 * i), header[word + i]);
      apb_write(12'h030, header[word + 8]);
      apb_write(12'h034, header[word + 9]);
      apb_write(12'h038, header[word + 10]);
      apb_write(12'h03C, 32'h1);
    end

    for (int i = 0; i < 20000 && (completions < descs || lines_seen < line_count); i++) begin
      if (completions < descs)
        read_done();
      else
        #100ns;
    end
    repeat (500) @(posedge clk);
    if (completions != descs || lines_seen != line_count)
      fail($sformatf("%0d of %0d completions, %0d of %0d lines", completions, descs, lines_seen,
                     line_count));
    $display("LANES %0d: %0d descriptors, %0d lines, %0d errors, done at %0.1f ns", LANES, descs,
             lines_seen, errors, $realtime);
    if (errors == 0)
      $display("LANES PASS");
    else
      $display("LANES FAIL");
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog after 2 ms");
    $display("LANES FAIL");
    $finish;
  end

endmodule
