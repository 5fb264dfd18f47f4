// Partition unit. P1 derives a 5-bit core ID for every key row (radix field
// or CRC-32C) and, for payload rows, reads the word of the partition vector
// that the key chunk wrote. P2 registers the IDs and is the group register
// seen by the scatter. Key IDs are written to PV[chunk mod 2] as 64-bit
// words of eight byte-wide IDs, once per eight rows.
module partition #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                gate_open,
  input  logic                scan_en,
  output logic                advance,

  // U2 group
  input  logic                unpacked_valid,
  input  logic [LANES-1:0]    unpacked_lane_valid,
  input  logic [LANES*32-1:0] unpacked_row,
  input  logic [3:0]          unpacked_count,
  input  logic [10:0]         unpacked_first_row,
  input  logic [1:0]          unpacked_column,
  input  logic [7:0]          unpacked_tag,
  input  logic                unpacked_hash,
  input  logic [4:0]          unpacked_radix_lo,
  input  logic [2:0]          unpacked_radix_bits,
  input  logic                unpacked_vector,
  input  logic                unpacked_chunk_end,
  input  logic                unpacked_desc_end,

  // group to the scatter
  output logic                group_valid,
  input  logic                group_ready,
  output logic [LANES-1:0]    group_lane_valid,
  output logic [LANES*5-1:0]  group_core,
  output logic [LANES*32-1:0] group_row,
  output logic [1:0]          group_column,
  output logic [7:0]          group_tag,
  output logic                group_chunk_end,
  output logic                group_desc_end,

  // what P2 holds after this edge
  output logic                next_group_valid,
  output logic [LANES-1:0]    next_lane_valid,
  output logic [LANES*5-1:0]  next_group_core
);

  logic force_on;
  assign force_on = reset | gate_open;

  // the whole pipeline moves unless the scatter holds a shown group
  assign advance = ~group_valid | group_ready;

  // key IDs
  logic [4:0] key_id [LANES];
  logic [4:0] radix_mask;

  assign radix_mask = 5'h1F >> (3'd5 - unpacked_radix_bits);

  for (genvar i = 0; i < LANES; i++) begin : g_id
    logic [31:0] row;
    logic [31:0] crc;
    logic [31:0] field;
    assign row = unpacked_row[32*i +: 32];
    assign field = row >> unpacked_radix_lo;
    crc32c u_crc (
      .key (row),
      .crc (crc)
    );
    assign key_id[i] = unpacked_hash ? crc[4:0] : (field[4:0] & radix_mask);
  end

  // P1
  logic                p1_valid;
  logic [LANES-1:0]    p1_lane_valid;
  logic [LANES*32-1:0] p1_row;
  logic [4:0]          p1_id [LANES];
  logic [3:0]          p1_count;
  logic [10:0]         p1_first_row;
  logic [1:0]          p1_column;
  logic [7:0]          p1_tag;
  logic                p1_vector;
  logic                p1_chunk_end;
  logic                p1_desc_end;

  logic p1_valid_clk;
  logic p1_clk;
  logic p1_load;

  assign p1_load = advance & unpacked_valid;

  clock_gate u_p1_valid_gate (
    .clk_in      (clk),
    .enable      (advance),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (p1_valid_clk)
  );

  always_ff @(posedge p1_valid_clk)
    if (reset)
      p1_valid <= 1'b0;
    else if (advance)
      p1_valid <= unpacked_valid;

  clock_gate u_p1_gate (
    .clk_in      (clk),
    .enable      (p1_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (p1_clk)
  );

  always_ff @(posedge p1_clk)
    if (p1_load) begin
      p1_lane_valid <= unpacked_lane_valid;
      p1_row <= unpacked_row;
      p1_count <= unpacked_count;
      p1_first_row <= unpacked_first_row;
      p1_column <= unpacked_column;
      p1_tag <= unpacked_tag;
      p1_vector <= unpacked_vector;
      p1_chunk_end <= unpacked_chunk_end;
      p1_desc_end <= unpacked_desc_end;
    end

  for (genvar i = 0; i < LANES; i++) begin : g_p1_id
    always_ff @(posedge p1_clk)
      if (p1_load)
        p1_id[i] <= key_id[i];
  end

  // PV accesses
  logic        p1_key_write;
  logic        read;
  logic        read_vector;
  logic [7:0]  read_address;
  logic        write;
  logic        write_vector;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] read_data [2];
  logic [63:0] vector_data;
  logic [4:0]  payload_id [LANES];

  assign p1_key_write = advance & p1_valid & (p1_column == 2'd0) & (p1_count != 4'd0);

  // The read is sampled together with P1. While P1 is held its word is read
  // again, because the macro keeps no read data across an idle edge.
  assign read = advance ? (unpacked_valid & (unpacked_column != 2'd0)) : (p1_valid & (p1_column != 2'd0));
  assign read_vector = advance ? unpacked_vector : p1_vector;
  assign vector_data = read_data[p1_vector];

  logic [1:0] pv_enable;
  logic [1:0] pv_write;
  logic [7:0] pv_address [2];

  for (genvar m = 0; m < 2; m++) begin : g_pv_access
    assign pv_write[m] = write & (write_vector == m);
    assign pv_enable[m] = pv_write[m] | (read & (read_vector == m));
    assign pv_address[m] = pv_write[m] ? write_address : read_address;
  end

  pv_ram u_pv0 (
    .clk        (clk),
    .reset      (reset),
    .gate_open  (gate_open),
    .scan_en    (scan_en),
    .enable     (pv_enable[0]),
    .write      (pv_write[0]),
    .address    (pv_address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  pv_ram u_pv1 (
    .clk        (clk),
    .reset      (reset),
    .gate_open  (gate_open),
    .scan_en    (scan_en),
    .enable     (pv_enable[1]),
    .write      (pv_write[1]),
    .address    (pv_address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  if (LANES == 8) begin : g_full
    // groups are word aligned, so every group is one PV word
    assign read_address = advance ? unpacked_first_row[10:3] : p1_first_row[10:3];
    assign write = p1_key_write;
    assign write_vector = p1_vector;
    assign write_address = p1_first_row[10:3];

    for (genvar i = 0; i < 8; i++) begin : g_byte
      assign write_data[8*i +: 8] = {3'd0, p1_id[i]};
      assign payload_id[i] = vector_data[8*i +: 5];
    end
  end
  else begin : g_narrow
    // Groups of fewer than eight rows are gathered into whole words. A key
    // chunk whose last group overflows a word leaves a partial word, which
    // is written at the next edge while the chunk gap keeps the macro free.
    logic [127:0] gathered;
    logic [63:0]  gather;
    logic [3:0]   gather_count;
    logic [4:0]   gather_sum;
    logic [7:0]   word;
    logic         pending;
    logic [63:0]  pending_data;
    logic         pending_vector;
    logic         word_full;
    logic         word_write;
    logic [63:0]  held;
    logic [127:0] pair;
    logic [3:0]   start_byte;
    logic [10:0]  read_last_row;
    logic [10:0]  unpacked_last_row;
    logic [10:0]  p1_last_row;

    always_comb begin
      logic [127:0] incoming;
      incoming = '0;
      for (int i = 0; i < LANES; i++)
        incoming[8*i +: 8] = {3'd0, p1_id[i]};
      // bytes above the count are stale from the last chunk
      gathered = (incoming << (8 * gather_count)) | {64'd0, gather & ~(64'hFFFF_FFFF_FFFF_FFFF << (8 * gather_count))};
    end

    assign gather_sum = 5'(gather_count) + 5'(p1_count);
    assign word_full = gather_sum >= 5'd8;
    assign word_write = p1_key_write & (word_full | p1_chunk_end);

    assign write = word_write | pending;
    assign write_vector = pending ? pending_vector : p1_vector;
    assign write_address = word;
    assign write_data = pending ? pending_data : gathered[63:0];

    logic gather_clk;
    logic gather_load;

    assign gather_load = p1_key_write | pending;

    clock_gate u_gather_gate (
      .clk_in      (clk),
      .enable      (gather_load),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (gather_clk)
    );

    always_ff @(posedge gather_clk)
      if (reset) begin
        gather_count <= '0;
        word <= '0;
        pending <= 1'b0;
      end
      else if (gather_load) begin
        if (pending) begin
          pending <= 1'b0;
          word <= '0;
        end
        else if (p1_chunk_end) begin
          gather_count <= '0;
          pending <= word_full & (gather_sum != 5'd8);
          word <= (word_full & (gather_sum != 5'd8)) ? word + 8'd1 : 8'd0;
        end
        else if (word_full) begin
          gather_count <= 4'(gather_sum - 5'd8);
          word <= word + 8'd1;
        end
        else
          gather_count <= gather_sum[3:0];
      end

    always_ff @(posedge gather_clk)
      if (p1_key_write) begin
        gather <= word_full ? gathered[127:64] : gathered[63:0];
        pending_data <= gathered[127:64];
        pending_vector <= p1_vector;
      end

    // payload reads fetch the word of the group's last row and keep the
    // previous word for the rows before it
    assign unpacked_last_row = unpacked_first_row + 11'(unpacked_count) - 11'd1;
    assign p1_last_row = p1_first_row + 11'(p1_count) - 11'd1;
    assign read_last_row = advance ? unpacked_last_row : p1_last_row;
    assign read_address = read_last_row[10:3];

    assign pair = {vector_data, held};
    assign start_byte = (p1_first_row[2:0] == 3'd0) ? 4'd8 : {1'b0, p1_first_row[2:0]};

    for (genvar i = 0; i < LANES; i++) begin : g_byte
      logic [127:0] from_start;
      assign from_start = pair >> (8 * start_byte);
      assign payload_id[i] = from_start[8*i +: 5];
    end

    logic held_clk;
    logic held_load;

    assign held_load = advance & p1_valid & (p1_column != 2'd0);

    clock_gate u_held_gate (
      .clk_in      (clk),
      .enable      (held_load),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (held_clk)
    );

    always_ff @(posedge held_clk)
      if (held_load)
        held <= vector_data;
  end

  // P2
  logic p2_valid_clk;
  logic p2_clk;
  logic p2_load;

  assign p2_load = advance & p1_valid;

  clock_gate u_p2_valid_gate (
    .clk_in      (clk),
    .enable      (advance),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (p2_valid_clk)
  );

  always_ff @(posedge p2_valid_clk)
    if (reset)
      group_valid <= 1'b0;
    else if (advance)
      group_valid <= p1_valid;

  clock_gate u_p2_gate (
    .clk_in      (clk),
    .enable      (p2_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (p2_clk)
  );

  always_ff @(posedge p2_clk)
    if (p2_load) begin
      group_lane_valid <= p1_lane_valid;
      group_row <= p1_row;
      group_column <= p1_column;
      group_tag <= p1_tag;
      group_chunk_end <= p1_chunk_end;
      group_desc_end <= p1_desc_end;
    end

  logic [LANES*5-1:0] p2_core;

  for (genvar i = 0; i < LANES; i++) begin : g_p2_id
    assign p2_core[5*i +: 5] = (p1_column == 2'd0) ? p1_id[i] : payload_id[i];

    always_ff @(posedge p2_clk)
      if (p2_load)
        group_core[5*i +: 5] <= p2_core[5*i +: 5];
  end

  assign next_group_valid = !reset & (advance ? p1_valid : group_valid);
  assign next_lane_valid = p2_load ? p1_lane_valid : group_lane_valid;
  assign next_group_core = p2_load ? p2_core : group_core;

  // the chunk gap keeps a write and a read of one macro apart
  always_ff @(posedge clk)
    if (!reset)
      assert (!(write & read & (write_vector == read_vector)))
        else $error("partition vector %0d written and read at one edge", write_vector);

endmodule
