// Line table: per-line state of the 128 staging lines and the head of each ring
// A line is taken when S1 places its first row and freed when the emitter
// picks it. Each line keeps a mask of words placed but not yet written, set
// by S1 and cleared by the bank writes. A line is ready once closed with an
// empty mask, and the head of a partition is its oldest taken line.
module line_table (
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

  input  logic [7:0]      write_valid,
  input  logic [8*7-1:0]  write_line,

  input  logic [31:0]     grant,

  output logic [127:0]    line_used,
  output logic [31:0]     head_ready,
  output logic [31:0]     head_backlog,
  output logic [32*2-1:0] head_slot,
  output logic [32*2-1:0] head_column,
  output logic [32*4-1:0] head_words,
  output logic [32*8-1:0] head_tag
);

  localparam int PARTITIONS = 32;
  localparam int SLOTS = 4;

  logic force_on;
  assign force_on = reset | gate_open;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic [SLOTS-1:0]       used;
    logic [SLOTS-1:0]       closed;
    logic [SLOTS-1:0][7:0]  pending;
    logic [SLOTS-1:0][1:0]  column;
    logic [SLOTS-1:0][3:0]  words;
    logic [SLOTS-1:0][7:0]  tag;
    logic [1:0]             head;

    logic [2:0] fill;
    logic [1:0] slot;
    logic [3:0] total;
    logic [2:0] remainder;
    logic       wrap;
    logic       placed;
    logic       touched;
    logic [7:0] first_mask;
    logic [7:0] second_mask;
    logic [7:0] write_hit;

    assign fill = alloc_fill[3*p +: 3];
    assign slot = alloc_slot[2*p +: 2];
    assign total = alloc_total[4*p +: 4];
    assign remainder = total[2:0];
    assign wrap = total[3];
    assign placed = total != {1'b0, fill};
    assign touched = alloc_valid && (placed || (alloc_close && fill != 3'd0));

    // words placed in the open line and in the spill line
    always_comb
      for (int w = 0; w < 8; w++) begin
        first_mask[w] = 4'(w) >= {1'b0, fill} && 4'(w) < total;
        second_mask[w] = wrap && 3'(w) < remainder;
      end

    always_comb
      for (int b = 0; b < 8; b++)
        write_hit[b] = write_valid[b] && write_line[7*b + 2 +: 5] == 5'(p);

    logic table_clock;

    clock_gate u_table_gate (
      .clk_in      (clk),
      .enable      (touched | (|write_hit) | grant[p]),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (table_clock)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic is_open;
      logic is_spill;
      logic take;
      logic finish;
      logic free;
      logic [7:0] set_mask;
      logic [7:0] clear_mask;
      logic [3:0] close_words;

      assign is_open = alloc_valid && slot == 2'(s);
      assign is_spill = alloc_valid && slot + 2'd1 == 2'(s);

      always_comb begin
        take = 1'b0;
        finish = 1'b0;
        set_mask = '0;
        close_words = {1'b0, remainder};
        if (is_open) begin
          set_mask = first_mask;
          take = fill == 3'd0 && placed;
          finish = wrap || (alloc_close && remainder != 3'd0);
          if (wrap)
            close_words = 4'd8;
        end
        if (is_spill) begin
          set_mask = second_mask;
          take = wrap && remainder != 3'd0;
          finish = take && alloc_close;
        end
      end

      always_comb
        for (int b = 0; b < 8; b++)
          clear_mask[b] = write_hit[b] && write_line[7*b +: 2] == 2'(s);

      assign free = grant[p] && head == 2'(s);

      always_ff @(posedge table_clock)
        if (reset) begin
          used[s] <= 1'b0;
          closed[s] <= 1'b0;
          pending[s] <= '0;
        end else begin
          if (free)
            used[s] <= 1'b0;
          else if (take)
            used[s] <= 1'b1;
          if (free)
            closed[s] <= 1'b0;
          else if (finish)
            closed[s] <= 1'b1;
          pending[s] <= (pending[s] & ~clear_mask) | set_mask;
        end

      always_ff @(posedge table_clock) begin
        if (take) begin
          column[s] <= alloc_column;
          tag[s] <= alloc_tag;
        end
        if (finish)
          words[s] <= close_words;
      end
    end

    always_ff @(posedge table_clock)
      if (reset)
        head <= '0;
      else if (grant[p])
        head <= head + 2'd1;

    logic [1:0] next_head;
    assign next_head = head + 2'd1;

    // partner slot shares the bank address, so its writes must be done
    assign head_ready[p] = used[head] && closed[head] && pending[head] == 8'd0 && pending[head ^ 2'd2] == 8'd0;
    assign head_backlog[p] = used[next_head] && closed[next_head];
    assign head_slot[2*p +: 2] = head;
    assign head_column[2*p +: 2] = column[head];
    assign head_words[4*p +: 4] = words[head];
    assign head_tag[8*p +: 8] = tag[head];
    assign line_used[4*p +: 4] = used;
  end

endmodule
