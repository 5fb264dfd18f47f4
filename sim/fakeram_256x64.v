// Simulation model of the kit's fakeram_256x64 (single port, 256 x 64)
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // A write replaces the word. The read data is unknown after a write or an
  // idle edge, so the design can never rely on it being held.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end
      else if (we_in === 1'b0)
        rd_out <= mem[addr_in];
      else
        rd_out <= {64{1'bx}};
    end
    else
      rd_out <= {64{1'bx}};
  end

endmodule
