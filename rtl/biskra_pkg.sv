// Shared types and sizes
package biskra_pkg;

  localparam int PARTITIONS = 32;
  localparam int SLOTS = 4;
  localparam int CHUNK_ROWS = 2048;
  localparam int ADDR_BITS = 40;
  localparam int ROW_BITS = 24;

  // descriptor as pushed over APB and carried by the descriptor queue
  typedef struct packed {
    logic [7:0]           tag;
    logic                 hash;
    logic [4:0]           radix_lo;
    logic [2:0]           radix_bits;
    logic [1:0]           payloads;
    logic [5:0]           width;
    logic [ROW_BITS-1:0]  rows;
    logic [ADDR_BITS-6:0] payload2_addr;
    logic [ADDR_BITS-6:0] payload1_addr;
    logic [ADDR_BITS-6:0] payload0_addr;
    logic [ADDR_BITS-6:0] key_addr;
  } descriptor_t;

  // completion as carried by the completion queue
  typedef struct packed {
    logic       error;
    logic [7:0] tag;
  } completion_t;

endpackage
