module brx_sync_corr #(
  parameter int CORR_OFFSETS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] data_in,
  input  logic [65:0] cfg_sp,
  input  logic [6:0]  cfg_sp_thresh,
  input  logic [3:0]  cfg_lock_hits,
  input  logic        restart,
  output logic        lock_valid,
  output logic [6:0]  lock_offset,
  output logic        sp_hit
);

  localparam int WINDOW_BITS = CORR_OFFSETS + 65;
  localparam int INDEX_BITS = $clog2(CORR_OFFSETS);
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  // 33-bit population count as a balanced adder tree
  function automatic logic [5:0] count33(input logic [32:0] bits);
    logic [1:0] triple [11];
    logic [2:0] six [6];
    logic [3:0] twelve [3];
    for (int g = 0; g < 11; g++) begin
      triple[g] = 2'(bits[3*g]) + 2'(bits[3*g+1]) + 2'(bits[3*g+2]);
    end
    for (int g = 0; g < 5; g++) begin
      six[g] = 3'(triple[2*g]) + 3'(triple[2*g+1]);
    end
    six[5] = 3'(triple[10]);
    for (int g = 0; g < 3; g++) begin
      twelve[g] = 4'(six[2*g]) + 4'(six[2*g+1]);
    end
    return 6'(twelve[0]) + 6'(twelve[1]) + 6'(twelve[2]);
  endfunction

  // modulo-66 step of one 32-bit word
  function automatic logic [6:0] next_word_pos(input logic [6:0] pos);
    if (pos >= 7'd34) begin
      return pos - 7'd34;
    end
    return pos + 7'd32;
  endfunction

  // word history and bit positions
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [127:0] history;
  logic [6:0] in_pos;
  logic [6:0] in_pos_next;
  logic [6:0] oldest_pos;
  logic [4:0] offset_base;
  logic [7:0] base_sum;

  assign history = {data_in, word1, word2, word3};
  assign in_pos_next = next_word_pos(in_pos);
  assign base_sum = 8'(oldest_pos) + 8'(offset_base);

  always_ff @(posedge clk) begin
    word1 <= data_in;
    word2 <= word1;
    word3 <= word2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pos <= 7'd0;
      oldest_pos <= 7'd36;
      offset_base <= 5'd0;
    end else begin
      in_pos <= in_pos_next;
      oldest_pos <= next_word_pos(oldest_pos);
      offset_base <= offset_base + 5'(CORR_OFFSETS);
    end
  end

  // stage 1: window selection
  logic [WINDOW_BITS-1:0] window;
  logic [6:0] window_pos;

  always_ff @(posedge clk) begin
    window <= WINDOW_BITS'(history >> offset_base);
    if (base_sum >= 8'd66) begin
      window_pos <= 7'(base_sum - 8'd66);
    end else begin
      window_pos <= 7'(base_sum);
    end
  end

  // stage 2: half distances, stage 3: threshold compare
  logic [CORR_OFFSETS-1:0] hits;
  logic [6:0] count_pos;
  logic [6:0] hit_pos;

  for (genvar i = 0; i < CORR_OFFSETS; i++) begin : g_distance
    logic [65:0] difference;
    logic [5:0] lower_count;
    logic [5:0] upper_count;
    logic [6:0] distance;

    assign difference = window[i +: 66] ^ cfg_sp;
    assign distance = 7'(lower_count) + 7'(upper_count);

    always_ff @(posedge clk) begin
      lower_count <= count33(difference[32:0]);
      upper_count <= count33(difference[65:33]);
      hits[i] <= distance <= cfg_sp_thresh;
    end
  end

  always_ff @(posedge clk) begin
    count_pos <= window_pos;
    hit_pos <= count_pos;
  end

  // stage 4: phase of the first hit
  logic [INDEX_BITS-1:0] first_index;
  logic [7:0] phase_sum;
  logic any_hit;
  logic [6:0] phase;
  logic phase_valid;

  always_comb begin
    first_index = '0;
    for (int i = CORR_OFFSETS - 1; i >= 0; i--) begin
      if (hits[i]) begin
        first_index = INDEX_BITS'(i);
      end
    end
  end

  assign any_hit = |hits;
  assign phase_sum = 8'(hit_pos) + 8'(first_index);

  always_ff @(posedge clk) begin
    if (phase_sum >= 8'd66) begin
      phase <= 7'(phase_sum - 8'd66);
    end else begin
      phase <= 7'(phase_sum);
    end
  end

  // stage 5: repetition count and lock
  logic [3:0] settle;
  logic [3:0] hit_count;
  logic [3:0] hits_needed;
  logic [6:0] candidate;
  logic [6:0] candidate_next;
  logic [3:0] count_next;
  logic locked;
  logic same_phase;
  logic [7:0] offset_sum;

  assign hits_needed = (cfg_lock_hits == 4'd0) ? 4'd1 : cfg_lock_hits;
  assign same_phase = (phase == candidate) && (hit_count != 4'd0);
  assign candidate_next = same_phase ? candidate : phase;
  assign count_next = same_phase ? hit_count + 4'd1 : 4'd1;
  assign offset_sum = 8'(candidate_next) + 8'd66 - 8'(in_pos_next);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= any_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      settle <= SETTLE_CYCLES;
      hit_count <= 4'd0;
      candidate <= 7'd0;
      locked <= 1'b0;
      lock_valid <= 1'b0;
      sp_hit <= 1'b0;
    end else begin
      lock_valid <= 1'b0;
      sp_hit <= 1'b0;
      if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end else if (phase_valid && !locked) begin
        candidate <= candidate_next;
        hit_count <= count_next;
        if (count_next >= hits_needed) begin
          locked <= 1'b1;
          lock_valid <= 1'b1;
        end
      end else if (phase_valid) begin
        sp_hit <= same_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offset_sum >= 8'd66) begin
      lock_offset <= 7'(offset_sum - 8'd66);
    end else begin
      lock_offset <= 7'(offset_sum);
    end
  end

endmodule
