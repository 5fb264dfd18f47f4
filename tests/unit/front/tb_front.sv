// Unit testbench for the front half of the data path
`timescale 1ns/1ps
module tb_front;
  import biskra_pkg::*;

  parameter int LANES = 8;
  parameter int SEED = 1;
  parameter int DESCRIPTORS = 90;
  // edges from a completion push to the free count showing it
  parameter int FREE_LAG = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic gate_open = 1'b0;
  logic scan_en = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // DUT wiring
  logic                desc_valid = 1'b0;
  logic                desc_ready;
  descriptor_t         desc = '0;
  logic                completion_valid;
  completion_t         completion;
  logic [2:0]          completion_free;
  logic                apb_reset_seen = 1'b0;
  logic                retire = 1'b0;

  logic                request_valid;
  logic                request_ready;
  logic [34:0]         request_address;
  logic [3:0]          request_length;

  logic                chunk_valid;
  logic                chunk_ready;
  logic [1:0]          chunk_column;
  logic [11:0]         chunk_rows;
  logic [8:0]          chunk_beats;
  logic [5:0]          chunk_width;
  logic [7:0]          chunk_tag;
  logic                chunk_hash;
  logic [4:0]          chunk_radix_lo;
  logic [2:0]          chunk_radix_bits;
  logic                chunk_vector;
  logic                chunk_desc_end;
  logic                finish_valid;
  logic                finish_error;

  logic                beat_valid;
  logic [255:0]        beat_data;
  logic                beat_error;
  logic                beat_take;
  logic                advance;

  logic                m_axi_arvalid;
  logic                m_axi_arready = 1'b0;
  logic [39:0]         m_axi_araddr;
  logic [7:0]          m_axi_arlen;
  logic [2:0]          m_axi_arsize;
  logic [1:0]          m_axi_arburst;
  logic [3:0]          m_axi_arid;
  logic [3:0]          m_axi_arcache;
  logic [2:0]          m_axi_arprot;
  logic                m_axi_rvalid = 1'b0;
  logic                m_axi_rready;
  logic [255:0]        m_axi_rdata = '0;
  logic [1:0]          m_axi_rresp = '0;
  logic                m_axi_rlast = 1'b0;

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

  logic                group_valid;
  logic                group_ready = 1'b0;
  logic [LANES-1:0]    group_lane_valid;
  logic [LANES*5-1:0]  group_core;
  logic [LANES*32-1:0] group_row;
  logic [1:0]          group_column;
  logic [7:0]          group_tag;
  logic                group_chunk_end;
  logic                group_desc_end;

  descriptor_unit u_descriptor (
    .clk (clk), .reset (reset), .gate_open (gate_open), .scan_en (scan_en),
    .desc_valid (desc_valid), .desc_ready (desc_ready), .desc (desc),
    .completion_valid (completion_valid), .completion (completion), .completion_free (completion_free),
    .apb_reset_seen (apb_reset_seen), .retire (retire),
    .request_valid (request_valid), .request_ready (request_ready),
    .request_address (request_address), .request_length (request_length),
    .chunk_valid (chunk_valid), .chunk_ready (chunk_ready), .chunk_column (chunk_column),
    .chunk_rows (chunk_rows), .chunk_beats (chunk_beats), .chunk_width (chunk_width),
    .chunk_tag (chunk_tag), .chunk_hash (chunk_hash), .chunk_radix_lo (chunk_radix_lo),
    .chunk_radix_bits (chunk_radix_bits), .chunk_vector (chunk_vector), .chunk_desc_end (chunk_desc_end),
    .finish_valid (finish_valid), .finish_error (finish_error)
  );

  axi_read u_axi_read (
    .clk (clk), .reset (reset), .gate_open (gate_open), .scan_en (scan_en),
    .request_valid (request_valid), .request_ready (request_ready),
    .request_address (request_address), .request_length (request_length),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_error (beat_error), .beat_take (beat_take),
    .m_axi_arvalid (m_axi_arvalid), .m_axi_arready (m_axi_arready), .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen (m_axi_arlen), .m_axi_arsize (m_axi_arsize), .m_axi_arburst (m_axi_arburst),
    .m_axi_arid (m_axi_arid), .m_axi_arcache (m_axi_arcache), .m_axi_arprot (m_axi_arprot),
    .m_axi_rvalid (m_axi_rvalid), .m_axi_rready (m_axi_rready), .m_axi_rdata (m_axi_rdata),
    .m_axi_rresp (m_axi_rresp), .m_axi_rlast (m_axi_rlast), .m_axi_rid (4'd0)
  );

  unpacker #(.LANES (LANES)) u_unpacker (
    .clk (clk), .reset (reset), .gate_open (gate_open), .scan_en (scan_en), .advance (advance),
    .chunk_valid (chunk_valid), .chunk_ready (chunk_ready), .chunk_column (chunk_column),
    .chunk_rows (chunk_rows), .chunk_beats (chunk_beats), .chunk_width (chunk_width),
    .chunk_tag (chunk_tag), .chunk_hash (chunk_hash), .chunk_radix_lo (chunk_radix_lo),
    .chunk_radix_bits (chunk_radix_bits), .chunk_vector (chunk_vector), .chunk_desc_end (chunk_desc_end),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_error (beat_error), .beat_take (beat_take),
    .finish_valid (finish_valid), .finish_error (finish_error),
    .unpacked_valid (unpacked_valid), .unpacked_lane_valid (unpacked_lane_valid),
    .unpacked_row (unpacked_row), .unpacked_count (unpacked_count),
    .unpacked_first_row (unpacked_first_row), .unpacked_column (unpacked_column),
    .unpacked_tag (unpacked_tag), .unpacked_hash (unpacked_hash),
    .unpacked_radix_lo (unpacked_radix_lo), .unpacked_radix_bits (unpacked_radix_bits),
    .unpacked_vector (unpacked_vector), .unpacked_chunk_end (unpacked_chunk_end),
    .unpacked_desc_end (unpacked_desc_end)
  );

  partition #(.LANES (LANES)) u_partition (
    .clk (clk), .reset (reset), .gate_open (gate_open), .scan_en (scan_en), .advance (advance),
    .unpacked_valid (unpacked_valid), .unpacked_lane_valid (unpacked_lane_valid),
    .unpacked_row (unpacked_row), .unpacked_count (unpacked_count),
    .unpacked_first_row (unpacked_first_row), .unpacked_column (unpacked_column),
    .unpacked_tag (unpacked_tag), .unpacked_hash (unpacked_hash),
    .unpacked_radix_lo (unpacked_radix_lo), .unpacked_radix_bits (unpacked_radix_bits),
    .unpacked_vector (unpacked_vector), .unpacked_chunk_end (unpacked_chunk_end),
    .unpacked_desc_end (unpacked_desc_end),
    .group_valid (group_valid), .group_ready (group_ready), .group_lane_valid (group_lane_valid),
    .group_core (group_core), .group_row (group_row), .group_column (group_column),
    .group_tag (group_tag), .group_chunk_end (group_chunk_end), .group_desc_end (group_desc_end)
  );

  // reference CRC-32C, table driven
  logic [31:0] crc_table [256];

  initial begin
    for (int b = 0; b < 256; b++) begin
      logic [31:0] value;
      value = 32'(b);
      for (int k = 0; k < 8; k++)
        value = value[0] ? ((value >> 1) ^ 32'h82F63B78) : (value >> 1);
      crc_table[b] = value;
    end
  end

  function automatic logic [31:0] reference_crc(input logic [31:0] key);
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int b = 0; b < 4; b++)
      value = crc_table[(value ^ (key >> (8 * b))) & 32'hFF] ^ (value >> 8);
    return ~value;
  endfunction

  // the spec's examples, on the reference and on the RTL lane
  logic [31:0] lane_key = '0;
  logic [31:0] lane_crc;
  crc32c u_crc_example (.key (lane_key), .crc (lane_crc));

  // stimulus and expectations
  typedef struct packed {
    logic [31:0]       index;
    logic [1:0]        column;
    logic [7:0]        tag;
    logic [3:0]        count;
    logic [7:0][31:0]  row;
    logic [7:0][4:0]   id;
    logic              chunk_end;
    logic              desc_end;
    logic [31:0]       chunk;
    logic [31:0]       rows_in_chunk;
    logic [31:0]       need_beat;
    logic              first_for_beat;
  } group_t;

  group_t      expected_groups [$];
  longint      expected_beat_address [$];
  int          expected_beat_desc [$];
  descriptor_t desc_queue [$];
  bit          desc_error [int];
  logic [255:0] memory [longint];
  longint      region_next = 64'h1000;
  int          beat_sequence = 0;
  int          descriptors_made = 0;

  task automatic add_descriptor(input int width, input int rows, input int payloads,
                                input bit hash, input int radix_lo, input int radix_bits);
    descriptor_t d;
    longint base [4];
    logic [31:0] key [];
    logic [4:0] id [];
    int columns;
    int index;
    index = descriptors_made;
    descriptors_made++;
    columns = payloads + 1;
    key = new[rows];
    id = new[rows];
    d = '0;
    d.tag = 8'(index);
    d.hash = hash;
    d.radix_lo = 5'(radix_lo);
    d.radix_bits = 3'(radix_bits);
    d.payloads = 2'(payloads);
    d.width = 6'(width);
    d.rows = ROW_BITS'(rows);
    desc_error[index] = 1'b0;

    // columns with junk past the last code
    for (int c = 0; c < 4; c++) begin
      longint total_beats;
      total_beats = (longint'(rows) * width + 255) / 256;
      region_next += $urandom_range(0, 140);
      base[c] = region_next;
      region_next += total_beats + 1;
      if (c < columns) begin
        for (longint b = 0; b <= total_beats; b++)
          memory[base[c] + b] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int r = 0; r < rows; r++) begin
          logic [31:0] code;
          code = {$urandom} & (32'hFFFFFFFF >> (32 - width));
          if (c == 0)
            key[r] = code;
          for (int j = 0; j < width; j++) begin
            longint bit_index;
            bit_index = longint'(r) * width + j;
            memory[base[c] + bit_index / 256][bit_index % 256] = code[j];
          end
          if (c == 0)
            id[r] = hash ? reference_crc(code)[4:0] : 5'((code >> radix_lo) & ((1 << radix_bits) - 1));
        end
      end
    end
    d.key_addr = base[0][34:0];
    d.payload0_addr = base[1][34:0];
    d.payload1_addr = base[2][34:0];
    d.payload2_addr = base[3][34:0];

    if (rows == 0) begin
      group_t g;
      g = '0;
      g.index = index;
      g.tag = d.tag;
      g.chunk_end = 1'b1;
      g.desc_end = 1'b1;
      g.need_beat = '1;
      expected_groups.push_back(g);
    end

    for (int k = 0; k * CHUNK_ROWS < rows; k++) begin
      int first;
      int chunk_rows_here;
      first = k * CHUNK_ROWS;
      chunk_rows_here = (rows - first < CHUNK_ROWS) ? rows - first : CHUNK_ROWS;
      for (int c = 0; c < columns; c++) begin
        int chunk_beats_here;
        int first_beat;
        int last_need;
        logic [31:0] code_value;
        chunk_beats_here = (chunk_rows_here * width + 255) / 256;
        first_beat = beat_sequence;
        for (int b = 0; b < chunk_beats_here; b++) begin
          expected_beat_address.push_back(base[c] + longint'(8) * width * k + b);
          expected_beat_desc.push_back(index);
        end
        beat_sequence += chunk_beats_here;
        last_need = -1;
        for (int g0 = 0; g0 < chunk_rows_here; g0 += LANES) begin
          group_t g;
          int n;
          n = (chunk_rows_here - g0 < LANES) ? chunk_rows_here - g0 : LANES;
          g = '0;
          g.index = index;
          g.column = 2'(c);
          g.tag = d.tag;
          g.count = 4'(n);
          g.chunk = k;
          g.rows_in_chunk = chunk_rows_here;
          for (int i = 0; i < n; i++) begin
            int r;
            r = first + g0 + i;
            code_value = '0;
            for (int j = 0; j < width; j++) begin
              longint bit_index;
              bit_index = longint'(r) * width + j;
              code_value[j] = memory[base[c] + bit_index / 256][bit_index % 256];
            end
            g.row[i] = code_value;
            g.id[i] = id[r];
          end
          g.chunk_end = (g0 + n == chunk_rows_here);
          g.desc_end = g.chunk_end && (c == columns - 1) && (first + chunk_rows_here == rows);
          g.need_beat = first_beat + ((g0 + n) * width - 1) / 256;
          g.first_for_beat = (int'(g.need_beat) != last_need);
          last_need = g.need_beat;
          expected_groups.push_back(g);
        end
      end
    end
    desc_queue.push_back(d);
  endtask

  // descriptor queue, driven from registers like the real one
  int started [$];
  bit discarded [int];

  always @(posedge clk) begin
    if (!reset && desc_valid && desc_ready) begin
      started.push_back(int'(desc.tag));
      discarded[int'(desc.tag)] = 1'b0;
      void'(desc_queue.pop_front());
    end
    desc_valid <= !reset && desc_queue.size() != 0;
    desc <= (desc_queue.size() != 0) ? desc_queue[0] : '0;
  end

  // AXI slave
  int ar_chance = 100;
  int r_chance = 100;
  int r_gap = 0;
  int error_chance = 0;
  int outstanding = 0;
  int max_outstanding = 0;
  int bursts = 0;
  int crossings = 0;

  typedef struct packed {
    logic [63:0] address;
    logic [7:0]  length;
  } burst_t;

  burst_t burst_queue [$];
  int     beat_in_burst = 0;
  int     gap_count = 0;
  int     beats_delivered = 0;
  int     beat_cycle [int];

  always @(posedge clk) begin
    if (!reset) begin
      if (m_axi_arvalid && m_axi_arready) begin
        burst_t b;
        longint byte_address;
        byte_address = longint'(m_axi_araddr);
        b.address = byte_address >> 5;
        b.length = m_axi_arlen;
        bursts++;
        if (m_axi_arlen > 8'd15)
          fail($sformatf("burst of %0d beats", m_axi_arlen + 1));
        if (m_axi_araddr[4:0] != 5'd0)
          fail("unaligned burst");
        if ((byte_address % 4096) + (longint'(m_axi_arlen) + 1) * 32 > 4096)
          fail($sformatf("burst at %h crosses 4 KB", m_axi_araddr));
        if (((byte_address % 4096) + (longint'(m_axi_arlen) + 1) * 32 == 4096) && m_axi_arlen != 0)
          crossings++;
        if (m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1 || m_axi_arid != 4'd0 ||
            m_axi_arcache != 4'b0011 || m_axi_arprot != 3'd0)
          fail("AR constant field wrong");
        for (int i = 0; i <= int'(m_axi_arlen); i++) begin
          if (expected_beat_address.size() == 0)
            fail("burst beyond the expected beats");
          else begin
            if (expected_beat_address[0] != longint'(b.address) + i)
              fail($sformatf("burst beat %h, expected %h", longint'(b.address) + i, expected_beat_address[0]));
            expected_beat_address.pop_front();
          end
        end
        burst_queue.push_back(b);
        outstanding++;
      end
      m_axi_arready <= ($urandom_range(1, 100) <= ar_chance);

      if (m_axi_rvalid && m_axi_rready) begin
        beat_cycle[beats_delivered] = cycle;
        if (m_axi_rresp != 2'd0)
          desc_error[expected_beat_desc[0]] = 1'b1;
        expected_beat_desc.pop_front();
        beats_delivered++;
        gap_count = 0;
        if (m_axi_rlast) begin
          outstanding--;
          burst_queue.pop_front();
          beat_in_burst = 0;
        end
        else
          beat_in_burst++;
      end
      else if (!m_axi_rvalid)
        gap_count++;

      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
      if (outstanding > 8)
        fail($sformatf("%0d bursts outstanding", outstanding));

      if (!(m_axi_rvalid && !m_axi_rready)) begin
        if (burst_queue.size() != 0 && gap_count >= r_gap && $urandom_range(1, 100) <= r_chance) begin
          longint address;
          address = longint'(burst_queue[0].address) + beat_in_burst;
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= memory.exists(address) ? memory[address] : '0;
          m_axi_rresp <= ($urandom_range(1, 100) <= error_chance) ? 2'd2 : 2'd0;
          m_axi_rlast <= beat_in_burst == int'(burst_queue[0].length);
        end
        else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rdata <= 'x;
          m_axi_rlast <= 1'bx;
        end
      end
    end
  end

  // scatter side
  int  ready_chance = 100;
  int  groups_checked = 0;
  int  latency_checked = 0;
  int  latency_min = 1000;
  int  latency_max = 0;
  bit  measure_latency = 1'b0;
  int  pv_writes [2];
  int  last_group_cycle = 0;

  always @(posedge clk) begin
    retire <= 1'b0;
    if (!reset) begin
      for (int m = 0; m < 2; m++) begin
        logic write_now;
        write_now = (m == 0) ? (u_partition.u_pv0.u_macro.ce_in & u_partition.u_pv0.u_macro.we_in)
                             : (u_partition.u_pv1.u_macro.ce_in & u_partition.u_pv1.u_macro.we_in);
        if (write_now)
          pv_writes[m]++;
      end

      if (group_valid && group_ready) begin
        group_t g;
        groups_checked++;
        if (expected_groups.size() == 0)
          fail("group with none expected");
        else begin
          g = expected_groups.pop_front();
          for (int i = 0; i < LANES; i++) begin
            if (group_lane_valid[i] !== (i < int'(g.count)))
              fail($sformatf("desc %0d chunk %0d column %0d: lane %0d valid %b", g.index, g.chunk, g.column, i, group_lane_valid[i]));
            else if (i < int'(g.count)) begin
              if (group_row[32*i +: 32] !== g.row[i])
                fail($sformatf("desc %0d chunk %0d column %0d lane %0d: row %h, expected %h",
                               g.index, g.chunk, g.column, i, group_row[32*i +: 32], g.row[i]));
              if (group_core[5*i +: 5] !== g.id[i])
                fail($sformatf("desc %0d chunk %0d column %0d lane %0d: core %0d, expected %0d",
                               g.index, g.chunk, g.column, i, group_core[5*i +: 5], g.id[i]));
            end
          end
          if (group_column !== g.column || group_tag !== g.tag)
            fail($sformatf("desc %0d: column %0d tag %0d, expected %0d %0d", g.index, group_column, group_tag, g.column, g.tag));
          if (group_chunk_end !== g.chunk_end || group_desc_end !== g.desc_end)
            fail($sformatf("desc %0d chunk %0d column %0d: ends %b%b, expected %b%b", g.index, g.chunk, g.column,
                           group_chunk_end, group_desc_end, g.chunk_end, g.desc_end));

          // key chunk k writes PV[k mod 2] once per eight rows
          if (g.column == 2'd0 && g.count != 0 && g.chunk_end) begin
            int expected_writes;
            expected_writes = (int'(g.rows_in_chunk) + 7) / 8;
            if (pv_writes[g.chunk % 2] != expected_writes || pv_writes[1 - g.chunk % 2] != 0)
              fail($sformatf("desc %0d key chunk %0d: PV writes %0d/%0d, expected %0d on PV%0d",
                             g.index, g.chunk, pv_writes[0], pv_writes[1], expected_writes, g.chunk % 2));
            pv_writes[0] = 0;
            pv_writes[1] = 0;
          end
          else if (g.column != 2'd0 && (pv_writes[0] != 0 || pv_writes[1] != 0))
            fail("PV written during a payload chunk");

          // only beats that arrive after the previous group left measure latency
          if (measure_latency && g.first_for_beat && g.need_beat != '1 &&
              beat_cycle[int'(g.need_beat)] >= last_group_cycle) begin
            int latency;
            latency = cycle - beat_cycle[int'(g.need_beat)];
            latency_checked++;
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
            if (latency > 6)
              fail($sformatf("desc %0d chunk %0d column %0d: latency %0d edges", g.index, g.chunk, g.column, latency));
          end
        end
        if (group_desc_end)
          retire <= 1'b1;
        last_group_cycle = cycle;
      end
      group_ready <= ($urandom_range(1, 100) <= ready_chance);
    end
  end

  // completion queue seen by the descriptor unit
  int          completion_count = 0;
  int          max_completions = 0;
  int          free_delay [$];
  int          completions_checked = 0;
  int          pop_chance = 40;
  completion_t expected_completions [$];

  always @(posedge clk) begin
    if (reset) begin
      completion_free <= 3'd4;
    end
    else begin
      if (retire) begin
        int tag;
        tag = started.pop_front();
        if (!discarded[tag]) begin
          completion_t c;
          c.tag = 8'(tag);
          c.error = desc_error[tag];
          expected_completions.push_back(c);
        end
      end
      if (completion_valid) begin
        completions_checked++;
        if (completion_count >= 4)
          fail("completion pushed into a full queue");
        if (expected_completions.size() == 0)
          fail($sformatf("completion %0d not expected", completion.tag));
        else begin
          completion_t c;
          c = expected_completions.pop_front();
          if (completion !== c)
            fail($sformatf("completion tag %0d error %b, expected %0d %b", completion.tag, completion.error, c.tag, c.error));
        end
        completion_count++;
        if (completion_count > max_completions)
          max_completions = completion_count;
      end
      if (completion_count > 0 && $urandom_range(1, 100) <= pop_chance)
        completion_count--;
      free_delay.push_back(4 - completion_count);
      if (free_delay.size() > FREE_LAG)
        completion_free <= 3'(free_delay.pop_front());
    end
  end

  task automatic wait_drained(input int limit);
    int idle;
    idle = 0;
    while ((expected_groups.size() != 0 || started.size() != 0 || desc_queue.size() != 0) && idle < limit) begin
      @(posedge clk);
      idle++;
    end
    if (idle >= limit)
      fail($sformatf("timeout: %0d groups, %0d descriptors left", expected_groups.size(), desc_queue.size()));
    repeat (10) @(posedge clk);
  endtask

  initial begin
    int seed;
    int dummy;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    dummy = $urandom(seed);

    lane_key = 32'd0;
    #0.1;
    if (lane_crc !== 32'h48674BC7 || reference_crc(32'd0) !== 32'h48674BC7)
      fail($sformatf("CRC-32C of 0 is %h / %h", lane_crc, reference_crc(32'd0)));
    lane_key = 32'd1;
    #0.1;
    if (lane_crc !== 32'h9522E17F || reference_crc(32'd1) !== 32'h9522E17F)
      fail($sformatf("CRC-32C of 1 is %h / %h", lane_crc, reference_crc(32'd1)));

    repeat (4) @(posedge clk);
    reset <= 1'b0;

    // latency: every beat after a long gap, no stall
    r_gap = 14;
    measure_latency = 1'b1;
    add_descriptor(7, 60, 1, 1'b1, 0, 5);
    add_descriptor(24, 70, 0, 1'b0, 3, 5);
    add_descriptor(31, 40, 1, 1'b1, 0, 5);
    add_descriptor(32, 20, 0, 1'b0, 27, 5);
    add_descriptor(1, 300, 0, 1'b0, 0, 1);
    wait_drained(20000);
    measure_latency = 1'b0;
    $display("latency: %0d groups measured, %0d to %0d edges", latency_checked, latency_min, latency_max);

    // every width, row counts around the chunk and group sizes, stalls and errors
    r_gap = 0;
    r_chance = 70;
    ar_chance = 60;
    ready_chance = 75;
    error_chance = 2;
    for (int n = 0; n < DESCRIPTORS; n++) begin
      int width;
      int rows;
      int lo;
      int bits;
      int pick;
      width = (n % 32) + 1;
      pick = $urandom_range(0, 11);
      case (pick)
        0: rows = 0;
        1: rows = 1;
        2: rows = $urandom_range(2, 17);
        3: rows = 2047;
        4: rows = 2048;
        5: rows = 2049;
        6: rows = $urandom_range(4090, 4200);
        default: rows = $urandom_range(18, 900);
      endcase
      bits = $urandom_range(1, 5);
      lo = $urandom_range(0, 32 - bits);
      add_descriptor(width, rows, $urandom_range(0, 3), $urandom_range(0, 1), lo, bits);
      if (n % 8 == 7)
        wait_drained(200000);
    end
    wait_drained(200000);

    // software slow to read DONE: completions fill the queue
    pop_chance = 3;
    ready_chance = 100;
    for (int n = 0; n < 24; n++)
      add_descriptor($urandom_range(1, 32), $urandom_range(0, 3), $urandom_range(0, 3), 1'b1, 0, 5);
    wait_drained(200000);
    pop_chance = 40;

    // gate forced open and heavy stall
    gate_open <= 1'b1;
    ready_chance = 30;
    for (int n = 0; n < 6; n++)
      add_descriptor($urandom_range(1, 32), $urandom_range(1, 2100), 3, 1'b1, 0, 5);
    wait_drained(200000);
    gate_open <= 1'b0;

    // APB reset while descriptors run: they finish, their completions vanish
    ready_chance = 90;
    for (int n = 0; n < 4; n++)
      add_descriptor(9, 1500, 2, 1'b1, 0, 5);
    repeat (300) @(posedge clk);
    apb_reset_seen <= 1'b1;
    foreach (started[i])
      discarded[started[i]] = 1'b1;
    repeat (4) @(posedge clk);
    apb_reset_seen <= 1'b0;
    wait_drained(200000);

    if (expected_completions.size() != 0)
      fail($sformatf("%0d completions missing", expected_completions.size()));
    $display("%0d groups, %0d completions (queue reached %0d), %0d bursts (%0d ending at 4 KB), at most %0d outstanding",
             groups_checked, completions_checked, max_completions, bursts, crossings, max_outstanding);
    if (errors == 0)
      $display("PASS tb_front LANES=%0d seed %0d", LANES, seed);
    else
      $fatal(1, "FAIL tb_front: %0d errors", errors);
    $finish;
  end

endmodule
