// AXI read side. Burst requests from the descriptor unit wait in a
// four-entry queue whose read pointer sits in the AR output register group,
// so m_axi_arready reaches nothing but that group's load enable. Read beats
// land in a two-entry buffer whose head the unpacker takes.
module axi_read (
  input  logic         clk,
  input  logic         reset,
  input  logic         gate_open,
  input  logic         scan_en,

  // burst requests
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [34:0]  request_address,
  input  logic [3:0]   request_length,

  // beats to the unpacker
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_error,
  input  logic         beat_take,

  // AXI read address
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arid,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,

  // AXI read data
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic [3:0]   m_axi_rid
);

  localparam int MAX_OUTSTANDING = 8;

  logic force_on;
  assign force_on = reset | gate_open;

  // constant AR fields
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arid = 4'd0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'd0;

  // request queue
  logic [3:0][38:0] request_entry;
  logic [2:0]  request_write_pointer;
  logic [3:0]  issue_count;
  logic [3:0]  done_count;
  logic        request_push;

  assign request_ready = (request_write_pointer - issue_count[2:0]) != 3'd4;
  assign request_push = request_valid & request_ready;

  for (genvar e = 0; e < 4; e++) begin : g_request
    logic entry_clk;
    logic entry_load;
    assign entry_load = request_push & (request_write_pointer[1:0] == e);
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_load),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (entry_clk)
    );
    always_ff @(posedge entry_clk)
      if (entry_load)
        request_entry[e] <= {request_address, request_length};
  end

  logic request_pointer_clk;

  clock_gate u_request_pointer_gate (
    .clk_in      (clk),
    .enable      (request_push),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (request_pointer_clk)
  );

  always_ff @(posedge request_pointer_clk)
    if (reset)
      request_write_pointer <= '0;
    else if (request_push)
      request_write_pointer <= request_write_pointer + 3'd1;

  // AR output registers
  logic        ar_clk;
  logic        ar_can_load;
  logic        ar_load;
  logic [3:0]  in_flight;
  logic [38:0] ar_head;

  assign in_flight = issue_count - done_count;
  assign ar_can_load = (request_write_pointer != issue_count[2:0]) & (in_flight < 4'(MAX_OUTSTANDING));
  assign ar_head = request_entry[issue_count[1:0]];
  assign ar_load = (m_axi_arvalid & m_axi_arready) | (~m_axi_arvalid & ar_can_load);

  clock_gate u_ar_gate (
    .clk_in      (clk),
    .enable      (ar_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (ar_clk)
  );

  always_ff @(posedge ar_clk)
    if (reset) begin
      m_axi_arvalid <= 1'b0;
      issue_count <= '0;
    end
    else if (ar_load) begin
      m_axi_arvalid <= ar_can_load;
      issue_count <= issue_count + 4'(ar_can_load);
    end

  always_ff @(posedge ar_clk)
    if (ar_load) begin
      m_axi_araddr <= {ar_head[38:4], 5'd0};
      m_axi_arlen <= {4'd0, ar_head[3:0]};
    end

  // read beat buffer
  logic         beat_push;
  logic [1:0]   buffer_write_pointer;
  logic [1:0]   buffer_read_pointer;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic [1:0][256:0] buffer_entry;

  assign beat_push = m_axi_rvalid & m_axi_rready;
  assign buffer_count = buffer_write_pointer - buffer_read_pointer;
  assign buffer_count_next = buffer_count + 2'(beat_push) - 2'(beat_take);

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    logic entry_clk;
    logic entry_load;
    assign entry_load = beat_push & (buffer_write_pointer[0] == e);
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_load),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (entry_clk)
    );
    always_ff @(posedge entry_clk)
      if (entry_load)
        buffer_entry[e] <= {m_axi_rresp != 2'd0, m_axi_rdata};
  end

  assign beat_valid = buffer_count != 2'd0;
  assign beat_data = buffer_entry[buffer_read_pointer[0]][255:0];
  assign beat_error = buffer_entry[buffer_read_pointer[0]][256];

  // buffer pointers and rready
  logic buffer_pointer_clk;
  logic buffer_pointer_load;

  assign buffer_pointer_load = beat_push | beat_take | ~m_axi_rready;

  clock_gate u_buffer_pointer_gate (
    .clk_in      (clk),
    .enable      (buffer_pointer_load),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (buffer_pointer_clk)
  );

  // rready stays high while one entry is free after this edge, which keeps
  // one beat a cycle flowing with the buffer half full
  always_ff @(posedge buffer_pointer_clk)
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      m_axi_rready <= 1'b0;
    end
    else if (buffer_pointer_load) begin
      buffer_write_pointer <= buffer_write_pointer + 2'(beat_push);
      buffer_read_pointer <= buffer_read_pointer + 2'(beat_take);
      m_axi_rready <= buffer_count_next < 2'd2;
    end

  // completed bursts
  logic done_clk;
  logic burst_done;

  assign burst_done = beat_push & m_axi_rlast;

  clock_gate u_done_gate (
    .clk_in      (clk),
    .enable      (burst_done),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (done_clk)
  );

  always_ff @(posedge done_clk)
    if (reset)
      done_count <= '0;
    else if (burst_done)
      done_count <= done_count + 4'd1;

endmodule
