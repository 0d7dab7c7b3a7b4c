module brx_checker
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        burst_evt,
  input  logic [31:0] bd_time,
  input  logic [BURST_TAG_BITS-1:0] burst_tag,
  input  logic        lane_reset,
  input  logic        bd_pending,
  input  logic [31:0] bd_next,
  output logic        event_busy,
  input  logic [31:0] mpcp_time,
  input  logic [7:0]  cfg_guard,
  input  logic [15:0] cfg_win_margin,

  // grants from brx_alloc_if
  input  logic        gnt_valid,
  output logic        gnt_ready,
  input  logic [63:0] gnt_data,

  output logic        window_end_toggle,
  output logic [BURST_TAG_BITS-1:0] window_end_tag,

  // schedule read from the ring bridge
  input  logic        tbl_req,
  input  logic [6:0]  tbl_index,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,

  output logic [15:0] cnt_on_time,
  output logic [15:0] cnt_early,
  output logic [15:0] cnt_late,
  output logic [15:0] cnt_missing,
  output logic [15:0] cnt_unexpected
);

  // a earlier than b in modulo-2^32 time
  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return signed'(32'(a - b)) < 32'sd0;
  endfunction

  // schedule pointers, one wrap bit above the index
  logic [7:0] wr_ptr_q;
  logic [7:0] rd_ptr_q;
  logic       sched_empty;
  logic       sched_full;

  assign sched_empty = (wr_ptr_q == rd_ptr_q);
  assign sched_full = (wr_ptr_q == {~rd_ptr_q[7], rd_ptr_q[6:0]});

  // ring read request
  logic       ring_pend_q;
  logic [6:0] ring_index_q;

  // head and next grant prefetch: read, capture, then the limits are added up a cycle later
  logic head_valid_q;
  logic next_valid_q;
  logic fetch_s1_q;
  logic raw_valid_q;
  logic head_pop;
  logic prefetch;
  logic ring_read;
  logic write;

  assign prefetch = ~(head_valid_q & next_valid_q) & ~fetch_s1_q & ~raw_valid_q & ~sched_empty;
  assign ring_read = ring_pend_q & ~prefetch;
  assign gnt_ready = ~sched_full & ~prefetch & ~ring_pend_q;
  assign write = gnt_valid & gnt_ready;

  // single-port schedule: reads first, a grant is taken only in a free cycle
  logic        sched_ce;
  logic        sched_we;
  logic [6:0]  sched_addr;
  logic [63:0] sched_rdata;

  always_comb begin
    sched_ce = prefetch | ring_read | write;
    sched_we = ~prefetch & ~ring_read;
    sched_addr = wr_ptr_q[6:0];
    if (prefetch) begin
      sched_addr = rd_ptr_q[6:0];
    end else if (ring_read) begin
      sched_addr = ring_index_q;
    end
  end

  brx_sram_sched u_sched (
    .clk   (clk),
    .ce    (sched_ce),
    .we    (sched_we),
    .addr  (sched_addr),
    .wdata (gnt_data),
    .rdata (sched_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= 8'd0;
      rd_ptr_q <= 8'd0;
      ring_pend_q <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr_q <= wr_ptr_q + 8'd1;
      end
      if (prefetch) begin
        rd_ptr_q <= rd_ptr_q + 8'd1;
      end
      if (tbl_req) begin
        ring_pend_q <= 1'b1;
      end else if (ring_read) begin
        ring_pend_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      ring_index_q <= tbl_index;
    end
  end

  // ring read response
  logic ring_s1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_s1_q <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      ring_s1_q <= ring_read;
      tbl_ack <= ring_s1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_s1_q) begin
      tbl_rdata <= sched_rdata;
    end
  end

  // grant limits
  logic [47:0] raw_q;
  logic [31:0] raw_end;
  logic [31:0] raw_early;
  logic [31:0] raw_late;

  assign raw_end = raw_q[31:0] + {16'd0, raw_q[47:32]};
  assign raw_early = raw_q[31:0] - {24'd0, cfg_guard};
  assign raw_late = raw_q[31:0] + {24'd0, cfg_guard};

  always_ff @(posedge clk) begin
    if (fetch_s1_q) begin
      raw_q <= sched_rdata[47:0];
    end
  end

  // head and next grant, the next one moving up when the head is removed
  logic        head_free;
  logic [31:0] head_end_q;
  logic [31:0] head_early_q;
  logic [31:0] head_late_q;
  logic [31:0] next_end_q;
  logic [31:0] next_early_q;
  logic [31:0] next_late_q;

  assign head_free = ~head_valid_q | head_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_s1_q <= 1'b0;
      raw_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      fetch_s1_q <= prefetch;
      raw_valid_q <= fetch_s1_q;
      if (head_free) begin
        head_valid_q <= next_valid_q | raw_valid_q;
        next_valid_q <= next_valid_q & raw_valid_q;
      end else if (raw_valid_q) begin
        next_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && next_valid_q) begin
      head_end_q <= next_end_q;
      head_early_q <= next_early_q;
      head_late_q <= next_late_q;
    end else if (head_free && raw_valid_q) begin
      head_end_q <= raw_end;
      head_early_q <= raw_early;
      head_late_q <= raw_late;
    end
    if (raw_valid_q && !(head_free && !next_valid_q)) begin
      next_end_q <= raw_end;
      next_early_q <= raw_early;
      next_late_q <= raw_late;
    end
  end

  // burst event, held until it is timed
  logic                      event_valid_q;
  logic [31:0]               event_time_q;
  logic [BURST_TAG_BITS-1:0] event_tag_q;
  logic                      event_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
    end else if (burst_evt) begin
      event_valid_q <= 1'b1;
    end else if (event_done) begin
      event_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_evt) begin
      event_time_q <= bd_time;
      event_tag_q <= burst_tag;
    end
  end

  assign event_busy = event_valid_q;

  // Expiry is judged against the time of a burst start that is latched and not yet timed, else
  // against mpcp_time, so a grant is never removed before a burst that started inside it.
  logic [31:0] reference;

  always_comb begin
    if (event_valid_q) begin
      reference = event_time_q;
    end else if (burst_evt) begin
      reference = bd_time;
    end else if (bd_pending) begin
      reference = bd_next;
    end else begin
      reference = mpcp_time;
    end
  end

  // compares in modulo-2^32 time, used one cycle later while head and next are unchanged
  logic compare_fresh_q;
  logic compare_event_q;
  logic head_passed_q;
  logic head_early_hit_q;
  logic head_late_hit_q;
  logic next_guard_hit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_fresh_q <= 1'b0;
      compare_event_q <= 1'b0;
    end else begin
      compare_fresh_q <= ~head_pop & ~raw_valid_q;
      compare_event_q <= event_valid_q | burst_evt;
    end
  end

  always_ff @(posedge clk) begin
    head_passed_q <= ~earlier(reference, head_end_q);
    head_early_hit_q <= earlier(reference, head_early_q);
    head_late_hit_q <= earlier(head_late_q, reference);
    next_guard_hit_q <= ~earlier(reference, next_early_q) & ~earlier(next_late_q, reference);
  end

  // A burst is timed only once the grant after the head is known, or the schedule holds none.
  logic view_ready;
  logic judge;
  logic expire;
  logic pass_over;
  logic classified;
  logic on_time;
  logic early;
  logic late;
  logic unexpected;
  logic missing;

  assign view_ready = next_valid_q | (sched_empty & ~fetch_s1_q & ~raw_valid_q);
  assign expire = compare_fresh_q & head_valid_q & head_passed_q;
  assign judge = compare_fresh_q & event_valid_q & compare_event_q & view_ready & ~expire;
  assign pass_over = judge & head_valid_q & head_late_hit_q & next_valid_q & next_guard_hit_q;
  assign classified = judge & head_valid_q & ~pass_over;
  assign early = classified & head_early_hit_q;
  assign late = classified & ~head_early_hit_q & head_late_hit_q;
  assign on_time = classified & ~head_early_hit_q & ~head_late_hit_q;
  assign unexpected = judge & ~head_valid_q;
  assign missing = expire | pass_over;
  assign head_pop = missing | classified;
  assign event_done = classified | unexpected;

  // current grant and window end
  // The tag crosses to the lane qualified by the toggle, so the next window end waits until
  // the lane has surely taken it, three lane cycles at 1G.
  localparam logic [4:0] WINDOW_SPACING = 5'd31;

  logic                      current_valid_q;
  logic                      current_new_q;
  logic [31:0]               current_close_q;
  logic [BURST_TAG_BITS-1:0] current_tag_q;
  logic                      closed_q;
  logic [4:0]                window_wait_q;
  logic                      event_stale_q;

  // A pair reset restarts the lane's burst tags, so a window end is never kept across it,
  // and a burst latched before it is timed without a window end.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_stale_q <= 1'b0;
    end else if (lane_reset) begin
      event_stale_q <= 1'b1;
    end else if (burst_evt) begin
      event_stale_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
      current_new_q <= 1'b0;
      closed_q <= 1'b0;
      window_end_toggle <= 1'b0;
      window_end_tag <= '0;
      window_wait_q <= 5'd0;
    end else begin
      current_new_q <= classified;
      closed_q <= current_valid_q & ~earlier(mpcp_time, current_close_q);
      if (window_wait_q != 5'd0) begin
        window_wait_q <= window_wait_q - 5'd1;
      end
      // at 10G a later burst is timed only after the earlier one has ended
      if (lane_reset || unexpected) begin
        current_valid_q <= 1'b0;
      end else if (classified) begin
        current_valid_q <= !event_stale_q;
      end else if (closed_q && current_valid_q && !current_new_q && (window_wait_q == 5'd0)) begin
        current_valid_q <= 1'b0;
        window_end_toggle <= ~window_end_toggle;
        window_end_tag <= current_tag_q;
        window_wait_q <= WINDOW_SPACING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (classified) begin
      current_close_q <= head_end_q + {16'd0, cfg_win_margin};
      current_tag_q <= event_tag_q;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_on_time <= 16'd0;
      cnt_early <= 16'd0;
      cnt_late <= 16'd0;
      cnt_missing <= 16'd0;
      cnt_unexpected <= 16'd0;
    end else begin
      if (on_time && (cnt_on_time != 16'hFFFF)) begin
        cnt_on_time <= cnt_on_time + 16'd1;
      end
      if (early && (cnt_early != 16'hFFFF)) begin
        cnt_early <= cnt_early + 16'd1;
      end
      if (late && (cnt_late != 16'hFFFF)) begin
        cnt_late <= cnt_late + 16'd1;
      end
      if (missing && (cnt_missing != 16'hFFFF)) begin
        cnt_missing <= cnt_missing + 16'd1;
      end
      if (unexpected && (cnt_unexpected != 16'hFFFF)) begin
        cnt_unexpected <= cnt_unexpected + 16'd1;
      end
    end
  end

  // interface rules
  one_event: assert property (@(posedge clk) disable iff (rst) !(burst_evt & event_valid_q));

endmodule
