// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  // These two flops are the only ones in the design with an asynchronous
  // clear, so they stay off the scan chains.
  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // test mode hands the pin straight through
  assign reset = test_mode ? !rst_n : !second;

endmodule
