module brx_rx8b10b (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [9:0]  code_in,
  input  logic [7:0]  cfg_idle_run,
  output logic        burst,
  output logic        wr_valid,
  output logic [1:0]  wr_tag,
  output logic [63:0] wr_data,
  output logic        sync_ok
);

  // K28.5 with bit 0 ('a') first, both running disparities
  localparam logic [9:0] COMMA_NEG = 10'h17C;
  localparam logic [9:0] COMMA_POS = 10'h283;

  localparam logic [7:0] K_IDLE  = 8'hBC;
  localparam logic [7:0] K_START = 8'hFB;
  localparam logic [7:0] K_TERM  = 8'hFD;
  localparam logic [7:0] D_IDLE1 = 8'hC5;
  localparam logic [7:0] D_IDLE2 = 8'h50;

  localparam logic [1:0] FRAME_IDLE     = 2'd0;
  localparam logic [1:0] FRAME_PREAMBLE = 2'd1;
  localparam logic [1:0] FRAME_BODY     = 2'd2;

  // line window
  logic [9:0]  word_last;
  logic [9:0]  word_prev;
  logic [19:0] window;
  logic [9:0]  group [10];
  logic [9:0]  comma_hit;
  logic [3:0]  comma_first;
  logic        comma_any;

  always_ff @(posedge clk) begin
    word_last <= code_in;
    word_prev <= word_last;
  end

  assign window = {word_last, word_prev};

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      group[k] = window[k +: 10];
      comma_hit[k] = (group[k] == COMMA_NEG) || (group[k] == COMMA_POS);
    end
  end

  always_comb begin
    comma_first = 4'd0;
    for (int k = 9; k >= 0; k--) begin
      if (comma_hit[k]) begin
        comma_first = 4'(k);
      end
    end
  end

  assign comma_any = |comma_hit;

  // code group decode at the current alignment
  logic [3:0] align;
  logic [9:0] code;
  logic [5:0] line6;
  logic [3:0] line4;
  logic [5:0] code6;
  logic [3:0] code4;
  logic [4:0] value5;
  logic [2:0] value3;
  logic       bad6;
  logic       bad4;
  logic       alt7;
  logic       is_k28;
  logic       code_k;
  logic       code_bad;
  logic [7:0] code_byte;

  assign code = group[align];

  assign line6 = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign line4 = {code[6], code[7], code[8], code[9]};

  // K28 at positive disparity is decoded as its complement
  always_comb begin
    if (line6 == 6'b110000) begin
      code6 = ~line6;
      code4 = ~line4;
    end else begin
      code6 = line6;
      code4 = line4;
    end
  end

  always_comb begin
    bad6 = 1'b0;
    case (code6)
      6'b100111, 6'b011000: value5 = 5'd0;
      6'b011101, 6'b100010: value5 = 5'd1;
      6'b101101, 6'b010010: value5 = 5'd2;
      6'b110001:            value5 = 5'd3;
      6'b110101, 6'b001010: value5 = 5'd4;
      6'b101001:            value5 = 5'd5;
      6'b011001:            value5 = 5'd6;
      6'b111000, 6'b000111: value5 = 5'd7;
      6'b111001, 6'b000110: value5 = 5'd8;
      6'b100101:            value5 = 5'd9;
      6'b010101:            value5 = 5'd10;
      6'b110100:            value5 = 5'd11;
      6'b001101:            value5 = 5'd12;
      6'b101100:            value5 = 5'd13;
      6'b011100:            value5 = 5'd14;
      6'b010111, 6'b101000: value5 = 5'd15;
      6'b011011, 6'b100100: value5 = 5'd16;
      6'b100011:            value5 = 5'd17;
      6'b010011:            value5 = 5'd18;
      6'b110010:            value5 = 5'd19;
      6'b001011:            value5 = 5'd20;
      6'b101010:            value5 = 5'd21;
      6'b011010:            value5 = 5'd22;
      6'b111010, 6'b000101: value5 = 5'd23;
      6'b110011, 6'b001100: value5 = 5'd24;
      6'b100110:            value5 = 5'd25;
      6'b010110:            value5 = 5'd26;
      6'b110110, 6'b001001: value5 = 5'd27;
      6'b001110:            value5 = 5'd28;
      6'b101110, 6'b010001: value5 = 5'd29;
      6'b011110, 6'b100001: value5 = 5'd30;
      6'b101011, 6'b010100: value5 = 5'd31;
      6'b001111:            value5 = 5'd28;
      default: begin
        value5 = 5'd0;
        bad6 = 1'b1;
      end
    endcase
  end

  always_comb begin
    bad4 = 1'b0;
    alt7 = 1'b0;
    case (code4)
      4'b1011, 4'b0100: value3 = 3'd0;
      4'b1001:          value3 = 3'd1;
      4'b0101:          value3 = 3'd2;
      4'b1100, 4'b0011: value3 = 3'd3;
      4'b1101, 4'b0010: value3 = 3'd4;
      4'b1010:          value3 = 3'd5;
      4'b0110:          value3 = 3'd6;
      4'b1110, 4'b0001: value3 = 3'd7;
      4'b0111, 4'b1000: begin
        value3 = 3'd7;
        alt7 = 1'b1;
      end
      default: begin
        value3 = 3'd0;
        bad4 = 1'b1;
      end
    endcase
  end

  assign is_k28 = code6 == 6'b001111;
  assign code_k = is_k28 || (alt7 && ((value5 == 5'd23) || (value5 == 5'd27) || (value5 == 5'd29) || (value5 == 5'd30)));
  assign code_bad = bad6 || bad4;
  assign code_byte = {value3, value5};

  // group classes
  logic is_data;
  logic is_comma;
  logic is_start;
  logic is_term;
  logic is_idle;

  assign is_data = !code_bad && !code_k;
  assign is_comma = !code_bad && code_k && (code_byte == K_IDLE);
  assign is_start = !code_bad && code_k && (code_byte == K_START);
  assign is_term = !code_bad && code_k && (code_byte == K_TERM);
  assign is_idle = is_comma || (is_data && ((code_byte == D_IDLE1) || (code_byte == D_IDLE2)));

  // synchronization
  logic [1:0]  comma_count;
  logic [14:0] bad_history;
  logic [15:0] bad_history_next;
  logic [4:0]  bad_count;
  logic        sync_lost;

  assign bad_history_next = {bad_history[14:0], code_bad};

  always_comb begin
    bad_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      bad_count = bad_count + {4'd0, bad_history_next[i]};
    end
  end

  assign sync_lost = sync_ok && (!enable || (bad_count >= 5'd4));

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_ok <= 1'b0;
      align <= 4'd0;
      comma_count <= 2'd0;
      bad_history <= 15'd0;
    end else if (sync_ok) begin
      bad_history <= bad_history_next[14:0];
      if (sync_lost) begin
        sync_ok <= 1'b0;
        comma_count <= 2'd0;
      end
    end else if (!enable) begin
      comma_count <= 2'd0;
    end else if (comma_hit[align] && (comma_count != 2'd0)) begin
      if (comma_count == 2'd2) begin
        sync_ok <= 1'b1;
        bad_history <= 15'd0;
      end
      comma_count <= comma_count + 2'd1;
    end else if (comma_any) begin
      align <= comma_first;
      comma_count <= 2'd1;
    end else if (code_bad) begin
      comma_count <= 2'd0;
    end
  end

  // burst
  logic        sync_gain;
  logic        in_burst;
  logic        burst_seen_start;
  logic [7:0]  idle_count;
  logic        idle_end;
  logic        tq_phase;
  logic [19:0] tq_count;
  logic [1:0]  frame_state;
  logic        first_start;
  logic        frame_stop;
  logic        end_pending;

  assign sync_gain = !sync_ok && enable && comma_hit[align] && (comma_count == 2'd2);
  assign idle_end = in_burst && (frame_state == FRAME_IDLE) && is_idle && ({1'b0, idle_count} + 9'd1 >= {1'b0, cfg_idle_run});
  assign first_start = sync_ok && !sync_lost && is_start && (!in_burst || !burst_seen_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_burst <= 1'b0;
      burst_seen_start <= 1'b0;
    end else if (sync_lost || idle_end) begin
      in_burst <= 1'b0;
      burst_seen_start <= 1'b0;
    end else if (sync_gain) begin
      in_burst <= 1'b1;
    end else if (first_start) begin
      in_burst <= 1'b1;
      burst_seen_start <= 1'b1;
    end
  end

  // the burst flag stays up until the entries of a cut frame are out
  always_ff @(posedge clk) begin
    if (rst) begin
      burst <= 1'b0;
    end else begin
      burst <= (in_burst && !sync_lost && !idle_end) || sync_gain || first_start || frame_stop || end_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !in_burst || (frame_state != FRAME_IDLE) || !is_idle) begin
      idle_count <= 8'd0;
    end else if (idle_count != 8'hFF) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  // one time quantum every two code groups from the first /S/
  always_ff @(posedge clk) begin
    if (rst || first_start) begin
      tq_phase <= 1'b1;
      tq_count <= 20'd0;
    end else begin
      tq_phase <= !tq_phase;
      if (tq_phase) begin
        tq_count <= tq_count + 20'd1;
      end
    end
  end

  // frame delineation
  logic [2:0]  pre_count;
  logic [6:0]  llid_high;
  logic [19:0] frame_tq;
  logic [10:0] frame_bytes;
  logic [2:0]  word_bytes;
  logic [63:0] word;
  logic        frame_error;
  logic        frame_byte;
  logic        frame_start;
  logic        start_write;
  logic [2:0]  end_bytes;
  logic        end_error;
  logic        end_runt;

  assign frame_start = sync_ok && !sync_lost && is_start;
  assign frame_byte = sync_ok && !sync_lost && (frame_state == FRAME_BODY) && is_data;
  assign start_write = sync_ok && !sync_lost && (frame_state == FRAME_PREAMBLE) && (pre_count == 3'd6) && is_data;

  // a frame ends on /T/, /S/, a comma or lost sync; other groups inside it are violations
  always_comb begin
    frame_stop = 1'b0;
    if (frame_state == FRAME_BODY) begin
      frame_stop = !sync_ok || sync_lost || is_term || is_start || is_comma;
    end else if ((frame_state == FRAME_PREAMBLE) && (pre_count == 3'd7)) begin
      frame_stop = !sync_ok || sync_lost || !is_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state <= FRAME_IDLE;
      pre_count <= 3'd0;
    end else if (frame_start) begin
      frame_state <= FRAME_PREAMBLE;
      pre_count <= 3'd1;
    end else if (frame_stop) begin
      frame_state <= FRAME_IDLE;
    end else if (frame_state == FRAME_PREAMBLE) begin
      if (!sync_ok || sync_lost || !is_data) begin
        frame_state <= FRAME_IDLE;
      end else if (pre_count == 3'd7) begin
        frame_state <= FRAME_BODY;
      end else begin
        pre_count <= pre_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_start) begin
      frame_tq <= 20'd0;
    end else if (frame_start) begin
      frame_tq <= tq_count;
    end
    if ((frame_state == FRAME_PREAMBLE) && (pre_count == 3'd5)) begin
      llid_high <= code_byte[6:0];
    end
  end

  // byte packing, first byte in [7:0]
  always_ff @(posedge clk) begin
    if (rst || start_write) begin
      frame_bytes <= 11'd0;
      word_bytes <= 3'd0;
      word <= 64'd0;
      frame_error <= 1'b0;
    end else if (frame_byte) begin
      if (frame_bytes != 11'h7FF) begin
        frame_bytes <= frame_bytes + 11'd1;
      end
      word_bytes <= word_bytes + 3'd1;
      if (word_bytes == 3'd7) begin
        word <= 64'd0;
      end else begin
        word[8 * word_bytes +: 8] <= code_byte;
      end
      if (frame_bytes >= 11'(brx_pkg::FRAME_MAX_BYTES)) begin
        frame_error <= 1'b1;
      end
    end else if ((frame_state == FRAME_BODY) && !frame_stop) begin
      frame_error <= 1'b1;
    end
  end

  // end entry one cycle after the frame stops, behind any partial word
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= frame_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_stop) begin
      end_bytes <= word_bytes;
      end_error <= frame_error || !is_term;
      end_runt <= frame_bytes < 11'(brx_pkg::FRAME_MIN_BYTES);
    end
  end

  // An errored frame writes no further data words, only its end entry, so that a REPORT hit by
  // a code violation never reaches its byte-64 verdict.
  logic word_full;
  logic word_partial;

  assign word_full = frame_byte && (word_bytes == 3'd7) && !frame_error;
  assign word_partial = frame_stop && (word_bytes != 3'd0) && !frame_error;

  // fifo entries
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= end_pending || first_start || start_write || word_full || word_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pending) begin
      wr_tag <= brx_pkg::TAG_END;
      wr_data <= {59'd0, end_runt, end_error, end_bytes};
    end else if (first_start) begin
      wr_tag <= brx_pkg::TAG_BURST;
      wr_data <= 64'd1;
    end else if (start_write) begin
      wr_tag <= brx_pkg::TAG_START;
      wr_data <= {25'd0, 1'b1, 2'd0, frame_tq, 1'b0, llid_high, code_byte};
    end else if (frame_byte) begin
      wr_tag <= brx_pkg::TAG_DATA;
      wr_data <= {code_byte, word[55:0]};
    end else begin
      wr_tag <= brx_pkg::TAG_DATA;
      wr_data <= word;
    end
  end

endmodule
