// S2: scheduling window of pending rows
// Rows that S1 placed wait here until their bank is free. Each cycle every
// bank takes its oldest pending row, drawn from the stored entries and the
// group that S1 registered at the last edge, which is younger than all of
// them. Stored entries keep their place, and an age matrix orders them.
// Leftover rows of the new group take the lowest free entries in lane order.
module scatter_window #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                gate_open,
  input  logic                scan_en,

  input  logic [LANES-1:0]    incoming_valid,
  input  logic [LANES*3-1:0]  incoming_bank,
  input  logic [LANES*6-1:0]  incoming_address,
  input  logic [LANES-1:0]    incoming_half,
  input  logic [LANES*32-1:0] incoming_data,

  input  logic                group_accept,
  input  logic [3:0]          group_rows,
  output logic                window_room,

  output logic [7:0]          pick_valid,
  output logic [8*6-1:0]      pick_address,
  output logic [7:0]          pick_half,
  output logic [8*32-1:0]     pick_data
);

  localparam int ENTRIES = 3 * LANES;
  localparam int BANKS = 8;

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

  // stored entries
  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0][2:0]   bank;
  logic [ENTRIES-1:0][5:0]   address;
  logic [ENTRIES-1:0]        half;
  logic [ENTRIES-1:0][31:0]  data;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  logic [LANES-1:0][2:0]     lane_bank;
  logic [LANES-1:0][5:0]     lane_address;
  logic [LANES-1:0][31:0]    lane_data;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] = incoming_bank[3*l +: 3];
      lane_address[l] = incoming_address[6*l +: 6];
      lane_data[l] = incoming_data[32*l +: 32];
    end

  // oldest row per bank
  // older[i][j] is kept for i < j only; the other half is its complement.
  logic [ENTRIES-1:0]     entry_pick;
  logic [LANES-1:0]       lane_pick;
  logic [BANKS-1:0]       stored_wants;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stored_wants[b] = 1'b0;
      for (int i = 0; i < ENTRIES; i++)
        stored_wants[b] |= valid[i] && bank[i] == 3'(b);
    end

    for (int i = 0; i < ENTRIES; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < ENTRIES; j++)
        if (j != i)
          blocked |= valid[j] && bank[j] == bank[i] && (j < i ? older[j][i] : !older[i][j]);
      entry_pick[i] = valid[i] && !blocked;
    end

    for (int l = 0; l < LANES; l++) begin
      logic blocked;
      blocked = stored_wants[lane_bank[l]];
      for (int m = 0; m < l; m++)
        blocked |= incoming_valid[m] && lane_bank[m] == lane_bank[l];
      lane_pick[l] = incoming_valid[l] && !blocked;
    end
  end

  // steer the picks, one-hot per bank
  always_comb begin
    pick_valid = '0;
    pick_address = '0;
    pick_half = '0;
    pick_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++)
        if (entry_pick[i] && bank[i] == 3'(b)) begin
          pick_valid[b] |= 1'b1;
          pick_address[6*b +: 6] |= address[i];
          pick_half[b] |= half[i];
          pick_data[32*b +: 32] |= data[i];
        end
      for (int l = 0; l < LANES; l++)
        if (lane_pick[l] && lane_bank[l] == 3'(b)) begin
          pick_valid[b] |= 1'b1;
          pick_address[6*b +: 6] |= lane_address[l];
          pick_half[b] |= incoming_half[l];
          pick_data[32*b +: 32] |= lane_data[l];
        end
    end
  end

  // free entries for the new group
  // Only entries free before this edge are used, so the fill of a lane never
  // waits on the picks. The room count guarantees there are enough of them.
  logic [ENTRIES-1:0]       load;
  logic [ENTRIES-1:0][2:0]  load_lane;

  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      logic [23:0] below;
      logic [5:0]  rank;
      below = '0;
      for (int f = 0; f < e; f++)
        below[f] = !valid[f];
      rank = {2'd0, count8(below[7:0])} + {2'd0, count8(below[15:8])} + {2'd0, count8(below[23:16])};
      load_lane[e] = rank[2:0];
      load[e] = !valid[e] && rank < 6'(LANES) && incoming_valid[rank[2:0]];
    end

  logic [ENTRIES-1:0] valid_next;

  always_comb
    for (int e = 0; e < ENTRIES; e++)
      if (load[e])
        valid_next[e] = !lane_pick[load_lane[e]];
      else
        valid_next[e] = valid[e] && !entry_pick[e];

  logic valid_clock;
  logic load_clock;

  clock_gate u_valid_gate (
    .clk_in      (clk),
    .enable      ((|valid) | (|incoming_valid)),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (valid_clock)
  );

  clock_gate u_load_gate (
    .clk_in      (clk),
    .enable      (|load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (load_clock)
  );

  always_ff @(posedge valid_clock)
    if (reset)
      valid <= '0;
    else
      valid <= valid_next;

  always_ff @(posedge load_clock)
    for (int e = 0; e < ENTRIES; e++)
      if (load[e]) begin
        bank[e] <= lane_bank[load_lane[e]];
        address[e] <= lane_address[load_lane[e]];
        half[e] <= incoming_half[load_lane[e]];
        data[e] <= lane_data[load_lane[e]];
      end

  // a newly loaded entry is younger than every other one, and lanes load
  // into entries in ascending order
  always_ff @(posedge load_clock)
    for (int i = 0; i < ENTRIES; i++)
      for (int j = i + 1; j < ENTRIES; j++)
        if (load[j])
          older[i][j] <= 1'b1;
        else if (load[i])
          older[i][j] <= 1'b0;

  // occupancy for the room flag
  // The count covers the stored entries and the group in S1, so a group is
  // taken only while the whole window can still hold it.
  logic [5:0] pending;
  logic [5:0] pending_next;
  logic [3:0] picks;

  assign picks = count8(pick_valid);
  assign pending_next = pending - {2'd0, picks} + (group_accept ? {2'd0, group_rows} : 6'd0);

  logic count_clock;
  logic count_load;

  assign count_load = group_accept | (pending != 6'd0) | ~window_room;

  clock_gate u_count_gate (
    .clk_in      (clk),
    .enable      (count_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (count_clock)
  );

  always_ff @(posedge count_clock)
    if (reset) begin
      pending <= '0;
      window_room <= 1'b0;
    end else if (count_load) begin
      pending <= pending_next;
      window_room <= pending_next <= 6'(ENTRIES - LANES);
    end

endmodule
