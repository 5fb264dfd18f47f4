// Signals shared by the testbench module and its test classes
`timescale 1ns/1ps

interface biskra_tb_if;

  // clocks and resets
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  realtime      pclk_edge_time = -1.0;
  longint       cycle = 0;
  bit           clk_hold = 0;
  real          clk_period = 0.943;
  realtime      clk_edge_time = -1.0;

  // test
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // AXI read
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
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic [3:0]   m_axi_rid = '0;

  // line stream and credits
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

  // APB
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

  // request to the process that drives APB
  bit           apb_request = 0;
  bit           request_write = 0;
  logic [11:0]  request_address = '0;
  logic [31:0]  request_wdata = '0;
  logic [3:0]   request_strobe = '0;
  bit           request_at_once = 0;
  logic [31:0]  response_data = '0;
  logic         response_error = 1'b0;
  realtime      setup_edge_time = -1.0;

endinterface
