// Simulation model of the kit's fakeregfile_64x64 register file macro
module fakeregfile_64x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [5:0]  waddr_in,
  input      [5:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // Both ports record their last edge so that a read and a write of one
  // address at one edge return X, whichever block the simulator runs first.
  time       write_time;
  reg  [5:0] write_address;
  reg        write_seen;
  time       read_time;
  reg  [5:0] read_address;
  reg        read_seen;

  initial begin
    write_seen = 1'b0;
    read_seen = 1'b0;
  end

  always @(posedge wclk)
    if (wen_in) begin
      memory[waddr_in] = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $time;
      write_address = waddr_in;
      write_seen = 1'b1;
      if (read_seen && read_time == $time && read_address == waddr_in)
        rdata_out <= 64'bx;
    end

  always @(posedge rclk)
    if (ren_in) begin
      read_time = $time;
      read_address = raddr_in;
      read_seen = 1'b1;
      if (write_seen && write_time == $time && write_address == raddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end

endmodule
