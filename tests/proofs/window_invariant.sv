// Inductive invariant of the scheduling window, bound into scatter_window
module window_invariant #(
  parameter int ENTRIES = 24
) (
  input logic                            clk,
  input logic                            reset,
  input logic [ENTRIES-1:0]              valid,
  input logic [ENTRIES-1:0][ENTRIES-1:0] older,
  input logic [ENTRIES-1:0]              entry_pick,
  input logic [7:0]                      incoming_valid,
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
`else
  // The lemma proved above holds in every register state, so it is assumed
  // in both cycles of the induction step.
  always_comb
    assume (!ordered || oldest_picked);

  // the invariant
  // Each part is proved on its own, from all parts in the cycle before, which
  // together prove that all parts hold in every cycle after the reset.
  logic [5:0] part;

  always_comb begin
    part[0] = ordered;
    part[1] = pending == 6'($countones(valid)) + 6'($countones(incoming_valid));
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
