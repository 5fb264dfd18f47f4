// Unit testbench for the back half: scatter, crossbar, staging banks, emitter
module tb_back;

  parameter int LANES = 8;
  parameter int SEED = 1;

  localparam int MAX_GROUPS = 12000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #1 clk = ~clk;

  // design under test
  logic                group_valid;
  logic                group_ready;
  logic [LANES-1:0]    group_lane_valid;
  logic [LANES*5-1:0]  group_core;
  logic [LANES*32-1:0] group_row;
  logic [1:0]          group_column;
  logic [7:0]          group_tag;
  logic                group_chunk_end;
  logic                group_desc_end;
  logic                retire;

  logic [127:0]    line_used;
  logic            alloc_valid;
  logic            alloc_close;
  logic [1:0]      alloc_column;
  logic [7:0]      alloc_tag;
  logic [32*3-1:0] alloc_fill;
  logic [32*2-1:0] alloc_slot;
  logic [32*4-1:0] alloc_total;
  logic [7:0]      pick_valid;
  logic [8*6-1:0]  pick_address;
  logic [7:0]      pick_half;
  logic [8*32-1:0] pick_data;
  logic [7:0]      bank_write_enable;
  logic [8*6-1:0]  bank_write_address;
  logic [8*64-1:0] bank_write_data;
  logic [8*64-1:0] bank_write_mask;
  logic [7:0]      write_valid;
  logic [8*7-1:0]  write_line;
  logic            read_enable;
  logic [5:0]      read_address;
  logic [8*64-1:0] read_data;

  logic         line_valid;
  logic         line_ready;
  logic [255:0] line_data;
  logic [3:0]   line_words;
  logic [4:0]   line_core;
  logic [1:0]   line_column;
  logic [7:0]   line_tag;
  logic         credit_valid;
  logic [4:0]   credit_core;
  logic [1:0]   credit_column;
  logic         credit_ready;
  logic         credit_error;

  scatter #(.LANES(LANES)) u_scatter (
    .clk (clk), .reset (reset), .gate_open (1'b0), .scan_en (1'b0),
    .group_valid (group_valid), .group_ready (group_ready),
    .group_lane_valid (group_lane_valid), .group_core (group_core), .group_row (group_row),
    .group_column (group_column), .group_tag (group_tag),
    .group_chunk_end (group_chunk_end), .group_desc_end (group_desc_end), .retire (retire),
    .line_used (line_used), .alloc_valid (alloc_valid), .alloc_close (alloc_close),
    .alloc_column (alloc_column), .alloc_tag (alloc_tag), .alloc_fill (alloc_fill),
    .alloc_slot (alloc_slot), .alloc_total (alloc_total),
    .pick_valid (pick_valid), .pick_address (pick_address), .pick_half (pick_half), .pick_data (pick_data)
  );

  crossbar u_crossbar (
    .clk (clk), .reset (reset), .gate_open (1'b0), .scan_en (1'b0),
    .pick_valid (pick_valid), .pick_address (pick_address), .pick_half (pick_half), .pick_data (pick_data),
    .bank_write_enable (bank_write_enable), .bank_write_address (bank_write_address),
    .bank_write_data (bank_write_data), .bank_write_mask (bank_write_mask),
    .write_valid (write_valid), .write_line (write_line)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    stage_bank u_bank (
      .clk (clk), .reset (reset), .gate_open (1'b0), .scan_en (1'b0),
      .write_enable (bank_write_enable[b]), .write_address (bank_write_address[6*b +: 6]),
      .write_data (bank_write_data[64*b +: 64]), .write_mask (bank_write_mask[64*b +: 64]),
      .read_enable (read_enable), .read_address (read_address),
      .read_data (read_data[64*b +: 64])
    );
  end

  emitter u_emitter (
    .clk (clk), .reset (reset), .gate_open (1'b0), .scan_en (1'b0),
    .alloc_valid (alloc_valid), .alloc_close (alloc_close), .alloc_column (alloc_column),
    .alloc_tag (alloc_tag), .alloc_fill (alloc_fill), .alloc_slot (alloc_slot),
    .alloc_total (alloc_total), .line_used (line_used),
    .write_valid (write_valid), .write_line (write_line),
    .read_enable (read_enable), .read_address (read_address), .read_data (read_data),
    .line_valid (line_valid), .line_ready (line_ready), .line_data (line_data),
    .line_words (line_words), .line_core (line_core), .line_column (line_column), .line_tag (line_tag),
    .credit_valid (credit_valid), .credit_core (credit_core), .credit_column (credit_column),
    .credit_ready (credit_ready), .credit_error (credit_error)
  );

  // stimulus list
  logic [LANES-1:0]       stim_lanes [MAX_GROUPS];
  logic [LANES-1:0][4:0]  stim_core  [MAX_GROUPS];
  logic [LANES-1:0][31:0] stim_row   [MAX_GROUPS];
  logic [1:0]             stim_column [MAX_GROUPS];
  logic [7:0]             stim_tag   [MAX_GROUPS];
  logic                   stim_chunk_end [MAX_GROUPS];
  logic                   stim_desc_end [MAX_GROUPS];
  int                     stim_chunk [MAX_GROUPS];
  int                     stim_count = 0;
  int                     chunk_count = 0;
  int                     phase_start [8];
  int                     virus_first_chunk;
  int                     virus_end_chunk;
  int                     descriptors = 0;

  int unsigned random_state = 32'h1234_5678 ^ SEED;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Virus IDs for one chunk. Sixteen cores start with fill counts 0 to 7, two
  // per count, and each later group takes one core of each count, so every
  // group writes all eight banks and fills exactly one line.
  task automatic virus_ids(output logic [4:0] ids [2048]);
    int order [32];
    int fill [16];
    int lanes [8];
    int r;
    for (int c = 0; c < 32; c++)
      order[c] = c;
    for (int i = 31; i > 0; i--) begin
      int j;
      int t;
      j = next_random() % (i + 1);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    r = 0;
    for (int i = 0; i < 16; i++) begin
      fill[i] = i % 8;
      for (int n = 0; n < i % 8; n++)
        ids[r++] = 5'(order[i]);
    end
    while (r < 2048) begin
      for (int position = 0; position < 8; position++) begin
        int candidates [16];
        int found;
        found = 0;
        for (int i = 0; i < 16; i++)
          if (fill[i] % 8 == position)
            candidates[found++] = i;
        lanes[position] = candidates[next_random() % found];
      end
      for (int l = 7; l > 0; l--) begin
        int j;
        int t;
        j = next_random() % (l + 1);
        t = lanes[l];
        lanes[l] = lanes[j];
        lanes[j] = t;
      end
      for (int l = 0; l < 8; l++) begin
        ids[r++] = 5'(order[lanes[l]]);
        fill[lanes[l]]++;
      end
    end
  endtask

  // one descriptor: rows, payload columns, ID mode (0 uniform, 1 one core, 2 two cores, 3 virus)
  task automatic add_descriptor(input int rows, input int payloads, input int mode, input logic [7:0] tag);
    logic [4:0] ids [2048];
    int chunks;
    descriptors++;
    if (rows == 0) begin
      stim_lanes[stim_count] = '0;
      stim_core[stim_count] = '0;
      stim_row[stim_count] = '0;
      stim_column[stim_count] = 2'd0;
      stim_tag[stim_count] = tag;
      stim_chunk_end[stim_count] = (tag[0] == 1'b1);
      stim_desc_end[stim_count] = 1'b1;
      stim_chunk[stim_count] = chunk_count++;
      stim_count++;
      return;
    end
    chunks = (rows + 2047) / 2048;
    for (int k = 0; k < chunks; k++) begin
      int chunk_rows;
      chunk_rows = (rows - 2048 * k) < 2048 ? rows - 2048 * k : 2048;
      if (mode == 3)
        virus_ids(ids);
      else
        for (int r = 0; r < chunk_rows; r++)
          case (mode)
            1: ids[r] = 5'd3;
            2: ids[r] = (next_random() & 1) ? 5'd9 : 5'd22;
            default: ids[r] = 5'(next_random() % 32);
          endcase
      for (int c = 0; c <= payloads; c++) begin
        for (int g = 0; g < (chunk_rows + LANES - 1) / LANES; g++) begin
          for (int l = 0; l < LANES; l++) begin
            int r;
            r = g * LANES + l;
            stim_lanes[stim_count][l] = r < chunk_rows;
            stim_core[stim_count][l] = r < chunk_rows ? ids[r] : 5'd0;
            stim_row[stim_count][l] = r < chunk_rows ? next_random() : 32'd0;
          end
          stim_column[stim_count] = 2'(c);
          stim_tag[stim_count] = tag;
          stim_chunk_end[stim_count] = (g + 1) * LANES >= chunk_rows;
          stim_desc_end[stim_count] = (g + 1) * LANES >= chunk_rows && c == payloads && k == chunks - 1;
          stim_chunk[stim_count] = chunk_count;
          stim_count++;
        end
        chunk_count++;
      end
    end
  endtask

  initial begin
    phase_start[0] = 0;
    add_descriptor(2048 * 6, 0, 0, 8'h10);
    phase_start[1] = stim_count;
    add_descriptor(1000, 3, 0, 8'h21);
    add_descriptor(0, 0, 0, 8'h22);
    add_descriptor(3, 1, 0, 8'h23);
    add_descriptor(0, 0, 0, 8'h25);
    add_descriptor(777, 2, 2, 8'h26);
    add_descriptor(600, 1, 1, 8'h27);
    phase_start[2] = stim_count;
    add_descriptor(2500, 1, 0, 8'h31);
    phase_start[3] = stim_count;
    add_descriptor(1500, 0, 0, 8'h41);
    phase_start[4] = stim_count;
    virus_first_chunk = chunk_count;
    add_descriptor(2048 * 4, 1, 3, 8'h61);
    phase_start[5] = stim_count;
    virus_end_chunk = chunk_count;
  end

  // scoreboard
  typedef struct packed {
    logic [3:0]   words;
    logic [1:0]   column;
    logic [7:0]   tag;
    logic [255:0] data;
  } line_t;

  line_t expected [32][$];
  line_t open_line [32];
  int    open_chunk [32];
  int    expected_chunk [32][$];
  int    chunk_transfers [int][$];
  bit    transfer_at [int];
  int    errors = 0;
  int    lines_seen = 0;
  int    lines_expected = 0;
  int    rows_accepted = 0;
  int    retires_seen = 0;
  int    retires_expected = 0;
  int    ring_credit [32][4];

  // driver
  int    next_group = 0;
  int    driver_limit = 0;
  bit    valid_bubbles = 0;
  int    cycle = 0;
  bit    retire_due = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && group_valid && group_ready) begin
      int g;
      g = next_group;
      for (int l = 0; l < LANES; l++)
        if (stim_lanes[g][l]) begin
          int c;
          c = stim_core[g][l];
          if (open_line[c].words == 0) begin
            open_line[c].column = stim_column[g];
            open_line[c].tag = stim_tag[g];
            open_line[c].data = '0;
            open_chunk[c] = stim_chunk[g];
          end
          open_line[c].data[32 * open_line[c].words +: 32] = stim_row[g][l];
          open_line[c].words = open_line[c].words + 4'd1;
          rows_accepted++;
          if (open_line[c].words == 4'd8) begin
            // +corrupt checks that the scoreboard catches a wrong word
            if (lines_expected == 100 && $test$plusargs("corrupt"))
              open_line[c].data[37] = ~open_line[c].data[37];
            expected[c].push_back(open_line[c]);
            expected_chunk[c].push_back(open_chunk[c]);
            lines_expected++;
            open_line[c] = '0;
          end
        end
      if (stim_chunk_end[g] || stim_desc_end[g])
        for (int c = 0; c < 32; c++)
          if (open_line[c].words != 0) begin
            expected[c].push_back(open_line[c]);
            expected_chunk[c].push_back(open_chunk[c]);
            lines_expected++;
            open_line[c] = '0;
          end
      if (stim_desc_end[g])
        retires_expected++;
      retire_due <= stim_desc_end[g];
      next_group <= g + 1;
    end else
      retire_due <= 1'b0;
    if (retire !== retire_due && !reset) begin
      $display("ERROR cycle %0d: retire %b, expected %b", cycle, retire, retire_due);
      errors++;
    end
    if (retire === 1'b1)
      retires_seen++;
  end

  always_comb begin
    int g;
    g = next_group;
    group_valid = !reset && g < driver_limit && !(valid_bubbles && (cycle % 7 == 3));
    group_lane_valid = stim_lanes[g < MAX_GROUPS ? g : 0];
    group_core = stim_core[g < MAX_GROUPS ? g : 0];
    group_row = stim_row[g < MAX_GROUPS ? g : 0];
    group_column = stim_column[g < MAX_GROUPS ? g : 0];
    group_tag = stim_tag[g < MAX_GROUPS ? g : 0];
    group_chunk_end = stim_chunk_end[g < MAX_GROUPS ? g : 0];
    group_desc_end = stim_desc_end[g < MAX_GROUPS ? g : 0];
  end

  // line sink and credit return
  int   ready_mode = 0;
  bit   starve = 0;
  int   credit_queue_core [$];
  int   credit_queue_column [$];
  int   withheld_core [$];
  int   withheld_column [$];
  logic held_valid = 1'b0;
  line_t held_line;
  int   last_line_cycle = 0;

  always_comb
    case (ready_mode)
      1: line_ready = cycle[0];
      2: line_ready = (cycle % 5) < 2;
      default: line_ready = 1'b1;
    endcase

  always @(posedge clk) begin
    if (!reset) begin
      if (held_valid && (line_valid !== 1'b1 || {line_words, line_column, line_tag, line_data} !== {held_line.words, held_line.column, held_line.tag, held_line.data})) begin
        $display("ERROR cycle %0d: line changed while not taken", cycle);
        errors++;
      end
      held_valid <= line_valid === 1'b1 && !line_ready;
      held_line <= '{words: line_words, column: line_column, tag: line_tag, data: line_data};

      if (line_valid === 1'b1 && line_ready) begin
        line_t want;
        lines_seen++;
        last_line_cycle <= cycle;
        if ($isunknown({line_words, line_core, line_column, line_tag, line_data})) begin
          $display("ERROR cycle %0d: X on the line port", cycle);
          errors++;
        end else if (expected[line_core].size() == 0) begin
          $display("ERROR cycle %0d: unexpected line for core %0d", cycle, line_core);
          errors++;
        end else begin
          want = expected[line_core].pop_front();
          chunk_transfers[expected_chunk[line_core].pop_front()].push_back(cycle);
          transfer_at[cycle] = 1'b1;
          if ({line_words, line_column, line_tag, line_data} !== {want.words, want.column, want.tag, want.data}) begin
            $display("ERROR cycle %0d: core %0d line %0d/%0d/%h, expected %0d/%0d/%h",
                     cycle, line_core, line_words, line_column, line_tag, want.words, want.column, want.tag);
            $display("  got  %h\n  want %h", line_data, want.data);
            errors++;
          end
          if (ring_credit[line_core][line_column] <= 0) begin
            $display("ERROR cycle %0d: line for ring %0d/%0d without credit", cycle, line_core, line_column);
            errors++;
          end
          ring_credit[line_core][line_column]--;
          if (starve && line_core < 8) begin
            withheld_core.push_back(line_core);
            withheld_column.push_back(line_column);
          end else begin
            credit_queue_core.push_back(line_core);
            credit_queue_column.push_back(line_column);
          end
        end
      end

      if (credit_valid && credit_ready) begin
        ring_credit[credit_core][credit_column]++;
        void'(credit_queue_core.pop_front());
        void'(credit_queue_column.pop_front());
      end
    end
  end

  always_comb begin
    credit_valid = credit_queue_core.size() != 0;
    credit_core = credit_valid ? 5'(credit_queue_core[0]) : 5'd0;
    credit_column = credit_valid ? 2'(credit_queue_column[0]) : 2'd0;
  end

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((next_group < driver_limit || lines_seen < lines_expected || credit_queue_core.size() != 0)
           && cycle - start < limit)
      @(posedge clk);
    repeat (10) @(posedge clk);
    @(negedge clk);
  endtask

  // latency of one full line on an idle engine
  int accept_cycle;
  int first_valid_cycle;

  task automatic measure_latency();
    int g;
    g = stim_count;
    for (int l = 0; l < LANES; l++) begin
      stim_lanes[g][l] = l < 8;
      stim_core[g][l] = 5'd5;
      stim_row[g][l] = next_random();
    end
    stim_column[g] = 2'd0;
    stim_tag[g] = 8'h51;
    stim_chunk_end[g] = 1'b1;
    stim_desc_end[g] = 1'b1;
    stim_chunk[g] = chunk_count++;
    stim_count++;
    descriptors++;
    @(negedge clk);
    next_group = g;
    driver_limit = stim_count;
    do
      @(posedge clk);
    while (!(group_valid && group_ready));
    accept_cycle = cycle;
    @(posedge clk);
    while (line_valid !== 1'b1)
      @(posedge clk);
    first_valid_cycle = cycle;
  endtask

  // One line every cycle in steady state, on each column chunk after the
  // first chunk and away from its first and last 32 lines. Fewer than eight
  // lanes cannot write all eight banks, so the check needs LANES = 8.
  task automatic check_virus();
    int windows;
    int gaps;
    windows = 0;
    gaps = 0;
    for (int k = virus_first_chunk + 2; k < virus_end_chunk; k++) begin
      int times [$];
      times = chunk_transfers[k];
      if (times.size() < 128) begin
        $display("ERROR: virus column chunk %0d sent only %0d lines", k, times.size());
        errors++;
        continue;
      end
      windows++;
      for (int t = times[32]; t <= times[times.size() - 33]; t++)
        if (!transfer_at.exists(t)) begin
          gaps++;
          if (gaps <= 5)
            $display("ERROR cycle %0d: no line transferred in virus column chunk %0d", t, k);
        end
    end
    $display("VIRUS %0d steady windows, %0d empty cycles in them", windows, gaps);
    if (gaps != 0)
      errors++;
  endtask

  // main sequence
  real rate;
  int  first_accept;
  int  last_accept;
  int  phase_rows;

  initial begin
    line_t none;
    none = '0;
    for (int c = 0; c < 32; c++) begin
      open_line[c] = none;
      for (int k = 0; k < 4; k++)
        ring_credit[c][k] = 0;
    end

    repeat (4) @(posedge clk);
    if (credit_ready !== 1'b0) begin
      $display("ERROR: credit_ready high during reset");
      errors++;
    end
    @(negedge clk);
    reset = 1'b0;
    repeat (2) @(posedge clk);
    if (credit_ready !== 1'b1) begin
      $display("ERROR: credit_ready low after reset");
      errors++;
    end
    @(negedge clk);

    // plentiful credits: six per ring
    for (int n = 0; n < 6; n++)
      for (int c = 0; c < 32; c++)
        for (int k = 0; k < 4; k++) begin
          credit_queue_core.push_back(c);
          credit_queue_column.push_back(k);
        end
    while (credit_queue_core.size() != 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
    @(negedge clk);

    $display("PHASE latency at cycle %0d", cycle);
    measure_latency();
    $display("LATENCY accept edge to first line_valid edge: %0d (write edge + 4 expected at 6)", first_valid_cycle - accept_cycle);
    if (first_valid_cycle - accept_cycle != 6) begin
      $display("ERROR: latency %0d", first_valid_cycle - accept_cycle);
      errors++;
    end
    wait_drained(2000);

    // rerun the rate phase from its start in the list
    next_group = phase_start[0];
    driver_limit = phase_start[1];
    @(posedge clk);
    while (!(group_valid && group_ready))
      @(posedge clk);
    first_accept = cycle;
    phase_rows = rows_accepted;
    while (next_group < driver_limit)
      @(posedge clk);
    last_accept = cycle;
    rate = real'(rows_accepted - phase_rows) / real'(last_accept - first_accept);
    $display("RATE uniform: %0d rows in %0d cycles, %0.3f rows per cycle", rows_accepted - phase_rows, last_accept - first_accept, rate);
    if (rate < 5.0) begin
      $display("ERROR: rate below 5 rows per cycle");
      errors++;
    end
    wait_drained(20000);

    $display("PHASE mixed at cycle %0d", cycle);
    // payload columns, zero-row descriptors, skewed IDs, valid bubbles, line_ready toggling
    ready_mode = 1;
    valid_bubbles = 1;
    driver_limit = phase_start[2];
    wait_drained(40000);

    $display("PHASE starvation at cycle %0d", cycle);
    // credit starvation of cores 0 to 7
    ready_mode = 2;
    valid_bubbles = 0;
    starve = 1;
    driver_limit = phase_start[3];
    repeat (3000) @(posedge clk);
    @(negedge clk);
    if (next_group >= driver_limit) begin
      $display("ERROR: starved rings did not stall the scatter");
      errors++;
    end
    starve = 0;
    while (withheld_core.size() != 0) begin
      credit_queue_core.push_back(withheld_core.pop_front());
      credit_queue_column.push_back(withheld_column.pop_front());
    end
    wait_drained(40000);

    // uniform with line_ready high again
    ready_mode = 0;
    driver_limit = phase_start[4];
    wait_drained(20000);

    $display("PHASE virus at cycle %0d", cycle);
    driver_limit = phase_start[5];
    wait_drained(20000);
    if (LANES == 8)
      check_virus();

    // credit overflow on ring 31/3
    if (credit_error !== 1'b0) begin
      $display("ERROR: credit_error set early");
      errors++;
    end
    @(negedge clk);
    for (int n = ring_credit[31][3]; n < 256; n++) begin
      credit_queue_core.push_back(31);
      credit_queue_column.push_back(3);
    end
    while (credit_queue_core.size() != 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (credit_error !== 1'b0) begin
      $display("ERROR: credit_error set at 256 credits");
      errors++;
    end
    @(negedge clk);
    credit_queue_core.push_back(31);
    credit_queue_column.push_back(3);
    repeat (6) @(posedge clk);
    if (credit_error !== 1'b1) begin
      $display("ERROR: credit_error not set by the 257th credit");
      errors++;
    end

    // final accounting
    for (int c = 0; c < 32; c++)
      if (expected[c].size() != 0 || open_line[c].words != 0) begin
        $display("ERROR: core %0d has %0d lines never emitted", c, expected[c].size());
        errors++;
      end
    if (retires_seen != descriptors || retires_expected != descriptors) begin
      $display("ERROR: %0d retire pulses for %0d descriptors", retires_seen, descriptors);
      errors++;
    end
    $display("SUMMARY groups %0d rows %0d lines %0d retires %0d errors %0d", next_group, rows_accepted, lines_seen, retires_seen, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
