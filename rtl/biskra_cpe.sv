// Column partitioning engine of one cluster.
// A descriptor posted over APB crosses into the core clock, where its key
// column and up to three payload columns are read over AXI, cut into codes,
// given a core ID per row and scattered into staging lines. Full lines leave
// on the line stream against per-ring credits, and the completion crosses
// back to the APB side.
module biskra_cpe
  import biskra_pkg::*;
#(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 56
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // AXI read address
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic [3:0]             m_axi_arid,
  output logic [3:0]             m_axi_arcache,
  output logic [2:0]             m_axi_arprot,

  // AXI read data
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic [3:0]             m_axi_rid,

  // line stream
  output logic                   line_valid,
  input  logic                   line_ready,
  output logic [255:0]           line_data,
  output logic [3:0]             line_words,
  output logic [4:0]             line_core,
  output logic [1:0]             line_column,
  output logic [7:0]             line_tag,

  // credit return
  input  logic                   credit_valid,
  input  logic [4:0]             credit_core,
  input  logic [1:0]             credit_column,
  output logic                   credit_ready,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq
);

  // resets, each synchronized into both clocks
  logic core_reset;
  logic apb_reset;
  logic core_reset_in_apb;
  logic apb_reset_in_core;
  logic core_queue_reset;
  logic apb_queue_reset;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  reset_sync u_core_reset_apb (
    .clk       (pclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset_in_apb)
  );

  reset_sync u_apb_reset_core (
    .clk       (clk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset_in_core)
  );

  // Both sides of each queue stay in reset while either reset is asserted.
  assign core_queue_reset = core_reset | apb_reset_in_core;
  assign apb_queue_reset = apb_reset | core_reset_in_apb;

  // quasi-static levels
  logic gate_open_apb;
  logic gate_open;
  logic credit_error;
  logic credit_error_apb;
  logic credit_clear_toggle;

  sync_bit u_gate_open_sync (
    .clk (clk),
    .d   (gate_open_apb),
    .q   (gate_open)
  );

  sync_bit u_credit_error_sync (
    .clk (pclk),
    .d   (credit_error),
    .q   (credit_error_apb)
  );

  assign scan_out = '0;

  // APB bank
  logic        push_valid;
  descriptor_t push_descriptor;
  logic [2:0]  push_free;
  logic        done_valid;
  completion_t done_completion;
  logic        done_ready;

  apb_regs u_apb (
    .pclk            (pclk),
    .reset           (apb_reset),
    .core_reset      (core_reset_in_apb),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .push_valid      (push_valid),
    .push_descriptor (push_descriptor),
    .push_free       (push_free),
    .done_valid      (done_valid),
    .done_completion (done_completion),
    .done_ready      (done_ready),
    .credit_error    (credit_error_apb),
    .credit_clear_toggle (credit_clear_toggle),
    .gate_open       (gate_open_apb)
  );

  // crossing queues
  logic        desc_valid;
  logic        desc_ready;
  descriptor_t desc;
  logic        completion_valid;
  completion_t completion;
  logic [2:0]  completion_free;

  async_fifo #(
    .WIDTH ($bits(descriptor_t))
  ) u_descriptor_queue (
    .scan_en         (scan_en),
    .write_clk       (pclk),
    .write_reset     (apb_queue_reset),
    .write_gate_open (gate_open_apb),
    .write_valid     (push_valid),
    .write_data      (push_descriptor),
    .write_free      (push_free),
    .read_clk        (clk),
    .read_reset      (core_queue_reset),
    .read_gate_open  (gate_open),
    .read_valid      (desc_valid),
    .read_ready      (desc_ready),
    .read_data       (desc)
  );

  async_fifo #(
    .WIDTH ($bits(completion_t))
  ) u_completion_queue (
    .scan_en         (scan_en),
    .write_clk       (clk),
    .write_reset     (core_queue_reset),
    .write_gate_open (gate_open),
    .write_valid     (completion_valid),
    .write_data      (completion),
    .write_free      (completion_free),
    .read_clk        (pclk),
    .read_reset      (apb_queue_reset),
    .read_gate_open  (gate_open_apb),
    .read_valid      (done_valid),
    .read_ready      (done_ready),
    .read_data       (done_completion)
  );

  // descriptor unit
  logic        retire;
  logic        request_valid;
  logic        request_ready;
  logic [34:0] request_address;
  logic [3:0]  request_length;
  logic        chunk_valid;
  logic        chunk_ready;
  logic [1:0]  chunk_column;
  logic [11:0] chunk_rows;
  logic [8:0]  chunk_beats;
  logic [5:0]  chunk_width;
  logic [7:0]  chunk_tag;
  logic        chunk_hash;
  logic [4:0]  chunk_radix_lo;
  logic [2:0]  chunk_radix_bits;
  logic        chunk_vector;
  logic        chunk_desc_end;
  logic        finish_valid;
  logic        finish_error;

  descriptor_unit u_descriptor (
    .clk              (clk),
    .reset            (core_reset),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .completion_valid (completion_valid),
    .completion       (completion),
    .completion_free  (completion_free),
    .apb_reset_seen   (apb_reset_in_core),
    .retire           (retire),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_address  (request_address),
    .request_length   (request_length),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk_column     (chunk_column),
    .chunk_rows       (chunk_rows),
    .chunk_beats      (chunk_beats),
    .chunk_width      (chunk_width),
    .chunk_tag        (chunk_tag),
    .chunk_hash       (chunk_hash),
    .chunk_radix_lo   (chunk_radix_lo),
    .chunk_radix_bits (chunk_radix_bits),
    .chunk_vector     (chunk_vector),
    .chunk_desc_end   (chunk_desc_end),
    .finish_valid     (finish_valid),
    .finish_error     (finish_error)
  );

  // AXI read
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         beat_take;

  axi_read u_axi_read (
    .clk             (clk),
    .reset           (core_reset),
    .gate_open       (gate_open),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_address (request_address),
    .request_length  (request_length),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .beat_take       (beat_take),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rid       (m_axi_rid)
  );

  // unpacker
  logic                advance;
  logic                unpacked_valid;
  logic [LANES-1:0]    unpacked_lane_valid;
  logic [LANES*32-1:0] unpacked_row;
  logic [3:0]          unpacked_count;
  logic [10:0]         unpacked_first_row;
  logic [1:0]          unpacked_column;
  logic [7:0]          unpacked_tag;
  logic                unpacked_hash;
  logic [4:0]          unpacked_radix_lo;
  logic [2:0]          unpacked_radix_bits;
  logic                unpacked_vector;
  logic                unpacked_chunk_end;
  logic                unpacked_desc_end;

  unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk                 (clk),
    .reset               (core_reset),
    .gate_open           (gate_open),
    .scan_en             (scan_en),
    .advance             (advance),
    .chunk_valid         (chunk_valid),
    .chunk_ready         (chunk_ready),
    .chunk_column        (chunk_column),
    .chunk_rows          (chunk_rows),
    .chunk_beats         (chunk_beats),
    .chunk_width         (chunk_width),
    .chunk_tag           (chunk_tag),
    .chunk_hash          (chunk_hash),
    .chunk_radix_lo      (chunk_radix_lo),
    .chunk_radix_bits    (chunk_radix_bits),
    .chunk_vector        (chunk_vector),
    .chunk_desc_end      (chunk_desc_end),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_error          (beat_error),
    .beat_take           (beat_take),
    .finish_valid        (finish_valid),
    .finish_error        (finish_error),
    .unpacked_valid      (unpacked_valid),
    .unpacked_lane_valid (unpacked_lane_valid),
    .unpacked_row        (unpacked_row),
    .unpacked_count      (unpacked_count),
    .unpacked_first_row  (unpacked_first_row),
    .unpacked_column     (unpacked_column),
    .unpacked_tag        (unpacked_tag),
    .unpacked_hash       (unpacked_hash),
    .unpacked_radix_lo   (unpacked_radix_lo),
    .unpacked_radix_bits (unpacked_radix_bits),
    .unpacked_vector     (unpacked_vector),
    .unpacked_chunk_end  (unpacked_chunk_end),
    .unpacked_desc_end   (unpacked_desc_end)
  );

  // partition, with the two partition vector memories inside
  logic                group_valid;
  logic                group_ready;
  logic [LANES-1:0]    group_lane_valid;
  logic [LANES*5-1:0]  group_core;
  logic [LANES*32-1:0] group_row;
  logic [1:0]          group_column;
  logic [7:0]          group_tag;
  logic                group_chunk_end;
  logic                group_desc_end;
  logic                next_group_valid;
  logic [LANES-1:0]    next_lane_valid;
  logic [LANES*5-1:0]  next_group_core;

  partition #(
    .LANES (LANES)
  ) u_partition (
    .clk                 (clk),
    .reset               (core_reset),
    .gate_open           (gate_open),
    .scan_en             (scan_en),
    .advance             (advance),
    .unpacked_valid      (unpacked_valid),
    .unpacked_lane_valid (unpacked_lane_valid),
    .unpacked_row        (unpacked_row),
    .unpacked_count      (unpacked_count),
    .unpacked_first_row  (unpacked_first_row),
    .unpacked_column     (unpacked_column),
    .unpacked_tag        (unpacked_tag),
    .unpacked_hash       (unpacked_hash),
    .unpacked_radix_lo   (unpacked_radix_lo),
    .unpacked_radix_bits (unpacked_radix_bits),
    .unpacked_vector     (unpacked_vector),
    .unpacked_chunk_end  (unpacked_chunk_end),
    .unpacked_desc_end   (unpacked_desc_end),
    .group_valid         (group_valid),
    .group_ready         (group_ready),
    .group_lane_valid    (group_lane_valid),
    .group_core          (group_core),
    .group_row           (group_row),
    .group_column        (group_column),
    .group_tag           (group_tag),
    .group_chunk_end     (group_chunk_end),
    .group_desc_end      (group_desc_end),
    .next_group_valid    (next_group_valid),
    .next_lane_valid     (next_lane_valid),
    .next_group_core     (next_group_core)
  );

  // scatter
  logic [127:0]     line_used;
  logic             alloc_valid;
  logic             alloc_close;
  logic [1:0]       alloc_column;
  logic [7:0]       alloc_tag;
  logic [32*3-1:0]  alloc_fill;
  logic [32*2-1:0]  alloc_slot;
  logic [32*4-1:0]  alloc_total;
  logic [7:0]       pick_valid;
  logic [8*6-1:0]   pick_address;
  logic [7:0]       pick_half;
  logic [8*32-1:0]  pick_data;

  scatter #(
    .LANES (LANES)
  ) u_scatter (
    .clk              (clk),
    .reset            (core_reset),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_lane_valid (group_lane_valid),
    .group_core       (group_core),
    .group_row        (group_row),
    .group_column     (group_column),
    .group_tag        (group_tag),
    .group_chunk_end  (group_chunk_end),
    .group_desc_end   (group_desc_end),
    .next_group_valid (next_group_valid),
    .next_lane_valid  (next_lane_valid),
    .next_group_core  (next_group_core),
    .retire           (retire),
    .line_used        (line_used),
    .alloc_valid      (alloc_valid),
    .alloc_close      (alloc_close),
    .alloc_column     (alloc_column),
    .alloc_tag        (alloc_tag),
    .alloc_fill       (alloc_fill),
    .alloc_slot       (alloc_slot),
    .alloc_total      (alloc_total),
    .pick_valid       (pick_valid),
    .pick_address     (pick_address),
    .pick_half        (pick_half),
    .pick_data        (pick_data)
  );

  // crossbar
  logic [7:0]      bank_write_enable;
  logic [8*6-1:0]  bank_write_address;
  logic [8*64-1:0] bank_write_data;
  logic [8*64-1:0] bank_write_mask;
  logic [7:0]      write_valid;
  logic [8*7-1:0]  write_line;

  crossbar u_crossbar (
    .clk                (clk),
    .reset              (core_reset),
    .gate_open          (gate_open),
    .scan_en            (scan_en),
    .pick_valid         (pick_valid),
    .pick_address       (pick_address),
    .pick_half          (pick_half),
    .pick_data          (pick_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .write_valid        (write_valid),
    .write_line         (write_line)
  );

  // staging banks, word w of every line in bank w
  logic            bank_read_enable;
  logic [5:0]      bank_read_address;
  logic [8*64-1:0] bank_read_data;

  stage_bank u_bank0 (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0*6 +: 6]),
    .write_data    (bank_write_data[0*64 +: 64]),
    .write_mask    (bank_write_mask[0*64 +: 64]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0*64 +: 64])
  );

  stage_bank u_bank1 (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1*6 +: 6]),
    .write_data    (bank_write_data[1*64 +: 64]),
    .write_mask    (bank_write_mask[1*64 +: 64]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1*64 +: 64])
  );

  stage_bank u_bank2 (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2*6 +: 6]),
    .write_data    (bank_write_data[2*64 +: 64]),
    .write_mask    (bank_write_mask[2*64 +: 64]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2*64 +: 64])
  );

  stage_bank u_bank3 (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3*6 +: 6]),
    .write_data    (bank_write_data[3*64 +: 64]),
    .write_mask    (bank_write_mask[3*64 +: 64]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3*64 +: 64])
  );

  stage_bank u_bank4 (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[4*6 +: 6]),
    .write_data    (bank_write_data[4*64 +: 64]),
    .write_mask    (bank_write_mask[4*64 +: 64]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[4*64 +: 64])
  );

  stage_bank u_bank5 (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[5*6 +: 6]),
    .write_data    (bank_write_data[5*64 +: 64]),
    .write_mask    (bank_write_mask[5*64 +: 64]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[5*64 +: 64])
  );

  stage_bank u_bank6 (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[6*6 +: 6]),
    .write_data    (bank_write_data[6*64 +: 64]),
    .write_mask    (bank_write_mask[6*64 +: 64]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[6*64 +: 64])
  );

  stage_bank u_bank7 (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[7*6 +: 6]),
    .write_data    (bank_write_data[7*64 +: 64]),
    .write_mask    (bank_write_mask[7*64 +: 64]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[7*64 +: 64])
  );

  // emitter
  emitter u_emitter (
    .clk           (clk),
    .reset         (core_reset),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_close   (alloc_close),
    .alloc_column  (alloc_column),
    .alloc_tag     (alloc_tag),
    .alloc_fill    (alloc_fill),
    .alloc_slot    (alloc_slot),
    .alloc_total   (alloc_total),
    .line_used     (line_used),
    .write_valid   (write_valid),
    .write_line    (write_line),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .line_words    (line_words),
    .line_core     (line_core),
    .line_column   (line_column),
    .line_tag      (line_tag),
    .credit_valid  (credit_valid),
    .credit_core   (credit_core),
    .credit_column (credit_column),
    .credit_ready  (credit_ready),
    .credit_error  (credit_error),
    .credit_clear_toggle (credit_clear_toggle),
    .apb_reset_seen (apb_reset_in_core)
  );

endmodule
