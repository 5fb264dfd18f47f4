module biskra_cpe #(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 40
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // AXI read address
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic [3:0]             m_axi_arid,
  output logic [3:0]             m_axi_arcache,
  output logic [2:0]             m_axi_arprot,

  // AXI read data
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic [3:0]             m_axi_rid,

  // line stream
  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [255:0]           line_data,
  output logic [3:0]             line_words,
  output logic [4:0]             line_core,
  output logic [1:0]             line_column,
  output logic [7:0]             line_tag,

  // credit return
  input  logic                   credit_valid,
  input  logic [4:0]             credit_core,
  input  logic [1:0]             credit_column,
  output logic                   credit_ready,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq
);

endmodule
