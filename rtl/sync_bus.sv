// Bit-wise synchronizer for a Gray-coded bus
module sync_bus #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_bit u_sync (
      .clk (clk),
      .d   (d[i]),
      .q   (q[i])
    );
  end

endmodule
