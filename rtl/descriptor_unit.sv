// Descriptor unit. It takes one descriptor at a time, walks its column
// chunks in the order key, payload 1 to 3 for each chunk of 2,048 rows, and
// for each column chunk pushes a chunk record for the unpacker and INCR
// bursts of up to 16 beats that stop at 4 KB boundaries. Started descriptors
// wait in a four-entry table until the scatter retires them, which gives the
// completion its error flag and keeps completions in push order.
module descriptor_unit
  import biskra_pkg::*;
#(
  // edges from a retire to the completion queue's free count showing the push
  parameter int FREE_LATENCY = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 gate_open,
  input  logic                 scan_en,

  // descriptor queue
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  descriptor_t          desc,

  // completion queue
  output logic                 completion_valid,
  output completion_t          completion,
  input  logic [2:0]           completion_free,

  input  logic                 apb_reset_seen,
  input  logic                 retire,

  // burst requests
  output logic                 request_valid,
  input  logic                 request_ready,
  output logic [34:0]          request_address,
  output logic [3:0]           request_length,

  // chunk records
  output logic                 chunk_valid,
  input  logic                 chunk_ready,
  output logic [1:0]           chunk_column,
  output logic [11:0]          chunk_rows,
  output logic [8:0]           chunk_beats,
  output logic [5:0]           chunk_width,
  output logic [7:0]           chunk_tag,
  output logic                 chunk_hash,
  output logic [4:0]           chunk_radix_lo,
  output logic [2:0]           chunk_radix_bits,
  output logic                 chunk_vector,
  output logic                 chunk_desc_end,

  // descriptor fully unpacked
  input  logic                 finish_valid,
  input  logic                 finish_error
);

  localparam int RECORD_BITS = 2 + 12 + 9 + 6 + 8 + 1 + 5 + 3 + 1 + 1;

  typedef enum logic [1:0] {
    IDLE,
    SIZE,
    RECORD,
    BURST
  } split_state_t;

  logic force_on;
  assign force_on = reset | gate_open;

  split_state_t        state;
  logic [5:0]          width;
  logic [1:0]          payloads;
  logic [7:0]          tag;
  logic                hash;
  logic [4:0]          radix_lo;
  logic [2:0]          radix_bits;
  logic [ROW_BITS-1:0] rows_after;
  logic [11:0]         rows;
  logic [8:0]          beats;
  logic [8:0]          beats_left;
  logic [1:0]          column;
  logic                vector;
  logic [3:0][34:0]    address;

  logic                start;
  logic                record_push;
  logic                record_full;
  logic                column_end;
  logic                last_column;
  logic                desc_end;
  logic                burst_issue;
  logic [4:0]          burst_beats;
  logic [7:0]          to_boundary;

  // completion room
  logic [2:0] started_count;
  logic [2:0] settle;

  assign desc_ready = (state == IDLE) & ~reset & ~apb_reset_seen & (settle == 3'd0) & (completion_free > started_count);
  assign start = desc_valid & desc_ready;

  // column chunk sequencing
  assign last_column = (column == payloads) | (rows == 12'd0);
  assign desc_end = (rows_after == '0) & last_column;
  assign record_push = (state == RECORD) & ~record_full;
  assign column_end = (state == BURST) & (beats_left == 9'd0);

  assign to_boundary = 8'd128 - {1'b0, address[column][6:0]};

  always_comb begin
    burst_beats = 5'd16;
    if (beats_left < 9'(burst_beats))
      burst_beats = beats_left[4:0];
    if (to_boundary < 8'(burst_beats))
      burst_beats = to_boundary[4:0];
  end

  assign request_valid = (state == BURST) & (beats_left != 9'd0);
  assign request_address = address[column];
  assign request_length = 4'(burst_beats - 5'd1);
  assign burst_issue = request_valid & request_ready;

  // descriptor fields
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk_in      (clk),
    .enable      (start),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (fields_clk)
  );

  always_ff @(posedge fields_clk)
    if (start) begin
      width <= desc.width;
      payloads <= desc.payloads;
      tag <= desc.tag;
      hash <= desc.hash;
      radix_lo <= desc.radix_lo;
      radix_bits <= desc.radix_bits;
    end

  // splitter state
  logic split_clk;
  logic split_load;

  assign split_load = start | (state == SIZE) | record_push | column_end | burst_issue;

  clock_gate u_split_gate (
    .clk_in      (clk),
    .enable      (split_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (split_clk)
  );

  always_ff @(posedge split_clk)
    if (reset)
      state <= IDLE;
    else if (split_load) begin
      if (start)
        state <= SIZE;
      else if (state == SIZE)
        state <= RECORD;
      else if (record_push)
        state <= BURST;
      else if (column_end) begin
        if (desc_end)
          state <= IDLE;
        else if (last_column)
          state <= SIZE;
        else
          state <= RECORD;
      end
    end

  always_ff @(posedge split_clk)
    if (split_load) begin
      if (start) begin
        column <= 2'd0;
        vector <= 1'b0;
        if (desc.rows > ROW_BITS'(CHUNK_ROWS)) begin
          rows <= 12'(CHUNK_ROWS);
          rows_after <= desc.rows - ROW_BITS'(CHUNK_ROWS);
        end
        else begin
          rows <= desc.rows[11:0];
          rows_after <= '0;
        end
      end
      else if (state == SIZE)
        beats <= 9'((17'(rows) * 17'(width) + 17'd255) >> 8);
      else if (record_push)
        beats_left <= beats;
      else if (column_end) begin
        if (last_column) begin
          column <= 2'd0;
          vector <= ~vector;
          if (rows_after > ROW_BITS'(CHUNK_ROWS)) begin
            rows <= 12'(CHUNK_ROWS);
            rows_after <= rows_after - ROW_BITS'(CHUNK_ROWS);
          end
          else begin
            rows <= rows_after[11:0];
            rows_after <= '0;
          end
        end
        else
          column <= column + 2'd1;
      end
      else if (burst_issue)
        beats_left <= beats_left - 9'(burst_beats);
    end

  // column addresses
  for (genvar c = 0; c < 4; c++) begin : g_address
    logic address_clk;
    logic address_load;
    assign address_load = start | (burst_issue & (column == c));
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (address_load),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (address_clk)
    );
    always_ff @(posedge address_clk)
      if (start) begin
        case (c)
          0:       address[c] <= desc.key_addr;
          1:       address[c] <= desc.payload0_addr;
          2:       address[c] <= desc.payload1_addr;
          default: address[c] <= desc.payload2_addr;
        endcase
      end
      else if (address_load)
        address[c] <= address[c] + 35'(burst_beats);
  end

  // chunk record queue
  logic [3:0][RECORD_BITS-1:0] record_entry;
  logic [2:0]             record_write_pointer;
  logic [2:0]             record_read_pointer;
  logic [RECORD_BITS-1:0] record_head;
  logic                   record_pop;

  assign record_full = (record_write_pointer - record_read_pointer) == 3'd4;
  assign chunk_valid = record_write_pointer != record_read_pointer;
  assign record_pop = chunk_valid & chunk_ready;
  assign record_head = record_entry[record_read_pointer[1:0]];
  assign {chunk_column, chunk_rows, chunk_beats, chunk_width, chunk_tag, chunk_hash,
          chunk_radix_lo, chunk_radix_bits, chunk_vector, chunk_desc_end} = record_head;

  for (genvar e = 0; e < 4; e++) begin : g_record
    logic entry_clk;
    logic entry_load;
    assign entry_load = record_push & (record_write_pointer[1:0] == e);
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_load),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (entry_clk)
    );
    always_ff @(posedge entry_clk)
      if (entry_load)
        record_entry[e] <= {column, rows, beats, width, tag, hash, radix_lo, radix_bits, vector, desc_end};
  end

  logic record_pointer_clk;

  clock_gate u_record_pointer_gate (
    .clk_in      (clk),
    .enable      (record_push | record_pop),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (record_pointer_clk)
  );

  always_ff @(posedge record_pointer_clk)
    if (reset) begin
      record_write_pointer <= '0;
      record_read_pointer <= '0;
    end
    else begin
      if (record_push)
        record_write_pointer <= record_write_pointer + 3'd1;
      if (record_pop)
        record_read_pointer <= record_read_pointer + 3'd1;
    end

  // started descriptors, in push order
  logic [3:0][7:0] started_tag;
  logic [3:0] started_error;
  logic [3:0] started_discard;
  logic [2:0] start_pointer;
  logic [2:0] finish_pointer;
  logic [2:0] retire_pointer;

  assign started_count = start_pointer - retire_pointer;

  for (genvar e = 0; e < 4; e++) begin : g_started
    logic entry_clk;
    logic entry_start;
    logic entry_finish;
    logic entry_load;
    assign entry_start = start & (start_pointer[1:0] == e);
    assign entry_finish = finish_valid & (finish_pointer[1:0] == e);
    assign entry_load = entry_start | entry_finish | apb_reset_seen;
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_load),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (entry_clk)
    );
    // a descriptor started before an APB reset still runs, but its
    // completion must not reach the new software
    always_ff @(posedge entry_clk)
      if (entry_load) begin
        if (entry_start)
          started_tag[e] <= desc.tag;
        if (entry_start)
          started_error[e] <= 1'b0;
        else if (entry_finish)
          started_error[e] <= finish_error;
        if (apb_reset_seen)
          started_discard[e] <= 1'b1;
        else if (entry_start)
          started_discard[e] <= 1'b0;
      end
  end

  logic started_pointer_clk;
  logic started_pointer_load;

  assign started_pointer_load = start | finish_valid | retire | (settle != 3'd0);

  clock_gate u_started_pointer_gate (
    .clk_in      (clk),
    .enable      (started_pointer_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (started_pointer_clk)
  );

  // after a retire, starts wait until the free count has seen the push
  always_ff @(posedge started_pointer_clk)
    if (reset) begin
      start_pointer <= '0;
      finish_pointer <= '0;
      retire_pointer <= '0;
      settle <= '0;
    end
    else if (started_pointer_load) begin
      if (start)
        start_pointer <= start_pointer + 3'd1;
      if (finish_valid)
        finish_pointer <= finish_pointer + 3'd1;
      if (retire)
        retire_pointer <= retire_pointer + 3'd1;
      if (retire)
        settle <= 3'(FREE_LATENCY);
      else if (settle != 3'd0)
        settle <= settle - 3'd1;
    end

  // completion push
  logic completion_clk;
  logic completion_load;

  assign completion_load = retire | completion_valid;

  clock_gate u_completion_gate (
    .clk_in      (clk),
    .enable      (completion_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (completion_clk)
  );

  always_ff @(posedge completion_clk)
    if (reset)
      completion_valid <= 1'b0;
    else if (completion_load)
      completion_valid <= retire & ~started_discard[retire_pointer[1:0]] & ~apb_reset_seen;

  always_ff @(posedge completion_clk)
    if (retire) begin
      completion.tag <= started_tag[retire_pointer[1:0]];
      completion.error <= started_error[retire_pointer[1:0]];
    end

endmodule
