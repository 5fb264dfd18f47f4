// Directed cases for the surviving mutants, traced at the ports
`timescale 1ps/1ps

module survivors_tb;

  localparam int APB_PERIOD = 10_000;
  localparam int RINGS = 128;
  localparam int RING_CREDITS = 4;
  localparam int TIMEOUT_CYCLES = 50_000;
  localparam int HOLD_PICKS = 4;
  localparam int RELEASE_DELAY = 64;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CLAIM = 12'h00C;
  localparam logic [11:0] REG_KEY_LO = 12'h010;
  localparam logic [11:0] REG_PAY0_LO = 12'h018;
  localparam logic [11:0] REG_PAY1_LO = 12'h020;
  localparam logic [11:0] REG_PAY2_LO = 12'h028;
  localparam logic [11:0] REG_ROWS = 12'h030;
  localparam logic [11:0] REG_FORMAT = 12'h034;
  localparam logic [11:0] REG_TAG = 12'h038;
  localparam logic [11:0] REG_PUSH = 12'h03C;
  localparam logic [11:0] REG_DONE = 12'h040;

  localparam logic [31:0] KEY_BASE = 32'h1000_0000;
  localparam logic [31:0] PAYLOAD_BASE [3] = '{32'h2000_0000, 32'h3000_0000, 32'h4000_0000};

  // clocks, asynchronous
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #472 clk = 1'b1;
    #471 clk = 1'b0;
  end

  initial begin
    #3_700;
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [55:0]  scan_in = '0;
  logic         m_axi_arready = 1'b1;
  logic         m_axi_rvalid = 1'b0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  logic         line_ready = 1'b1;
  logic         credit_valid = 1'b0;
  logic [4:0]   credit_core = '0;
  logic [1:0]   credit_column = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;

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

  int unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // memory
  // A key word holds its own index in the column, so a 32-bit key column
  // counts the rows up from zero. Payload words are scrambled addresses.
  // A case that plans its cores puts row i's core in the low five bits of
  // key i and the index above them.
  int key_core [$];

  function automatic logic [255:0] memory(logic [39:0] address);
    logic [255:0] beat;
    for (int w = 0; w < 8; w++) begin
      logic [31:0] index;
      index = 32'(address[31:0] - KEY_BASE) / 4 + w;
      if (address[31:0] < PAYLOAD_BASE[0] && index < key_core.size())
        beat[32*w +: 32] = {index[26:0], 5'(key_core[index])};
      else if (address[31:0] < PAYLOAD_BASE[0])
        beat[32*w +: 32] = index;
      else
        beat[32*w +: 32] = (address[31:0] + 32'(4 * w)) * 32'h9E37_79B1;
    end
    return beat;
  endfunction

  // AXI read port, one beat a cycle, bursts in order
  logic [39:0] burst_address [$];
  int          burst_beats [$];
  int          beat = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (m_axi_arvalid && m_axi_arready) begin
        $display("%0d AR %h %0d", cycle, m_axi_araddr, m_axi_arlen);
        burst_address.push_back(m_axi_araddr);
        burst_beats.push_back(m_axi_arlen + 1);
      end
      if (m_axi_rvalid && m_axi_rready) begin
        beat++;
        if (beat == burst_beats[0]) begin
          beat = 0;
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
        end
      end
    end

  always @(negedge clk) begin
    m_axi_rvalid = burst_address.size() > 0;
    if (m_axi_rvalid) begin
      m_axi_rdata = memory(burst_address[0] + 40'(32 * beat));
      m_axi_rlast = beat == burst_beats[0] - 1;
    end
  end

  // backlog preference
  // Lines leave the output stage in pick order, so at each pick a partition
  // still holds its planned lines less those transferred before. The first
  // HOLD_PICKS lines, one for each output entry, were picked while line_ready
  // was low and the column was still arriving, and every later one with the
  // whole column in staging.
  bit check_backlog = 1'b0;
  bit filler [32];
  int lines_held [32];
  int backlog_partitions = 0;
  int backlog_picks = 0;
  int rule_errors = 0;
  logic [4:0] turns [$];

  function automatic void backlog_rule(logic [4:0] core, int transferred);
    int backlogged = 0;
    foreach (lines_held[p])
      if (lines_held[p] >= 2)
        backlogged++;

    if (transferred < HOLD_PICKS && !filler[core]) begin
      $display("%0d RULE line %0d from core %0d, which is not a filler", cycle, transferred + 1,
               core);
      rule_errors++;
    end
    if (transferred == HOLD_PICKS && backlogged != backlog_partitions) begin
      $display("%0d RULE %0d partitions hold two lines after the hold, %0d planned", cycle,
               backlogged, backlog_partitions);
      rule_errors++;
    end
    if (transferred >= HOLD_PICKS && backlogged > 0) begin
      backlog_picks++;
      if (lines_held[core] < 2) begin
        $display("%0d RULE line %0d: core %0d holds %0d, %0d partitions hold two or more",
                 cycle, transferred + 1, core, lines_held[core], backlogged);
        rule_errors++;
      end
    end
    if (transferred >= HOLD_PICKS && backlogged == 0)
      turns.push_back(core);

    lines_held[core]--;
  endfunction

  // round robin over single lines, one rotation of the core numbers
  function automatic void check_turns();
    int rises = 0;
    int falls = 0;
    foreach (turns[i]) begin
      logic [4:0] next = turns[(i + 1) % turns.size()];
      if (next > turns[i])
        rises++;
      else
        falls++;
    end
    if (turns.size() < 2 || (rises > 1 && falls > 1)) begin
      $display("%0d RULE %0d turns, %0d rises and %0d falls", cycle, turns.size(), rises, falls);
      rule_errors++;
    end
    foreach (lines_held[p])
      if (lines_held[p] != 0) begin
        $display("%0d RULE core %0d ends with %0d lines planned and not seen", cycle, p,
                 lines_held[p]);
        rule_errors++;
      end
  endfunction

  // Eight fillers close a full line each first and take the output stage.
  // Every other core then gets one line of 8 or 5 rows, and at the end
  // cores 3, 11, 19 and 27 get 3 rows more, 11 for core 11, so they hold two
  // lines and core 11 three. Three is the most, because once a fourth slot
  // is open and the next slot is taken, S1 stalls on the partition's rows,
  // and with line_ready low nothing frees the slot.
  task automatic plan_backlog();
    int rows_planned [32] = '{default: 0};
    for (int c = 0; c < 32; c += 4) begin
      filler[c] = 1'b1;
      repeat (8)
        key_core.push_back(c);
    end
    for (int c = 0; c < 32; c++)
      if (c % 4 != 0)
        repeat (c % 2 ? 8 : 5)
          key_core.push_back(c);
    for (int c = 3; c < 32; c += 8)
      repeat (c == 11 ? 11 : 3)
        key_core.push_back(c);

    foreach (key_core[i])
      rows_planned[key_core[i]]++;
    foreach (lines_held[p]) begin
      lines_held[p] = (rows_planned[p] + 7) / 8;
      if (lines_held[p] >= 2)
        backlog_partitions++;
    end
    check_backlog = 1'b1;
  endtask

  // line stream and rings
  // Every ring starts with RING_CREDITS credits and returns one for each
  // line it takes.
  int rows_seen [4] = '{0, 0, 0, 0};
  int lines_seen = 0;
  logic [6:0] credit_queue [$];

  always @(posedge clk)
    if (rst_n) begin
      if (line_valid && line_ready) begin
        $display("%0d LINE core %0d column %0d tag %h words %0d data %h", cycle, line_core,
                 line_column, line_tag, line_words, line_data);
        if (check_backlog)
          backlog_rule(line_core, lines_seen);
        rows_seen[line_column] += line_words;
        lines_seen++;
        credit_queue.push_back({line_core, line_column});
      end
      if (credit_valid && credit_ready)
        void'(credit_queue.pop_front());
    end

  always @(negedge clk) begin
    credit_valid = credit_queue.size() > 0;
    if (credit_valid)
      {credit_core, credit_column} = credit_queue[0];
  end

  // APB requester
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (write)
      $display("%0d APB write %h %h error %b", cycle, address, data, error);
    else
      $display("%0d APB read %h %h error %b", cycle, address, read_data, error);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  // cases
  string case_name = "";
  bit    gate_open;
  int    width;
  int    payloads;
  int    radix_bits;
  int    rows;
  logic [7:0] tag;

  initial begin
    logic [31:0] value;
    int errors;

    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      // Mutant 4: a short descriptor with three payload columns under
      // GATE_OPEN, so the splitter finishes the fourth record's bursts long
      // before the unpacker takes that record.
      "record_overwrite": begin
        gate_open = 1'b1;
        width = 8;
        payloads = 3;
        radix_bits = 5;
        rows = 40;
        tag = 8'h5A;
      end
      // Mutant 103: key i goes to core i mod 32, so the eight rows of a
      // group go to eight cores at the same fill, one bank takes four groups
      // running, and the window fills as far as its room rule lets it.
      "bank_pileup": begin
        gate_open = 1'b0;
        width = 32;
        payloads = 0;
        radix_bits = 5;
        rows = 2048;
        tag = 8'h3C;
      end
      // Mutant 24: line_ready is held low until the whole key column is
      // closed in staging, with four partitions holding two lines or more
      // and the others one, so the picks after the release show the
      // preference.
      "backlog_first": begin
        gate_open = 1'b0;
        width = 32;
        payloads = 0;
        radix_bits = 5;
        plan_backlog();
        rows = key_core.size();
        tag = 8'hB4;
        line_ready = 1'b0;
      end
      default:
        $fatal(1, "survivors_tb: +case=%s is not record_overwrite, bank_pileup or backlog_first",
               case_name);
    endcase
    $display("survivors_tb: case %s", case_name);

    for (int c = 0; c < 32; c++)
      for (int k = 0; k < 4; k++)
        repeat (RING_CREDITS)
          credit_queue.push_back({5'(c), 2'(k)});

    #50_000;
    rst_n = 1'b1;
    presetn = 1'b1;

    do
      apb_read(REG_STATUS, value);
    while (value[0] !== 1'b0);
    if (gate_open)
      apb_write(REG_CTRL, 32'h100);

    apb_read(REG_CLAIM, value);
    apb_write(REG_KEY_LO, KEY_BASE);
    apb_write(REG_PAY0_LO, PAYLOAD_BASE[0]);
    apb_write(REG_PAY1_LO, PAYLOAD_BASE[1]);
    apb_write(REG_PAY2_LO, PAYLOAD_BASE[2]);
    apb_write(REG_ROWS, rows);
    apb_write(REG_FORMAT, (radix_bits << 24) | (payloads << 8) | width);
    apb_write(REG_TAG, tag);
    apb_write(REG_PUSH, 32'h1);

    fork
      begin
        do
          apb_read(REG_DONE, value);
        while (value[31] !== 1'b1);
        // The start credits come back one a cycle, core 31's last, so the
        // release waits for all of them. A partition without credit is
        // rightly passed over, and the order checks would count it a fault.
        if (!line_ready) begin
          wait (credit_queue.size() == 0);
          repeat (RELEASE_DELAY)
            @(posedge clk);
          @(negedge clk);
          $display("%0d RELEASE line_ready", cycle);
          line_ready = 1'b1;
        end
        wait (lines_seen > 0 && rows_seen[payloads] == rows);
        repeat (100)
          @(posedge clk);
      end
      begin
        wait (cycle == TIMEOUT_CYCLES);
        $display("%0d TIMEOUT", cycle);
      end
    join_any
    disable fork;

    errors = 0;
    for (int k = 0; k <= payloads; k++) begin
      $display("%0d ROWS column %0d %0d", cycle, k, rows_seen[k]);
      if (rows_seen[k] != rows)
        errors++;
    end
    if (value !== {1'b1, 23'd0, tag})
      errors++;
    if (check_backlog) begin
      check_turns();
      $display("%0d BACKLOG %0d partitions held two or more, %0d backlog picks, %0d turns, %0d %s",
               cycle, backlog_partitions, backlog_picks, turns.size(), rule_errors,
               "rule errors");
      errors += rule_errors;
      if (backlog_picks == 0)
        errors++;
    end
    $display("survivors_tb: %s, %0d lines, %0d errors", errors == 0 ? "complete" : "incomplete",
             lines_seen, errors);
    $finish;
  end

endmodule
