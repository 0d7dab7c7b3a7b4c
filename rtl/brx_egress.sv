module brx_egress (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   desc_valid,
  input  logic [35:0]  desc_words,
  input  logic [11:0]  desc_last_bytes,
  input  logic [31:0]  desc_link,
  input  logic [3:0]   desc_ctrl,
  output logic [3:0]   rd_start,
  input  logic [3:0]   rd_valid,
  input  logic [255:0] rd_data,
  input  logic [3:0]   rd_last,

  input  logic         pb_credit,
  output logic [63:0]  pb_data,
  output logic         pb_valid,
  output logic         pb_sof,
  output logic         pb_eof,
  output logic         pb_ctrl,
  output logic [2:0]   pb_bytes,
  output logic [1:0]   pb_port,
  output logic [7:0]   pb_link,
  output logic         pb_rst
);

  // store read latency from rd_start to rd_valid
  localparam int unsigned READ_LATENCY = 3;

  // core reset seen by the packet buffer
  always_ff @(posedge clk) begin
    pb_rst <= rst;
  end

  // credits
  // A credit is dropped when pb_rst was high in the cycle it stood at the
  // pin. A launch reserves the whole frame at once, so the count never goes
  // below zero.
  logic        credit_pin;
  logic        credit_reset;
  logic        credit_live;
  logic        launch;
  logic [1:0]  launch_port;
  logic [8:0]  launch_words;
  logic        launch_q;
  logic [8:0]  launch_words_q;
  logic [15:0] credit_delta;
  logic [15:0] credits;

  always_ff @(posedge clk) begin
    credit_pin <= pb_credit;
    credit_reset <= pb_rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_live <= 1'b0;
      launch_q <= 1'b0;
      credit_delta <= 16'd0;
    end else begin
      credit_live <= credit_pin & ~credit_reset;
      launch_q <= launch;
      credit_delta <= {15'd0, credit_live} - (launch_q ? {7'd0, launch_words_q} : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launch_words_q <= launch_words;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pb_rst) begin
      credits <= 16'd0;
    end else begin
      credits <= credits + credit_delta;
    end
  end

  // frames ready to start
  logic [3:0] fits;

  always_ff @(posedge clk) begin
    if (rst) begin
      fits <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        fits[p] <= desc_valid[p] & (credits >= {7'd0, desc_words[9 * p +: 9]});
      end
    end
  end

  // launch
  // The fits flags lag the credit count and the store heads by three cycles
  // after a launch, so none is taken in that window. A launch is otherwise due
  // when the previous frame issues its last read.
  logic [8:0] issue_left;
  logic [2:0] recent;
  logic [1:0] last_port;
  logic       slot_free;
  logic [3:0] order;
  logic [3:0] grant;
  logic [1:0] grant_port;

  assign slot_free = (issue_left <= 9'd1) & (recent == 3'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      order[k] = fits[2'(last_port + 2'd1 + 2'(k))];
    end
    grant = 4'd0;
    grant_port = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (order[k]) begin
        grant_port = 2'(last_port + 2'd1 + 2'(k));
      end
    end
    grant[grant_port] = |order;
  end

  assign launch = slot_free & (|grant);
  assign launch_port = grant_port;
  assign launch_words = desc_words[9 * grant_port +: 9];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_left <= 9'd0;
      recent <= 3'd0;
      last_port <= 2'd3;
      rd_start <= 4'd0;
    end else begin
      recent <= {recent[1:0], launch};
      rd_start <= launch ? grant : 4'd0;
      if (launch) begin
        issue_left <= launch_words;
        last_port <= launch_port;
      end else if (issue_left != 9'd0) begin
        issue_left <= issue_left - 9'd1;
      end
    end
  end

  // frame fields follow the launch to the first word
  logic [READ_LATENCY:0]       meta_valid;
  logic [READ_LATENCY:0][1:0]  meta_port;
  logic [READ_LATENCY:0][7:0]  meta_link;
  logic [READ_LATENCY:0]       meta_ctrl;
  logic [READ_LATENCY:0][2:0]  meta_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= {meta_valid[READ_LATENCY-1:0], launch};
    end
  end

  always_ff @(posedge clk) begin
    meta_port[0] <= launch_port;
    meta_link[0] <= desc_link[8 * grant_port +: 8];
    meta_ctrl[0] <= desc_ctrl[grant_port];
    meta_bytes[0] <= desc_last_bytes[3 * grant_port +: 3];
    for (int s = 1; s <= READ_LATENCY; s++) begin
      meta_port[s] <= meta_port[s - 1];
      meta_link[s] <= meta_link[s - 1];
      meta_ctrl[s] <= meta_ctrl[s - 1];
      meta_bytes[s] <= meta_bytes[s - 1];
    end
  end

  // north port registers
  // Only one store streams at a time, so the data is an AND-OR of the four.
  logic [63:0] word;

  always_comb begin
    word = 64'd0;
    for (int p = 0; p < 4; p++) begin
      word = word | (rd_data[64 * p +: 64] & {64{rd_valid[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pb_valid <= 1'b0;
      pb_sof <= 1'b0;
      pb_eof <= 1'b0;
      pb_data <= 64'd0;
      pb_ctrl <= 1'b0;
      pb_bytes <= 3'd0;
      pb_port <= 2'd0;
      pb_link <= 8'd0;
    end else begin
      pb_valid <= |rd_valid;
      pb_sof <= meta_valid[READ_LATENCY];
      pb_eof <= |(rd_valid & rd_last);
      pb_data <= word;
      if (meta_valid[READ_LATENCY]) begin
        pb_ctrl <= meta_ctrl[READ_LATENCY];
        pb_bytes <= meta_bytes[READ_LATENCY];
        pb_port <= meta_port[READ_LATENCY];
        pb_link <= meta_link[READ_LATENCY];
      end
    end
  end

  // interface rules
  one_store: assert property (@(posedge clk) disable iff (rst) ((rd_valid & (rd_valid - 4'd1)) == 4'd0));
  first_word: assert property (@(posedge clk) disable iff (rst) !meta_valid[READ_LATENCY] | (|rd_valid));

endmodule
