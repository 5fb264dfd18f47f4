// S1: fill counts, rank and line allocation
// Every row of a group gets its bank (word position) and line slot in one
// cycle. The position is the partition's fill count plus the row's rank among
// the lower lanes with the same ID, and a group that fills the open line
// spills into the next slot of the partition's ring. Each partition has a
// registered room flag, kept conservative for the cycle after an accept, and
// a group waits only for the flags of the partitions that it has rows for.
module scatter_alloc #(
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

  input  logic                window_room,
  input  logic [127:0]        line_used,
  output logic                group_accept,
  output logic [3:0]          group_rows,

  output logic [LANES-1:0]    incoming_valid,
  output logic [LANES*3-1:0]  incoming_bank,
  output logic [LANES*6-1:0]  incoming_address,
  output logic [LANES-1:0]    incoming_half,
  output logic [LANES*32-1:0] incoming_data,

  output logic                alloc_valid,
  output logic                alloc_close,
  output logic [1:0]          alloc_column,
  output logic [7:0]          alloc_tag,
  output logic [32*3-1:0]     alloc_fill,
  output logic [32*2-1:0]     alloc_slot,
  output logic [32*4-1:0]     alloc_total
);

  localparam int PARTITIONS = 32;

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++)
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 2; i++)
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  logic force_on;
  assign force_on = reset | gate_open;

  logic [PARTITIONS-1:0] room_flag;
  logic                  blocked;
  logic                  close;

  assign close = group_chunk_end | group_desc_end;

  // lane decode
  logic [LANES-1:0][4:0]            lane_core;
  logic [LANES-1:0][PARTITIONS-1:0] lane_hit;
  logic [LANES-1:0][LANES-1:0]      same_core;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_core[i] = group_core[5*i +: 5];
      for (int p = 0; p < PARTITIONS; p++)
        lane_hit[i][p] = group_lane_valid[i] & (lane_core[i] == 5'(p));
    end
    for (int i = 0; i < LANES; i++)
      for (int j = 0; j < LANES; j++)
        same_core[i][j] = (j < i) && group_lane_valid[j] && lane_core[j] == lane_core[i];
  end

  assign group_rows = count8(8'(group_lane_valid));

  // rows per partition
  logic [PARTITIONS-1:0][3:0] count;
  logic [PARTITIONS-1:0]      touched;

  always_comb
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [7:0] column_hits;
      column_hits = '0;
      for (int i = 0; i < LANES; i++)
        column_hits[i] = lane_hit[i][p];
      count[p] = count8(column_hits);
      touched[p] = |column_hits;
    end

  // accept
  assign group_ready = window_room & ~blocked;
  assign group_accept = group_valid & group_ready;

  // fill loop
  logic [PARTITIONS-1:0][2:0] fill;
  logic [PARTITIONS-1:0][1:0] open_slot;
  logic [PARTITIONS-1:0][3:0] total;
  logic [PARTITIONS-1:0][2:0] fill_next;
  logic [PARTITIONS-1:0][1:0] open_next;

  always_comb
    for (int p = 0; p < PARTITIONS; p++) begin
      total[p] = {1'b0, fill[p]} + count[p];
      fill_next[p] = close ? 3'd0 : total[p][2:0];
      open_next[p] = open_slot[p] + {1'b0, total[p][3]} + {1'b0, close && total[p][2:0] != 3'd0};
    end

  logic fill_clock;

  clock_gate u_fill_gate (
    .clk_in      (clk),
    .enable      (group_accept),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (fill_clock)
  );

  always_ff @(posedge fill_clock)
    if (reset) begin
      fill <= '0;
      open_slot <= '0;
    end else if (group_accept) begin
      fill <= fill_next;
      open_slot <= open_next;
    end

  // lane placement
  logic [LANES-1:0][2:0] lane_bank;
  logic [LANES-1:0][1:0] lane_slot;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] rank;
      logic [3:0] position;
      rank = count8(8'(same_core[i]));
      position = {1'b0, fill[lane_core[i]]} + rank;
      lane_bank[i] = position[2:0];
      lane_slot[i] = open_slot[lane_core[i]] + {1'b0, position[3]};
    end

  // room for the next group
  // After an accept, a touched partition may have moved its open slot on by
  // one, so one more slot must be free. A closing group always drops ready for
  // a cycle because its partitions may have moved on by two.
  logic [PARTITIONS-1:0] room;
  logic [PARTITIONS-1:0] room_next;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [3:0] used;
      logic [1:0] slot;
      used = line_used[4*p +: 4];
      slot = open_slot[p];
      if (group_accept && touched[p])
        room[p] = !used[slot + 2'd1] && !used[slot + 2'd2];
      else
        room[p] = (fill[p] != 3'd0 || !used[slot]) && !used[slot + 2'd1];
    end
    for (int p = 0; p < PARTITIONS; p++)
      room_next[p] = !reset && room[p] && !(group_accept && close);
  end

  logic status_clock;
  logic status_load;

  assign status_load = group_accept | ~&room_flag | retire;

  // The flags that will stand after this edge are looked up for the group
  // that P2 will hold then, so that the accept comes from registers alone.
  // With the gate closed every flag is set and stays set, and nothing is
  // blocked.
  logic [PARTITIONS-1:0] room_seen;
  logic                  blocked_next;

  always_comb begin
    room_seen = (reset | status_load) ? room_next : room_flag;
    blocked_next = 1'b0;
    for (int i = 0; i < LANES; i++)
      blocked_next |= next_group_valid & next_lane_valid[i] & ~room_seen[next_group_core[5*i +: 5]];
  end

  clock_gate u_status_gate (
    .clk_in      (clk),
    .enable      (status_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (status_clock)
  );

  always_ff @(posedge status_clock)
    if (reset) begin
      room_flag <= '0;
      blocked <= 1'b0;
      retire <= 1'b0;
    end else if (status_load) begin
      room_flag <= room_next;
      blocked <= blocked_next;
      retire <= group_accept & group_desc_end;
    end

  // the registered check is the lookup of the shown group's own flags
  logic [LANES-1:0] lane_blocked;

  always_comb
    for (int i = 0; i < LANES; i++)
      lane_blocked[i] = group_lane_valid[i] & ~room_flag[lane_core[i]];

  always_ff @(posedge clk)
    if (!reset && !scan_en)
      assert (blocked == (group_valid & |lane_blocked))
        else $error("room check %0b against the flags' lookup %0b", blocked, group_valid & |lane_blocked);

  // S1 register
  logic valid_clock;
  logic data_clock;

  clock_gate u_valid_gate (
    .clk_in      (clk),
    .enable      (group_accept | (|incoming_valid)),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (valid_clock)
  );

  clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (group_accept),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (data_clock)
  );

  always_ff @(posedge valid_clock)
    if (reset || !group_accept)
      incoming_valid <= '0;
    else
      incoming_valid <= group_lane_valid;

  always_ff @(posedge data_clock)
    if (group_accept)
      for (int i = 0; i < LANES; i++) begin
        incoming_bank[3*i +: 3] <= lane_bank[i];
        incoming_address[6*i +: 6] <= {lane_core[i], lane_slot[i][0]};
        incoming_half[i] <= lane_slot[i][1];
        incoming_data[32*i +: 32] <= group_row[32*i +: 32];
      end

  // line table update, applied at the same edge
  assign alloc_valid = group_accept;
  assign alloc_close = close;
  assign alloc_column = group_column;
  assign alloc_tag = group_tag;

  always_comb
    for (int p = 0; p < PARTITIONS; p++) begin
      alloc_fill[3*p +: 3] = fill[p];
      alloc_slot[2*p +: 2] = open_slot[p];
      alloc_total[4*p +: 4] = total[p];
    end

endmodule
