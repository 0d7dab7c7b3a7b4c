module brx_store
  import brx_pkg::STORE_DESCRIPTORS;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        st_wr_valid,
  input  logic [63:0] st_wr_data,
  input  logic        st_wr_sof,
  input  logic        st_commit,
  input  logic        st_rollback,
  input  logic [7:0]  st_link,
  input  logic        st_ctrl,
  input  logic [2:0]  st_last_bytes,
  output logic        st_drop,

  output logic        desc_valid,
  output logic [8:0]  desc_words,
  output logic [2:0]  desc_last_bytes,
  output logic [7:0]  desc_link,
  output logic        desc_ctrl,

  input  logic        rd_start,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_last
);

  // Committed frames lie back to back in the buffer, so a descriptor needs no
  // start address: the read pointer always stands at the head frame.
  logic [9:0] write_ptr;
  logic [9:0] frame_start;
  logic [9:0] read_ptr;
  logic       frame_open;
  logic       overflow;
  logic [8:0] frame_words;

  // write address and free space
  // A new frame over an open one reuses its start, which keeps the buffer
  // contiguous. A frame longer than 511 words overflows, so its length always
  // fits the descriptor. Words outside a frame are ignored.
  logic [9:0] frame_base;
  logic [9:0] write_addr;
  logic       full;
  logic       accept;

  assign frame_base = frame_open ? frame_start : write_ptr;
  assign write_addr = st_wr_sof ? frame_base : write_ptr;
  assign full = (write_addr[8:0] == read_ptr[8:0]) & (write_addr[9] != read_ptr[9]);
  assign accept = st_wr_valid & ~full & (st_wr_sof | (frame_open & ~overflow & (frame_words != 9'h1FF)));

  // read issue
  logic [8:0] read_left;
  logic       read_issue;
  logic       read_bank;

  assign read_issue = (read_left != 9'd0);
  assign read_bank = read_ptr[0];

  // bank ports
  // A read owns its bank. The buffered word goes first to the other bank, and
  // a new word that finds its bank taken waits in the buffer for one cycle.
  logic        buffer_valid;
  logic [8:0]  buffer_addr;
  logic [63:0] buffer_data;

  logic [1:0]        bank_read;
  logic [1:0]        bank_drain;
  logic [1:0]        bank_direct;
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][63:0]  bank_rdata;
  logic              to_buffer;
  logic              drained;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_issue & (read_bank == 1'(b));
      bank_drain[b] = buffer_valid & (buffer_addr[0] == 1'(b)) & ~bank_read[b];
      bank_direct[b] = accept & (write_addr[0] == 1'(b)) & ~bank_read[b] & ~bank_drain[b];
      bank_ce[b] = bank_read[b] | bank_drain[b] | bank_direct[b];
      bank_we[b] = bank_drain[b] | bank_direct[b];
      if (bank_read[b]) begin
        bank_addr[b] = read_ptr[8:1];
      end else if (bank_drain[b]) begin
        bank_addr[b] = buffer_addr[8:1];
      end else begin
        bank_addr[b] = write_addr[8:1];
      end
      bank_wdata[b] = bank_drain[b] ? buffer_data : st_wr_data;
    end
  end

  assign to_buffer = accept & ~(|bank_direct);
  assign drained = |bank_drain;

  brx_sram_store u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  brx_sram_store u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= to_buffer | (buffer_valid & ~drained);
    end
  end

  always_ff @(posedge clk) begin
    if (to_buffer) begin
      buffer_addr <= write_addr[8:0];
      buffer_data <= st_wr_data;
    end
  end

  // descriptor queue
  localparam int unsigned DESC_BITS = 21;

  logic [STORE_DESCRIPTORS-1:0][DESC_BITS-1:0] desc_queue;
  logic [3:0]             desc_head;
  logic [3:0]             desc_tail;
  logic [4:0]             desc_count;
  logic                   desc_full;
  logic                   push;
  logic                   drop;
  logic                   pop;

  assign desc_full = desc_count[4];
  assign drop = st_commit & frame_open & (overflow | desc_full);
  assign push = st_commit & frame_open & ~overflow & ~desc_full;
  assign pop = rd_start & desc_valid;
  assign {desc_words, desc_last_bytes, desc_link, desc_ctrl} = desc_queue[desc_head];

  always_ff @(posedge clk) begin
    if (push) begin
      desc_queue[desc_tail] <= {frame_words, st_last_bytes, st_link, st_ctrl};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_head <= 4'd0;
      desc_tail <= 4'd0;
      desc_count <= 5'd0;
      desc_valid <= 1'b0;
      st_drop <= 1'b0;
    end else begin
      if (push) begin
        desc_tail <= desc_tail + 4'd1;
      end
      if (pop) begin
        desc_head <= desc_head + 4'd1;
      end
      desc_count <= desc_count + {4'd0, push} - {4'd0, pop};
      desc_valid <= (desc_count + {4'd0, push} - {4'd0, pop}) != 5'd0;
      st_drop <= drop;
    end
  end

  // frame write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 10'd0;
      frame_start <= 10'd0;
      frame_open <= 1'b0;
      overflow <= 1'b0;
      frame_words <= 9'd0;
    end else begin
      if (st_wr_valid & st_wr_sof) begin
        frame_start <= frame_base;
        frame_open <= 1'b1;
        overflow <= full;
        frame_words <= accept ? 9'd1 : 9'd0;
        write_ptr <= accept ? frame_base + 10'd1 : frame_base;
      end else if ((st_commit | st_rollback) & frame_open) begin
        frame_open <= 1'b0;
        if (~push) begin
          write_ptr <= frame_start;
        end
      end else if (st_wr_valid) begin
        if (accept) begin
          write_ptr <= write_ptr + 10'd1;
          frame_words <= frame_words + 9'd1;
        end else begin
          overflow <= 1'b1;
        end
      end
    end
  end

  // read streaming
  // A start that arrives while a frame still has words to issue is held and
  // taken right after its last word, so frames leave without a gap.
  logic       start_held;
  logic [8:0] held_words;
  logic       take_now;

  assign take_now = (read_left <= 9'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= 10'd0;
      read_left <= 9'd0;
      start_held <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr + 10'd1;
      end
      if (start_held & take_now) begin
        read_left <= held_words;
        start_held <= pop;
      end else if (pop & take_now) begin
        read_left <= desc_words;
      end else if (read_issue) begin
        read_left <= read_left - 9'd1;
      end
      if (pop & ~take_now) begin
        start_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & (start_held | ~take_now)) begin
      held_words <= desc_words;
    end
  end

  // read data, one register behind the macro
  logic issue_valid;
  logic issue_last;
  logic issue_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      issue_valid <= read_issue;
      issue_last <= read_issue & (read_left == 9'd1);
      rd_valid <= issue_valid;
      rd_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= read_bank;
    rd_data <= issue_bank ? bank_rdata[1] : bank_rdata[0];
  end

  // interface rules
  buffer_free: assert property (@(posedge clk) disable iff (rst) !(to_buffer & buffer_valid & ~drained));
  single_close: assert property (@(posedge clk) disable iff (rst) !(st_wr_valid & (st_commit | st_rollback)));
  start_needs_frame: assert property (@(posedge clk) disable iff (rst) !rd_start | desc_valid);
  one_start_held: assert property (@(posedge clk) disable iff (rst) !(pop & start_held & ~take_now));

endmodule
