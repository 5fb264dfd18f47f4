// APB bank bench: claim, push checks, DONE, interrupt and both resets
`timescale 1ps/1ps

module apb_regs_tb;

  import biskra_pkg::*;

  localparam int CORE_PERIOD = 943;
  localparam int APB_PERIOD = 10_000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CLAIM = 12'h00C;
  localparam logic [11:0] KEY_LO = 12'h010;
  localparam logic [11:0] KEY_HI = 12'h014;
  localparam logic [11:0] PAY0_LO = 12'h018;
  localparam logic [11:0] PAY2_HI = 12'h02C;
  localparam logic [11:0] ROWS = 12'h030;
  localparam logic [11:0] FORMAT = 12'h034;
  localparam logic [11:0] TAG = 12'h038;
  localparam logic [11:0] PUSH = 12'h03C;
  localparam logic [11:0] DONE = 12'h040;
  localparam logic [11:0] IRQ_STATUS = 12'h044;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(1234);
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  // resets as in the top
  logic core_reset;
  logic apb_reset;
  logic core_reset_in_apb;
  logic apb_reset_in_core;

  reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .reset(core_reset));
  reset_sync u_apb_reset (.clk(pclk), .rst_n(presetn), .test_mode(1'b0), .reset(apb_reset));
  reset_sync u_core_in_apb (.clk(pclk), .rst_n(rst_n), .test_mode(1'b0), .reset(core_reset_in_apb));
  reset_sync u_apb_in_core (.clk(clk), .rst_n(presetn), .test_mode(1'b0), .reset(apb_reset_in_core));

  logic apb_queue_reset;
  logic core_queue_reset;

  assign apb_queue_reset = apb_reset | core_reset_in_apb;
  assign core_queue_reset = core_reset | apb_reset_in_core;

  // APB master
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        push_valid;
  descriptor_t push_descriptor;
  logic [2:0]  push_free;
  logic        done_valid;
  completion_t done_completion;
  logic        done_ready;
  logic        credit_error = 1'b0;
  logic        gate_open;

  apb_regs u_dut (
    .pclk            (pclk),
    .reset           (apb_reset),
    .core_reset      (core_reset_in_apb),
    .scan_en         (1'b0),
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
    .credit_error    (credit_error),
    .gate_open       (gate_open)
  );

  // queues
  logic        desc_valid;
  logic        desc_ready = 1'b0;
  descriptor_t desc;
  logic        completion_valid = 1'b0;
  completion_t completion = '0;
  logic [2:0]  completion_free;

  async_fifo #(.WIDTH($bits(descriptor_t))) u_descriptor_queue (
    .scan_en         (1'b0),
    .write_clk       (pclk),
    .write_reset     (apb_queue_reset),
    .write_gate_open (gate_open),
    .write_valid     (push_valid),
    .write_data      (push_descriptor),
    .write_free      (push_free),
    .read_clk        (clk),
    .read_reset      (core_queue_reset),
    .read_gate_open  (1'b0),
    .read_valid      (desc_valid),
    .read_ready      (desc_ready),
    .read_data       (desc)
  );

  async_fifo #(.WIDTH($bits(completion_t))) u_completion_queue (
    .scan_en         (1'b0),
    .write_clk       (clk),
    .write_reset     (core_queue_reset),
    .write_gate_open (1'b0),
    .write_valid     (completion_valid),
    .write_data      (completion),
    .write_free      (completion_free),
    .read_clk        (pclk),
    .read_reset      (apb_queue_reset),
    .read_gate_open  (gate_open),
    .read_valid      (done_valid),
    .read_ready      (done_ready),
    .read_data       (done_completion)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      $error("%s: read %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // One access: setup phase, then access phase until pready.
  task automatic apb_access(
    input  logic        write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  logic [3:0]  strobe,
    output logic [31:0] read_data,
    output logic        error
  );
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'b0000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready) begin
      @(posedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, 4'hF, unused, error);
    checks++;
    if (error !== expect_error) begin
      $error("write %h: pslverr %b, expected %b", address, error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, strobe, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, 4'h0, data, error);
    checks++;
    if (error !== 1'b0) begin
      $error("read %h: pslverr", address);
      errors++;
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    apb_read(address, data);
    expect_value(what, data, wanted);
  endtask

  task automatic legal_window(input logic [7:0] tag_value);
    apb_write(KEY_LO, 32'h1234_56E0, 1'b0);
    apb_write(KEY_HI, 32'h0000_00AB, 1'b0);
    apb_write(PAY0_LO, 32'h0000_1000, 1'b0);
    apb_write(PAY2_HI, 32'h0000_0077, 1'b0);
    apb_write(ROWS, 32'h0000_1001, 1'b0);
    apb_write(FORMAT, 32'h0503_0208, 1'b0);
    apb_write(TAG, {24'd0, tag_value}, 1'b0);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  task automatic take_descriptor(output descriptor_t taken);
    @(posedge clk);
    while (!desc_valid) begin
      @(posedge clk);
    end
    #1;
    taken = desc;
    desc_ready = 1'b1;
    @(posedge clk);
    #1;
    desc_ready = 1'b0;
  endtask

  task automatic post_completion(input logic [7:0] tag_value, input logic error);
    @(posedge clk);
    #1;
    completion_valid = 1'b1;
    completion = '{error: error, tag: tag_value};
    @(posedge clk);
    #1;
    completion_valid = 1'b0;
  endtask

  // pready is low from the first edge of a reset on
  logic apb_reset_seen = 1'b0;

  always @(posedge pclk) begin
    apb_reset_seen <= apb_reset;
    if (apb_reset_seen && apb_pready) begin
      $error("pready high in APB reset");
      errors++;
    end
  end

  logic [31:0] data;
  descriptor_t taken;

  initial begin
    #(50_000);
    rst_n = 1'b1;
    #(3333);
    presetn = 1'b1;

    // an access in the first cycle after the reset is taken
    @(posedge pclk);
    apb_write(TAG, 32'h0000_0042, 1'b0);
    check_read(TAG, 32'h0000_0042, "TAG right after the reset");
    check_read(ID, 32'h4243_5045, "ID");
    check_read(12'h0FC, 32'd0, "unused address");
    check_read(12'h013, 32'd0, "KEY_LO at reset, address bits 1:0 ignored");

    // window read back, strobes and the missing low address bits
    apb_write(KEY_LO, 32'hFFFF_FFFF, 1'b0);
    check_read(KEY_LO, 32'hFFFF_FFE0, "KEY_LO low bits");
    apb_write_strobe(KEY_LO, 32'h0000_0000, 4'b0101);
    check_read(KEY_LO, 32'hFF00_FF00, "KEY_LO after strobes");
    apb_write(KEY_HI, 32'hFFFF_FFFF, 1'b0);
    check_read(KEY_HI, 32'h0000_00FF, "KEY_HI width");
    apb_write(FORMAT, 32'hFFFF_FFFF, 1'b0);
    check_read(FORMAT, 32'h071F_133F, "FORMAT fields");
    apb_write(ROWS, 32'hFFFF_FFFF, 1'b0);
    check_read(ROWS, 32'h00FF_FFFF, "ROWS width");

    // PUSH without claim
    legal_window(8'h11);
    apb_write(PUSH, 32'd1, 1'b1);
    check_read(STATUS, 32'h0000_0000, "STATUS after a PUSH without claim");

    // claim race and an illegal window
    check_read(CLAIM, 32'd1, "first CLAIM");
    check_read(CLAIM, 32'd0, "second CLAIM");
    check_read(STATUS, 32'h0000_0002, "STATUS claimed");
    apb_write(FORMAT, 32'h0000_0021, 1'b0);
    apb_write(PUSH, 32'd1, 1'b1);
    apb_write(FORMAT, 32'h041E_0008, 1'b0);
    apb_write(PUSH, 32'd1, 1'b1);
    apb_write(FORMAT, 32'h0500_0000, 1'b0);
    apb_write(PUSH, 32'd1, 1'b1);
    check_read(STATUS, 32'h0000_0002, "claim kept after illegal pushes");
    apb_write(FORMAT, 32'h0000_1020, 1'b0);
    apb_write(PUSH, 32'd1, 1'b0);
    check_read(STATUS, 32'h0000_0010, "one queued, claim free");
    legal_window(8'h12);
    check_read(CLAIM, 32'd1, "CLAIM after PUSH");
    apb_write(PUSH, 32'd1, 1'b0);

    take_descriptor(taken);
    expect_value("first descriptor tag", {24'd0, taken.tag}, 32'h11);
    expect_value("first descriptor hash", {31'd0, taken.hash}, 32'd1);
    expect_value("first descriptor width", {26'd0, taken.width}, 32'd32);
    take_descriptor(taken);
    expect_value("second descriptor tag", {24'd0, taken.tag}, 32'h12);
    expect_value("second descriptor key", taken.key_addr[31:0], 32'h5891_A2B7);
    expect_value("second descriptor key top", {29'd0, taken.key_addr[34:32]}, 32'd5);
    expect_value("second descriptor payload 1", taken.payload0_addr[31:0], 32'h80);
    expect_value("second descriptor payload 3", {29'd0, taken.payload2_addr[34:32]}, 32'd3);
    expect_value("second descriptor rows", {8'd0, taken.rows}, 32'h1001);
    expect_value("second descriptor format",
                 {9'd0, taken.radix_bits, 3'd0, taken.radix_lo, 3'd0, taken.hash, taken.payloads, taken.width},
                 {9'd0, 3'd5, 3'd0, 5'd3, 3'd0, 1'b0, 2'd2, 6'd8});
    wait_apb(3);
    check_read(STATUS, 32'h0000_0000, "queue drained");

    // four queued, then no claim
    for (int i = 0; i < 4; i++) begin
      check_read(CLAIM, 32'd1, "CLAIM while filling");
      apb_write(PUSH, 32'd1, 1'b0);
    end
    check_read(STATUS, 32'h0000_0040, "four queued");
    check_read(CLAIM, 32'd0, "CLAIM with four queued");
    for (int i = 0; i < 4; i++) begin
      take_descriptor(taken);
    end
    wait_apb(3);
    check_read(STATUS, 32'h0000_0000, "queue drained again");

    // DONE, empty and not, and the interrupt
    check_read(DONE, 32'd0, "DONE empty");
    apb_write(CTRL, 32'h0000_0001, 1'b0);
    expect_value("irq idle", {31'd0, apb_irq}, 32'd0);
    post_completion(8'h5A, 1'b1);
    post_completion(8'h5B, 1'b0);
    wait_apb(4);
    expect_value("irq on DONE_PENDING", {31'd0, apb_irq}, 32'd1);
    check_read(IRQ_STATUS, 32'h0000_0001, "IRQ_STATUS done pending");
    check_read(DONE, 32'h8000_015A, "DONE first");
    check_read(DONE, 32'h8000_005B, "DONE second");
    check_read(DONE, 32'd0, "DONE empty again");
    wait_apb(2);
    expect_value("irq after DONE", {31'd0, apb_irq}, 32'd0);

    credit_error = 1'b1;
    wait_apb(2);
    check_read(IRQ_STATUS, 32'h0000_0002, "IRQ_STATUS credit error");
    expect_value("irq without ERROR_IRQ_EN", {31'd0, apb_irq}, 32'd0);
    apb_write(CTRL, 32'h0000_0102, 1'b0);
    wait_apb(1);
    expect_value("irq on CREDIT_ERROR", {31'd0, apb_irq}, 32'd1);
    expect_value("GATE_OPEN", {31'd0, gate_open}, 32'd1);
    check_read(CTRL, 32'h0000_0102, "CTRL");
    credit_error = 1'b0;

    // PUSH in core reset
    check_read(CLAIM, 32'd1, "CLAIM before the core reset");
    rst_n = 1'b0;
    wait_apb(3);
    check_read(STATUS, 32'h0000_0001, "STATUS in core reset");
    check_read(CLAIM, 32'd0, "CLAIM in core reset");
    apb_write(PUSH, 32'd1, 1'b1);
    check_read(STATUS, 32'h0000_0001, "nothing queued in core reset");
    check_read(TAG, 32'h0000_0012, "window kept over the core reset");
    check_read(CTRL, 32'h0000_0102, "CTRL kept over the core reset");
    rst_n = 1'b1;
    wait_apb(3);
    check_read(STATUS, 32'h0000_0000, "core out of reset");
    check_read(CLAIM, 32'd1, "CLAIM after the core reset");
    apb_write(PUSH, 32'd1, 1'b0);
    take_descriptor(taken);
    expect_value("descriptor after the core reset", {24'd0, taken.tag}, 32'h12);

    // APB reset clears window, CTRL and claim
    check_read(CLAIM, 32'd1, "CLAIM before the APB reset");
    post_completion(8'h77, 1'b0);
    wait_apb(3);
    presetn = 1'b0;
    wait_apb(5);
    presetn = 1'b1;
    wait_apb(3);
    check_read(STATUS, 32'h0000_0000, "STATUS after the APB reset");
    check_read(TAG, 32'h0000_0000, "window cleared");
    check_read(CTRL, 32'h0000_0000, "CTRL cleared");
    check_read(DONE, 32'h0000_0000, "completion dropped");

    $display("apb_regs_tb: %0d checks", checks);
    if (errors == 0) begin
      $display("apb_regs_tb: 1 passed, 0 failed");
    end else begin
      $display("apb_regs_tb: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
