module brx_checker
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        burst_evt,
  input  logic [31:0] bd_time,
  input  logic [31:0] mpcp_time,
  input  logic [7:0]  cfg_guard,
  input  logic [15:0] cfg_win_margin,

  // grants from brx_alloc_if
  input  logic        gnt_valid,
  output logic        gnt_ready,
  input  logic [63:0] gnt_data,

  output logic        window_end_toggle,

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

  // head prefetch: read, capture, then the limits are added up a cycle later
  logic head_valid_q;
  logic fetch_s1_q;
  logic raw_valid_q;
  logic head_pop;
  logic prefetch;
  logic ring_read;
  logic write;

  assign prefetch = ~head_valid_q & ~fetch_s1_q & ~raw_valid_q & ~sched_empty;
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

  // head grant
  logic [47:0] raw_q;
  logic [31:0] head_end_q;
  logic [31:0] head_early_q;
  logic [31:0] head_late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_s1_q <= 1'b0;
      raw_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      fetch_s1_q <= prefetch;
      raw_valid_q <= fetch_s1_q;
      if (raw_valid_q) begin
        head_valid_q <= 1'b1;
      end else if (head_pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_s1_q) begin
      raw_q <= sched_rdata[47:0];
    end
    if (raw_valid_q) begin
      head_end_q <= raw_q[31:0] + {16'd0, raw_q[47:32]};
      head_early_q <= raw_q[31:0] - {24'd0, cfg_guard};
      head_late_q <= raw_q[31:0] + {24'd0, cfg_guard};
    end
  end

  // burst event, stage 1: compare against the head in modulo-2^32 time
  logic        event_q;
  logic        event_in_window_q;
  logic        event_early_q;
  logic        event_late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= 1'b0;
    end else begin
      event_q <= burst_evt;
    end
  end

  always_ff @(posedge clk) begin
    event_in_window_q <= head_valid_q & earlier(bd_time, head_end_q);
    event_early_q <= earlier(bd_time, head_early_q);
    event_late_q <= earlier(head_late_q, bd_time);
  end

  // missing grant: the head's window has passed with no burst
  // The flag is one cycle old, so it is used only while no burst event is in
  // either stage; a popped head leaves the head empty for at least three cycles.
  logic expired_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      expired_q <= 1'b0;
    end else begin
      expired_q <= head_valid_q & ~earlier(mpcp_time, head_end_q) & ~burst_evt;
    end
  end

  // stage 2: classify and pop
  logic on_time;
  logic early;
  logic late;
  logic unexpected;
  logic missing;

  assign early = event_q & event_in_window_q & head_valid_q & event_early_q;
  assign late = event_q & event_in_window_q & head_valid_q & ~event_early_q & event_late_q;
  assign on_time = event_q & event_in_window_q & head_valid_q & ~event_early_q & ~event_late_q;
  assign unexpected = event_q & ~(event_in_window_q & head_valid_q);
  assign missing = ~event_q & ~burst_evt & expired_q & head_valid_q;
  assign head_pop = early | late | on_time | missing;

  // current grant and window end
  logic        current_valid_q;
  logic        current_new_q;
  logic [31:0] current_close_q;
  logic        closed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
      current_new_q <= 1'b0;
      closed_q <= 1'b0;
      window_end_toggle <= 1'b0;
    end else begin
      current_new_q <= early | late | on_time;
      closed_q <= current_valid_q & ~earlier(mpcp_time, current_close_q);
      if (early || late || on_time) begin
        current_valid_q <= 1'b1;
      end else if (closed_q && current_valid_q && !current_new_q) begin
        current_valid_q <= 1'b0;
        window_end_toggle <= ~window_end_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early || late || on_time) begin
      current_close_q <= head_end_q + {16'd0, cfg_win_margin};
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

endmodule
