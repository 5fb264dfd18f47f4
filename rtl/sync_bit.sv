// Two-flop synchronizer for a level
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so that nothing but the foreign level reaches the first stage.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
