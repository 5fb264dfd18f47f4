// Queue bench: two unrelated clocks, random traffic, either reset alone
`timescale 1ps/1ps

module async_fifo_tb;

  localparam int FAST_PERIOD = 943;
  localparam int SLOW_PERIOD = 2917;
  localparam int RESET_LENGTH = 5 * SLOW_PERIOD;
  localparam longint RUN_TIME = 20_000_000;

  logic fast_clk = 1'b0;
  logic slow_clk = 1'b0;
  logic fast_rst_n = 1'b0;
  logic slow_rst_n = 1'b0;

  always #(FAST_PERIOD / 2) fast_clk = !fast_clk;

  initial begin
    #(FAST_PERIOD / 3);
    forever #(SLOW_PERIOD / 2) slow_clk = !slow_clk;
  end

  // reset synchronizers as in the top
  logic fast_reset;
  logic slow_reset;
  logic slow_reset_in_fast;
  logic fast_reset_in_slow;

  reset_sync u_fast_reset (.clk(fast_clk), .rst_n(fast_rst_n), .test_mode(1'b0), .reset(fast_reset));
  reset_sync u_slow_reset (.clk(slow_clk), .rst_n(slow_rst_n), .test_mode(1'b0), .reset(slow_reset));
  reset_sync u_slow_in_fast (.clk(fast_clk), .rst_n(slow_rst_n), .test_mode(1'b0), .reset(slow_reset_in_fast));
  reset_sync u_fast_in_slow (.clk(slow_clk), .rst_n(fast_rst_n), .test_mode(1'b0), .reset(fast_reset_in_slow));

  logic fast_side_reset;
  logic slow_side_reset;

  assign fast_side_reset = fast_reset | slow_reset_in_fast;
  assign slow_side_reset = slow_reset | fast_reset_in_slow;

  // the epoch tags words, so that a word from before a reset is caught
  int epoch = 0;
  int errors = 0;
  int resets = 0;

  // one queue each way
  typedef struct {
    int transfers;
    int full_seen;
  } tally_t;

  tally_t down_tally;
  tally_t up_tally;

  logic        down_write_valid;
  logic [31:0] down_write_data;
  logic        down_write_full;
  logic [2:0]  down_write_free;
  logic        down_read_valid;
  logic        down_read_ready;
  logic [31:0] down_read_data;

  logic        up_write_valid;
  logic [31:0] up_write_data;
  logic        up_write_full;
  logic [2:0]  up_write_free;
  logic        up_read_valid;
  logic        up_read_ready;
  logic [31:0] up_read_data;

  assign down_write_full = down_write_free == 3'd0;
  assign up_write_full = up_write_free == 3'd0;

  async_fifo #(.WIDTH(32)) u_down (
    .scan_en         (1'b0),
    .write_clk       (fast_clk),
    .write_reset     (fast_side_reset),
    .write_gate_open (1'b0),
    .write_valid     (down_write_valid),
    .write_data      (down_write_data),
    .write_free      (down_write_free),
    .read_clk        (slow_clk),
    .read_reset      (slow_side_reset),
    .read_gate_open  (1'b0),
    .read_valid      (down_read_valid),
    .read_ready      (down_read_ready),
    .read_data       (down_read_data)
  );

  async_fifo #(.WIDTH(32)) u_up (
    .scan_en         (1'b0),
    .write_clk       (slow_clk),
    .write_reset     (slow_side_reset),
    .write_gate_open (1'b0),
    .write_valid     (up_write_valid),
    .write_data      (up_write_data),
    .write_free      (up_write_free),
    .read_clk        (fast_clk),
    .read_reset      (fast_side_reset),
    .read_gate_open  (1'b1),
    .read_valid      (up_read_valid),
    .read_ready      (up_read_ready),
    .read_data       (up_read_data)
  );

  // producers and consumers
  int down_sent = 0;
  int down_expected = 0;
  int up_sent = 0;
  int up_expected = 0;

  always @(posedge fast_clk) begin
    if (fast_side_reset) begin
      down_sent <= 0;
      down_write_valid <= 1'b0;
      up_expected <= 0;
      up_read_ready <= 1'b0;
    end else begin
      if (down_write_valid && !down_write_full) begin
        down_sent <= down_sent + 1;
        down_write_data <= {epoch[7:0], 24'(down_sent + 1)};
        down_tally.transfers++;
      end else begin
        down_write_data <= {epoch[7:0], 24'(down_sent)};
      end
      if (down_write_full) begin
        down_tally.full_seen++;
      end
      if (down_write_free > 3'd4) begin
        $error("down queue: free count %0d", down_write_free);
        errors++;
      end
      down_write_valid <= ($urandom % 4) != 0;
      if (up_read_valid && up_read_ready) begin
        if (up_read_data != {epoch[7:0], 24'(up_expected)}) begin
          $error("up queue: read %h, expected %h", up_read_data, {epoch[7:0], 24'(up_expected)});
          errors++;
        end
        up_expected <= up_expected + 1;
      end
      up_read_ready <= ($urandom % 3) != 0;
    end
  end

  always @(posedge slow_clk) begin
    if (slow_side_reset) begin
      up_sent <= 0;
      up_write_valid <= 1'b0;
      down_expected <= 0;
      down_read_ready <= 1'b0;
    end else begin
      if (up_write_valid && !up_write_full) begin
        up_sent <= up_sent + 1;
        up_write_data <= {epoch[7:0], 24'(up_sent + 1)};
        up_tally.transfers++;
      end else begin
        up_write_data <= {epoch[7:0], 24'(up_sent)};
      end
      if (up_write_full) begin
        up_tally.full_seen++;
      end
      if (up_write_free > 3'd4) begin
        $error("up queue: free count %0d", up_write_free);
        errors++;
      end
      up_write_valid <= ($urandom % 5) != 0;
      if (down_read_valid && down_read_ready) begin
        if (down_read_data != {epoch[7:0], 24'(down_expected)}) begin
          $error("down queue: read %h, expected %h", down_read_data, {epoch[7:0], 24'(down_expected)});
          errors++;
        end
        down_expected <= down_expected + 1;
      end
      down_read_ready <= ($urandom % 2) != 0;
    end
  end

  // Nothing may be shown from the first edge of a reset on.
  logic fast_reset_seen = 1'b0;
  logic slow_reset_seen = 1'b0;

  always @(posedge fast_clk) begin
    fast_reset_seen <= fast_side_reset;
    if (fast_reset_seen && up_read_valid) begin
      $error("up queue shows a word in reset");
      errors++;
    end
  end

  always @(posedge slow_clk) begin
    slow_reset_seen <= slow_side_reset;
    if (slow_reset_seen && down_read_valid) begin
      $error("down queue shows a word in reset");
      errors++;
    end
  end

  // resets of either domain alone, at times unrelated to both clocks
  int unsigned gap;

  initial begin
    down_write_data = '0;
    up_write_data = '0;
    #(RESET_LENGTH);
    fast_rst_n = 1'b1;
    slow_rst_n = 1'b1;
    while ($time < RUN_TIME) begin
      gap = 1_000_000 + $urandom % 2_000_000;
      #(gap * 1ps);
      epoch = epoch + 1;
      if ($urandom % 2 == 0) begin
        fast_rst_n = 1'b0;
        gap = RESET_LENGTH + $urandom % 5000;
        #(gap * 1ps);
        fast_rst_n = 1'b1;
      end else begin
        slow_rst_n = 1'b0;
        gap = RESET_LENGTH + $urandom % 5000;
        #(gap * 1ps);
        slow_rst_n = 1'b1;
      end
      resets++;
    end
    #(50_000);

    if (down_tally.transfers < 2000 || up_tally.transfers < 2000) begin
      $error("too little traffic: %0d down, %0d up", down_tally.transfers, up_tally.transfers);
      errors++;
    end
    if (down_tally.full_seen == 0 || up_tally.full_seen == 0) begin
      $error("a queue was never seen full");
      errors++;
    end
    if (resets < 4) begin
      $error("only %0d resets", resets);
      errors++;
    end
    $display("async_fifo_tb: %0d words down, %0d up, %0d resets", down_tally.transfers, up_tally.transfers, resets);
    if (errors == 0) begin
      $display("async_fifo_tb: 1 passed, 0 failed");
    end else begin
      $display("async_fifo_tb: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
