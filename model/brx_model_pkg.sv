package brx_model_pkg;

  typedef byte unsigned bytes_t[$];

  // line patterns and field values
  localparam logic [65:0] SP_PATTERN  = 66'h3_6B5B_7E23_1C0F_91A5;
  localparam logic [65:0] BD_PATTERN  = 66'h2_B3C6_5F07_D21E_68A9;
  localparam logic [65:0] EBD_PATTERN = 66'h1_4E95_C38B_70DA_26F1;
  localparam int SP_THRESH  = 6;
  localparam int BD_THRESH  = 8;
  localparam int EBD_THRESH = 8;
  localparam int GUARD_TQ = 4;
  localparam int WIN_MARGIN_TQ = 64;
  localparam int IDLE_RUN = 32;

  localparam logic [15:0] LLID_BROADCAST = 16'h7FFF;
  localparam logic [15:0] OPCODE_REPORT = 16'h0003;
  localparam logic [15:0] OPCODE_REGISTER_REQ = 16'h0004;
  localparam logic [15:0] OPCODE_REGISTER_ACK = 16'h0006;

  // frame kinds and injected faults
  localparam int KIND_DATA   = 0;
  localparam int KIND_REPORT = 1;
  localparam int KIND_CTRL   = 2;

  localparam int FAULT_NONE     = 0;
  localparam int FAULT_CRC      = 1;
  localparam int FAULT_LLID     = 2;
  localparam int FAULT_CODE     = 3;
  localparam int FAULT_FEC      = 4;
  localparam int FAULT_RUNT     = 5;
  localparam int FAULT_LONG     = 6;
  localparam int FAULT_CUT      = 7;
  localparam int FAULT_CTRL_LEN = 8;
  localparam int FAULT_START_CUT = 9;

  // counter indices, per port
  localparam int CNT_FRAMES_OK   = 0;
  localparam int CNT_CRC_ERRORS  = 1;
  localparam int CNT_LLID_MISSES = 2;
  localparam int CNT_ERRORED     = 3;
  localparam int CNT_STORE_DROPS = 4;
  localparam int CNT_REPORTS     = 5;
  localparam int CNT_ON_TIME     = 6;
  localparam int CNT_EARLY       = 7;
  localparam int CNT_LATE        = 8;
  localparam int CNT_MISSING     = 9;
  localparam int CNT_UNEXPECTED  = 10;
  localparam int CNT_NUM         = 11;

  function automatic string counter_name(int index);
    case (index)
      CNT_FRAMES_OK:   return "frames_ok";
      CNT_CRC_ERRORS:  return "crc_errors";
      CNT_LLID_MISSES: return "llid_misses";
      CNT_ERRORED:     return "errored";
      CNT_STORE_DROPS: return "store_drops";
      CNT_REPORTS:     return "reports";
      CNT_ON_TIME:     return "on_time";
      CNT_EARLY:       return "early";
      CNT_LATE:        return "late";
      CNT_MISSING:     return "missing";
      default:         return "unexpected";
    endcase
  endfunction

  // ethernet crc-32, reflected, sent least significant byte first
  function automatic logic [31:0] crc32(bytes_t data, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++) begin
        if (crc[0])
          crc = (crc >> 1) ^ 32'hEDB8_8320;
        else
          crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref bytes_t data);
    logic [31:0] fcs;
    fcs = crc32(data, data.size());
    for (int i = 0; i < 4; i++)
      data.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic int hamming66(logic [65:0] a, logic [65:0] b);
    return $countones(a ^ b);
  endfunction

  // frame under test
  class brx_frame;
    int id;
    int port;
    logic [15:0] llid;
    bytes_t data;
    int kind;
    int fault;
    bit start4;
    int preamble_gap;
    // frame bytes on the line before the next start block cuts the frame, -1 when it is terminated
    int cut_at;

    logic [7:0] bitmap;
    logic [15:0] qval[8];
    logic [31:0] timestamp;

    int burst;
    int tq_offset;
    int first_block;
    int last_block;
    int fcs_block;
    int cw_first;
    int cw_last;
    int cw_fcs;
    int cw_term;
    bit term_only_block;

    bit expect_north;
    bit expect_report;
    bit maybe;
    int link;
    logic [127:0] merged;

    function new(int id, int port, logic [15:0] llid);
      this.id = id;
      this.port = port;
      this.llid = llid;
      kind = KIND_DATA;
      fault = FAULT_NONE;
      start4 = 0;
      cut_at = -1;
      burst = -1;
      maybe = 0;
    endfunction

    function int length();
      return data.size();
    endfunction

    function string describe();
      return $sformatf("frame %0d port %0d llid %h kind %0d len %0d fault %0d burst %0d",
                       id, port, llid, kind, data.size(), fault, burst);
    endfunction
  endclass

  // frame builders
  function automatic bytes_t header(logic [47:0] da, logic [47:0] sa, logic [15:0] ethertype);
    bytes_t d;
    for (int i = 5; i >= 0; i--)
      d.push_back(da[8*i +: 8]);
    for (int i = 5; i >= 0; i--)
      d.push_back(sa[8*i +: 8]);
    d.push_back(ethertype[15:8]);
    d.push_back(ethertype[7:0]);
    return d;
  endfunction

  function automatic void fill_data_frame(brx_frame f, int length, int seed);
    bytes_t d;
    int s;
    d = header(48'h0200_0000_0000 | 48'(seed), 48'h0600_0000_0000 | 48'(f.llid), 16'h0800);
    s = seed;
    while (d.size() < length - 4) begin
      s = s * 1103515245 + 12345;
      d.push_back(s[23:16]);
    end
    append_fcs(d);
    f.data = d;
    f.kind = KIND_DATA;
  endfunction

  function automatic void fill_report(brx_frame f, logic [7:0] bitmap, logic [15:0] values[8],
                                      logic [31:0] timestamp, int length = 64);
    bytes_t d;
    d = header(48'h0180_C200_0001, 48'h0600_0000_0000 | 48'(f.llid), 16'h8808);
    d.push_back(OPCODE_REPORT[15:8]);
    d.push_back(OPCODE_REPORT[7:0]);
    for (int i = 3; i >= 0; i--)
      d.push_back(timestamp[8*i +: 8]);
    d.push_back(8'd1);
    d.push_back(bitmap);
    for (int q = 0; q < 8; q++) begin
      if (bitmap[q]) begin
        d.push_back(values[q][15:8]);
        d.push_back(values[q][7:0]);
      end
    end
    while (d.size() < length - 4)
      d.push_back(8'h00);
    append_fcs(d);
    f.data = d;
    f.kind = KIND_REPORT;
    f.bitmap = bitmap;
    f.qval = values;
    f.timestamp = timestamp;
  endfunction

  function automatic void fill_ctrl(brx_frame f, logic [15:0] opcode, int length);
    bytes_t d;
    d = header(48'h0180_C200_0001, 48'h0600_0000_0000 | 48'(f.llid), 16'h8808);
    d.push_back(opcode[15:8]);
    d.push_back(opcode[7:0]);
    for (int i = 0; i < 4; i++)
      d.push_back(8'h00);
    while (d.size() < length - 4)
      d.push_back(8'(d.size()));
    append_fcs(d);
    f.data = d;
    f.kind = KIND_CTRL;
  endfunction

  // timestamp field lives in bytes 16..19 of an mpcp frame; rewrite it and the fcs
  function automatic void set_report_timestamp(brx_frame f, logic [31:0] timestamp);
    bytes_t d;
    d = f.data;
    for (int i = 0; i < 4; i++)
      d[16 + i] = timestamp[8*(3 - i) +: 8];
    void'(d.pop_back());
    void'(d.pop_back());
    void'(d.pop_back());
    void'(d.pop_back());
    append_fcs(d);
    if (f.fault == FAULT_CRC)
      d[d.size() - 1] = d[d.size() - 1] ^ 8'h5A;
    f.data = d;
    f.timestamp = timestamp;
  endfunction

  function automatic void corrupt_fcs(brx_frame f);
    f.data[f.data.size() - 1] = f.data[f.data.size() - 1] ^ 8'h5A;
  endfunction

  // 64b/66b blocks
  function automatic logic [65:0] ctrl_block(logic [63:0] payload);
    return {payload, 2'b01};
  endfunction

  function automatic logic [65:0] data_block(logic [63:0] payload);
    return {payload, 2'b10};
  endfunction

  function automatic logic [65:0] idle_block();
    return ctrl_block({56'd0, 8'h1E});
  endfunction

  function automatic logic [7:0] term_type(int k);
    case (k)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  // scrambler x^58 + x^39 + 1 over the payload, s[0] most recent output bit
  class brx_scrambler;
    logic [57:0] s;

    function new(logic [57:0] seed);
      s = seed;
    endfunction

    function logic [65:0] scramble(logic [65:0] blk);
      logic [65:0] out;
      logic bit_out;
      out[1:0] = blk[1:0];
      for (int i = 2; i < 66; i++) begin
        bit_out = blk[i] ^ s[38] ^ s[57];
        out[i] = bit_out;
        s = {s[56:0], bit_out};
      end
      return out;
    endfunction
  endclass

  // one block of a 10G burst as seen on the line and after correction
  typedef struct {
    logic [65:0] line;
    logic [65:0] clean;
    bit parity;
    int codeword;
    int position;
    bit fail;
    int fcs_frame;
  } burst_block_t;

  // 10G burst: data block list before scrambling, then codewords
  class brx_burst10g;
    int id;
    int port;
    int sp_count;
    logic [65:0] plain[$];
    int fcs_frame_of[$];
    brx_frame frames[$];
    burst_block_t blocks[$];
    int data_blocks;
    int codewords;
    bit send_ebd;
    int cut_after;
    int fail_codewords[$];
    int line_bit_errors;
    int decoder_latency;
    bit open_end;

    function new(int id, int port);
      this.id = id;
      this.port = port;
      sp_count = 40;
      send_ebd = 1;
      cut_after = -1;
      line_bit_errors = 0;
      decoder_latency = -1;
      open_end = 0;
    endfunction

    // line time of data block d after the delimiter, in ns
    static function real block_time_ns(int d);
      return real'(line_block(d)) * 6.4;
    endfunction

    function void add_idle(int count);
      for (int i = 0; i < count; i++) begin
        plain.push_back(idle_block());
        fcs_frame_of.push_back(-1);
      end
    endfunction

    function void add_block(logic [65:0] blk, int fcs_frame);
      plain.push_back(blk);
      fcs_frame_of.push_back(fcs_frame);
    endfunction

    // data block index (0 based, counting idles) of the next block
    function int next_block();
      return plain.size();
    endfunction

    // encode one frame with its preamble; returns nothing, records block positions
    function void add_frame(brx_frame f);
      byte unsigned stream[$];
      int lane;
      int pos;
      int fcs_byte_stream;
      int first;
      logic [63:0] payload;
      int k;
      f.burst = id;
      stream.push_back(8'hFB);
      stream.push_back(8'h55);
      stream.push_back(8'hD5);
      stream.push_back(8'h55);
      stream.push_back(8'h55);
      stream.push_back(f.llid[15:8]);
      stream.push_back(f.llid[7:0]);
      stream.push_back(8'hA7);
      foreach (f.data[i])
        if (f.cut_at < 0 || i < f.cut_at)
          stream.push_back(f.data[i]);
      fcs_byte_stream = 8 + ((f.kind == KIND_REPORT && f.data.size() >= 64) ? 63 : f.data.size() - 1);
      lane = f.start4 ? 4 : 0;
      first = plain.size();
      f.first_block = first;
      f.fcs_block = -1;

      // start block
      payload = '0;
      if (lane == 0) begin
        payload[7:0] = 8'h78;
        for (int i = 1; i < 8; i++)
          payload[8*i +: 8] = stream[i];
        pos = 8;
      end else begin
        payload[7:0] = 8'h33;
        for (int i = 5; i < 8; i++)
          payload[8*i +: 8] = stream[i - 4];
        pos = 4;
      end
      add_block(ctrl_block(payload), (fcs_byte_stream < pos) ? f.id : -1);

      // full data blocks
      while (stream.size() - pos >= 8) begin
        for (int i = 0; i < 8; i++)
          payload[8*i +: 8] = stream[pos + i];
        if (fcs_byte_stream >= pos && fcs_byte_stream < pos + 8)
          f.fcs_block = plain.size();
        add_block(data_block(payload), -1);
        pos += 8;
      end

      // a cut frame ends with its last full data block, and the next frame's start block follows
      if (f.cut_at >= 0) begin
        if (f.fcs_block < 0)
          f.fcs_block = plain.size() - 1;
        f.term_only_block = 0;
        f.last_block = plain.size() - 1;
        fcs_frame_of[f.fcs_block] = f.id;
        frames.push_back(f);
        return;
      end

      // terminate block
      k = stream.size() - pos;
      payload = '0;
      payload[7:0] = term_type(k);
      for (int i = 0; i < k; i++)
        payload[8*(i + 1) +: 8] = stream[pos + i];
      if (f.fcs_block < 0)
        f.fcs_block = plain.size();
      f.term_only_block = (k == 0);
      add_block(ctrl_block(payload), -1);
      f.last_block = plain.size() - 1;
      fcs_frame_of[f.fcs_block] = f.id;
      frames.push_back(f);
    endfunction

    // replace one data block of a frame with an undefined control block type
    function void add_code_violation(brx_frame f);
      int b;
      b = f.first_block + 2;
      if (b >= f.last_block)
        b = f.last_block;
      plain[b] = ctrl_block({56'd0, 8'h2D});
    endfunction

    // line block index of data block d: 1 + 31 c + p
    static function int line_block(int d);
      return 1 + 31 * (d / 27) + (d % 27);
    endfunction

    static function int tq_of_block(int d);
      return (2 * line_block(d)) / 5;
    endfunction

    function int codeword_of(int d);
      return d / 27;
    endfunction

    // scramble, add parity, mark codewords
    function void finish(logic [57:0] seed, int parity_seed);
      brx_scrambler scr;
      burst_block_t b;
      int n;
      int s;
      scr = new(seed);
      n = plain.size();
      data_blocks = n;
      codewords = (n + 26) / 27;
      s = parity_seed;
      for (int d = 0; d < n; d++) begin
        b.clean = scr.scramble(plain[d]);
        b.line = b.clean;
        b.parity = 0;
        b.codeword = d / 27;
        b.position = d % 27;
        b.fail = 0;
        b.fcs_frame = fcs_frame_of[d];
        blocks.push_back(b);
        if (d % 27 == 26 || d == n - 1) begin
          for (int p = 0; p < 4; p++) begin
            s = s * 1103515245 + 12345;
            b.clean = {s[31:0], ~s[31:0], 2'b10};
            b.line = b.clean;
            b.parity = 1;
            b.position = 27 + p;
            b.fcs_frame = -1;
            blocks.push_back(b);
          end
        end
      end
      foreach (frames[i]) begin
        frames[i].tq_offset = tq_of_block(frames[i].first_block);
        frames[i].cw_first = frames[i].first_block / 27;
        frames[i].cw_last = frames[i].last_block / 27;
        frames[i].cw_fcs = frames[i].fcs_block / 27;
      end
    endfunction

    function void set_fail(int codeword);
      fail_codewords.push_back(codeword);
      foreach (blocks[i])
        if (blocks[i].codeword == codeword)
          blocks[i].fail = 1;
    endfunction

    // codeword fails only touch frames whose data is in it; a frame with nothing but its
    // zero-byte terminate block there is ambiguous and is avoided by the caller
    function bit frame_touches(brx_frame f, int codeword);
      int last;
      last = f.term_only_block ? f.last_block - 1 : f.last_block;
      if (f.kind == KIND_REPORT)
        last = f.fcs_block;
      return (f.first_block / 27 <= codeword) && (last / 27 >= codeword);
    endfunction

    function bit fail_is_clean(int codeword);
      foreach (frames[i]) begin
        if (frames[i].term_only_block && frames[i].last_block / 27 == codeword &&
            !frame_touches(frames[i], codeword))
          return 0;
        if (frames[i].kind == KIND_REPORT && frames[i].last_block / 27 == codeword &&
            !frame_touches(frames[i], codeword))
          return 0;
      end
      return 1;
    endfunction
  endclass

  // 8b/10b, clause 36 code groups, bit 0 = a first on the line
  class brx_enc8b10b;
    int rd;

    function new();
      rd = -1;
    endfunction

    static function logic [5:0] six_minus(int x);
      logic [5:0] t[32];
      t = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001,
            6'b111000, 6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100,
            6'b011100, 6'b010111, 6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011,
            6'b101010, 6'b011010, 6'b111010, 6'b110011, 6'b100110, 6'b010110, 6'b110110,
            6'b001110, 6'b101110, 6'b011110, 6'b101011};
      return t[x];
    endfunction

    static function logic [3:0] four_minus(int y);
      logic [3:0] t[8];
      t = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
      return t[y];
    endfunction

    static function int disparity(logic [5:0] v, int width);
      int ones;
      ones = 0;
      for (int i = 0; i < width; i++)
        ones += v[i];
      return 2 * ones - width;
    endfunction

    // encode one byte; k selects a special code group
    function logic [9:0] encode(logic [7:0] value, bit k);
      logic [5:0] six;
      logic [3:0] four;
      int x;
      int y;
      int d6;
      int d4;
      logic [9:0] code;
      x = value[4:0];
      y = value[7:5];
      if (k && x == 28)
        six = 6'b001111;
      else
        six = six_minus(x);
      d6 = disparity(six, 6);
      if (rd > 0 && (d6 != 0 || six == 6'b111000))
        six = ~six;
      d6 = disparity(six, 6);
      if (d6 != 0)
        rd = -rd;

      if (k) begin
        logic [3:0] kt[8];
        kt = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
        four = kt[y];
      end else if (y == 7 && ((rd < 0 && (x == 17 || x == 18 || x == 20)) ||
                              (rd > 0 && (x == 11 || x == 13 || x == 14)))) begin
        four = 4'b0111;
      end else begin
        four = four_minus(y);
      end
      d4 = 0;
      for (int i = 0; i < 4; i++)
        d4 += four[i];
      d4 = 2 * d4 - 4;
      if (rd > 0 && (k || d4 != 0 || four == 4'b1100))
        four = ~four;
      if (d4 != 0)
        rd = -rd;

      for (int i = 0; i < 6; i++)
        code[i] = six[5 - i];
      for (int i = 0; i < 4; i++)
        code[6 + i] = four[3 - i];
      return code;
    endfunction
  endclass

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] D16_2 = 8'h50;

  // 1G burst as a list of code groups
  class brx_burst1g;
    int id;
    int port;
    logic [9:0] groups[$];
    brx_frame frames[$];
    int first_start;
    brx_enc8b10b enc;
    int cut_after;

    function new(int id, int port);
      this.id = id;
      this.port = port;
      enc = new();
      first_start = -1;
      cut_after = -1;
    endfunction

    function void add_idle(int ordered_sets);
      for (int i = 0; i < ordered_sets; i++) begin
        groups.push_back(enc.encode(K28_5, 1));
        groups.push_back(enc.encode(D16_2, 0));
      end
    endfunction

    function void add_frame(brx_frame f);
      f.burst = id;
      if (first_start < 0)
        first_start = groups.size();
      f.tq_offset = (groups.size() - first_start) / 2;
      f.first_block = groups.size();
      groups.push_back(enc.encode(K27_7, 1));
      groups.push_back(enc.encode(8'h55, 0));
      groups.push_back(enc.encode(8'hD5, 0));
      groups.push_back(enc.encode(8'h55, 0));
      groups.push_back(enc.encode(8'h55, 0));
      groups.push_back(enc.encode(f.llid[15:8], 0));
      groups.push_back(enc.encode(f.llid[7:0], 0));
      groups.push_back(enc.encode(8'hA7, 0));
      foreach (f.data[i])
        groups.push_back(enc.encode(f.data[i], 0));
      groups.push_back(enc.encode(K29_7, 1));
      groups.push_back(enc.encode(K23_7, 1));
      // keep the idle ordered sets on even positions
      if (groups.size() % 2 != 0)
        groups.push_back(enc.encode(K23_7, 1));
      f.last_block = groups.size() - 1;
      frames.push_back(f);
    endfunction

    // a group outside the tables in the middle of the frame
    function void add_code_violation(brx_frame f);
      groups[f.first_block + 20] = 10'b0000000000;
    endfunction
  endclass

  // grant as sent to the allocator port
  typedef struct {
    int port;
    logic [31:0] start;
    logic [15:0] length;
    logic [7:0] link;
    logic [7:0] flags;
  } grant_t;

  function automatic logic [63:0] grant_word(grant_t g);
    return {g.flags, g.link, g.length, g.start};
  endfunction

  // expected report at the allocator
  typedef struct {
    int port;
    logic [7:0] link;
    logic [127:0] queue;
    int frame;
    bit maybe;
  } report_t;

  // core-side reference: tables, classification, counters, checker
  class brx_ref;
    logic [31:0] llid_table[4][256];
    logic [127:0] qstate[4][256];
    int counters[4][CNT_NUM];
    int flex_errored[4];
    grant_t schedule[4][$];
    bit have_current[4];
    grant_t current[4];
    report_t reports[4][$];
    brx_frame north[4][$];

    function new();
      reset_core();
    endfunction

    // a core reset clears both tables, the counters and the schedules
    function void reset_core();
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 256; i++) begin
          llid_table[p][i] = '0;
          qstate[p][i] = '0;
        end
        for (int c = 0; c < CNT_NUM; c++)
          counters[p][c] = 0;
        flex_errored[p] = 0;
        schedule[p].delete();
        have_current[p] = 0;
      end
    endfunction

    function void llid_write(int port, int index, logic [31:0] entry);
      llid_table[port][index] = entry;
    endfunction

    static function logic [31:0] llid_entry(logic [15:0] llid, logic [7:0] link, logic [15:0] rtt);
      return {1'b1, llid[14:8], link, rtt};
    endfunction

    function bit lookup(int port, logic [15:0] llid, output int link);
      logic [31:0] e;
      e = llid_table[port][llid[7:0]];
      link = e[23:16];
      return e[31] && (e[30:24] == llid[14:8]);
    endfunction

    static function logic [127:0] merge(logic [127:0] old, logic [7:0] bitmap, logic [15:0] v[8]);
      logic [127:0] m;
      m = old;
      for (int q = 0; q < 8; q++)
        if (bitmap[q])
          m[16*q +: 16] = v[q];
      return m;
    endfunction

    // classify a frame when it is put on the line; returns the counter it hits
    function void classify(brx_frame f);
      int link;
      bit hit;
      hit = lookup(f.port, f.llid, link);
      f.link = link;
      f.expect_north = 0;
      f.expect_report = 0;
      case (f.fault)
        FAULT_CODE, FAULT_CUT: begin
          flex_errored[f.port]++;
        end
        FAULT_FEC, FAULT_RUNT, FAULT_LONG, FAULT_CTRL_LEN, FAULT_START_CUT: begin
          counters[f.port][CNT_ERRORED]++;
        end
        FAULT_CRC: begin
          counters[f.port][CNT_CRC_ERRORS]++;
        end
        default: begin
          // length rules of ERRORED come before the crc and the lookup (interface specification, Port counters)
          if (f.data.size() < 64 || f.data.size() > 1522 || (f.kind != KIND_DATA && f.data.size() != 64)) begin
            counters[f.port][CNT_ERRORED]++;
          end else if (!hit) begin
            counters[f.port][CNT_LLID_MISSES]++;
          end else if (f.kind == KIND_REPORT) begin
            counters[f.port][CNT_REPORTS]++;
            f.expect_report = 1;
            f.merged = merge(qstate[f.port][link], f.bitmap, f.qval);
            qstate[f.port][link] = f.merged;
          end else begin
            counters[f.port][CNT_FRAMES_OK]++;
            f.expect_north = 1;
          end
        end
      endcase
      if (f.expect_north)
        north[f.port].push_back(f);
      if (f.expect_report) begin
        report_t r;
        r.port = f.port;
        r.link = 8'(link);
        r.queue = f.merged;
        r.frame = f.id;
        r.maybe = f.maybe;
        reports[f.port].push_back(r);
      end
    endfunction

    // rtt update of a report with a known receive time
    function void rtt_update(brx_frame f, logic [31:0] rx_time);
      logic [31:0] e;
      e = llid_table[f.port][f.llid[7:0]];
      if (e[31] && e[30:24] == f.llid[14:8])
        llid_table[f.port][f.llid[7:0]][15:0] = 16'(rx_time - f.timestamp);
    endfunction

    // checker
    function void grant(grant_t g);
      schedule[g.port].push_back(g);
    endfunction

    // retire every head grant whose window closed before time t
    function void advance(int port, longint t);
      while (schedule[port].size() > 0 &&
             longint'(schedule[port][0].start) + longint'(schedule[port][0].length) <= t) begin
        counters[port][CNT_MISSING]++;
        void'(schedule[port].pop_front());
      end
    endfunction

    function int burst_event(int port, longint t);
      grant_t g;
      bit skip;

      // a start late for the head grant and within the guard of the next one takes the next one
      do begin
        advance(port, t);
        skip = schedule[port].size() > 1 && t > longint'(schedule[port][0].start) + GUARD_TQ &&
               t >= longint'(schedule[port][1].start) - GUARD_TQ &&
               t <= longint'(schedule[port][1].start) + GUARD_TQ;
        if (skip) begin
          counters[port][CNT_MISSING]++;
          void'(schedule[port].pop_front());
        end
      end while (skip);

      if (schedule[port].size() == 0) begin
        counters[port][CNT_UNEXPECTED]++;
        return CNT_UNEXPECTED;
      end

      g = schedule[port].pop_front();
      current[port] = g;
      have_current[port] = 1;
      if (t < longint'(g.start) - GUARD_TQ) begin
        counters[port][CNT_EARLY]++;
        return CNT_EARLY;
      end
      if (t > longint'(g.start) + GUARD_TQ) begin
        counters[port][CNT_LATE]++;
        return CNT_LATE;
      end
      counters[port][CNT_ON_TIME]++;
      return CNT_ON_TIME;
    endfunction
  endclass

endpackage
