// Scatter: S1 line allocation and the S2 scheduling window
module scatter #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                gate_open,
  input  logic                scan_en,

  input  logic                group_valid,
  output logic                group_ready,
  input  logic [LANES-1:0]    group_lane_valid,
  input  logic [LANES*5-1:0]  group_core,
  input  logic [LANES*32-1:0] group_row,
  input  logic [1:0]          group_column,
  input  logic [7:0]          group_tag,
  input  logic                group_chunk_end,
  input  logic                group_desc_end,
  input  logic                next_group_valid,
  input  logic [LANES-1:0]    next_lane_valid,
  input  logic [LANES*5-1:0]  next_group_core,
  output logic                retire,

  input  logic [127:0]        line_used,
  output logic                alloc_valid,
  output logic                alloc_close,
  output logic [1:0]          alloc_column,
  output logic [7:0]          alloc_tag,
  output logic [32*3-1:0]     alloc_fill,
  output logic [32*2-1:0]     alloc_slot,
  output logic [32*4-1:0]     alloc_total,

  output logic [7:0]          pick_valid,
  output logic [8*6-1:0]      pick_address,
  output logic [7:0]          pick_half,
  output logic [8*32-1:0]     pick_data
);

  logic                window_room;
  logic                group_accept;
  logic [3:0]          group_rows;
  logic [LANES-1:0]    incoming_valid;
  logic [LANES*3-1:0]  incoming_bank;
  logic [LANES*6-1:0]  incoming_address;
  logic [LANES-1:0]    incoming_half;
  logic [LANES*32-1:0] incoming_data;

  scatter_alloc #(
    .LANES (LANES)
  ) u_alloc (
    .clk              (clk),
    .reset            (reset),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_lane_valid (group_lane_valid),
    .group_core       (group_core),
    .group_row        (group_row),
    .group_column     (group_column),
    .group_tag        (group_tag),
    .group_chunk_end  (group_chunk_end),
    .group_desc_end   (group_desc_end),
    .next_group_valid (next_group_valid),
    .next_lane_valid  (next_lane_valid),
    .next_group_core  (next_group_core),
    .retire           (retire),
    .window_room      (window_room),
    .line_used        (line_used),
    .group_accept     (group_accept),
    .group_rows       (group_rows),
    .incoming_valid   (incoming_valid),
    .incoming_bank    (incoming_bank),
    .incoming_address (incoming_address),
    .incoming_half    (incoming_half),
    .incoming_data    (incoming_data),
    .alloc_valid      (alloc_valid),
    .alloc_close      (alloc_close),
    .alloc_column     (alloc_column),
    .alloc_tag        (alloc_tag),
    .alloc_fill       (alloc_fill),
    .alloc_slot       (alloc_slot),
    .alloc_total      (alloc_total)
  );

  scatter_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (clk),
    .reset            (reset),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
    .incoming_valid   (incoming_valid),
    .incoming_bank    (incoming_bank),
    .incoming_address (incoming_address),
    .incoming_half    (incoming_half),
    .incoming_data    (incoming_data),
    .group_accept     (group_accept),
    .group_rows       (group_rows),
    .window_room      (window_room),
    .pick_valid       (pick_valid),
    .pick_address     (pick_address),
    .pick_half        (pick_half),
    .pick_data        (pick_data)
  );

endmodule
