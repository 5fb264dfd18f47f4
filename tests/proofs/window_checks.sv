// Invariants of the scheduling window, bound into scatter_window for the proof
module window_checks #(
  parameter int ENTRIES = 24
) (
  input logic                            clk,
  input logic                            reset,
  input logic [ENTRIES-1:0]              valid,
  input logic [ENTRIES-1:0][ENTRIES-1:0] older,
  input logic [7:0]                      incoming_valid,
  input logic [5:0]                      pending,
  input logic                            window_room
);

  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      checking <= 1'b1;

  function automatic logic first(int a, int b);
    return a < b ? older[a][b] : !older[b][a];
  endfunction

  // The stored entries of one bank are ordered by age without a cycle, so
  // every bank with a stored row has an oldest one that is picked.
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

`ifdef AGE_ORDER
  // first stage: the age order alone
  always_comb
    if (checking)
      assert (ordered);
`else
  // second stage, on the order proved by the first
  always_comb
    if (checking)
      assume (ordered);

  // supporting invariants
  // The occupancy counts the stored rows and the group in S1, the group is a
  // run of lanes from lane 0, and a group is taken only at 16 or fewer.
  always_comb
    if (checking) begin
      assert (pending == 6'($countones(valid)) + 6'($countones(incoming_valid)));
      assert ((incoming_valid & (incoming_valid + 8'd1)) == 8'd0);
      assert (!window_room || pending <= 6'd16);
      assert (pending <= 6'd23);
    end

  // the claim: the last entry is never filled
  always_comb
    if (checking)
      assert (!valid[ENTRIES-1]);
`endif

endmodule

bind scatter_window window_checks #(.ENTRIES(ENTRIES)) checks (.*);
