// Staging bank: one register file macro with per-port gated clocks
module stage_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_open,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic force_on;
  logic write_clock;
  logic read_clock;

  assign force_on = reset | gate_open;

  clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (write_enable),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (write_clock)
  );

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read_enable),
    .force_on    (force_on),
    .scan_enable (scan_en),
    .clk_out     (read_clock)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

  // Checked only once a reset has acted. From a random start the ports can
  // collide at the first edge, while the synchronized reset still reads low.
  // Only the assertion reads this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // the macro's result is undefined for a read and a write of one address
  no_read_write_collision : assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    !(write_enable && read_enable && write_address == read_address)
  );

endmodule
