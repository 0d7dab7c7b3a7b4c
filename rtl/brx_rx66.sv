module brx_rx66
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        blk_valid,
  input  logic [65:0] blk_data,
  input  logic        blk_start,
  input  logic        blk_fail,
  input  logic        blk_end,
  output logic        wr_valid,
  output logic [1:0]  wr_tag,
  output logic [63:0] wr_data,
  input  logic        wr_ready,
  output logic        older,
  output logic        drain_done
);

  localparam logic [3:0] QUEUE_DEPTH = 4'd8;
  localparam logic [3:0] ROOM_ENTRIES = 4'd3;

  logic new_block;
  logic end_beat;

  assign new_block = blk_valid && !blk_end;
  assign end_beat = blk_valid && blk_end;

  // descrambler x^58 + x^39 + 1
  logic [63:0] scrambled;
  logic [57:0] previous;
  logic [121:0] stream;
  logic [63:0] plain;

  assign scrambled = blk_data[65:2];
  assign stream = {scrambled, previous};

  for (genvar i = 0; i < 64; i++) begin : g_descramble
    assign plain[i] = stream[58 + i] ^ stream[19 + i] ^ stream[i];
  end

  always_ff @(posedge clk) begin
    if (new_block) begin
      previous <= scrambled[63:6];
    end
  end

  // receive time of each block: two time quanta per five line blocks
  logic seen_block;
  logic [19:0] tq;
  logic [2:0] tq_rem;
  logic [19:0] tq_next;
  logic [2:0] tq_rem_next;

  always_comb begin
    if (!seen_block) begin
      tq_next = 20'd0;
      tq_rem_next = 3'd2;
    end else if (blk_start) begin
      tq_next = tq + 20'd2;
      tq_rem_next = tq_rem;
    end else if (tq_rem >= 3'd3) begin
      tq_next = tq + 20'd1;
      tq_rem_next = tq_rem - 3'd3;
    end else begin
      tq_next = tq;
      tq_rem_next = tq_rem + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || end_beat) begin
      seen_block <= 1'b0;
      tq <= 20'd0;
      tq_rem <= 3'd0;
    end else if (new_block) begin
      seen_block <= 1'b1;
      tq <= tq_next;
      tq_rem <= tq_rem_next;
    end
  end

  // block type
  logic [7:0] block_type;
  logic is_term;
  logic [2:0] term_bytes;
  logic [63:0] term_mask;

  assign block_type = plain[7:0];

  always_comb begin
    is_term = 1'b1;
    term_bytes = 3'd0;
    case (block_type)
      BT_TERM0: term_bytes = 3'd0;
      BT_TERM1: term_bytes = 3'd1;
      BT_TERM2: term_bytes = 3'd2;
      BT_TERM3: term_bytes = 3'd3;
      BT_TERM4: term_bytes = 3'd4;
      BT_TERM5: term_bytes = 3'd5;
      BT_TERM6: term_bytes = 3'd6;
      BT_TERM7: term_bytes = 3'd7;
      default: is_term = 1'b0;
    endcase
  end

  assign term_mask = ~(64'hFFFF_FFFF_FFFF_FFFF << {term_bytes, 3'b000});

  // stage 1: descrambled and classified block
  logic s1_block;
  logic s1_end;
  logic s1_primed;
  logic s1_fail;
  logic s1_data;
  logic s1_control;
  logic s1_start0;
  logic s1_start4;
  logic s1_term;
  logic [2:0] s1_term_bytes;
  logic [63:0] s1_payload;
  logic [63:0] s1_term_payload;
  logic [19:0] s1_tq;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_block <= 1'b0;
      s1_end <= 1'b0;
    end else begin
      s1_block <= new_block;
      s1_end <= end_beat;
    end
  end

  always_ff @(posedge clk) begin
    s1_primed <= seen_block;
    s1_fail <= blk_fail;
    s1_data <= blk_data[1:0] == 2'b10;
    s1_control <= blk_data[1:0] == 2'b01;
    s1_start0 <= block_type == BT_START0;
    s1_start4 <= block_type == BT_START4;
    s1_term <= is_term;
    s1_term_bytes <= term_bytes;
    s1_payload <= plain;
    s1_term_payload <= (plain >> 8) & term_mask;
    s1_tq <= tq_next;
  end

  // stage 2: frame delineation
  logic in_frame;
  logic after_start4;
  logic frame_error;
  logic frame_dropped;
  logic [10:0] frame_bytes;
  logic [2:0] pending;
  logic [55:0] held;
  logic [19:0] start4_tq;
  logic draining;
  logic [3:0] count;
  logic pop;

  assign wr_valid = count != 4'd0;
  assign pop = wr_valid && wr_ready;

  logic decode;
  logic open_start0;
  logic open_start4;
  logic second_data;
  logic second_bad;
  logic frame_data;
  logic frame_term;
  logic frame_stop;
  logic header_bad;
  logic closing;

  // A start block right after a lone 0x33 opens its own frame, and the 0x33 is dropped
  // without an entry, because no byte of that frame has been written yet.
  assign decode = s1_block && s1_primed;
  assign open_start0 = decode && s1_control && s1_start0;
  assign open_start4 = decode && s1_control && s1_start4;
  assign second_data = decode && after_start4 && s1_data;
  assign second_bad = after_start4 && ((decode && !s1_data && !open_start0 && !open_start4) || s1_end);
  assign frame_data = decode && in_frame && s1_data;
  assign frame_term = decode && in_frame && s1_control && s1_term;
  assign frame_stop = in_frame && ((decode && s1_control && !s1_term) || s1_end);
  assign header_bad = decode && in_frame && !s1_data && !s1_control;
  assign closing = frame_term || frame_stop || second_bad;

  // byte packing, first frame byte in [7:0]
  logic [63:0] bytes_in;
  logic [3:0] byte_count;
  logic [119:0] combined;
  logic [3:0] total;
  logic full;
  logic [55:0] leftover;
  logic [2:0] pending_next;
  logic [11:0] bytes_sum;
  logic [10:0] frame_bytes_next;
  logic too_long;

  always_comb begin
    bytes_in = 64'd0;
    byte_count = 4'd0;
    if (frame_data) begin
      bytes_in = s1_payload;
      byte_count = 4'd8;
    end else if (frame_term) begin
      bytes_in = s1_term_payload;
      byte_count = 4'(s1_term_bytes);
    end else if (second_data) begin
      bytes_in = s1_payload >> 32;
      byte_count = 4'd4;
    end
  end

  assign combined = {64'd0, held} | (120'(bytes_in) << {pending, 3'b000});
  assign total = 4'(pending) + byte_count;
  assign full = total[3];
  assign leftover = full ? combined[119:64] : combined[55:0];
  assign pending_next = total[2:0];
  assign bytes_sum = 12'(frame_bytes) + 12'(byte_count);
  assign frame_bytes_next = bytes_sum[11] ? 11'h7FF : bytes_sum[10:0];
  assign too_long = 32'(frame_bytes_next) > FRAME_MAX_BYTES;

  // start and data entries need three free slots, so an accepted frame always has room for its end entry
  logic room;
  logic keep_data;
  logic want_start;
  logic want_full;
  logic want_part;
  logic start_ok;
  logic full_ok;
  logic part_ok;
  logic end_ok;
  logic overflow;
  logic close_error;
  logic runt;
  logic [14:0] llid;
  logic [63:0] start_data;
  logic [63:0] end_data;
  logic [63:0] part_word;
  logic merge_end;
  logic [63:0] last_data;
  logic end_first;

  assign room = (QUEUE_DEPTH - count + 4'(pop)) >= ROOM_ENTRIES;
  assign want_start = open_start0 || second_data || second_bad;
  assign want_full = (frame_data || frame_term) && full;
  assign want_part = closing && (pending_next != 3'd0);
  assign start_ok = want_start && room;
  // An errored frame writes no further data words, only its end entry. Ingress takes the
  // REPORT verdict at byte 64 without waiting for the end entry, so a failed codeword must
  // keep that byte from arriving.
  assign keep_data = !frame_dropped && !frame_error && !s1_fail;
  assign full_ok = want_full && room && keep_data;
  assign part_ok = want_part && room && keep_data;
  assign overflow = (want_full || want_part) && !room;
  assign end_ok = closing && (in_frame ? !frame_dropped : start_ok);

  assign close_error = frame_error || (decode && s1_fail) || frame_stop || second_bad || too_long || overflow;
  assign runt = 32'(frame_bytes_next) < FRAME_MIN_BYTES;

  assign llid = open_start0 ? {s1_payload[46:40], s1_payload[55:48]} : {s1_payload[14:8], s1_payload[23:16]};
  assign start_data = {28'd0, open_start0 ? s1_tq : start4_tq, 1'b0, llid};
  assign end_data = {59'd0, runt, close_error, frame_bytes_next[2:0]};
  assign part_word = {8'd0, leftover};

  // A partial last word travels in its end entry, flagged by bit 63 with the end fields in
  // [60:56], so that a frame never adds an entry over its blocks and the queue cannot build up
  // in front of a REPORT while the decoder returns a block every cycle.
  assign merge_end = part_ok && end_ok;
  assign last_data = {1'b1, 2'b00, end_data[4:0], leftover};

  // a start block inside a frame writes that frame's end entry ahead of the new start entry
  assign end_first = in_frame && open_start0 && end_ok;

  // up to two entries a cycle, in frame order
  logic entry0_valid;
  logic [1:0] entry0_tag;
  logic [63:0] entry0_data;
  logic entry1_valid;
  logic [1:0] entry1_tag;
  logic [63:0] entry1_data;

  always_comb begin
    entry0_valid = 1'b1;
    entry0_tag = TAG_END;
    entry0_data = end_data;
    if (end_first) begin
      entry0_data = merge_end ? last_data : end_data;
    end else if (start_ok) begin
      entry0_tag = TAG_START;
      entry0_data = start_data;
    end else if (full_ok) begin
      entry0_tag = TAG_DATA;
      entry0_data = combined[63:0];
    end else if (merge_end) begin
      entry0_data = last_data;
    end else if (part_ok) begin
      entry0_tag = TAG_DATA;
      entry0_data = part_word;
    end else begin
      entry0_valid = end_ok;
    end
  end

  always_comb begin
    entry1_tag = TAG_END;
    entry1_data = end_data;
    if (end_first) begin
      entry1_valid = start_ok;
      entry1_tag = TAG_START;
      entry1_data = start_data;
    end else if (start_ok) begin
      entry1_valid = end_ok;
    end else if (full_ok) begin
      entry1_valid = part_ok || end_ok;
      if (merge_end) begin
        entry1_data = last_data;
      end else if (part_ok) begin
        entry1_tag = TAG_DATA;
        entry1_data = part_word;
      end
    end else begin
      entry1_valid = 1'b0;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      after_start4 <= 1'b0;
      frame_error <= 1'b0;
      frame_dropped <= 1'b0;
      frame_bytes <= 11'd0;
      pending <= 3'd0;
      held <= 56'd0;
    end else begin
      if (open_start0) begin
        in_frame <= 1'b1;
        after_start4 <= 1'b0;
        frame_dropped <= !start_ok;
        frame_error <= s1_fail;
        frame_bytes <= 11'd0;
        pending <= 3'd0;
        held <= 56'd0;
      end else if (open_start4) begin
        in_frame <= 1'b0;
        after_start4 <= 1'b1;
        frame_error <= s1_fail;
        frame_bytes <= 11'd0;
        pending <= 3'd0;
        held <= 56'd0;
      end else if (second_data) begin
        after_start4 <= 1'b0;
        in_frame <= 1'b1;
        frame_dropped <= !start_ok;
        frame_error <= frame_error || s1_fail;
        frame_bytes <= frame_bytes_next;
        pending <= pending_next;
        held <= leftover;
      end else if (closing) begin
        in_frame <= 1'b0;
        after_start4 <= 1'b0;
        pending <= 3'd0;
        held <= 56'd0;
      end else if (frame_data) begin
        frame_error <= close_error;
        frame_bytes <= frame_bytes_next;
        pending <= pending_next;
        held <= leftover;
      end else if (header_bad) begin
        frame_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_start4) begin
      start4_tq <= s1_tq;
    end
  end

  // output queue
  logic [1:0] slot_tag [8];
  logic [63:0] slot_data [8];
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [1:0] writes;
  logic [3:0] count_next;

  assign wr_tag = slot_tag[read_ptr];
  assign wr_data = slot_data[read_ptr];
  assign writes = 2'(entry0_valid) + 2'(entry1_valid);
  assign count_next = count + 4'(writes) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr + 3'(writes);
      read_ptr <= read_ptr + 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (entry0_valid) begin
      slot_tag[write_ptr] <= entry0_tag;
      slot_data[write_ptr] <= entry0_data;
    end
    if (entry1_valid) begin
      slot_tag[write_ptr + 3'd1] <= entry1_tag;
      slot_data[write_ptr + 3'd1] <= entry1_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_next <= QUEUE_DEPTH);
    end
  end

  // The entries written up to an end beat belong to its burst. The block after an end beat only
  // primes the descrambler, so the next burst writes its first entry two cycles later at the
  // earliest and the count taken with the end beat covers exactly the earlier burst.
  logic [3:0] older_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_count <= 4'd0;
    end else if (s1_end) begin
      older_count <= count_next;
    end else if (older_count != 4'd0) begin
      older_count <= older_count - 4'(pop);
    end
  end

  assign older = s1_end || (older_count != 4'd0);

  // drain ends when the end beat has left every entry in the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      if (s1_end) begin
        draining <= 1'b1;
      end else if (draining && count == 4'd0) begin
        draining <= 1'b0;
        drain_done <= 1'b1;
      end
    end
  end

endmodule
