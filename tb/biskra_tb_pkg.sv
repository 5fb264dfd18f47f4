// Testbench types, register map and reference functions
`timescale 1ns/1ps

package biskra_tb_pkg;

  localparam int CORES = 32;
  localparam int COLUMNS = 4;
  localparam int RINGS = CORES * COLUMNS;
  localparam int CHUNK_ROWS = 2048;
  localparam int CREDIT_LIMIT = 256;

  // register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_CLAIM      = 12'h00C;
  localparam logic [11:0] REG_KEY_LO     = 12'h010;
  localparam logic [11:0] REG_KEY_HI     = 12'h014;
  localparam logic [11:0] REG_PAY0_LO    = 12'h018;
  localparam logic [11:0] REG_ROWS       = 12'h030;
  localparam logic [11:0] REG_FORMAT     = 12'h034;
  localparam logic [11:0] REG_TAG        = 12'h038;
  localparam logic [11:0] REG_PUSH       = 12'h03C;
  localparam logic [11:0] REG_DONE       = 12'h040;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h4243_5045;
  localparam logic [31:0] CTRL_DONE_IRQ_EN = 32'h001;
  localparam logic [31:0] CTRL_ERROR_IRQ_EN = 32'h002;
  localparam logic [31:0] CTRL_GATE_OPEN = 32'h100;

  // one expected line
  typedef struct {
    int           desc;
    int           chunk;
    int           column;
    int           words;
    logic [7:0]   tag;
    logic [255:0] data;
  } line_t;

  // remaining part of one column chunk still to be requested
  typedef struct {
    longint unsigned address;
    int              beats;
    int              desc;
    int              chunk;
  } segment_t;

  // accepted burst
  typedef struct {
    longint unsigned address;
    int              length;
    int              desc;
    longint          due;
  } burst_t;

  // random numbers (xorshift64), kept apart from $urandom so runs repeat on every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'h0, seed} * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 1;
    repeat (4) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int n);
    return int'(random32() % n);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [31:0] code_mask(int width);
    return width >= 32 ? 32'hFFFF_FFFF : (32'h1 << width) - 1;
  endfunction

  // CRC-32C of the four key bytes, little-endian, bit-serial
  function automatic logic [31:0] crc32c(logic [31:0] key);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 32; i++) begin
      crc[0] = crc[0] ^ key[i];
      crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    end
    return ~crc;
  endfunction

  class descriptor;
    int              index;
    logic [7:0]      tag;
    int              width;
    int              rows;
    int              rows_register;
    int              held_chunks;
    int              payloads;
    bit              hash;
    int              radix_lo;
    int              radix_bits;
    longint unsigned address [4];
    int unsigned     codes [];
    byte unsigned    ids [];

    bit              pushed;
    bit              dropped;
    bit              error_seen;
    int              beats_total;
    int              beats_seen;
    int              lines_total;
    int              lines_seen;
    int              rows_sent;
    longint          first_beat_cycle;
    longint          last_line_cycle;
    longint          beat_cycles [$];

    function new(int width, int rows, int payloads, bit hash, int radix_lo, int radix_bits);
      this.width = width;
      this.rows = rows;
      this.rows_register = rows;
      this.held_chunks = 0;
      this.payloads = payloads;
      this.hash = hash;
      this.radix_lo = radix_lo;
      this.radix_bits = radix_bits;
      this.index = -1;
      this.tag = 0;
      foreach (address[i])
        address[i] = 0;
      codes = new[(payloads + 1) * rows];
      ids = new[rows];
      foreach (codes[i])
        codes[i] = random32() & code_mask(width);
      pushed = 0;
      dropped = 0;
      error_seen = 0;
      beats_total = 0;
      beats_seen = 0;
      lines_total = 0;
      lines_seen = 0;
      rows_sent = 0;
      first_beat_cycle = -1;
      last_line_cycle = -1;
    endfunction

    function int unsigned code(int column, int row);
      return codes[column * rows + row];
    endfunction

    function void set_code(int column, int row, int unsigned value);
      codes[column * rows + row] = value & code_mask(width);
    endfunction

    function int core_of(int unsigned key);
      if (hash)
        return int'(crc32c(key) & 32'h1F);
      return int'((key >> radix_lo) & ((32'h1 << radix_bits) - 1));
    endfunction

    function logic [31:0] format_word();
      return {5'b0, 3'(radix_bits), 3'b0, 5'(radix_lo), 3'b0, hash, 2'b0, 2'(payloads), 2'b0, 6'(width)};
    endfunction

    function int chunks();
      return (rows + CHUNK_ROWS - 1) / CHUNK_ROWS;
    endfunction

    function int chunk_rows(int chunk);
      int left = rows - chunk * CHUNK_ROWS;
      return left > CHUNK_ROWS ? CHUNK_ROWS : left;
    endfunction

    function int column_beats();
      return int'((longint'(rows) * width + 255) / 256);
    endfunction
  endclass

  localparam int ALWAYS = 0;
  localparam int TOGGLE = 1;
  localparam int RANDOM = 2;

  localparam int DRAIN = 0;
  localparam int HOLD = 1;
  localparam int BATCH = 2;

  // credit counted at a given edge
  typedef struct {
    longint cycle;
    int     ring;
  } young_t;

  // line transfer, for the rate checks
  typedef struct {
    longint cycle;
    int     desc;
    int     chunk;
    int     column;
  } transfer_t;

  // Memory image, descriptors, expected traffic and the state of the bench's AXI slave and
  // rings. Kept in a class so that its methods are compiled once, not expanded at every call.
  class scoreboard;
    int              errors = 0;

    logic [255:0]    memory [longint unsigned];
    logic [1:0]      response_at [longint unsigned];
    longint unsigned heap = 40'h31_2000_0000;
    descriptor       descs [$];
    int              next_tag = 8'h11;
    line_t           expected [CORES][$];
    segment_t        plan [$];
    int              completions [$];
    int              completions_read = 0;
    int unsigned     id_keys [CORES][$];

    // AXI slave
    burst_t          bursts [$];
    int              beat_index = 0;
    int              ar_mode = ALWAYS;
    int              ar_percent = 50;
    int              r_gap_percent = 0;
    int              r_latency = 2;
    int              outstanding_max = 0;
    int              requests = 0;

    // rings
    int              ring_depth [RINGS];
    int              ring_mode [RINGS];
    int              ring_fill [RINGS];
    int              ring_credit [RINGS];
    int              ring_lines [RINGS];
    bit              ring_emptying [RINGS];
    int              drain_percent = 100;
    int              credit_queue [$];
    int              credits_dropped = 0;
    realtime         dropped_ns = -1.0;
    young_t          young [$];
    int              line_ready_mode = ALWAYS;
    int              line_ready_percent = 50;

    // line stream
    int              lines_seen = 0;
    longint          last_line_cycle = -1;
    longint          first_valid_cycle = -1;
    int              first_valid_core = -1;
    int              first_valid_words = -1;
    bit              transfer_at [longint];
    transfer_t       transfers [$];

    function new();
      set_rings(8);
      foreach (ring_fill[r]) begin
        ring_fill[r] = 0;
        ring_credit[r] = 0;
        ring_lines[r] = 0;
        ring_emptying[r] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("%12.3f ns ERROR %s", $realtime, message);
      else if (errors == 41)
        $display("%12.3f ns ERROR further errors not shown", $realtime);
    endfunction

    function void note(string message);
      $display("%12.3f ns %s", $realtime, message);
    endfunction

    // -------------------------------------------------------------------------
    // memory image and descriptors

    function logic [255:0] memory_beat(longint unsigned beat);
      if (memory.exists(beat))
        return memory[beat];
      return {8{crc32c(beat[31:0] ^ 32'h5A5A_0000)}} ^ {4{beat[63:0]}};
    endfunction

    function void write_code(longint unsigned base, int width, int row, int unsigned value);
      longint unsigned bit_position = longint'(row) * width;
      longint unsigned beat = base / 32 + bit_position / 256;
      int              offset = int'(bit_position % 256);
      logic [511:0]    pair;
      logic [511:0]    mask;
      pair = {memory_beat(beat + 1), memory_beat(beat)};
      mask = {480'b0, code_mask(width)} << offset;
      pair = (pair & ~mask) | ({480'b0, value} << offset);
      memory[beat] = pair[255:0];
      if (offset + width > 256)
        memory[beat + 1] = pair[511:256];
    endfunction

    // column space, 32-byte aligned; near_edge starts a few beats before a 4 KB boundary
    function longint unsigned allocate(int beats, bit near_edge);
      longint unsigned base;
      base = heap + 32 * random_below(8);
      if (near_edge)
        base = ((base + 4095) & ~longint'(4095)) + 4096 - 32 * (1 + random_below(6));
      heap = base + 32 * beats + 64;
      return base;
    endfunction

    function descriptor new_descriptor(int width, int rows, int payloads, bit hash,
                                       int radix_lo = 0, int radix_bits = 5);
      descriptor d = new(width, rows, payloads, hash, radix_lo, radix_bits);
      d.index = descs.size();
      d.tag = 8'(next_tag);
      next_tag = (next_tag + 7) % 256;
      descs.push_back(d);
      return d;
    endfunction

    // addresses, memory image and IDs
    function void place(descriptor d, bit near_edge = 0);
      for (int c = 0; c <= d.payloads; c++) begin
        if (d.address[c] == 0)
          d.address[c] = allocate(d.column_beats(), near_edge);
        for (int i = 0; i < d.rows; i++)
          write_code(d.address[c], d.width, i, d.code(c, i));
      end
      for (int i = 0; i < d.rows; i++)
        d.ids[i] = byte'(d.core_of(d.code(0, i)));
    endfunction

    // expected lines per core, bursts and completion of a pushed descriptor
    function void expect_descriptor(descriptor d);
      int members [CORES][$];
      for (int k = 0; k < d.chunks(); k++) begin
        int n = d.chunk_rows(k);
        for (int p = 0; p < CORES; p++)
          members[p].delete();
        for (int i = 0; i < n; i++)
          members[d.ids[k * CHUNK_ROWS + i]].push_back(k * CHUNK_ROWS + i);
        for (int c = 0; c <= d.payloads; c++) begin
          segment_t s;
          s.address = d.address[c] + longint'(256) * d.width * k;
          s.beats = int'((longint'(n) * d.width + 255) / 256);
          s.desc = d.index;
          s.chunk = k;
          plan.push_back(s);
          d.beats_total += s.beats;
          for (int p = 0; p < CORES; p++) begin
            for (int j = 0; j < members[p].size(); j += 8) begin
              line_t l;
              l.desc = d.index;
              l.chunk = k;
              l.column = c;
              l.tag = d.tag;
              l.words = members[p].size() - j < 8 ? members[p].size() - j : 8;
              l.data = '0;
              for (int w = 0; w < l.words; w++)
                l.data[32 * w +: 32] = d.code(c, members[p][j + w]);
              expected[p].push_back(l);
              d.lines_total++;
            end
          end
        end
      end

      // A ROWS value above the modelled rows is checked only as far as the requests of the
      // next chunks. The slave holds back their first beat, so none of their lines can leave.
      for (int k = d.chunks(); k < d.chunks() + d.held_chunks; k++) begin
        for (int c = 0; c <= d.payloads; c++) begin
          segment_t s;
          s.address = d.address[c] + longint'(256) * d.width * k;
          s.beats = 8 * d.width;
          s.desc = d.index;
          s.chunk = k;
          plan.push_back(s);
          if (k == d.chunks() && c == 0)
            hold_at[s.address / 32] = 1000000;
        end
      end
      completions.push_back(d.index);
      d.pushed = 1;
    endfunction

    function int lines_pending();
      int n = 0;
      for (int p = 0; p < CORES; p++)
        n += expected[p].size();
      return n;
    endfunction

    function bit traffic_done();
      return lines_pending() == 0 && plan.size() == 0 && bursts.size() == 0;
    endfunction

    // drop every descriptor that has not started, keeping the one being fetched
    function void drop_queued(int running);
      segment_t kept [$];
      foreach (plan[i])
        if (plan[i].desc == running)
          kept.push_back(plan[i]);
      plan = kept;
      for (int p = 0; p < CORES; p++) begin
        line_t left [$];
        foreach (expected[p][i])
          if (expected[p][i].desc <= running)
            left.push_back(expected[p][i]);
        expected[p] = left;
      end
      foreach (descs[i])
        if (i > running && descs[i].pushed)
          descs[i].dropped = 1;
    endfunction

    // take back a descriptor whose push failed
    function void withdraw(descriptor d);
      segment_t kept [$];
      foreach (plan[i])
        if (plan[i].desc != d.index)
          kept.push_back(plan[i]);
      plan = kept;
      for (int p = 0; p < CORES; p++)
        while (expected[p].size() > 0 && expected[p][$].desc == d.index)
          void'(expected[p].pop_back());
      if (completions.size() > 0 && completions[$] == d.index)
        void'(completions.pop_back());
      d.pushed = 0;
    endfunction

    // a core reset drops every descriptor, every burst and every line in the rings
    function void reset_core();
      plan.delete();
      completions.delete();
      for (int p = 0; p < CORES; p++)
        expected[p].delete();
      foreach (descs[i])
        if (descs[i].pushed && descs[i].lines_seen < descs[i].lines_total)
          descs[i].dropped = 1;
      bursts.delete();
      beat_index = 0;
      hold_start = -1;
      young.delete();
      credit_queue.delete();
      for (int r = 0; r < RINGS; r++) begin
        ring_fill[r] = 0;
        ring_credit[r] = 0;
        ring_emptying[r] = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // AXI slave

    function void accept_request(logic [39:0] address, logic [7:0] length_code, logic [2:0] size,
                                 logic [1:0] burst, logic [3:0] id, logic [3:0] cache,
                                 logic [2:0] prot, longint cycle);
      int length = int'(length_code);
      burst_t b;
      requests++;
      if (address[4:0] != 0)
        fail($sformatf("AR address %h not 32-byte aligned", address));
      if (length > 15)
        fail($sformatf("AR length %0d above 15", length));
      if (size !== 3'd5 || burst !== 2'd1 || id !== 4'd0 || cache !== 4'b0011 || prot !== 3'b000)
        fail($sformatf("AR attributes size %0d burst %0d id %0d cache %b prot %b", size, burst, id,
                       cache, prot));
      if ({28'h0, address[11:0]} + 32 * (length + 1) > 4096)
        fail($sformatf("AR at %h length %0d crosses 4 KB", address, length + 1));
      b.address = address;
      b.length = length;
      b.due = cycle + r_latency;
      b.desc = -1;
      if (plan.size() == 0) begin
        fail($sformatf("AR at %h with no request expected", address));
      end else begin
        b.desc = plan[0].desc;
        if (address != plan[0].address || length + 1 > plan[0].beats)
          fail($sformatf("AR at %h length %0d, expected %h with at most %0d beats (tag %h)",
                         address, length + 1, plan[0].address, plan[0].beats,
                         descs[plan[0].desc].tag));
        plan[0].address += 32 * (length + 1);
        plan[0].beats -= length + 1;
        if (plan[0].beats <= 0)
          void'(plan.pop_front());
      end
      bursts.push_back(b);
      if (bursts.size() > outstanding_max)
        outstanding_max = bursts.size();
      if (bursts.size() > 8)
        fail($sformatf("%0d bursts outstanding", bursts.size()));
    endfunction

    function void take_beat(logic [1:0] response, longint cycle);
      burst_t b = bursts[0];
      if (b.desc >= 0) begin
        descriptor d = descs[b.desc];
        d.beats_seen++;
        d.beat_cycles.push_back(cycle);
        if (d.first_beat_cycle < 0)
          d.first_beat_cycle = cycle;
        if (response != 2'b00)
          d.error_seen = 1;
      end
      beat_index++;
      if (beat_index > b.length) begin
        void'(bursts.pop_front());
        beat_index = 0;
      end
    endfunction

    // a beat listed in hold_at is shown only that many cycles after it could have been
    int              hold_at [longint unsigned];
    longint          hold_start = -1;

    function bit beat_ready(longint cycle);
      longint unsigned beat;
      if (bursts.size() == 0 || bursts[0].due > cycle)
        return 0;
      beat = next_beat();
      if (hold_at.exists(beat)) begin
        if (hold_start < 0)
          hold_start = cycle;
        if (cycle - hold_start < hold_at[beat])
          return 0;
        hold_at.delete(beat);
        hold_start = -1;
      end
      return !chance(r_gap_percent);
    endfunction

    function longint unsigned next_beat();
      return bursts[0].address / 32 + beat_index;
    endfunction

    function logic [1:0] response_of(longint unsigned beat);
      return response_at.exists(beat) ? response_at[beat] : 2'b00;
    endfunction

    // -------------------------------------------------------------------------
    // rings and credits

    function void set_rings(int depth, int mode = DRAIN);
      for (int r = 0; r < RINGS; r++) begin
        ring_depth[r] = depth;
        ring_mode[r] = mode;
      end
    endfunction

    // after a core reset each ring offers one credit per free line, round robin
    function void ring_release();
      int most = 0;
      credit_queue.delete();
      young.delete();
      for (int r = 0; r < RINGS; r++) begin
        ring_fill[r] = 0;
        ring_credit[r] = 0;
        ring_lines[r] = 0;
        ring_emptying[r] = 0;
        if (ring_depth[r] > most)
          most = ring_depth[r];
      end
      for (int i = 0; i < most; i++)
        for (int r = 0; r < RINGS; r++)
          if (i < ring_depth[r])
            credit_queue.push_back(r);
    endfunction

    function void take_line(int core, int column, int words, logic [7:0] tag,
                            logic [255:0] data, longint cycle);
      int ring = core * COLUMNS + column;
      int recent = 0;

      lines_seen++;
      last_line_cycle = cycle;
      transfer_at[cycle] = 1;
      if (words < 1 || words > 8)
        fail($sformatf("line for core %0d column %0d with %0d words", core, column, words));
      for (int w = words; w < 8; w++)
        if (data[32 * w +: 32] !== 32'h0)
          fail($sformatf("line for core %0d column %0d: word %0d above line_words %0d is %h",
                         core, column, w, words, data[32 * w +: 32]));

      // a credit counted in the last three edges cannot have paid for this line
      foreach (young[i])
        if (young[i].ring == ring)
          recent++;
      if (ring_credit[ring] - recent < 1)
        fail($sformatf("line for core %0d column %0d without credit (%0d held, %0d just counted)",
                       core, column, ring_credit[ring], recent));
      ring_credit[ring]--;
      ring_fill[ring]++;
      ring_lines[ring]++;
      if (ring_fill[ring] > ring_depth[ring])
        fail($sformatf("ring of core %0d column %0d overflows", core, column));

      if (expected[core].size() == 0) begin
        fail($sformatf("unexpected line for core %0d column %0d tag %h words %0d", core, column,
                       tag, words));
      end else begin
        line_t e = expected[core].pop_front();
        descriptor d = descs[e.desc];
        if (column != e.column || words != e.words || tag !== e.tag || data !== e.data)
          fail($sformatf("line for core %0d: column %0d words %0d tag %h data %h, expected column %0d words %0d tag %h data %h (chunk %0d)",
                         core, column, words, tag, data, e.column, e.words, e.tag, e.data,
                         e.chunk));
        d.lines_seen++;
        d.rows_sent += words;
        d.last_line_cycle = cycle;
        transfers.push_back('{cycle, e.desc, e.chunk, e.column});
      end
    endfunction

    function void count_credit(longint cycle);
      int ring = credit_queue.pop_front();
      if (ring_credit[ring] >= CREDIT_LIMIT) begin
        credits_dropped++;
        dropped_ns = $realtime;
      end else begin
        ring_credit[ring]++;
        young.push_back('{cycle, ring});
      end
    endfunction

    function void forget_credits(longint cycle);
      while (young.size() > 0 && young[0].cycle < cycle - 3)
        void'(young.pop_front());
    endfunction

    // each ring frees at most one line a cycle
    function void drain_rings();
      for (int r = 0; r < RINGS; r++) begin
        if (ring_mode[r] == BATCH && ring_fill[r] == ring_depth[r])
          ring_emptying[r] = 1;
        if (ring_fill[r] > 0 && (ring_mode[r] == DRAIN && chance(drain_percent) ||
                                 ring_mode[r] == BATCH && ring_emptying[r])) begin
          ring_fill[r]--;
          credit_queue.push_back(r);
        end
        if (ring_fill[r] == 0)
          ring_emptying[r] = 0;
      end
    endfunction

    function bit ready_now(int mode, int percent, bit last);
      case (mode)
        TOGGLE:  return !last;
        RANDOM:  return chance(percent);
        default: return 1'b1;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // keys and row patterns

    // keys by the ID that the hash gives them
    function void find_keys(int per_id, int width);
      bit full;
      for (int p = 0; p < CORES; p++)
        id_keys[p].delete();
      if (width <= 12) begin
        for (int unsigned k = 0; k < (32'h1 << width); k++)
          if (id_keys[crc32c(k) & 31].size() < per_id)
            id_keys[crc32c(k) & 31].push_back(k);
        return;
      end
      for (int tries = 0; tries < 100000; tries++) begin
        int unsigned k = random32() & code_mask(width);
        int p = int'(crc32c(k) & 31);
        if (id_keys[p].size() < per_id)
          id_keys[p].push_back(k);
        full = 1;
        for (int q = 0; q < CORES; q++)
          if (id_keys[q].size() < per_id)
            full = 0;
        if (full)
          break;
      end
    endfunction

    function int unsigned hash_key(int core);
      return id_keys[core][random_below(id_keys[core].size())];
    endfunction

    function int unsigned radix_key(descriptor d, int core);
      int unsigned field = ((32'h1 << d.radix_bits) - 1) << d.radix_lo;
      return ((random32() & ~field) | (32'(core) << d.radix_lo)) & code_mask(d.width);
    endfunction

    function void shuffle(ref int values [$]);
      for (int i = values.size() - 1; i > 0; i--) begin
        int j = random_below(i + 1);
        int t = values[i];
        values[i] = values[j];
        values[j] = t;
      end
    endfunction

    // Sixteen cores start the chunk with fill counts 0 to 7, two per count. Each later
    // group then takes one core of each count, so its eight rows land in eight banks.
    function void virus_chunk(descriptor d, int chunk);
      int order [$];
      int cores [16];
      int fill [16];
      int row = chunk * CHUNK_ROWS;
      for (int p = 0; p < CORES; p++)
        order.push_back(p);
      shuffle(order);
      for (int i = 0; i < 16; i++) begin
        cores[i] = order[i];
        fill[i] = i % 8;
        repeat (i % 8)
          d.set_code(0, row++, hash_key(cores[i]));
      end
      while (row < (chunk + 1) * CHUNK_ROWS) begin
        int chosen [$];
        for (int position = 0; position < 8; position++) begin
          int candidates [$];
          for (int i = 0; i < 16; i++)
            if (fill[i] % 8 == position)
              candidates.push_back(i);
          chosen.push_back(candidates[random_below(candidates.size())]);
        end
        shuffle(chosen);
        foreach (chosen[lane]) begin
          d.set_code(0, row++, hash_key(cores[chosen[lane]]));
          fill[chosen[lane]]++;
        end
      end
    endfunction

    // Steady state is each column chunk after the first chunk, away from its first and last
    // 32 lines. The first chunk is left out because the pipeline is still filling. A cycle in
    // a window without a line transfer is a gap.
    function void steady_gaps(descriptor d, output int windows, output int gaps);
      windows = 0;
      gaps = 0;
      for (int k = 1; k < d.chunks(); k++) begin
        for (int c = 0; c <= d.payloads; c++) begin
          longint times [$];
          foreach (transfers[i])
            if (transfers[i].desc == d.index && transfers[i].chunk == k && transfers[i].column == c)
              times.push_back(transfers[i].cycle);
          if (times.size() < 128) begin
            fail($sformatf("chunk %0d column %0d sent only %0d lines", k, c, times.size()));
            continue;
          end
          windows++;
          for (longint t = times[32]; t <= times[times.size() - 33]; t++)
            if (!transfer_at.exists(t)) begin
              gaps++;
              if (gaps <= 5)
                fail($sformatf("no line transferred in cycle %0d (chunk %0d column %0d)", t, k, c));
            end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // virus window

    // port activity by core cycle, from the first watched edge on
    bit              watching = 0;
    int              credit_columns = COLUMNS;
    longint          watch_first = -1;
    real             edge_ns [$];
    bit              input_held [$];
    bit              line_held [$];
    int              fewest_credits [$];

    function void watch(longint cycle, real now, bit input_stalled, bit line_stalled);
      int fewest = CREDIT_LIMIT;
      if (!watching)
        return;
      if (watch_first < 0)
        watch_first = cycle;
      if (cycle != watch_first + edge_ns.size())
        fail($sformatf("port watch skipped from cycle %0d to %0d", watch_first + edge_ns.size(),
                       cycle));
      for (int r = 0; r < RINGS; r++)
        if (r % COLUMNS < credit_columns && ring_credit[r] < fewest)
          fewest = ring_credit[r];
      edge_ns.push_back(now);
      input_held.push_back(input_stalled);
      line_held.push_back(line_stalled);
      fewest_credits.push_back(fewest);
    endfunction

    // Bank activity of one descriptor by bank cycle, the cycle whose edge samples a bank write
    // or read. At W = 32 a beat is one group of eight rows, so its rows reach S3 eight edges
    // after the beat, and each bank then writes its oldest pending row. A line that transfers
    // at edge x with line_ready high was read at edge x - 2.
    longint          activity_first;
    int              lanes_at [];
    byte unsigned    written_at [];
    bit              read_at [];

    function void bank_activity(descriptor d);
      longint bank_free [8];
      int beat = 0;
      int span;
      activity_first = d.first_beat_cycle + 8;
      span = int'(d.last_line_cycle - activity_first) + 1;
      lanes_at = new[span];
      written_at = new[span];
      read_at = new[span];
      foreach (bank_free[b])
        bank_free[b] = 0;
      if (d.width != 32 || d.beat_cycles.size() != d.beats_total || span < 1) begin
        fail($sformatf("bank activity of tag %h: width %0d, %0d of %0d beats seen", d.tag,
                       d.width, d.beat_cycles.size(), d.beats_total));
        return;
      end

      for (int k = 0; k < d.chunks(); k++) begin
        int n = d.chunk_rows(k);
        int count [CORES];
        int word [];
        word = new[n];
        foreach (count[p])
          count[p] = 0;
        for (int i = 0; i < n; i++) begin
          int p = d.ids[k * CHUNK_ROWS + i];
          word[i] = count[p] % 8;
          count[p]++;
        end
        for (int c = 0; c <= d.payloads; c++) begin
          for (int b = 0; b < (n + 7) / 8; b++) begin
            longint group = d.beat_cycles[beat++] + 8;
            for (int i = 8 * b; i < 8 * b + 8 && i < n; i++) begin
              longint write = group > bank_free[word[i]] ? group : bank_free[word[i]];
              bank_free[word[i]] = write + 1;
              if (group - activity_first < span)
                lanes_at[group - activity_first]++;
              if (write - activity_first < span)
                written_at[write - activity_first] |= 8'(1 << word[i]);
            end
          end
        end
      end

      foreach (transfers[i])
        if (transfers[i].desc == d.index && transfers[i].cycle - 2 >= activity_first)
          read_at[transfers[i].cycle - 2 - activity_first] = 1;
    endfunction

    // A bank cycle is settled when it and the 32 cycles before it have eight lanes busy,
    // eight banks written and a line read, and none of their beats was held at the read port.
    // The window runs from the first settled cycle to the last, so that rows delayed by the
    // bank conflicts at a column chunk's start are neither in flight at its start nor at its end.
    function void settled_span(output longint start, output longint stop);
      int clean = 0;
      start = -1;
      stop = -1;
      foreach (lanes_at[i]) begin
        longint beat = activity_first + i - 8 - watch_first;
        bit held = beat >= 0 && beat < input_held.size() && input_held[beat];
        clean = lanes_at[i] == 8 && written_at[i] == 8'hFF && read_at[i] && !held ? clean + 1 : 0;
        if (clean > 32) begin
          if (start < 0)
            start = activity_first + i;
          stop = activity_first + i;
        end
      end
    endfunction

    function real edge_time(longint cycle);
      if (cycle < watch_first || cycle >= watch_first + edge_ns.size()) begin
        fail($sformatf("no edge time for cycle %0d", cycle));
        return 0.0;
      end
      return edge_ns[cycle - watch_first];
    endfunction

    // groups of a chunk whose eight rows reach eight banks, and groups sent to one core alone
    function void bank_spread(descriptor d, int chunk, output int spread, output int single);
      int fill [CORES];
      spread = 0;
      single = 0;
      foreach (fill[p])
        fill[p] = 0;
      for (int g = 0; g < d.chunk_rows(chunk) / 8; g++) begin
        bit used [8];
        int banks = 0;
        bit one_core = 1;
        foreach (used[b])
          used[b] = 0;
        for (int lane = 0; lane < 8; lane++) begin
          int p = d.ids[chunk * CHUNK_ROWS + 8 * g + lane];
          int bank = fill[p] % 8;
          if (!used[bank])
            banks++;
          used[bank] = 1;
          fill[p]++;
          if (p != d.ids[chunk * CHUNK_ROWS + 8 * g])
            one_core = 0;
        end
        if (banks == 8)
          spread++;
        if (one_core)
          single++;
      end
    endfunction
  endclass

endpackage
