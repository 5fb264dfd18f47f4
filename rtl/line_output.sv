// Line output stage: bank read capture, three-entry queue and the port register
// A picked line's banks are read at the edge after the pick, and its words
// enter the stage one edge later, either straight into the port register or
// into the queue behind it. The stage holds four lines with the port
// register, and the picks in flight are counted against that room.
module line_output (
  input  logic           clk,
  input  logic           reset,
  input  logic           gate_open,
  input  logic           scan_en,

  input  logic           pick_valid,
  input  logic [4:0]     pick_core,
  input  logic           pick_half,
  input  logic [1:0]     pick_column,
  input  logic [3:0]     pick_words,
  input  logic [7:0]     pick_tag,
  output logic           stage_room,

  input  logic [8*64-1:0] read_data,

  output logic           line_valid,
  input  logic           line_ready,
  output logic [255:0]   line_data,
  output logic [3:0]     line_words,
  output logic [4:0]     line_core,
  output logic [1:0]     line_column,
  output logic [7:0]     line_tag
);

  localparam int QUEUE = 3;
  localparam int META = 4 + 5 + 2 + 8;

  logic force_on;
  assign force_on = reset | gate_open;

  // read stage, alongside the bank read
  logic            read_valid;
  logic            read_half;
  logic [META-1:0] read_meta;
  logic [3:0]      read_words;
  logic            read_clock;

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (pick_valid | read_valid),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (read_clock)
  );

  always_ff @(posedge read_clock)
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= pick_valid;

  always_ff @(posedge read_clock)
    if (pick_valid) begin
      read_half <= pick_half;
      read_meta <= {pick_words, pick_core, pick_column, pick_tag};
    end

  assign read_words = read_meta[META-1 -: 4];

  // take the slot's half of each bank and clear the words past the count
  logic [255:0] read_line;

  always_comb
    for (int b = 0; b < 8; b++)
      if (4'(b) < read_words)
        read_line[32*b +: 32] = read_half ? read_data[64*b + 32 +: 32] : read_data[64*b +: 32];
      else
        read_line[32*b +: 32] = '0;

  // queue behind the port register
  logic [QUEUE-1:0][255:0]    queue_data;
  logic [QUEUE-1:0][META-1:0] queue_meta;
  logic [1:0]                 queue_head;
  logic [1:0]                 queue_tail;
  logic [1:0]                 queue_count;
  logic                       queue_empty;
  logic                       output_load;
  logic                       push;
  logic                       pop;
  logic                       transfer;

  // line_ready only opens the port register's load, and the queue follows it
  assign output_load = line_ready | ~line_valid;
  assign transfer = line_valid & line_ready;
  assign queue_empty = queue_count == 2'd0;
  assign pop = output_load & ~queue_empty;
  assign push = read_valid & ~(output_load & queue_empty);

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return index == 2'(QUEUE - 1) ? 2'd0 : index + 2'd1;
  endfunction

  logic queue_clock;
  logic control_clock;

  clock_gate u_queue_gate (
    .clk_in      (clk),
    .enable      (push),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (queue_clock)
  );

  always_ff @(posedge queue_clock)
    if (push) begin
      queue_data[queue_tail] <= read_line;
      queue_meta[queue_tail] <= read_meta;
    end

  // lines held from the pick to the transfer
  logic [2:0] held;

  clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (pick_valid | read_valid | line_valid | ~queue_empty),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (control_clock)
  );

  always_ff @(posedge control_clock)
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      held <= '0;
    end else begin
      if (push)
        queue_tail <= next_index(queue_tail);
      if (pop)
        queue_head <= next_index(queue_head);
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      held <= held + {2'd0, pick_valid} - {2'd0, transfer};
    end

  // the line in the pick register is not in held yet
  assign stage_room = held + {2'd0, pick_valid} < 3'd4;

  // port register
  logic output_clock;
  logic [META-1:0] output_meta;

  clock_gate u_output_gate (
    .clk_in      (clk),
    .enable      (output_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (output_clock)
  );

  always_ff @(posedge output_clock)
    if (reset)
      line_valid <= 1'b0;
    else if (output_load)
      line_valid <= ~queue_empty | read_valid;

  // head entry
  // The head index never reaches 3, and an explicit select keeps the unused
  // code from reading past the three entries.
  logic [255:0]    head_data;
  logic [META-1:0] head_meta;

  always_comb
    case (queue_head)
      2'd1: begin
        head_data = queue_data[1];
        head_meta = queue_meta[1];
      end
      2'd2: begin
        head_data = queue_data[2];
        head_meta = queue_meta[2];
      end
      default: begin
        head_data = queue_data[0];
        head_meta = queue_meta[0];
      end
    endcase

  always_ff @(posedge output_clock)
    if (output_load) begin
      if (!queue_empty) begin
        line_data <= head_data;
        output_meta <= head_meta;
      end else if (read_valid) begin
        line_data <= read_line;
        output_meta <= read_meta;
      end
    end

  assign {line_words, line_core, line_column, line_tag} = output_meta;

endmodule
