// Slow-transition faults for the chain diagnosis demo
// A transition in one direction reaches the flop one shift cycle late, so a
// one-cycle pulse in that direction is lost.

module chain_slow_to_rise (input clk, input d, output y);
  reg last;
  always @(posedge clk) last <= d;
  assign y = d & last;
endmodule

module chain_slow_to_fall (input clk, input d, output y);
  reg last;
  always @(posedge clk) last <= d;
  assign y = d | last;
endmodule
