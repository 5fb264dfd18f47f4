// Unpacker. It holds the current beat of a column chunk (low beat) and uses
// the head of the read buffer as the next one, so a group of LANES codes can
// straddle the two. U1 registers the two-beat window shifted down to the
// running bit offset, and U2 cuts the codes at fixed multiples of the width,
// zero-extends them and marks the lanes that hold a row. A chunk ends on its
// row count, and the bits left in its last beat are dropped.
module unpacker #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  gate_open,
  input  logic                  scan_en,
  input  logic                  advance,

  // chunk records
  input  logic                  chunk_valid,
  output logic                  chunk_ready,
  input  logic [1:0]            chunk_column,
  input  logic [11:0]           chunk_rows,
  input  logic [8:0]            chunk_beats,
  input  logic [5:0]            chunk_width,
  input  logic [7:0]            chunk_tag,
  input  logic                  chunk_hash,
  input  logic [4:0]            chunk_radix_lo,
  input  logic [2:0]            chunk_radix_bits,
  input  logic                  chunk_vector,
  input  logic                  chunk_desc_end,

  // beats
  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  input  logic                  beat_error,
  output logic                  beat_take,

  // descriptor fully unpacked
  output logic                  finish_valid,
  output logic                  finish_error,

  // U2 group
  output logic                  unpacked_valid,
  output logic [LANES-1:0]      unpacked_lane_valid,
  output logic [LANES*32-1:0]   unpacked_row,
  output logic [3:0]            unpacked_count,
  output logic [10:0]           unpacked_first_row,
  output logic [1:0]            unpacked_column,
  output logic [7:0]            unpacked_tag,
  output logic                  unpacked_hash,
  output logic [4:0]            unpacked_radix_lo,
  output logic [2:0]            unpacked_radix_bits,
  output logic                  unpacked_vector,
  output logic                  unpacked_chunk_end,
  output logic                  unpacked_desc_end
);

  localparam int WINDOW = LANES * 32;

  logic force_on;
  assign force_on = reset | gate_open;

  // chunk parameters
  logic [1:0]   column;
  logic [5:0]   width;
  logic [8:0]   step;
  logic [7:0]   lane_shift [LANES];
  logic [7:0]   tag;
  logic         hash;
  logic [4:0]   radix_lo;
  logic [2:0]   radix_bits;
  logic         vector;
  logic         desc_end;

  // cursor
  logic         active;
  logic [11:0]  rows_left;
  logic [8:0]   beats_left;
  logic [7:0]   offset;
  logic [10:0]  first_row;
  logic         low_valid;
  logic [255:0] low_data;
  logic         error;

  logic         chunk_load;
  logic [3:0]   group_rows;
  logic         last_group;
  logic [8:0]   offset_sum;
  logic         need_high;
  logic         cut;
  logic         empty;
  logic         chunk_done;
  logic         step_over;
  logic         discard;
  logic         low_fill;
  logic         low_load;

  // Chunk start and the first beat each wait for an advancing edge, so two
  // bubbles always follow a chunk's last group even through a stall. The
  // partition vector relies on that gap.
  assign chunk_load = advance & ~active & chunk_valid;
  assign chunk_ready = chunk_load;

  assign group_rows = (rows_left < 12'(LANES)) ? rows_left[3:0] : 4'(LANES);
  assign last_group = rows_left <= 12'(LANES);
  assign offset_sum = {1'b0, offset} + step;

  // the next beat is needed only when this group runs past the low beat
  // and the chunk has a beat left
  assign need_high = (beats_left != 9'd0) & (offset_sum > 9'd256);
  assign cut = advance & active & (rows_left != 12'd0) & low_valid & (~need_high | beat_valid);
  assign empty = advance & active & (rows_left == 12'd0);
  assign chunk_done = (cut & last_group) | empty;

  assign step_over = cut & ~last_group & offset_sum[8];
  assign discard = cut & last_group & (beats_left != 9'd0);
  assign low_fill = advance & active & ~low_valid & (rows_left != 12'd0) & (beats_left != 9'd0) & beat_valid;
  assign low_load = (step_over & beat_valid) | low_fill;
  assign beat_take = low_load | discard;

  assign finish_valid = chunk_done & desc_end;
  assign finish_error = error | (discard & beat_error);

  // chunk parameters
  logic parameter_clk;

  clock_gate u_parameter_gate (
    .clk_in      (clk),
    .enable      (chunk_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (parameter_clk)
  );

  always_ff @(posedge parameter_clk)
    if (chunk_load) begin
      column <= chunk_column;
      width <= chunk_width;
      step <= 9'(chunk_width * LANES);
      tag <= chunk_tag;
      hash <= chunk_hash;
      radix_lo <= chunk_radix_lo;
      radix_bits <= chunk_radix_bits;
      vector <= chunk_vector;
      desc_end <= chunk_desc_end;
    end

  for (genvar i = 0; i < LANES; i++) begin : g_lane_shift
    always_ff @(posedge parameter_clk)
      if (chunk_load)
        lane_shift[i] <= 8'(chunk_width * i);
  end

  // cursor
  logic cursor_clk;
  logic cursor_load;

  assign cursor_load = chunk_load | cut | empty | low_fill;

  clock_gate u_cursor_gate (
    .clk_in      (clk),
    .enable      (cursor_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (cursor_clk)
  );

  always_ff @(posedge cursor_clk)
    if (reset) begin
      active <= 1'b0;
      low_valid <= 1'b0;
      error <= 1'b0;
    end
    else if (cursor_load) begin
      if (chunk_load)
        active <= 1'b1;
      else if (chunk_done)
        active <= 1'b0;

      if (chunk_done)
        low_valid <= 1'b0;
      else if (step_over)
        low_valid <= beat_valid;
      else if (low_fill)
        low_valid <= 1'b1;

      if (finish_valid)
        error <= 1'b0;
      else if (beat_take & beat_error)
        error <= 1'b1;
    end

  always_ff @(posedge cursor_clk)
    if (cursor_load) begin
      if (chunk_load) begin
        rows_left <= chunk_rows;
        beats_left <= chunk_beats;
        offset <= 8'd0;
        first_row <= 11'd0;
      end
      else begin
        if (cut) begin
          rows_left <= rows_left - 12'(group_rows);
          first_row <= first_row + 11'(LANES);
          offset <= offset_sum[7:0];
        end
        beats_left <= beats_left - 9'(beat_take);
      end
    end

  // low beat
  logic low_clk;

  clock_gate u_low_gate (
    .clk_in      (clk),
    .enable      (low_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (low_clk)
  );

  always_ff @(posedge low_clk)
    if (low_load)
      low_data <= beat_data;

  // U1: window aligned to the offset
  logic [511:0]     window;
  logic [WINDOW-1:0] aligned;

  assign window = {beat_data, low_data};
  assign aligned = WINDOW'(window >> offset);

  logic                u1_valid;
  logic [WINDOW-1:0]   u1_window;
  logic [7:0]          u1_lane_shift [LANES];
  logic [5:0]          u1_width;
  logic [3:0]          u1_count;
  logic [10:0]         u1_first_row;
  logic [1:0]          u1_column;
  logic [7:0]          u1_tag;
  logic                u1_hash;
  logic [4:0]          u1_radix_lo;
  logic [2:0]          u1_radix_bits;
  logic                u1_vector;
  logic                u1_chunk_end;
  logic                u1_desc_end;

  logic u1_valid_clk;
  logic u1_clk;
  logic u1_load;

  assign u1_load = cut | empty;

  clock_gate u_u1_valid_gate (
    .clk_in      (clk),
    .enable      (advance),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (u1_valid_clk)
  );

  always_ff @(posedge u1_valid_clk)
    if (reset)
      u1_valid <= 1'b0;
    else if (advance)
      u1_valid <= u1_load;

  clock_gate u_u1_gate (
    .clk_in      (clk),
    .enable      (u1_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (u1_clk)
  );

  always_ff @(posedge u1_clk)
    if (u1_load) begin
      u1_window <= aligned;
      u1_width <= width;
      u1_count <= empty ? 4'd0 : group_rows;
      u1_first_row <= first_row;
      u1_column <= column;
      u1_tag <= tag;
      u1_hash <= hash;
      u1_radix_lo <= radix_lo;
      u1_radix_bits <= radix_bits;
      u1_vector <= vector;
      u1_chunk_end <= chunk_done;
      u1_desc_end <= chunk_done & desc_end;
    end

  for (genvar i = 0; i < LANES; i++) begin : g_u1_lane_shift
    always_ff @(posedge u1_clk)
      if (u1_load)
        u1_lane_shift[i] <= lane_shift[i];
  end

  // U2: codes cut at multiples of the width
  logic [31:0]      width_mask;
  logic [LANES-1:0] lane_valid;
  logic [31:0]      code [LANES];

  assign width_mask = 32'hFFFF_FFFF >> (6'd32 - u1_width);

  for (genvar i = 0; i < LANES; i++) begin : g_cut
    logic [WINDOW-1:0] shifted;
    assign shifted = u1_window >> u1_lane_shift[i];
    assign lane_valid[i] = u1_count > 4'(i);
    assign code[i] = shifted[31:0] & width_mask & {32{lane_valid[i]}};
  end

  logic u2_valid_clk;
  logic u2_clk;
  logic u2_load;

  assign u2_load = advance & u1_valid;

  clock_gate u_u2_valid_gate (
    .clk_in      (clk),
    .enable      (advance),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (u2_valid_clk)
  );

  always_ff @(posedge u2_valid_clk)
    if (reset)
      unpacked_valid <= 1'b0;
    else if (advance)
      unpacked_valid <= u1_valid;

  clock_gate u_u2_gate (
    .clk_in      (clk),
    .enable      (u2_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (u2_clk)
  );

  always_ff @(posedge u2_clk)
    if (u2_load) begin
      unpacked_lane_valid <= lane_valid;
      unpacked_count <= u1_count;
      unpacked_first_row <= u1_first_row;
      unpacked_column <= u1_column;
      unpacked_tag <= u1_tag;
      unpacked_hash <= u1_hash;
      unpacked_radix_lo <= u1_radix_lo;
      unpacked_radix_bits <= u1_radix_bits;
      unpacked_vector <= u1_vector;
      unpacked_chunk_end <= u1_chunk_end;
      unpacked_desc_end <= u1_desc_end;
    end

  for (genvar i = 0; i < LANES; i++) begin : g_u2_row
    always_ff @(posedge u2_clk)
      if (u2_load)
        unpacked_row[32*i +: 32] <= code[i];
  end

endmodule
