module brx_cdc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [1:0]  wr_tag,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [1:0]  rd_tag,
  output logic [63:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_writer_reset
);

  // write side state
  logic [6:0]  wr_ptr;
  logic [6:0]  wr_gray;
  logic [6:0]  rd_gray_wsync;
  logic [6:0]  rd_ptr_wside;
  logic        wr_flush_req;
  logic        wr_flush_ack;
  logic        wr_clear;
  logic        wr_cleared;
  logic        wr_block;
  logic        wr_room;
  logic        wr_accept;
  logic [6:0]  wr_ptr_next;
  logic [6:0]  wr_used_next;
  logic        rd_flush_req_wsync;
  logic        rd_flush_ack_wsync;
  logic [1:0]  tag_mem [64];

  // read side state
  logic [6:0]  rd_ptr;
  logic [6:0]  rd_gray;
  logic [6:0]  wr_gray_rsync;
  logic        rd_flush_req;
  logic        rd_flush_ack;
  logic        rd_clear;
  logic        rd_cleared;
  logic        rd_block;
  logic        wr_flush_req_rsync;
  logic        wr_flush_ack_rsync;
  logic        rd_nonempty;
  logic        rd_issue;
  logic        rd_pop_ok;
  logic        rd_load_out;
  logic        rd_full_pipe;
  logic        pend_valid;
  logic [1:0]  pend_tag;
  logic        skid_valid;
  logic [1:0]  skid_tag;
  logic [63:0] skid_data;
  logic        out_valid;
  logic [1:0]  out_tag;
  logic [63:0] out_data;
  logic [63:0] sram_rdata;

  function automatic logic [6:0] bin_to_gray(input logic [6:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [6:0] gray_to_bin(input logic [6:0] gray);
    logic [6:0] bin;
    bin[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // storage
  brx_sram_fifo u_sram (
    .wclk  (wr_clk),
    .wen   (wr_accept),
    .waddr (wr_ptr[5:0]),
    .wdata (wr_data),
    .rclk  (rd_clk),
    .ren   (rd_issue),
    .raddr (rd_ptr[5:0]),
    .rdata (sram_rdata)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      tag_mem[wr_ptr[5:0]] <= wr_tag;
    end
  end

  // crossings
  brx_sync #(.WIDTH(7)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_wsync)
  );

  brx_sync #(.WIDTH(2)) u_sync_rd_flush (
    .clk (wr_clk),
    .d   ({rd_flush_req, rd_flush_ack}),
    .q   ({rd_flush_req_wsync, rd_flush_ack_wsync})
  );

  brx_sync #(.WIDTH(7)) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_rsync)
  );

  brx_sync #(.WIDTH(2)) u_sync_wr_flush (
    .clk (rd_clk),
    .d   ({wr_flush_req, wr_flush_ack}),
    .q   ({wr_flush_req_rsync, wr_flush_ack_rsync})
  );

  // write side flush handshake
  assign wr_block = wr_rst || wr_flush_req || wr_flush_ack || rd_flush_req_wsync;

  // The pointers are cleared only once the read side is blocked, when it has acknowledged
  // the request or while its own request is seen, because a pointer jump and the request
  // cross in separate synchronizers with nothing to bound the skew between them.
  assign wr_clear = rd_flush_req_wsync || (wr_flush_req && rd_flush_ack_wsync);

  // The lane clock is stopped while the mux is held at power-up, so the request, the clear and
  // the acknowledge are set and cleared asynchronously by the pair reset. The read side then
  // sees a request and no acknowledge until the write side runs, whatever the flops held.
  // They are not scanned, because no ASAP7 scan flop has an asynchronous reset.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_flush_req <= 1'b1;
    end else if (rd_flush_ack_wsync && wr_cleared) begin
      wr_flush_req <= 1'b0;
    end
  end

  // the acknowledge and the fall of the request follow the pointer clear by a cycle or more
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_cleared <= 1'b0;
      wr_flush_ack <= 1'b0;
    end else begin
      wr_cleared <= wr_clear;
      wr_flush_ack <= rd_flush_req_wsync && wr_cleared;
    end
  end

  // write pointer and ready
  assign wr_ready = wr_room && !wr_block;
  assign wr_accept = wr_valid && wr_ready;
  assign wr_ptr_next = wr_ptr + {6'd0, wr_accept};
  assign wr_used_next = wr_ptr_next - rd_ptr_wside;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= 7'd0;
      wr_gray <= 7'd0;
      rd_ptr_wside <= 7'd0;
      wr_room <= 1'b0;
    end else if (wr_block) begin
      wr_room <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= bin_to_gray(wr_ptr_next);
      rd_ptr_wside <= gray_to_bin(rd_gray_wsync);
      wr_room <= wr_used_next < 7'd64;
    end
  end

  // read side flush handshake
  assign rd_block = rd_rst || rd_flush_req || rd_flush_ack || wr_flush_req_rsync;
  assign rd_writer_reset = wr_flush_req_rsync;

  // cleared once the write side is blocked, as on the write side
  assign rd_clear = wr_flush_req_rsync || (rd_flush_req && wr_flush_ack_rsync);

  // The write pointer must also read 0, so that an acknowledge a simulator leaves at its start
  // value, with no edge to apply the pair reset, cannot end the flush over stale entries.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_flush_req <= 1'b1;
    end else if (wr_flush_ack_rsync && rd_cleared && wr_gray_rsync == 7'd0) begin
      rd_flush_req <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_cleared <= rd_clear;
    rd_flush_ack <= wr_flush_req_rsync && rd_cleared;
  end

  // read issue
  // at most two entries sit in the output and skid registers or in the sram
  // read, so a new read is issued only when that stays true after this pop
  assign rd_nonempty = rd_gray != wr_gray_rsync;
  assign rd_pop_ok = rd_pop && out_valid;
  assign rd_full_pipe = (out_valid && skid_valid) || (out_valid && pend_valid) || (skid_valid && pend_valid);
  assign rd_issue = !rd_block && rd_nonempty && (!rd_full_pipe || rd_pop_ok);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr <= 7'd0;
      rd_gray <= 7'd0;
    end else if (rd_issue) begin
      rd_ptr <= rd_ptr + 7'd1;
      rd_gray <= bin_to_gray(rd_ptr + 7'd1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_block) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= rd_issue;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_issue) begin
      pend_tag <= tag_mem[rd_ptr[5:0]];
    end
  end

  // output and skid registers
  assign rd_load_out = !out_valid || rd_pop_ok;

  always_ff @(posedge rd_clk) begin
    if (rd_block) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (rd_load_out) begin
      out_valid <= skid_valid || pend_valid;
      skid_valid <= skid_valid && pend_valid;
    end else begin
      skid_valid <= skid_valid || pend_valid;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load_out) begin
      if (skid_valid) begin
        out_tag <= skid_tag;
        out_data <= skid_data;
      end else begin
        out_tag <= pend_tag;
        out_data <= sram_rdata;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pend_valid && (skid_valid || !rd_load_out)) begin
      skid_tag <= pend_tag;
      skid_data <= sram_rdata;
    end
  end

  assign rd_valid = out_valid;
  assign rd_tag = out_tag;
  assign rd_data = out_data;

endmodule
