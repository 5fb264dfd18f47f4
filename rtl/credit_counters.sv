// Credit counters: one 9-bit counter per ring (32 cores by 4 columns)
// The credit port is registered at the pins, so a counted credit reaches its
// counter one edge later. A pick is charged one edge after it is registered,
// and the emitter allows for that pick in flight.
module credit_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         gate_open,
  input  logic         scan_en,

  input  logic         credit_valid,
  input  logic [4:0]   credit_core,
  input  logic [1:0]   credit_column,
  output logic         credit_ready,
  output logic         credit_error,
  input  logic         clear_toggle,
  input  logic         apb_reset_seen,

  input  logic         take_valid,
  input  logic [4:0]   take_core,
  input  logic [1:0]   take_column,

  output logic [127:0] credit_nonzero,
  output logic [127:0] credit_plenty
);

  localparam logic [8:0] CREDIT_LIMIT = 9'd256;

  logic force_on;
  assign force_on = reset | gate_open;

  // credit port register
  logic       counted;
  logic [4:0] counted_core;
  logic [1:0] counted_column;
  logic       port_clock;

  clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (credit_ready),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (port_clock)
  );

  always_ff @(posedge port_clock)
    if (reset) begin
      counted <= 1'b0;
      counted_core <= '0;
      counted_column <= '0;
    end else if (credit_ready) begin
      counted <= credit_valid;
      counted_core <= credit_core;
      counted_column <= credit_column;
    end

  // CREDIT_ERROR clear from the APB domain
  // The toggle is synchronized on the port clock, which runs in every
  // functional cycle. The edge register has no reset, and the pulse is held
  // off while the APB reset is seen here, because the toggle's own reset
  // would look like a clear.
  logic clear_toggle_core;
  logic clear_toggle_seen;
  logic clear;

  sync_bit u_clear_sync (
    .clk (port_clock),
    .d   (clear_toggle),
    .q   (clear_toggle_core)
  );

  always_ff @(posedge port_clock)
    clear_toggle_seen <= clear_toggle_core;

  assign clear = (clear_toggle_core != clear_toggle_seen) & !apb_reset_seen;

  // ready rises once the counters have seen the reset
  logic status_clock;
  logic [31:0] overflow;

  clock_gate u_status_gate (
    .clk_in      (clk),
    .enable      (~credit_ready | (|overflow) | clear),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (status_clock)
  );

  always_ff @(posedge status_clock)
    if (reset) begin
      credit_ready <= 1'b0;
      credit_error <= 1'b0;
    end else begin
      credit_ready <= 1'b1;
      if (|overflow)
        credit_error <= 1'b1;
      else if (clear)
        credit_error <= 1'b0;
    end

  // counters, gated per core
  // A credit for a ring at the limit is dropped and flagged even when a pick
  // of that ring is charged at the same edge.
  for (genvar c = 0; c < 32; c++) begin : g_core
    logic [3:0][8:0] count;
    logic [3:0]      add;
    logic [3:0]      take;
    logic            core_clock;

    always_comb
      for (int k = 0; k < 4; k++) begin
        add[k] = counted && counted_core == 5'(c) && counted_column == 2'(k);
        take[k] = take_valid && take_core == 5'(c) && take_column == 2'(k);
      end

    always_comb begin
      overflow[c] = 1'b0;
      for (int k = 0; k < 4; k++)
        overflow[c] |= add[k] && count[k] == CREDIT_LIMIT;
    end

    clock_gate u_count_gate (
      .clk_in      (clk),
      .enable      ((|add) | (|take)),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (core_clock)
    );

    for (genvar k = 0; k < 4; k++) begin : g_column
      logic gain;
      assign gain = add[k] && count[k] != CREDIT_LIMIT;

      always_ff @(posedge core_clock)
        if (reset)
          count[k] <= '0;
        else if (gain && !take[k])
          count[k] <= count[k] + 9'd1;
        else if (take[k] && !gain)
          count[k] <= count[k] - 9'd1;

      assign credit_nonzero[4*c + k] = count[k] != 9'd0;
      assign credit_plenty[4*c + k] = count[k][8:1] != 8'd0;
    end
  end

endmodule
