// Inductive invariant of the scheduling window, bound into scatter_window
module window_invariant #(
  parameter int ENTRIES = 24
) (
  input logic                            clk,
  input logic                            reset,
  input logic [ENTRIES-1:0]              valid,
  input logic [ENTRIES-1:0][ENTRIES-1:0] older,
  input logic [ENTRIES-1:0]              entry_pick,
  input logic [ENTRIES-1:0][2:0]         bank,
  input logic [ENTRIES-1:0]              load,
  input logic [ENTRIES-1:0][2:0]         load_lane,
  input logic [ENTRIES-1:0]              valid_next,
  input logic [7:0]                      incoming_valid,
  input logic [7:0][2:0]                 lane_bank,
  input logic [7:0]                      lane_pick,
  input logic [7:0]                      stored_wants,
  input logic [7:0]                      pick_valid,
  input logic [5:0]                      pending,
  input logic                            window_room
);

  localparam int LEAVES = 32;

  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      checking <= 1'b1;

  // age order
  // first(a, b) means that entry a was loaded before entry b. The window keeps
  // older[i][j] for i < j only, and an entry is never older than itself.
  function automatic logic first(int a, int b);
    return a < b ? older[a][b] : a > b ? !older[b][a] : 1'b0;
  endfunction

  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      for (int j = 0; j < ENTRIES; j++)
        ahead[i][j] = first(i, j);

  logic ordered;

  always_comb begin
    ordered = 1'b1;
    for (int i = 0; i < ENTRIES; i++)
      for (int j = i + 1; j < ENTRIES; j++)
        for (int k = j + 1; k < ENTRIES; k++)
          if (valid[i] && valid[j] && valid[k])
            ordered &= !(first(i, j) && first(j, k) && first(k, i))
                       && !(first(j, i) && first(i, k) && first(k, j));
  end

  // oldest stored row, by a knockout tree over the entries
  // Node n has the children 2n and 2n+1, and leaf l is node LEAVES + l. A
  // solver does not find on its own that an order without a cycle has a
  // least element, so the tree names it and each level is proved apart.
  logic [2*LEAVES-1:1][4:0] winner;
  logic [2*LEAVES-1:1]      alive;

  always_comb begin
    for (int l = 0; l < LEAVES; l++) begin
      winner[LEAVES + l] = 5'(l < ENTRIES ? l : 0);
      alive[LEAVES + l] = l < ENTRIES ? valid[l] : 1'b0;
    end
    for (int n = LEAVES - 1; n >= 1; n--)
      if (alive[2*n] && (!alive[2*n+1] || ahead[winner[2*n]][winner[2*n+1]])) begin
        winner[n] = winner[2*n];
        alive[n] = 1'b1;
      end else begin
        winner[n] = winner[2*n+1];
        alive[n] = alive[2*n+1];
      end
  end

  // every stored row under node n is its winner or younger than it
  function automatic logic oldest_below(int n, int height);
    logic result;
    result = 1'b1;
    for (int l = 0; l < (1 << height); l++) begin
      int leaf;
      leaf = n * (1 << height) + l - LEAVES;
      if (leaf < ENTRIES && valid[leaf])
        result &= alive[n] && (winner[n] == 5'(leaf) || ahead[winner[n]][leaf]);
    end
    return result;
  endfunction

  logic oldest_picked;
  assign oldest_picked = !(|valid) || entry_pick[winner[1]];

  // row count by parts
  // The counts run along the entries and then the lanes, so that every step
  // of a chain adds one entry or lane and can be proved on its own. Free
  // entries are counted as the window counts them for the load ranks.
  localparam int STEPS = ENTRIES + 8;

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++)
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 2; i++)
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  function automatic logic [5:0] count_below(input logic [ENTRIES-1:0] bits, input int e);
    logic [23:0] below;
    below = '0;
    for (int f = 0; f < e; f++)
      below[f] = bits[f];
    return {2'd0, count8(below[7:0])} + {2'd0, count8(below[15:8])} + {2'd0, count8(below[23:16])};
  endfunction

  logic [ENTRIES:0][5:0] free_now;
  logic [ENTRIES:0][5:0] free_next;
  logic [ENTRIES:0][5:0] kept;
  logic [ENTRIES-1:0]    kept_row;
  logic [8:0][5:0]       lanes_below;
  logic [8:0][5:0]       lanes_kept;
  logic [8:0][5:0]       lanes_picked;
  logic [STEPS:0][7:0]   banks_taken;
  logic [STEPS:0][5:0]   picked;

  always_comb begin
    for (int e = 0; e <= ENTRIES; e++) begin
      free_now[e] = count_below(~valid, e);
      free_next[e] = count_below(~valid_next, e);
    end

    kept[0] = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      kept_row[e] = load[e] && !lane_pick[load_lane[e]];
      kept[e+1] = kept[e] + 6'(kept_row[e]);
    end

    lanes_below[0] = '0;
    lanes_kept[0] = '0;
    lanes_picked[0] = '0;
    for (int l = 0; l < 8; l++) begin
      lanes_below[l+1] = lanes_below[l] + 6'(incoming_valid[l]);
      lanes_kept[l+1] = lanes_kept[l] + 6'(incoming_valid[l] && !lane_pick[l]);
      lanes_picked[l+1] = lanes_picked[l] + 6'(lane_pick[l]);
    end

    banks_taken[0] = '0;
    picked[0] = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      banks_taken[e+1] = banks_taken[e] | (entry_pick[e] ? 8'd1 << bank[e] : 8'd0);
      picked[e+1] = picked[e] + 6'(entry_pick[e]);
    end
    for (int l = 0; l < 8; l++) begin
      banks_taken[ENTRIES+l+1] = banks_taken[ENTRIES+l] | (lane_pick[l] ? 8'd1 << lane_bank[l] : 8'd0);
      picked[ENTRIES+l+1] = picked[ENTRIES+l] + 6'(lane_pick[l]);
    end
  end

  // what holds after each step of the chains
  // Along the entries: the picked entries so far are of distinct banks that
  // have a stored row, and the loaded rows kept so far are the lanes below
  // the number of free entries so far, less their picks. Along the lanes:
  // the picked lanes so far add banks not taken yet.
  logic [STEPS:0] counted;

  always_comb
    for (int s = 0; s <= STEPS; s++) begin
      counted[s] = 6'($countones(banks_taken[s])) == picked[s];
      if (s <= ENTRIES)
        counted[s] &= (banks_taken[s] & ~stored_wants) == 8'd0
                      && kept[s] == lanes_kept[free_now[s] > 6'd8 ? 8 : free_now[s][3:0]]
                      && free_next[s] + kept[s] == free_now[s] + picked[s];
      else
        counted[s] &= (banks_taken[ENTRIES] & ~stored_wants) == 8'd0
                      && lanes_kept[s-ENTRIES] + lanes_picked[s-ENTRIES] == lanes_below[s-ENTRIES]
                      && picked[s] == picked[ENTRIES] + lanes_picked[s-ENTRIES]
                      && free_next[ENTRIES] + kept[ENTRIES] == free_now[ENTRIES] + picked[ENTRIES]
                      && kept[ENTRIES] == lanes_kept[free_now[ENTRIES] > 6'd8 ? 8 : free_now[ENTRIES][3:0]];
    end

  logic steered;
  assign steered = banks_taken[STEPS] == pick_valid;

`ifdef TREE_LEVEL
  // one level of the tree, from the level below, for any register state
  always_comb begin
    assume (ordered);
    for (int n = LEAVES >> `TREE_LEVEL; n < LEAVES >> (`TREE_LEVEL - 1); n++) begin
      assume (oldest_below(2*n, `TREE_LEVEL - 1));
      assume (oldest_below(2*n + 1, `TREE_LEVEL - 1));
      assert (oldest_below(n, `TREE_LEVEL));
    end
  end
`elsif OLDEST_PICKED
  // the oldest stored row is picked, for any register state
  always_comb begin
    assume (ordered);
    assume (oldest_below(1, 5));
    assert (oldest_picked);
  end
`elsif COUNT_FIRST
  // steps of the count chains, for any register state
  always_comb begin
    if (`COUNT_FIRST == 0)
      assert (counted[0]);
    for (int s = `COUNT_FIRST; s < `COUNT_LAST; s++)
      assert (!counted[s] || counted[s+1]);
    if (`COUNT_LAST == STEPS)
      assert (steered);
  end
`elsif COUNT_FORM
  // the count part counts the rows as the chains do, for any register state
  always_comb
    assert (6'(ENTRIES) - free_now[ENTRIES] == 6'($countones(valid))
            && lanes_below[8] == 6'($countones(incoming_valid)));
`else
  // The lemma proved above holds in every register state, so it is assumed
  // in both cycles of the induction step.
  always_comb
    assume (!ordered || oldest_picked);

  // Step 0 of the chains holds, and every later step follows from the one
  // before, in every register state, so all steps are assumed together. The
  // order part does not need them and is left without, because its PDR run
  // grows with every assumption.
  always_comb
    if (`PART != 0)
      assume (&counted && steered);

  // the invariant
  // Each part is proved on its own, from all parts in the cycle before, which
  // together prove that all parts hold in every cycle after the reset.
  logic [5:0] part;

  always_comb begin
    part[0] = ordered;
    part[1] = pending == 6'(ENTRIES) - free_now[ENTRIES] + lanes_below[8];
    part[2] = (incoming_valid & (incoming_valid + 8'd1)) == 8'd0;
    part[3] = !window_room || pending <= 6'd16;
    part[4] = pending <= 6'd23;
    part[5] = !valid[ENTRIES-1];
  end

  logic [5:0] held;

  always_ff @(posedge clk)
    held <= part | {6{!checking}};

  always_comb begin
    for (int p = 0; p < 6; p++)
      if (p != `PART)
        assume (held[p]);
    if (checking)
      assert (part[`PART]);
  end
`endif

endmodule

bind scatter_window window_invariant #(.ENTRIES(ENTRIES)) invariant (.*);
