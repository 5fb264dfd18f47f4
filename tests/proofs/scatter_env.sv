// Free inputs around the scatter, reset first
module scatter_env (
  input logic         clk,
  input logic         reset_in,
  input logic         gate_open,
  input logic         group_valid,
  input logic [7:0]   group_lane_valid,
  input logic [39:0]  group_core,
  input logic [255:0] group_row,
  input logic [1:0]   group_column,
  input logic [7:0]   group_tag,
  input logic         group_chunk_end,
  input logic         group_desc_end,
  input logic [127:0] line_used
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

  scatter u_scatter (
    .clk              (clk),
    .reset            (reset),
    .gate_open        (gate_open),
    .scan_en          (1'b0),
    .group_valid      (group_valid),
    .group_ready      (),
    .group_lane_valid (group_lane_valid),
    .group_core       (group_core),
    .group_row        (group_row),
    .group_column     (group_column),
    .group_tag        (group_tag),
    .group_chunk_end  (group_chunk_end),
    .group_desc_end   (group_desc_end),
    .retire           (),
    .line_used        (line_used),
    .alloc_valid      (),
    .alloc_close      (),
    .alloc_column     (),
    .alloc_tag        (),
    .alloc_fill       (),
    .alloc_slot       (),
    .alloc_total      (),
    .pick_valid       (),
    .pick_address     (),
    .pick_half        (),
    .pick_data        ()
  );

endmodule
