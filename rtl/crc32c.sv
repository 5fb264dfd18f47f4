// CRC-32C of one 32-bit key, bytes in little-endian order
module crc32c (
  input  logic [31:0] key,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // reflected bitwise form, which synthesis folds into one XOR tree per bit
  always_comb begin
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 32; i++) begin
      if (state[0] ^ key[i])
        state = (state >> 1) ^ POLYNOMIAL;
      else
        state = state >> 1;
    end
    crc = ~state;
  end

endmodule
