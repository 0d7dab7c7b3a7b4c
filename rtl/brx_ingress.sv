module brx_ingress
  import brx_pkg::TAG_DATA;
  import brx_pkg::TAG_START;
  import brx_pkg::TAG_END;
  import brx_pkg::TAG_BURST;
  import brx_pkg::ETHERTYPE_MPCP;
  import brx_pkg::OPCODE_REPORT;
  import brx_pkg::CRC32_POLY;
  import brx_pkg::CRC32_RESIDUE;
  import brx_pkg::BURST_TAG_BITS;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [31:0]  mpcp_time,
  input  logic         bd_toggle,

  input  logic         rd_valid,
  input  logic [1:0]   rd_tag,
  input  logic [63:0]  rd_data,
  output logic         rd_pop,
  input  logic         init_busy,

  output logic         lk_req,
  output logic [14:0]  lk_llid,
  input  logic         lk_rsp,
  input  logic         lk_hit,
  input  logic [7:0]   lk_link,

  output logic         rpt_req,
  output logic [14:0]  rpt_llid,
  output logic [7:0]   rpt_link,
  output logic [7:0]   rpt_bitmap,
  output logic [127:0] rpt_values,
  output logic [15:0]  rpt_rtt,

  output logic         st_wr_valid,
  output logic [63:0]  st_wr_data,
  output logic         st_wr_sof,
  output logic         st_commit,
  output logic         st_rollback,
  output logic [7:0]   st_link,
  output logic         st_ctrl,
  output logic [2:0]   st_last_bytes,
  input  logic         st_drop,

  output logic         burst_evt,
  output logic [31:0]  bd_time,
  output logic [BURST_TAG_BITS-1:0] burst_tag,
  output logic         bd_pending,
  output logic [31:0]  bd_next,
  input  logic         burst_hold,

  output logic [15:0]  cnt_frames_ok,
  output logic [15:0]  cnt_crc_errors,
  output logic [15:0]  cnt_llid_misses,
  output logic [15:0]  cnt_errored,
  output logic [15:0]  cnt_store_drops,
  output logic [15:0]  cnt_reports
);

  // The register after a frame whose last word holds n valid bytes is
  // checked as if the unused bytes were zero. Appending 8 - n zero bytes to
  // a good frame turns the residue into the value computed here.
  function automatic logic [31:0] residue_after_zeros(int unsigned zero_bytes);
    logic [31:0] state;
    state = CRC32_RESIDUE;
    for (int unsigned b = 0; b < 8 * zero_bytes; b++) begin
      state = (state >> 1) ^ (state[0] ? CRC32_POLY : 32'd0);
    end
    return state;
  endfunction

  localparam logic [31:0] RESIDUE_1 = residue_after_zeros(7);
  localparam logic [31:0] RESIDUE_2 = residue_after_zeros(6);
  localparam logic [31:0] RESIDUE_3 = residue_after_zeros(5);
  localparam logic [31:0] RESIDUE_4 = residue_after_zeros(4);
  localparam logic [31:0] RESIDUE_5 = residue_after_zeros(3);
  localparam logic [31:0] RESIDUE_6 = residue_after_zeros(2);
  localparam logic [31:0] RESIDUE_7 = residue_after_zeros(1);

  localparam logic [7:0] WORDS_MPCP = 8'd8;
  localparam logic [7:0] WORDS_MAX  = 8'd191;
  localparam logic [31:0] BD_WAIT_LIMIT = 32'd128;

  // end entry split
  // An END entry with bit 63 set carries the partial last word in [55:0] and the end fields in
  // [60:56]. It is taken as that DATA word, and its end half follows one cycle later while the
  // fifo waits.
  logic        split_now;
  logic        split_q;
  logic [4:0]  split_end_q;
  logic        entry_valid;
  logic [1:0]  entry_tag;
  logic [63:0] entry_data;

  assign split_now = rd_valid & (rd_tag == TAG_END) & rd_data[63] & ~split_q;
  assign entry_valid = rd_valid | split_q;

  always_comb begin
    entry_tag = rd_tag;
    entry_data = rd_data;
    if (split_q) begin
      entry_tag = TAG_END;
      entry_data = {59'd0, split_end_q};
    end else if (split_now) begin
      entry_tag = TAG_DATA;
      entry_data[63:56] = 8'd0;
    end
  end

  // fifo pop
  logic pop;
  logic pop_burst;
  logic pop_start;
  logic pop_data;
  logic pop_end;

  // a BURST entry waits while the checker still times the burst before it
  assign pop = entry_valid & ~init_busy & ~((entry_tag == TAG_BURST) & (burst_evt | burst_hold));
  assign rd_pop = pop & ~split_q;
  assign pop_burst = pop & (entry_tag == TAG_BURST);
  assign pop_start = pop & (entry_tag == TAG_START);
  assign pop_data = pop & (entry_tag == TAG_DATA);
  assign pop_end = pop & (entry_tag == TAG_END);

  always_ff @(posedge clk) begin
    if (rst) begin
      split_q <= 1'b0;
    end else begin
      split_q <= pop & split_now;
    end
  end

  always_ff @(posedge clk) begin
    if (split_now) begin
      split_end_q <= rd_data[60:56];
    end
  end

  // frame state
  logic        frame_open;
  logic        frame_1g;
  logic        report_done;
  logic [7:0]  word_count;
  logic [63:0] held_word;
  logic        stored;
  logic        is_mpcp;
  logic        is_report;
  logic [31:0] crc;
  logic [31:0] rx_time;
  logic [14:0] llid;

  logic        frame_data;
  logic        frame_end;
  logic        report_last;
  logic        frame_cut;
  logic        have_word;
  logic        room;

  assign frame_data = pop_data & frame_open;
  assign frame_end = pop_end & frame_open & ~report_done & ~report_last;
  assign frame_cut = (pop_start | pop_burst) & frame_open & ~report_done;
  assign have_word = (word_count != 8'd0);
  assign room = (word_count[7:6] != 2'b11);

  // classification on bytes 12..15 of word 1
  logic mpcp_now;
  logic report_now;

  assign mpcp_now = ({entry_data[39:32], entry_data[47:40]} == ETHERTYPE_MPCP);
  assign report_now = mpcp_now & ({entry_data[55:48], entry_data[63:56]} == OPCODE_REPORT);

  // crc step
  // The cycle after an END never pops a DATA word, so the same tree then
  // computes the contribution of the unused bytes of the last word.
  logic        check_valid;
  logic [63:0] unused_bytes;
  logic [31:0] step_state;
  logic [63:0] step_data;
  logic [31:0] crc_next;

  assign step_state = crc & {32{~check_valid}};
  assign step_data = (entry_data & {64{~check_valid}}) | unused_bytes;

  brx_crc32 u_crc (
    .crc_in  (step_state),
    .data    (step_data),
    .crc_out (crc_next)
  );

  // a REPORT keeps the state of its first 64 bytes for the verdict
  always_ff @(posedge clk) begin
    if (pop_start) begin
      crc <= 32'hFFFF_FFFF;
    end else if (frame_data & ~(is_report & (word_count >= WORDS_MPCP))) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      report_done <= 1'b0;
      word_count <= 8'd0;
      is_mpcp <= 1'b0;
      is_report <= 1'b0;
    end else begin
      if (pop_start) begin
        frame_open <= 1'b1;
        report_done <= 1'b0;
        word_count <= 8'd0;
        is_mpcp <= 1'b0;
        is_report <= 1'b0;
      end else if (pop_burst | pop_end) begin
        frame_open <= 1'b0;
      end else if (frame_data) begin
        if (word_count != 8'hFF) begin
          word_count <= word_count + 8'd1;
        end
        if (word_count == 8'd1) begin
          is_mpcp <= mpcp_now;
          is_report <= report_now;
        end
        if (report_last) begin
          report_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_data) begin
      held_word <= entry_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_start) begin
      llid <= entry_data[14:0];
      rx_time <= bd_time + {12'd0, entry_data[35:16]};
      frame_1g <= entry_data[38];
    end
  end

  // burst delimiter time
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_evt <= 1'b0;
    end else begin
      burst_evt <= pop_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_burst) begin
      burst_tag <= entry_data[BURST_TAG_BITS:1];
    end
  end

  // At 10G the BURST entry can wait behind the previous burst, so the time is taken when the
  // lane's delimiter toggle arrives, which is before the entry arrives. At 1G the entry is
  // written at once and the time is taken when it is popped.
  logic bd_sync;
  logic bd_seen;
  logic [31:0] bd_limit;

  brx_sync #(.WIDTH(1)) u_bd_sync (
    .clk (clk),
    .d   (bd_toggle),
    .q   (bd_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bd_seen <= 1'b0;
    end else begin
      bd_seen <= bd_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (bd_sync != bd_seen)) begin
      bd_next <= mpcp_time;
      bd_limit <= mpcp_time + BD_WAIT_LIMIT;
    end
  end

  // A latched time whose BURST entry never comes, after a pair reset, is dropped after the
  // longest wait of a BURST entry, so the checker does not hold its grants for ever.
  always_ff @(posedge clk) begin
    if (rst) begin
      bd_pending <= 1'b0;
    end else if (bd_sync != bd_seen) begin
      bd_pending <= 1'b1;
    end else if (pop_burst || !(signed'(32'(mpcp_time - bd_limit)) < 32'sd0)) begin
      bd_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_burst) begin
      bd_time <= entry_data[0] ? mpcp_time : bd_next;
    end
  end

  // llid lookup
  // Lookups of short frames can still be outstanding when the next START is
  // popped, so only the response to the newest request is taken.
  logic [3:0] lk_pending;
  logic       rsp_match;
  logic       hit_valid;
  logic       hit;
  logic [7:0] link;
  logic       hit_now;
  logic [7:0] link_now;

  assign rsp_match = lk_rsp & (lk_pending == 4'd1) & ~lk_req;
  assign hit_now = hit_valid ? hit : (rsp_match & lk_hit);
  assign link_now = hit_valid ? link : lk_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_req <= 1'b0;
      lk_pending <= 4'd0;
      hit_valid <= 1'b0;
    end else begin
      lk_req <= pop_start;
      lk_pending <= lk_pending + {3'd0, lk_req} - {3'd0, lk_rsp};
      if (pop_start) begin
        hit_valid <= 1'b0;
      end else if (rsp_match) begin
        hit_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_start) begin
      lk_llid <= entry_data[14:0];
    end
    if (rsp_match) begin
      hit <= lk_hit;
      link <= lk_link;
    end
  end

  // store write, one word behind the fifo
  // A word is written when the next entry of its frame is popped, so word 0
  // of a REPORT is never written: word 1 classifies the frame first.
  logic write_word;
  logic word_is_7;
  logic [63:0] store_word;

  assign word_is_7 = (word_count == 8'd8);
  assign write_word = (frame_data & have_word & room & ~((word_count == 8'd1) ? report_now : is_report))
                    | (frame_end & have_word & room & ~is_report);

  always_comb begin
    store_word = held_word;
    if (word_is_7 & is_mpcp) begin
      store_word[39:32] = rx_time[31:24];
      store_word[47:40] = rx_time[23:16];
      store_word[55:48] = rx_time[15:8];
      store_word[63:56] = rx_time[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_wr_valid <= 1'b0;
      st_wr_sof <= 1'b0;
      stored <= 1'b0;
    end else begin
      st_wr_valid <= write_word;
      st_wr_sof <= write_word & (word_count == 8'd1);
      if (pop_start) begin
        stored <= 1'b0;
      end else if (write_word) begin
        stored <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((frame_data | frame_end) & have_word) begin
      st_wr_data <= store_word;
    end
  end

  // end of frame checks
  logic [2:0] end_bytes;
  logic       end_full;
  logic       length_ok;
  logic       mpcp_length_ok;
  logic       end_bad;

  assign end_bytes = entry_data[2:0];
  assign end_full = (end_bytes == 3'd0);
  assign length_ok = ((word_count > WORDS_MPCP) | ((word_count == WORDS_MPCP) & end_full))
                   & ((word_count < WORDS_MAX) | ((word_count == WORDS_MAX) & ((end_bytes == 3'd1) | (end_bytes == 3'd2))));
  assign mpcp_length_ok = ~is_mpcp | ((word_count == WORDS_MPCP) & end_full);
  assign end_bad = entry_data[3] | entry_data[4] | ~length_ok | ~mpcp_length_ok | is_report;

  logic       check_bad;
  logic       check_hit;
  logic       check_stored;
  logic [7:0] check_link;
  logic       check_ctrl;
  logic [2:0] check_bytes;
  logic [7:0] unused_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      check_bad <= end_bad;
      check_hit <= hit_now;
      check_stored <= stored | write_word;
      check_link <= link_now;
      check_ctrl <= is_mpcp;
      check_bytes <= end_bytes;
      for (int b = 0; b < 8; b++) begin
        unused_mask[b] <= ~end_full & (b >= int'(end_bytes));
      end
    end
  end

  // crc verdict of the last word
  // The last word entered the crc whole. Its unused bytes are removed by
  // adding their own contribution again, and one cycle later the register is
  // compared with the residue shifted by the zero bytes that replaced them.
  logic [31:0] crc_fixed;
  logic [31:0] residue;
  logic        crc_ok;
  logic        verdict_valid;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      unused_bytes[8 * b +: 8] = st_wr_data[8 * b +: 8] & {8{check_valid & unused_mask[b]}};
    end
  end

  always_comb begin
    case (check_bytes)
      3'd1: residue = RESIDUE_1;
      3'd2: residue = RESIDUE_2;
      3'd3: residue = RESIDUE_3;
      3'd4: residue = RESIDUE_4;
      3'd5: residue = RESIDUE_5;
      3'd6: residue = RESIDUE_6;
      3'd7: residue = RESIDUE_7;
      default: residue = CRC32_RESIDUE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      crc_fixed <= crc ^ crc_next;
    end
  end

  assign crc_ok = (crc_fixed == residue);

  // commit or rollback
  logic commit_now;
  logic commit_wait;

  assign commit_now = verdict_valid & check_stored & ~check_bad & crc_ok & check_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_commit <= 1'b0;
      st_rollback <= 1'b0;
      commit_wait <= 1'b0;
    end else begin
      st_commit <= commit_now;
      st_rollback <= (verdict_valid & check_stored & ~commit_now) | (frame_cut & stored);
      commit_wait <= st_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      st_link <= check_link;
      st_ctrl <= check_ctrl;
      st_last_bytes <= check_bytes;
    end
  end

  // report fields
  logic [7:0] bitmap_now;
  logic       report_word2;
  logic       report_word3;
  logic       report_word4;

  assign bitmap_now = entry_data[47:40];
  assign report_word2 = frame_data & is_report & (word_count == 8'd2);
  assign report_word3 = frame_data & is_report & (word_count == 8'd3);
  assign report_word4 = frame_data & is_report & (word_count == 8'd4);
  // The verdict needs a whole eighth word. At 10G a partial one comes split from an END entry.
  // At 1G it is a DATA entry like any other, so the verdict waits for the next entry, which is
  // an END entry with the runt bit set exactly when the eighth word was partial.
  assign report_last = is_report & ~report_done
                     & (frame_1g ? (frame_open & (word_count == WORDS_MPCP) & (pop_data | (pop_end & ~entry_data[4])))
                                 : (frame_data & (word_count == 8'd7) & ~split_now));

  function automatic logic [2:0] slot_of(logic [7:0] bitmap, int unsigned queue);
    logic [2:0] count;
    count = 3'd0;
    for (int unsigned i = 0; i < 8; i++) begin
      if (i < queue) begin
        count = count + {2'd0, bitmap[i]};
      end
    end
    return count;
  endfunction

  function automatic logic [15:0] field_at(logic [63:0] word, logic [1:0] pair);
    return {word[16 * pair +: 8], word[16 * pair + 8 +: 8]};
  endfunction

  always_ff @(posedge clk) begin
    if (report_word2) begin
      rpt_bitmap <= bitmap_now;
      rpt_rtt <= rx_time[15:0] - {entry_data[23:16], entry_data[31:24]};
    end
  end

  // slot of each queue value, counted once at word 2
  logic [7:0][2:0] slot_now;
  logic [7:0][2:0] slot;
  logic [7:0]      first_present;

  always_comb begin
    for (int unsigned q = 0; q < 8; q++) begin
      slot_now[q] = slot_of(bitmap_now, q);
      first_present[q] = bitmap_now[q] & (slot_now[q] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (report_word2) begin
      slot <= slot_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int unsigned q = 0; q < 8; q++) begin
      if (report_word2) begin
        rpt_values[16 * q +: 16] <= first_present[q] ? field_at(entry_data, 2'd3) : 16'd0;
      end else if (report_word3 & rpt_bitmap[q] & (slot[q] >= 3'd1) & (slot[q] <= 3'd4)) begin
        rpt_values[16 * q +: 16] <= field_at(entry_data, 2'(slot[q] - 3'd1));
      end else if (report_word4 & rpt_bitmap[q] & (slot[q] >= 3'd5)) begin
        rpt_values[16 * q +: 16] <= field_at(entry_data, 2'(slot[q] - 3'd5));
      end
    end
  end

  // report verdict at byte 64
  logic verdict_due;
  logic crc_good_64;

  assign crc_good_64 = (crc == CRC32_RESIDUE);

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_due <= 1'b0;
      rpt_req <= 1'b0;
    end else begin
      verdict_due <= report_last;
      rpt_req <= verdict_due & crc_good_64 & hit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_due) begin
      rpt_llid <= llid;
      rpt_link <= link_now;
    end
  end

  // counters
  localparam int unsigned C_FRAMES_OK   = 0;
  localparam int unsigned C_CRC_ERRORS  = 1;
  localparam int unsigned C_LLID_MISSES = 2;
  localparam int unsigned C_ERRORED     = 3;
  localparam int unsigned C_STORE_DROPS = 4;
  localparam int unsigned C_REPORTS     = 5;

  // An empty frame cut by a START can close in the same cycle as the verdict
  // of the frame before it, so the errored count can step by two.
  logic [5:0][1:0]  count_step;
  logic [5:0][15:0] counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_step <= '0;
    end else begin
      count_step[C_FRAMES_OK] <= {1'b0, commit_wait & ~st_drop};
      count_step[C_STORE_DROPS] <= {1'b0, commit_wait & st_drop};
      count_step[C_ERRORED] <= {1'b0, verdict_valid & check_bad} + {1'b0, frame_cut};
      count_step[C_CRC_ERRORS] <= {1'b0, (verdict_valid & ~check_bad & ~crc_ok) | (verdict_due & ~crc_good_64)};
      count_step[C_LLID_MISSES] <= {1'b0, (verdict_valid & ~check_bad & crc_ok & ~check_hit) | (verdict_due & crc_good_64 & ~hit_now)};
      count_step[C_REPORTS] <= {1'b0, verdict_due & crc_good_64 & hit_now};
    end
  end

  always_ff @(posedge clk) begin
    for (int unsigned k = 0; k < 6; k++) begin
      logic [16:0] sum;
      sum = {1'b0, counter[k]} + {15'd0, count_step[k]};
      if (rst) begin
        counter[k] <= 16'd0;
      end else if (sum[16]) begin
        counter[k] <= 16'hFFFF;
      end else begin
        counter[k] <= sum[15:0];
      end
    end
  end

  assign cnt_frames_ok = counter[C_FRAMES_OK];
  assign cnt_crc_errors = counter[C_CRC_ERRORS];
  assign cnt_llid_misses = counter[C_LLID_MISSES];
  assign cnt_errored = counter[C_ERRORED];
  assign cnt_store_drops = counter[C_STORE_DROPS];
  assign cnt_reports = counter[C_REPORTS];

  // interface rules
  lookup_in_time: assert property (@(posedge clk) disable iff (rst) !(verdict_due | frame_end) | hit_valid | rsp_match | (word_count < WORDS_MPCP));
  store_order: assert property (@(posedge clk) disable iff (rst) !(st_wr_valid & (st_commit | st_rollback)));
  shared_tree: assert property (@(posedge clk) disable iff (rst) !(check_valid & frame_data));
  lookup_count: assert property (@(posedge clk) disable iff (rst) !(lk_rsp & (lk_pending == 4'd0)));

endmodule
