// Emitter: line table, round-robin pick over the partitions and the line port
// A partition can be picked when its head line is ready, its partner slot has
// no write pending, its ring has credit and the output stage has room. The
// pick is registered, reads all eight banks at the next edge and reaches the
// output stage one edge later. The head moves on at the pick edge, while the
// credit is charged one edge later, so the request logic discounts a pick of
// the same ring still in the pick register.
module emitter (
  input  logic            clk,
  input  logic            reset,
  input  logic            gate_open,
  input  logic            scan_en,

  input  logic            alloc_valid,
  input  logic            alloc_close,
  input  logic [1:0]      alloc_column,
  input  logic [7:0]      alloc_tag,
  input  logic [32*3-1:0] alloc_fill,
  input  logic [32*2-1:0] alloc_slot,
  input  logic [32*4-1:0] alloc_total,
  output logic [127:0]    line_used,

  input  logic [7:0]      write_valid,
  input  logic [8*7-1:0]  write_line,

  output logic            read_enable,
  output logic [5:0]      read_address,
  input  logic [8*64-1:0] read_data,

  output logic            line_valid,
  input  logic            line_ready,
  output logic [255:0]    line_data,
  output logic [3:0]      line_words,
  output logic [4:0]      line_core,
  output logic [1:0]      line_column,
  output logic [7:0]      line_tag,

  input  logic            credit_valid,
  input  logic [4:0]      credit_core,
  input  logic [1:0]      credit_column,
  output logic            credit_ready,
  output logic            credit_error,
  input  logic            credit_clear_toggle,
  input  logic            apb_reset_seen
);

  localparam int PARTITIONS = 32;

  logic force_on;
  assign force_on = reset | gate_open;

  logic [31:0]     grant;
  logic [31:0]     head_ready;
  logic [31:0]     head_backlog;
  logic [32*2-1:0] head_slot;
  logic [32*2-1:0] head_column;
  logic [32*4-1:0] head_words;
  logic [32*8-1:0] head_tag;

  line_table u_line_table (
    .clk          (clk),
    .reset        (reset),
    .gate_open    (gate_open),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_close  (alloc_close),
    .alloc_column (alloc_column),
    .alloc_tag    (alloc_tag),
    .alloc_fill   (alloc_fill),
    .alloc_slot   (alloc_slot),
    .alloc_total  (alloc_total),
    .write_valid  (write_valid),
    .write_line   (write_line),
    .grant        (grant),
    .line_used    (line_used),
    .head_ready   (head_ready),
    .head_backlog (head_backlog),
    .head_slot    (head_slot),
    .head_column  (head_column),
    .head_words   (head_words),
    .head_tag     (head_tag)
  );

  // pick register
  logic       pick_valid;
  logic [4:0] pick_core;
  logic [1:0] pick_slot;
  logic [1:0] pick_column;
  logic [3:0] pick_words;
  logic [7:0] pick_tag;

  logic [127:0] credit_nonzero;
  logic [127:0] credit_plenty;

  credit_counters u_credits (
    .clk            (clk),
    .reset          (reset),
    .gate_open      (gate_open),
    .scan_en        (scan_en),
    .credit_valid   (credit_valid),
    .credit_core    (credit_core),
    .credit_column  (credit_column),
    .credit_ready   (credit_ready),
    .credit_error   (credit_error),
    .clear_toggle   (credit_clear_toggle),
    .apb_reset_seen (apb_reset_seen),
    .take_valid     (pick_valid),
    .take_core      (pick_core),
    .take_column    (pick_column),
    .credit_nonzero (credit_nonzero),
    .credit_plenty  (credit_plenty)
  );

  // requests
  logic [31:0] request;

  always_comb
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [1:0] column;
      logic       in_flight;
      logic       credit;
      column = head_column[2*p +: 2];
      in_flight = pick_valid && pick_core == 5'(p) && pick_column == column;
      credit = in_flight ? credit_plenty[4*p + column] : credit_nonzero[4*p + column];
      request[p] = head_ready[p] && credit;
    end

  // round-robin arbiter
  // priority_mask marks the partitions above the last grant. The lowest set
  // request is found with a parallel prefix OR to keep the path short.
  // Partitions whose next line is closed as well go first. Their head sits
  // two slots behind the open line, so the partner rule holds it back while
  // the open line takes rows, and a late pick fills the ring and stalls S1.
  function automatic logic [31:0] prefix_or(input logic [31:0] bits);
    logic [31:0] level;
    level = bits;
    for (int step = 1; step < 32; step = step * 2)
      level = level | (level << step);
    return level;
  endfunction

  function automatic logic [31:0] lowest(input logic [31:0] bits);
    return bits & ~(prefix_or(bits) << 1);
  endfunction

  logic [31:0] priority_mask;
  logic [31:0] urgent;
  logic [31:0] candidate;
  logic [31:0] masked;
  logic [31:0] choice;
  logic        stage_room;
  logic        pick_next;

  assign urgent = request & head_backlog;
  assign candidate = (|urgent) ? urgent : request;
  assign masked = candidate & priority_mask;
  assign choice = (|masked) ? lowest(masked) : lowest(candidate);
  assign pick_next = (|request) & stage_room;
  assign grant = pick_next ? choice : 32'd0;

  logic [4:0] choice_core;
  logic [1:0] choice_slot;
  logic [1:0] choice_column;
  logic [3:0] choice_words;
  logic [7:0] choice_tag;

  always_comb begin
    choice_core = '0;
    choice_slot = '0;
    choice_column = '0;
    choice_words = '0;
    choice_tag = '0;
    for (int p = 0; p < PARTITIONS; p++)
      if (choice[p]) begin
        choice_core |= 5'(p);
        choice_slot |= head_slot[2*p +: 2];
        choice_column |= head_column[2*p +: 2];
        choice_words |= head_words[4*p +: 4];
        choice_tag |= head_tag[8*p +: 8];
      end
  end

  logic pick_clock;

  clock_gate u_pick_gate (
    .clk_in      (clk),
    .enable      (pick_next | pick_valid),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (pick_clock)
  );

  always_ff @(posedge pick_clock)
    if (reset) begin
      pick_valid <= 1'b0;
      priority_mask <= '0;
    end else begin
      pick_valid <= pick_next;
      if (pick_next)
        priority_mask <= prefix_or(choice) << 1;
    end

  always_ff @(posedge pick_clock)
    if (pick_next) begin
      pick_core <= choice_core;
      pick_slot <= choice_slot;
      pick_column <= choice_column;
      pick_words <= choice_words;
      pick_tag <= choice_tag;
    end

  // bank read, sampled at the edge after the pick
  assign read_enable = pick_valid;
  assign read_address = {pick_core, pick_slot[0]};

  line_output u_output (
    .clk         (clk),
    .reset       (reset),
    .gate_open   (gate_open),
    .scan_en     (scan_en),
    .pick_valid  (pick_valid),
    .pick_core   (pick_core),
    .pick_half   (pick_slot[1]),
    .pick_column (pick_column),
    .pick_words  (pick_words),
    .pick_tag    (pick_tag),
    .stage_room  (stage_room),
    .read_data   (read_data),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .line_words  (line_words),
    .line_core   (line_core),
    .line_column (line_column),
    .line_tag    (line_tag)
  );

endmodule
