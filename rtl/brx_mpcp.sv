module brx_mpcp
  import brx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // lookups from ingress
  input  logic         lk_req,
  input  logic [14:0]  lk_llid,
  output logic         lk_rsp,
  output logic         lk_hit,
  output logic [7:0]   lk_link,

  // good reports from ingress
  input  logic         rpt_req,
  input  logic [14:0]  rpt_llid,
  input  logic [7:0]   rpt_link,
  input  logic [7:0]   rpt_bitmap,
  input  logic [127:0] rpt_values,
  input  logic [15:0]  rpt_rtt,

  output logic         init_busy,

  // merged reports to brx_alloc_if
  output logic         rpt_out_valid,
  input  logic         rpt_out_ready,
  output logic [7:0]   rpt_out_link,
  output logic [127:0] rpt_out_queue,

  // table access from the ring bridge
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic         tbl_sel,
  input  logic [7:0]   tbl_index,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_ack,
  output logic [127:0] tbl_rdata,

  output logic [15:0]  cnt_rpt_drops
);

  localparam logic [1:0] HELD_EMPTY   = 2'd0;
  localparam logic [1:0] HELD_PENDING = 2'd1;
  localparam logic [1:0] HELD_VALID   = 2'd2;

  // table init
  logic [7:0] init_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_count_q <= 8'd0;
    end else if (init_busy) begin
      init_count_q <= init_count_q + 8'd1;
      if (init_count_q == 8'hFF) begin
        init_busy <= 1'b0;
      end
    end
  end

  // ring request
  logic         ring_pend_q;
  logic         ring_write_q;
  logic         ring_sel_q;
  logic [7:0]   ring_index_q;
  logic [127:0] ring_wdata_q;
  logic         ring_llid_issue;
  logic         ring_queue_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_pend_q <= 1'b0;
    end else if (tbl_req) begin
      ring_pend_q <= 1'b1;
    end else if (ring_llid_issue || ring_queue_issue) begin
      ring_pend_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      ring_write_q <= tbl_write;
      ring_sel_q <= tbl_sel;
      ring_index_q <= tbl_index;
      ring_wdata_q <= tbl_wdata;
    end
  end

  // llid table

  // lookup and rtt requests
  logic         lk_pend_q;
  logic [14:0]  lk_llid_q;
  logic         rtt_pend_q;
  logic [14:0]  rtt_llid_q;
  logic [15:0]  rtt_value_q;
  logic         lookup_issue;
  logic         rtt_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_pend_q <= 1'b0;
      rtt_pend_q <= 1'b0;
    end else begin
      lk_pend_q <= lk_req | (lk_pend_q & ~lookup_issue);
      rtt_pend_q <= rpt_req | (rtt_pend_q & ~rtt_done);
    end
  end

  always_ff @(posedge clk) begin
    if (lk_req) begin
      lk_llid_q <= lk_llid;
    end
    if (rpt_req) begin
      rtt_llid_q <= rpt_llid;
      rtt_value_q <= rpt_rtt;
    end
  end

  // held llid entry
  logic [1:0]  llid_held_state_q;
  logic [7:0]  llid_held_index_q;
  logic [31:16] llid_held_q;
  logic        rtt_held;
  logic        rtt_waits;
  logic        rtt_match;

  assign rtt_held = (llid_held_state_q == HELD_VALID) & (llid_held_index_q == rtt_llid_q[7:0]);
  assign rtt_waits = (llid_held_state_q == HELD_PENDING) & (llid_held_index_q == rtt_llid_q[7:0]);
  assign rtt_match = llid_held_q[31] & (llid_held_q[30:24] == rtt_llid_q[14:8]);

  // stage 0: one access a cycle, in program order
  // A lookup issued while an rtt update waits for the held entry reads
  // without filling it, so back-to-back lookups cannot starve the update.
  logic        llid_ce;
  logic        llid_we;
  logic [7:0]  llid_addr;
  logic [31:0] llid_wdata;
  logic [31:0] llid_rdata;
  logic        llid_fill;
  logic        llid_lookup;
  logic        llid_ring_read;

  always_comb begin
    llid_ce = 1'b0;
    llid_we = 1'b0;
    llid_addr = lk_llid_q[7:0];
    llid_wdata = '0;
    llid_fill = 1'b0;
    llid_lookup = 1'b0;
    llid_ring_read = 1'b0;
    rtt_done = 1'b0;
    lookup_issue = 1'b0;
    ring_llid_issue = 1'b0;
    if (init_busy) begin
      llid_ce = 1'b1;
      llid_we = 1'b1;
      llid_addr = init_count_q;
    end else if (rtt_pend_q && rtt_held) begin
      rtt_done = 1'b1;
      llid_ce = rtt_match;
      llid_we = 1'b1;
      llid_addr = rtt_llid_q[7:0];
      llid_wdata = {llid_held_q, rtt_value_q};
    end else if (rtt_pend_q && !rtt_waits) begin
      llid_ce = 1'b1;
      llid_fill = 1'b1;
      llid_addr = rtt_llid_q[7:0];
    end else if (lk_pend_q) begin
      lookup_issue = 1'b1;
      llid_lookup = 1'b1;
      llid_ce = 1'b1;
      llid_fill = ~rtt_pend_q;
      llid_addr = lk_llid_q[7:0];
    end else if (ring_pend_q && !ring_sel_q) begin
      ring_llid_issue = 1'b1;
      llid_ce = 1'b1;
      llid_we = ring_write_q;
      llid_ring_read = ~ring_write_q;
      llid_addr = ring_index_q;
      llid_wdata = ring_wdata_q[31:0];
    end
  end

  brx_sram_llid u_llid (
    .clk   (clk),
    .ce    (llid_ce),
    .we    (llid_we),
    .addr  (llid_addr),
    .wdata (llid_wdata),
    .rdata (llid_rdata)
  );

  // stage 1: read data in flight
  logic       llid_s1_fill_q;
  logic       llid_s1_lookup_q;
  logic       llid_s1_ring_q;
  logic [6:0] llid_s1_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      llid_s1_fill_q <= 1'b0;
      llid_s1_lookup_q <= 1'b0;
      llid_s1_ring_q <= 1'b0;
    end else begin
      llid_s1_fill_q <= llid_fill;
      llid_s1_lookup_q <= llid_lookup;
      llid_s1_ring_q <= llid_ring_read;
    end
  end

  always_ff @(posedge clk) begin
    if (llid_lookup) begin
      llid_s1_tag_q <= lk_llid_q[14:8];
    end
  end

  // held entry: a write to its index wins over a fill landing in the same cycle
  // An rtt write always targets the held index, and a ring write's hit is
  // decoded from registers, so the sram address is not compared again.
  logic llid_ring_hits_held;
  logic llid_write_held;

  assign llid_ring_hits_held = (llid_held_state_q != HELD_EMPTY) & (llid_held_index_q == ring_index_q);
  assign llid_write_held = (rtt_done & rtt_match) | (ring_llid_issue & ring_write_q & llid_ring_hits_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      llid_held_state_q <= HELD_EMPTY;
    end else if (llid_write_held) begin
      llid_held_state_q <= HELD_VALID;
    end else if (llid_fill) begin
      llid_held_state_q <= HELD_PENDING;
    end else if (llid_s1_fill_q && (llid_held_state_q == HELD_PENDING)) begin
      llid_held_state_q <= HELD_VALID;
    end
  end

  always_ff @(posedge clk) begin
    if (llid_write_held) begin
      llid_held_q <= llid_wdata[31:16];
    end else if (!llid_fill && llid_s1_fill_q && (llid_held_state_q == HELD_PENDING)) begin
      llid_held_q <= llid_rdata[31:16];
    end
    if (!llid_write_held && llid_fill) begin
      llid_held_index_q <= llid_addr;
    end
  end

  // stage 2: lookup response and ring read data
  logic [31:0] llid_data_q;
  logic        llid_s2_lookup_q;
  logic        llid_s2_ring_q;
  logic [6:0]  llid_s2_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      llid_s2_lookup_q <= 1'b0;
      llid_s2_ring_q <= 1'b0;
      lk_rsp <= 1'b0;
    end else begin
      llid_s2_lookup_q <= llid_s1_lookup_q;
      llid_s2_ring_q <= llid_s1_ring_q;
      lk_rsp <= llid_s2_lookup_q;
    end
  end

  always_ff @(posedge clk) begin
    if (llid_s1_lookup_q || llid_s1_ring_q) begin
      llid_data_q <= llid_rdata;
    end
    llid_s2_tag_q <= llid_s1_tag_q;
    if (llid_s2_lookup_q) begin
      lk_hit <= llid_data_q[31] & (llid_data_q[30:24] == llid_s2_tag_q);
      lk_link <= llid_data_q[23:16];
    end
  end

  // queue-state table

  // merge request: the report of this cycle, or one that waits for the held entry
  logic         merge_pend_q;
  logic [7:0]   merge_link_q;
  logic [7:0]   merge_bitmap_q;
  logic [127:0] merge_values_q;
  logic         merge_src;
  logic [7:0]   merge_src_link;
  logic [7:0]   merge_src_bitmap;
  logic [127:0] merge_src_values;
  logic         merge_issue;

  assign merge_src = merge_pend_q | rpt_req;
  assign merge_src_link = merge_pend_q ? merge_link_q : rpt_link;
  assign merge_src_bitmap = merge_pend_q ? merge_bitmap_q : rpt_bitmap;
  assign merge_src_values = merge_pend_q ? merge_values_q : rpt_values;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_pend_q <= 1'b0;
    end else begin
      merge_pend_q <= merge_src & ~merge_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!merge_pend_q) begin
      merge_link_q <= rpt_link;
      merge_bitmap_q <= rpt_bitmap;
      merge_values_q <= rpt_values;
    end
  end

  // read-ahead request from a lookup hit
  logic       ahead_pend_q;
  logic [7:0] ahead_link_q;
  logic       ahead_src;
  logic [7:0] ahead_src_link;
  logic       ahead_issue;

  assign ahead_src = ahead_pend_q | (lk_rsp & lk_hit);
  assign ahead_src_link = (lk_rsp & lk_hit) ? lk_link : ahead_link_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_pend_q <= 1'b0;
    end else begin
      ahead_pend_q <= ahead_src & ~ahead_issue;
    end
  end

  always_ff @(posedge clk) begin
    ahead_link_q <= ahead_src_link;
  end

  // held queue-state entry
  logic [1:0]   queue_held_state_q;
  logic [7:0]   queue_held_index_q;
  logic [127:0] queue_held_q;
  logic         merge_held;
  logic         merge_waits;
  logic         ahead_held;
  logic [127:0] merged;

  assign merge_held = (queue_held_state_q == HELD_VALID) & (queue_held_index_q == merge_src_link);
  assign merge_waits = (queue_held_state_q == HELD_PENDING) & (queue_held_index_q == merge_src_link);
  assign ahead_held = (queue_held_state_q != HELD_EMPTY) & (queue_held_index_q == ahead_src_link);

  always_comb begin
    for (int unsigned q = 0; q < 8; q++) begin
      merged[16 * q +: 16] = merge_src_bitmap[q] ? merge_src_values[16 * q +: 16] : queue_held_q[16 * q +: 16];
    end
  end

  // stage 0
  logic         queue_ce;
  logic         queue_we;
  logic [7:0]   queue_addr;
  logic [127:0] queue_wdata;
  logic [127:0] queue_rdata;
  logic         queue_fill;
  logic         queue_ring_read;

  always_comb begin
    queue_ce = 1'b0;
    queue_we = 1'b0;
    queue_addr = merge_src_link;
    queue_wdata = merged;
    queue_fill = 1'b0;
    queue_ring_read = 1'b0;
    merge_issue = 1'b0;
    ahead_issue = 1'b0;
    ring_queue_issue = 1'b0;
    if (init_busy) begin
      queue_ce = 1'b1;
      queue_we = 1'b1;
      queue_addr = init_count_q;
      queue_wdata = '0;
    end else if (merge_src && merge_held) begin
      merge_issue = 1'b1;
      queue_ce = 1'b1;
      queue_we = 1'b1;
    end else if (merge_src && !merge_waits) begin
      queue_ce = 1'b1;
      queue_fill = 1'b1;
    end else if (ahead_src && !merge_src) begin
      ahead_issue = 1'b1;
      queue_ce = ~ahead_held;
      queue_fill = ~ahead_held;
      queue_addr = ahead_src_link;
    end else if (ring_pend_q && ring_sel_q) begin
      ring_queue_issue = 1'b1;
      queue_ce = 1'b1;
      queue_we = ring_write_q;
      queue_ring_read = ~ring_write_q;
      queue_addr = ring_index_q;
      queue_wdata = ring_wdata_q;
    end
  end

  brx_sram_qstate u_qstate (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata),
    .rdata (queue_rdata)
  );

  // stage 1
  logic queue_s1_fill_q;
  logic queue_s1_ring_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_s1_fill_q <= 1'b0;
      queue_s1_ring_q <= 1'b0;
    end else begin
      queue_s1_fill_q <= queue_fill;
      queue_s1_ring_q <= queue_ring_read;
    end
  end

  // held entry; the merge's own write keeps it current for the next report
  logic queue_ring_hits_held;
  logic queue_write_held;

  assign queue_ring_hits_held = (queue_held_state_q != HELD_EMPTY) & (queue_held_index_q == ring_index_q);
  assign queue_write_held = merge_issue | (ring_queue_issue & ring_write_q & queue_ring_hits_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_held_state_q <= HELD_EMPTY;
    end else if (queue_write_held) begin
      queue_held_state_q <= HELD_VALID;
    end else if (queue_fill) begin
      queue_held_state_q <= HELD_PENDING;
    end else if (queue_s1_fill_q && (queue_held_state_q == HELD_PENDING)) begin
      queue_held_state_q <= HELD_VALID;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write_held) begin
      queue_held_q <= queue_wdata;
    end else if (!queue_fill && queue_s1_fill_q && (queue_held_state_q == HELD_PENDING)) begin
      queue_held_q <= queue_rdata;
    end
    if (!queue_write_held && queue_fill) begin
      queue_held_index_q <= queue_addr;
    end
  end

  // stage 2: ring read data
  logic [127:0] queue_data_q;
  logic         queue_s2_ring_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_s2_ring_q <= 1'b0;
    end else begin
      queue_s2_ring_q <= queue_s1_ring_q;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_s1_ring_q) begin
      queue_data_q <= queue_rdata;
    end
  end

  // ring response
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= (ring_llid_issue & ring_write_q) | (ring_queue_issue & ring_write_q) | llid_s2_ring_q | queue_s2_ring_q;
    end
  end

  always_ff @(posedge clk) begin
    if (llid_s2_ring_q) begin
      tbl_rdata <= {96'd0, llid_data_q};
    end else if (queue_s2_ring_q) begin
      tbl_rdata <= queue_data_q;
    end else if (ring_llid_issue || ring_queue_issue) begin
      tbl_rdata <= ring_wdata_q;
    end
  end

  // report queue
  // The merged entry goes out as the report. A report that finds the queue
  // full still updates the table, and is counted.
  localparam int unsigned OUT_ENTRIES = 4;

  logic [135:0] out_entry_q [OUT_ENTRIES];
  logic [1:0]   out_wr_ptr_q;
  logic [1:0]   out_rd_ptr_q;
  logic [2:0]   out_count_q;
  logic         out_push;
  logic         out_pop;
  logic         out_drop;

  assign out_push = merge_issue & (out_count_q != 3'(OUT_ENTRIES));
  assign out_drop = merge_issue & (out_count_q == 3'(OUT_ENTRIES));
  assign out_pop = rpt_out_valid & rpt_out_ready;
  assign rpt_out_valid = (out_count_q != 3'd0);
  assign rpt_out_link = out_entry_q[out_rd_ptr_q][135:128];
  assign rpt_out_queue = out_entry_q[out_rd_ptr_q][127:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_wr_ptr_q <= 2'd0;
      out_rd_ptr_q <= 2'd0;
      out_count_q <= 3'd0;
    end else begin
      if (out_push) begin
        out_wr_ptr_q <= out_wr_ptr_q + 2'd1;
      end
      if (out_pop) begin
        out_rd_ptr_q <= out_rd_ptr_q + 2'd1;
      end
      out_count_q <= out_count_q + {2'd0, out_push} - {2'd0, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_entry_q[out_wr_ptr_q] <= {merge_src_link, merged};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_rpt_drops <= 16'd0;
    end else if (out_drop && (cnt_rpt_drops != 16'hFFFF)) begin
      cnt_rpt_drops <= cnt_rpt_drops + 16'd1;
    end
  end

  // request rules
  // one lookup waits at a time, lookups come at least two cycles apart
  lookup_spacing: assert property (@(posedge clk) disable iff (rst) !(lk_req & lk_pend_q & ~lookup_issue));

  // a report never finds the previous one still waiting
  report_spacing: assert property (@(posedge clk) disable iff (rst) !(rpt_req & (rtt_pend_q | merge_pend_q)));

  // one ring access at a time
  ring_single: assert property (@(posedge clk) disable iff (rst) !(tbl_req & ring_pend_q));

  // nothing from ingress during table init
  init_quiet: assert property (@(posedge clk) disable iff (rst) !(init_busy & (lk_req | rpt_req)));

endmodule
