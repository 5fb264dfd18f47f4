// Partition vector memory: one fakeram_256x64 macro with its own clock gate
module pv_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_open,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (enable),
    .force_on    (reset | gate_open),
    .scan_enable (scan_en),
    .clk_out     (macro_clk)
  );

  // ce_in keeps the real enable because the gate can be forced open
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
