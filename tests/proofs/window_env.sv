// Free inputs around the scheduling window, with the allocator's guarantees
module window_env (
  input logic         clk,
  input logic         reset_in,
  input logic         gate_open,
  input logic         group_valid,
  input logic [7:0]   group_lane_valid,
  input logic [23:0]  incoming_bank,
  input logic [47:0]  incoming_address,
  input logic [7:0]   incoming_half,
  input logic [255:0] incoming_data
);

  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign reset = reset_in | !started;

  // The unpacker makes the lane valids from a count (lane i is valid when
  // more than i rows are left), and the partition stage only registers them.
  always_comb
    assume ((group_lane_valid & (group_lane_valid + 8'd1)) == 8'd0);

  // allocator side, as scatter_alloc builds it
  // A group is taken only with the window's room flag set (group_valid also
  // stands for the allocator's own room flag), the group's row count is the
  // number of its valid lanes, and S1 holds the lanes of a taken group for
  // one cycle. Banks and row data are free.
  logic       window_room;
  logic       group_accept;
  logic [3:0] group_rows;
  logic [7:0] incoming_valid;

  assign group_accept = group_valid & window_room;
  assign group_rows = 4'($countones(group_lane_valid));

  always_ff @(posedge clk)
    if (reset || !group_accept)
      incoming_valid <= '0;
    else
      incoming_valid <= group_lane_valid;

  scatter_window u_window (
    .clk              (clk),
    .reset            (reset),
    .gate_open        (gate_open),
    .scan_en          (1'b0),
    .incoming_valid   (incoming_valid),
    .incoming_bank    (incoming_bank),
    .incoming_address (incoming_address),
    .incoming_half    (incoming_half),
    .incoming_data    (incoming_data),
    .group_accept     (group_accept),
    .group_rows       (group_rows),
    .window_room      (window_room),
    .pick_valid       (),
    .pick_address     (),
    .pick_half        (),
    .pick_data        ()
  );

endmodule
