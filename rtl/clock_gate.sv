// Clock gate wrapper around the ASAP7 ICG cell
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic force_on,
  input  logic scan_enable,
  output logic clk_out
);

  // force_on carries the domain reset and GATE_OPEN, so a synchronous reset
  // reaches registers behind a closed gate
  logic gate_enable;
  assign gate_enable = enable | force_on;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk_in),
    .ENA  (gate_enable),
    .SE   (scan_enable),
    .GCLK (clk_out)
  );

endmodule
