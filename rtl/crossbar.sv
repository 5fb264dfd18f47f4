// S3 crossbar: registers each bank's picked row and drives the bank write port
module crossbar (
  input  logic           clk,
  input  logic           reset,
  input  logic           gate_open,
  input  logic           scan_en,

  input  logic [7:0]     pick_valid,
  input  logic [8*6-1:0] pick_address,
  input  logic [7:0]     pick_half,
  input  logic [8*32-1:0] pick_data,

  output logic [7:0]     bank_write_enable,
  output logic [8*6-1:0] bank_write_address,
  output logic [8*64-1:0] bank_write_data,
  output logic [8*64-1:0] bank_write_mask,

  output logic [7:0]     write_valid,
  output logic [8*7-1:0] write_line
);

  logic force_on;
  assign force_on = reset | gate_open;

  logic [7:0]       valid;
  logic [7:0][5:0]  address;
  logic [7:0]       half;
  logic [7:0][31:0] data;

  logic valid_clock;

  clock_gate u_valid_gate (
    .clk_in      (clk),
    .enable      ((|pick_valid) | (|valid)),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (valid_clock)
  );

  always_ff @(posedge valid_clock)
    if (reset)
      valid <= '0;
    else
      valid <= pick_valid;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic row_clock;

    clock_gate u_row_gate (
      .clk_in      (clk),
      .enable      (pick_valid[b]),
      .force_on    (force_on),
      .scan_enable (scan_en),
      .clk_out     (row_clock)
    );

    always_ff @(posedge row_clock)
      if (pick_valid[b]) begin
        address[b] <= pick_address[6*b +: 6];
        half[b] <= pick_half[b];
        data[b] <= pick_data[32*b +: 32];
      end

    // the slot's half of the 64-bit word is chosen by the bit mask
    assign bank_write_enable[b] = valid[b];
    assign bank_write_address[6*b +: 6] = address[b];
    assign bank_write_data[64*b +: 64] = {data[b], data[b]};
    assign bank_write_mask[64*b +: 64] = half[b] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // line index is partition, then slot {half, address[0]}
    assign write_valid[b] = valid[b];
    assign write_line[7*b +: 7] = {address[b][5:1], half[b], address[b][0]};
  end

endmodule
