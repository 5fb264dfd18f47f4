// APB register bank: control, status, the descriptor window and the queues.
// Every access is decoded once, at the edge that ends its setup phase, and
// its read data and error are registered there for the access phase. An
// access that meets the end of the reset has its setup edge ignored, so the
// bank then decodes it at the first edge out of reset and holds pready low
// until that edge.
module apb_regs
  import biskra_pkg::*;
(
  input  logic        pclk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // descriptor queue, write side
  output logic        push_valid,
  output descriptor_t push_descriptor,
  input  logic [2:0]  push_free,

  // completion queue, read side
  input  logic        done_valid,
  input  completion_t done_completion,
  output logic        done_ready,

  input  logic        credit_error,
  output logic        credit_clear_toggle,
  output logic        gate_open
);

  localparam logic [31:0] ID_VALUE = 32'h42435045;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_CLAIM = 10'h003;
  localparam logic [9:0] ADDR_KEY_LO = 10'h004;
  localparam logic [9:0] ADDR_KEY_HI = 10'h005;
  localparam logic [9:0] ADDR_PAY0_LO = 10'h006;
  localparam logic [9:0] ADDR_PAY0_HI = 10'h007;
  localparam logic [9:0] ADDR_PAY1_LO = 10'h008;
  localparam logic [9:0] ADDR_PAY1_HI = 10'h009;
  localparam logic [9:0] ADDR_PAY2_LO = 10'h00A;
  localparam logic [9:0] ADDR_PAY2_HI = 10'h00B;
  localparam logic [9:0] ADDR_ROWS = 10'h00C;
  localparam logic [9:0] ADDR_FORMAT = 10'h00D;
  localparam logic [9:0] ADDR_TAG = 10'h00E;
  localparam logic [9:0] ADDR_PUSH = 10'h00F;
  localparam logic [9:0] ADDR_DONE = 10'h010;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h011;

  // registers
  logic        done_irq_enable;
  logic        error_irq_enable;
  logic        claimed;
  logic        taken;
  logic [34:0] key_address;
  logic [34:0] pay0_address;
  logic [34:0] pay1_address;
  logic [34:0] pay2_address;
  logic [23:0] rows;
  logic [5:0]  width;
  logic [1:0]  payloads;
  logic        hash;
  logic [4:0]  radix_lo;
  logic [2:0]  radix_bits;
  logic [7:0]  tag;

  // register images as read
  logic [31:0] ctrl_image;
  logic [31:0] status_image;
  logic [31:0] key_lo_image;
  logic [31:0] key_hi_image;
  logic [31:0] pay0_lo_image;
  logic [31:0] pay0_hi_image;
  logic [31:0] pay1_lo_image;
  logic [31:0] pay1_hi_image;
  logic [31:0] pay2_lo_image;
  logic [31:0] pay2_hi_image;
  logic [31:0] rows_image;
  logic [31:0] format_image;
  logic [31:0] tag_image;
  logic [31:0] done_image;
  logic [31:0] irq_status_image;
  logic [2:0]  queued;

  assign queued = 3'd4 - push_free;
  assign ctrl_image = {23'd0, gate_open, 6'd0, error_irq_enable, done_irq_enable};
  assign status_image = {25'd0, queued, 2'd0, claimed, core_reset};
  assign key_lo_image = {key_address[26:0], 5'd0};
  assign key_hi_image = {24'd0, key_address[34:27]};
  assign pay0_lo_image = {pay0_address[26:0], 5'd0};
  assign pay0_hi_image = {24'd0, pay0_address[34:27]};
  assign pay1_lo_image = {pay1_address[26:0], 5'd0};
  assign pay1_hi_image = {24'd0, pay1_address[34:27]};
  assign pay2_lo_image = {pay2_address[26:0], 5'd0};
  assign pay2_hi_image = {24'd0, pay2_address[34:27]};
  assign rows_image = {8'd0, rows};
  assign format_image = {5'd0, radix_bits, 3'd0, radix_lo, 3'd0, hash, 2'd0, payloads, 2'd0, width};
  assign tag_image = {24'd0, tag};
  assign done_image = done_valid ? {1'b1, 22'd0, done_completion.error, done_completion.tag} : 32'd0;
  assign irq_status_image = {30'd0, credit_error, done_valid};

  // access decode
  logic [9:0] word_address;
  logic       access;
  logic       read_access;
  logic       write_access;

  assign word_address = apb_paddr[11:2];
  assign access = apb_psel & !taken;
  assign read_access = access & !apb_pwrite;
  assign write_access = access & apb_pwrite;

  // claim and push checks
  logic claim_read;
  logic claim_grant;
  logic window_legal;
  logic radix_legal;
  logic push_write;
  logic push_error;
  logic [5:0] radix_end;

  assign claim_read = read_access & (word_address == ADDR_CLAIM);
  assign claim_grant = claim_read & !claimed & (queued != 3'd4) & !core_reset;
  assign radix_end = {1'b0, radix_lo} + {3'd0, radix_bits};
  assign radix_legal = (radix_bits != 3'd0) & (radix_bits <= 3'd5) & (radix_end <= 6'd32);
  assign window_legal = (width != 6'd0) & (width <= 6'd32) & (hash | radix_legal);
  assign push_write = write_access & (word_address == ADDR_PUSH);
  assign push_valid = push_write & claimed & !core_reset & window_legal;
  assign push_error = push_write & !push_valid;
  assign done_ready = read_access & (word_address == ADDR_DONE);

  always_comb begin
    push_descriptor.tag = tag;
    push_descriptor.hash = hash;
    push_descriptor.radix_lo = radix_lo;
    push_descriptor.radix_bits = radix_bits;
    push_descriptor.payloads = payloads;
    push_descriptor.width = width;
    push_descriptor.rows = rows;
    push_descriptor.payload2_addr = pay2_address;
    push_descriptor.payload1_addr = pay1_address;
    push_descriptor.payload0_addr = pay0_address;
    push_descriptor.key_addr = key_address;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (word_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = ctrl_image;
      ADDR_STATUS: read_value = status_image;
      ADDR_CLAIM: read_value = {31'd0, claim_grant};
      ADDR_KEY_LO: read_value = key_lo_image;
      ADDR_KEY_HI: read_value = key_hi_image;
      ADDR_PAY0_LO: read_value = pay0_lo_image;
      ADDR_PAY0_HI: read_value = pay0_hi_image;
      ADDR_PAY1_LO: read_value = pay1_lo_image;
      ADDR_PAY1_HI: read_value = pay1_hi_image;
      ADDR_PAY2_LO: read_value = pay2_lo_image;
      ADDR_PAY2_HI: read_value = pay2_hi_image;
      ADDR_ROWS: read_value = rows_image;
      ADDR_FORMAT: read_value = format_image;
      ADDR_TAG: read_value = tag_image;
      ADDR_DONE: read_value = done_image;
      ADDR_IRQ_STATUS: read_value = irq_status_image;
      default: read_value = 32'd0;
    endcase
  end

  // byte strobes merge the write data into the addressed register
  logic [31:0] strobe_mask;
  logic [31:0] written;
  logic [26:0] written_lo;

  assign strobe_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign written = (apb_pwdata & strobe_mask) | (read_value & ~strobe_mask);
  assign written_lo = written[31:5];

  // clock gates
  logic gate_force;
  logic access_clk;
  logic claim_enable;
  logic claim_clk;
  logic irq_next;
  logic output_enable;
  logic output_clk;

  assign gate_force = reset | gate_open;
  assign claim_enable = access | core_reset;
  assign irq_next = (done_irq_enable & done_valid) | (error_irq_enable & credit_error);
  assign output_enable = !apb_pready | (irq_next != apb_irq);

  clock_gate u_access_gate (
    .clk_in      (pclk),
    .enable      (apb_psel),
    .force_on    (gate_force),
    .scan_enable (scan_en),
    .clk_out     (access_clk)
  );

  clock_gate u_claim_gate (
    .clk_in      (pclk),
    .enable      (claim_enable),
    .force_on    (gate_force),
    .scan_enable (scan_en),
    .clk_out     (claim_clk)
  );

  clock_gate u_output_gate (
    .clk_in      (pclk),
    .enable      (output_enable),
    .force_on    (gate_force),
    .scan_enable (scan_en),
    .clk_out     (output_clk)
  );

  // access state and response
  always_ff @(posedge access_clk) begin
    if (reset) begin
      taken <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (access) begin
      taken <= 1'b1;
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= push_error;
    end else if (apb_psel & apb_penable & apb_pready) begin
      taken <= 1'b0;
    end
  end

  // claim flag
  always_ff @(posedge claim_clk) begin
    if (reset | core_reset) begin
      claimed <= 1'b0;
    end else if (claim_grant) begin
      claimed <= 1'b1;
    end else if (push_valid) begin
      claimed <= 1'b0;
    end
  end

  // CTRL
  always_ff @(posedge access_clk) begin
    if (reset) begin
      done_irq_enable <= 1'b0;
      error_irq_enable <= 1'b0;
      gate_open <= 1'b0;
    end else if (write_access & (word_address == ADDR_CTRL)) begin
      done_irq_enable <= written[0];
      error_irq_enable <= written[1];
      gate_open <= written[8];
    end
  end

  // CREDIT_ERROR write one to clear, sent to the core domain as a toggle.
  // The strobe and write data are decoded directly, because the merged value
  // takes the read value where the strobe is low.
  logic credit_clear;
  assign credit_clear = write_access & (word_address == ADDR_IRQ_STATUS) & apb_pstrb[0] & apb_pwdata[1];

  always_ff @(posedge access_clk) begin
    if (reset) begin
      credit_clear_toggle <= 1'b0;
    end else if (credit_clear) begin
      credit_clear_toggle <= !credit_clear_toggle;
    end
  end

  // descriptor window
  always_ff @(posedge access_clk) begin
    if (reset) begin
      key_address <= '0;
      pay0_address <= '0;
      pay1_address <= '0;
      pay2_address <= '0;
      rows <= '0;
      width <= '0;
      payloads <= '0;
      hash <= 1'b0;
      radix_lo <= '0;
      radix_bits <= '0;
      tag <= '0;
    end else if (write_access) begin
      case (word_address)
        ADDR_KEY_LO: key_address[26:0] <= written_lo;
        ADDR_KEY_HI: key_address[34:27] <= written[7:0];
        ADDR_PAY0_LO: pay0_address[26:0] <= written_lo;
        ADDR_PAY0_HI: pay0_address[34:27] <= written[7:0];
        ADDR_PAY1_LO: pay1_address[26:0] <= written_lo;
        ADDR_PAY1_HI: pay1_address[34:27] <= written[7:0];
        ADDR_PAY2_LO: pay2_address[26:0] <= written_lo;
        ADDR_PAY2_HI: pay2_address[34:27] <= written[7:0];
        ADDR_ROWS: rows <= written[23:0];
        ADDR_FORMAT: begin
          width <= written[5:0];
          payloads <= written[9:8];
          hash <= written[12];
          radix_lo <= written[20:16];
          radix_bits <= written[26:24];
        end
        ADDR_TAG: tag <= written[7:0];
        default: ;
      endcase
    end
  end

  // ready and interrupt
  always_ff @(posedge output_clk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      apb_irq <= irq_next;
    end
  end

endmodule
