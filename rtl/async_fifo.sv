// Four-entry queue between two asynchronous clocks.
// Words are written in the write domain and copied into a head register in
// the read domain only once the synchronized write pointer marks them full,
// so a word is stable whenever it is sampled across the crossing. Pointers
// carry a wrap bit and cross in Gray code through two flops. The read pointer
// moves when the head is taken, so the write side counts a word as queued
// until the reader has it.
module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  // write side
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_gate_open,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [2:0]       write_free,

  // read side
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_gate_open,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] words [DEPTH];

  logic [2:0] write_bin;
  logic [2:0] write_gray;
  logic [2:0] write_gray_seen;
  logic [2:0] read_bin;
  logic [2:0] read_gray;
  logic [2:0] read_gray_seen;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    from_gray[2] = value[2];
    from_gray[1] = value[2] ^ value[1];
    from_gray[0] = value[2] ^ value[1] ^ value[0];
  endfunction

  // pointer crossings
  sync_bus #(.WIDTH(3)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  sync_bus #(.WIDTH(3)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // write side occupancy
  logic [2:0] write_used;
  logic       write_full;
  logic       write_push;
  logic [2:0] write_bin_next;

  // The read pointer seen here lags a reset by two edges, so the count is
  // forced to zero for as long as this side is held in reset.
  assign write_used = write_reset ? 3'd0 : write_bin - from_gray(read_gray_seen);
  assign write_full = write_used[2];
  assign write_free = 3'd4 - write_used;
  assign write_push = write_valid & !write_full;
  assign write_bin_next = write_bin + 3'd1;

  // write pointer
  logic write_force;
  logic write_pointer_clk;

  assign write_force = write_reset | write_gate_open;

  clock_gate u_write_pointer_gate (
    .clk_in      (write_clk),
    .enable      (write_push),
    .force_on    (write_force),
    .scan_enable (scan_en),
    .clk_out     (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (write_reset) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  // storage, one gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_write;
    logic word_clk;

    assign word_write = write_push & (write_bin[1:0] == i[1:0]);

    clock_gate u_word_gate (
      .clk_in      (write_clk),
      .enable      (word_write),
      .force_on    (write_gate_open),
      .scan_enable (scan_en),
      .clk_out     (word_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge word_clk) begin
      if (word_write) begin
        word <= write_data;
      end
    end

    assign words[i] = word;
  end

  // read side head
  logic       read_take;
  logic [2:0] read_bin_next;
  logic [2:0] read_gray_next;
  logic       word_present;
  logic       head_load;
  logic       head_open;

  assign read_take = read_valid & read_ready;
  assign read_bin_next = read_bin + {2'b00, read_take};
  assign read_gray_next = to_gray(read_bin_next);
  assign word_present = read_gray_next != write_gray_seen;
  assign head_open = read_take | !read_valid;
  assign head_load = head_open & word_present;

  // read pointer and head flag
  logic read_force;
  logic read_pointer_clk;
  logic head_data_clk;

  assign read_force = read_reset | read_gate_open;

  clock_gate u_read_pointer_gate (
    .clk_in      (read_clk),
    .enable      (head_open),
    .force_on    (read_force),
    .scan_enable (scan_en),
    .clk_out     (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (read_reset) begin
      read_bin <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (head_open) begin
      read_bin <= read_bin_next;
      read_gray <= read_gray_next;
      read_valid <= word_present;
    end
  end

  // The head register is the only sampling point of the words in the read
  // domain, and its load enable comes from the synchronized write pointer.
  clock_gate u_head_data_gate (
    .clk_in      (read_clk),
    .enable      (head_load),
    .force_on    (read_gate_open),
    .scan_enable (scan_en),
    .clk_out     (head_data_clk)
  );

  always_ff @(posedge head_data_clk) begin
    if (head_load) begin
      read_data <= words[read_bin_next[1:0]];
    end
  end

endmodule
