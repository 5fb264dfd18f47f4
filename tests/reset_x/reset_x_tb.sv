// Four-state reset check of the control outputs, on the RTL or a netlist
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_PERIOD = 943;
  localparam int APB_PERIOD = 10_000;
  localparam int RESET_WIDTH = 4 * APB_PERIOD;
  localparam int IDLE_TIME = 20 * APB_PERIOD;

  // Outputs must show their reset values from the second edge of their clock
  // after the assertion: one edge for the synchronous reset and one more for
  // a clock gate whose latch was still closed when the reset arrived.
  localparam int SETTLE_EDGES = 2;

  // neighbour inputs: x, random or low
  string inputs = "x";

  // clocks, asynchronous
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int unsigned apb_phase;

  always begin
    #472 clk = 1'b1;
    #471 clk = 1'b0;
  end

  initial begin
    apb_phase = $urandom_range(1, APB_PERIOD - 1);
    #(apb_phase);
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  // resets, unknown at power-up
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  // tester pins, held low in functional mode
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [55:0]  scan_in;

  // inputs from the neighbours
  logic         m_axi_arready;
  logic         m_axi_rvalid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [3:0]   m_axi_rid;
  logic         line_ready;
  logic         credit_valid;
  logic [4:0]   credit_core;
  logic [1:0]   credit_column;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;

  // outputs
  logic [55:0]  scan_out;
  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arid;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rready;
  logic         line_valid;
  logic [255:0] line_data;
  logic [3:0]   line_words;
  logic [4:0]   line_core;
  logic [1:0]   line_column;
  logic [7:0]   line_tag;
  logic         credit_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  biskra_cpe dut (.*);

  // neighbour models
  // The AXI fabric and the rings share rst_n, the APB requester presetn. A
  // neighbour's outputs are unknown from the assertion of its reset until the
  // first falling edge of its clock after the release, which is before the
  // engine's synchronizer lets its own domain out of reset. AXI requires
  // RVALID low in reset and an APB requester in reset is idle, so m_axi_rvalid
  // and apb_psel stay low. Every other input of the neighbour is unknown.
  // Out of reset, valid inputs are low, ready inputs are high (random in the
  // random mode), and the payload of a low valid stays unknown. No APB access
  // is made, so the APB inputs are the same in and out of reset.
  bit core_neighbour_reset = 1'b1;

  function automatic logic unknown_bit();
    if (inputs == "random")
      return 1'($urandom);
    return inputs == "low" ? 1'b0 : 1'bx;
  endfunction

  function automatic logic [255:0] unknown_word();
    logic [255:0] word;
    for (int i = 0; i < 256; i++)
      word[i] = unknown_bit();
    return word;
  endfunction

  function automatic logic known_ready();
    if (inputs == "random")
      return 1'($urandom);
    return inputs != "low";
  endfunction

  task automatic drive_core_inputs();
    scan_in = unknown_word();
    m_axi_rvalid = 1'b0;
    credit_valid = core_neighbour_reset ? unknown_bit() : 1'b0;
    m_axi_arready = core_neighbour_reset ? unknown_bit() : known_ready();
    line_ready = core_neighbour_reset ? unknown_bit() : known_ready();
    m_axi_rdata = unknown_word();
    m_axi_rresp = unknown_word();
    m_axi_rlast = unknown_bit();
    m_axi_rid = unknown_word();
    credit_core = unknown_word();
    credit_column = unknown_word();
  endtask

  task automatic drive_apb_inputs();
    apb_psel = 1'b0;
    apb_penable = unknown_bit();
    apb_pwrite = unknown_bit();
    apb_paddr = unknown_word();
    apb_pwdata = unknown_word();
    apb_pstrb = unknown_word();
  endtask

  always @(rst_n)
    if (rst_n !== 1'b1) begin
      core_neighbour_reset = 1'b1;
      drive_core_inputs();
    end

  always @(negedge clk) begin
    if (rst_n === 1'b1)
      core_neighbour_reset = 1'b0;
    drive_core_inputs();
  end

  always @(negedge pclk)
    drive_apb_inputs();

  initial begin
    void'($value$plusargs("inputs=%s", inputs));
    if (inputs != "x" && inputs != "random" && inputs != "low")
      $fatal(1, "reset_x_tb: +inputs=%s is not x, random or low", inputs);
    drive_core_inputs();
    drive_apb_inputs();
  end

  // findings
  string phase_name = "power-up";
  int    phase_findings = 0;
  int    passed = 0;
  int    failed = 0;
  bit    reported[string];

  task automatic finding(string name, string what);
    phase_findings++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("%s: %s %s at %0t ps", phase_name, name, what, $time);
    end
  endtask

  // Reduction XOR of a bus is X when any bit is X or Z.
  task automatic check_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1)
      finding(name, $sformatf("is unknown (%b)", value));
  endtask

  task automatic check_value(string name, logic value, logic expected);
    check_known(name, value);
    if (value === !expected)
      finding(name, $sformatf("is %b, expected %b", value, expected));
  endtask

  // monitors
  bit core_check = 1'b0;
  bit core_in_reset = 1'b0;
  bit apb_check = 1'b0;
  bit apb_in_reset = 1'b0;

  always @(negedge clk)
    if (core_check) begin
      if (core_in_reset) begin
        check_value("m_axi_arvalid", m_axi_arvalid, 1'b0);
        check_value("m_axi_rready", m_axi_rready, 1'b0);
        check_value("line_valid", line_valid, 1'b0);
        check_value("credit_ready", credit_ready, 1'b0);
      end else begin
        check_known("m_axi_arvalid", m_axi_arvalid);
        check_known("m_axi_rready", m_axi_rready);
        check_known("line_valid", line_valid);
        check_known("credit_ready", credit_ready);
      end
      check_known("m_axi_arsize", ^m_axi_arsize);
      check_known("m_axi_arburst", ^m_axi_arburst);
      check_known("m_axi_arid", ^m_axi_arid);
      check_known("m_axi_arcache", ^m_axi_arcache);
      check_known("m_axi_arprot", ^m_axi_arprot);
      if (m_axi_arvalid === 1'b1) begin
        check_known("m_axi_araddr", ^m_axi_araddr);
        check_known("m_axi_arlen", ^m_axi_arlen);
      end
      if (line_valid === 1'b1) begin
        check_known("line_words", ^line_words);
        check_known("line_core", ^line_core);
        check_known("line_column", ^line_column);
        check_known("line_tag", ^line_tag);
      end
    end

  always @(negedge pclk)
    if (apb_check) begin
      if (apb_in_reset)
        check_value("apb_pready", apb_pready, 1'b0);
      else
        check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      check_known("apb_irq", apb_irq);
    end

  // phases
  task automatic start_phase(string name);
    phase_name = name;
    phase_findings = 0;
    reported.delete();
  endtask

  task automatic end_phase();
    if (phase_findings == 0) begin
      passed++;
      $display("reset_x_tb: %s passed", phase_name);
    end else begin
      failed++;
      $display("reset_x_tb: %s failed with %0d findings", phase_name, phase_findings);
    end
  endtask

  // Assert the chosen resets after the delay, hold them for the minimum
  // width, release them together and let the block idle.
  bit core_was_reset = 1'b0;
  bit apb_was_reset = 1'b0;

  task automatic pulse_reset(bit core, bit apb, int unsigned delay);
    time start;

    #(delay);
    start = $time;
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;

    if (core) begin
      repeat (SETTLE_EDGES) @(posedge clk);
      core_in_reset = 1'b1;
      core_check = 1'b1;
    end
    if (apb) begin
      repeat (SETTLE_EDGES) @(posedge pclk);
      apb_in_reset = 1'b1;
      apb_check = 1'b1;
    end

    #(start + RESET_WIDTH - $time);
    core_in_reset = 1'b0;
    apb_in_reset = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;

    core_was_reset |= core;
    apb_was_reset |= apb;

    // Idle values once both domains are out of reset, for a domain that has
    // been reset in this run, because a running start leaves the other one
    // with whatever it held.
    #(IDLE_TIME);
    @(negedge clk);
    if (core_was_reset) begin
      check_value("m_axi_arvalid", m_axi_arvalid, 1'b0);
      check_value("m_axi_rready", m_axi_rready, 1'b1);
      check_value("line_valid", line_valid, 1'b0);
      check_value("credit_ready", credit_ready, 1'b1);
    end
    @(negedge pclk);
    if (apb_was_reset) begin
      check_value("apb_pready", apb_pready, 1'b1);
      check_value("apb_pslverr", apb_pslverr, 1'b0);
      check_value("apb_irq", apb_irq, 1'b0);
    end
  endtask

  // The resets leave X for low at 1 ps, before the first clock edge, because
  // the RTL synchronizer takes an unknown rst_n as released and the block
  // would run from X. With +running_start the block starts from whatever
  // state the simulator gave it, both resets released, and each reset alone
  // comes first.
  initial begin
    bit running_start;

    running_start = $test$plusargs("running_start");
    $display("reset_x_tb: pclk phase %0d ps, %s start, %s inputs", apb_phase,
             running_start ? "running" : "unknown", inputs);

    if (running_start) begin
      rst_n = 1'b1;
      presetn = 1'b1;
      #(3 * APB_PERIOD);
      core_check = 1'b1;
      apb_check = 1'b1;

      start_phase("rst_n alone");
      pulse_reset(1'b1, 1'b0, $urandom_range(1, APB_PERIOD));
      end_phase();

      start_phase("presetn alone");
      pulse_reset(1'b0, 1'b1, $urandom_range(1, APB_PERIOD));
      end_phase();

      start_phase("both resets");
      pulse_reset(1'b1, 1'b1, $urandom_range(1, APB_PERIOD));
      end_phase();
    end else begin
      start_phase("both resets");
      pulse_reset(1'b1, 1'b1, 1);
      end_phase();

      start_phase("rst_n alone");
      pulse_reset(1'b1, 1'b0, $urandom_range(1, APB_PERIOD));
      end_phase();

      start_phase("presetn alone");
      pulse_reset(1'b0, 1'b1, $urandom_range(1, APB_PERIOD));
      end_phase();
    end

    $display("reset_x_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
