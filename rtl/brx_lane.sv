module brx_lane
  import brx_pkg::*;
#(
  parameter int CORR_OFFSETS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rate_1g,
  input  logic        cfg_lane_en,
  input  logic [65:0] cfg_sp,
  input  logic [65:0] cfg_bd,
  input  logic [65:0] cfg_ebd,
  input  logic [6:0]  cfg_sp_thresh,
  input  logic [6:0]  cfg_bd_thresh,
  input  logic [6:0]  cfg_ebd_thresh,
  input  logic [3:0]  cfg_lock_hits,
  input  logic [7:0]  cfg_idle_run,
  input  logic [31:0] data_in,
  output logic        cw_out_valid,
  output logic [65:0] cw_out_data,
  output logic        cw_out_start,
  output logic        cw_out_end,
  input  logic        cw_in_valid,
  input  logic [65:0] cw_in_data,
  input  logic        cw_in_start,
  input  logic        cw_in_fail,
  input  logic        cw_in_end,
  input  logic        window_end_toggle,
  input  logic [BURST_TAG_BITS-1:0] window_end_tag,
  output logic        fifo_wr_valid,
  output logic [1:0]  fifo_wr_tag,
  output logic [63:0] fifo_wr_data,
  input  logic        fifo_wr_ready,
  output logic        bd_toggle,
  output logic        status_lock,
  output logic        status_burst
);

  // line word capture
  logic [31:0] line_word;

  always_ff @(posedge clk) begin
    line_word <= data_in;
  end

  // lane enable and window end from other clock domains
  logic enable_sync;
  logic window_sync;
  logic window_seen;
  logic window_taken;
  logic [BURST_TAG_BITS-1:0] window_tag;
  logic [BURST_TAG_BITS-1:0] burst_tag;
  logic window_end;

  brx_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk (clk),
    .d   (cfg_lane_en),
    .q   (enable_sync)
  );

  brx_sync #(
    .WIDTH (1)
  ) u_window_sync (
    .clk (clk),
    .d   (window_end_toggle),
    .q   (window_sync)
  );

  always_ff @(posedge clk) begin
    window_seen <= window_sync;
  end

  // The tag is held by the checker from the toggle on, so it is taken when the toggle is seen.
  // A window end ends only the burst that was timed against that grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_taken <= 1'b0;
    end else begin
      window_taken <= window_sync != window_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (window_sync != window_seen) begin
      window_tag <= window_end_tag;
    end
  end

  assign window_end = window_taken && (window_tag == burst_tag) && !rst;

  // a disable takes effect at the burst boundary
  logic active;
  logic was_active;
  logic lane_rst;
  logic flush;
  logic burst_10g;
  logic forward_10g;
  logic burst_1g;
  logic lane_burst;

  assign lane_burst = rate_1g ? burst_1g : burst_10g;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      was_active <= 1'b0;
    end else begin
      was_active <= active;
      if (enable_sync) begin
        active <= 1'b1;
      end else if (!lane_burst) begin
        active <= 1'b0;
      end
    end
  end

  // The local reset is held for one cycle after the enable, with the gates open, because the
  // gated units see no clock edge while the lane is disabled. A disable also opens the gates
  // for one cycle.
  logic arm;

  assign lane_rst = rst || !active || !was_active;
  assign flush = was_active && !active;
  assign arm = active && !was_active;

  // clock gates
  logic corr_gate_en;
  logic path_gate_en;
  logic corr_clk;
  logic path_clk;

  assign corr_gate_en = (active && !rate_1g && !forward_10g) || rst || flush;
  assign path_gate_en = burst_10g || rst || flush || arm;

  brx_clk_gate u_corr_gate (
    .clk     (clk),
    .en      (corr_gate_en),
    .test_en (scan_en),
    .gclk    (corr_clk)
  );

  brx_clk_gate u_path_gate (
    .clk     (clk),
    .en      (path_gate_en),
    .test_en (scan_en),
    .gclk    (path_clk)
  );

  // 10G receive
  logic align_rst;
  logic lock_valid;
  logic [6:0] lock_offset;
  logic sp_hit;
  logic corr_restart;
  logic drain_done;
  logic burst_mark;
  logic locked_10g;
  logic end_returned;
  logic [1:0] ends_out;
  logic end_outstanding;
  logic burst_pending;

  assign align_rst = lane_rst || rate_1g;

  brx_sync_corr #(
    .CORR_OFFSETS (CORR_OFFSETS)
  ) u_sync_corr (
    .clk           (corr_clk),
    .rst           (lane_rst),
    .data_in       (line_word),
    .cfg_sp        (cfg_sp),
    .cfg_sp_thresh (cfg_sp_thresh),
    .cfg_lock_hits (cfg_lock_hits),
    .restart       (corr_restart),
    .lock_valid    (lock_valid),
    .lock_offset   (lock_offset),
    .sp_hit        (sp_hit)
  );

  brx_block_align u_block_align (
    .clk            (clk),
    .rst            (align_rst),
    .data_in        (line_word),
    .cfg_bd         (cfg_bd),
    .cfg_ebd        (cfg_ebd),
    .cfg_bd_thresh  (cfg_bd_thresh),
    .cfg_ebd_thresh (cfg_ebd_thresh),
    .lock_valid     (lock_valid),
    .lock_offset    (lock_offset),
    .sp_hit         (sp_hit),
    .restart        (corr_restart),
    .window_end     (window_end),
    .drain_done     (drain_done),
    .end_outstanding (end_outstanding),
    .burst_waiting  (burst_pending),
    .cw_out_valid   (cw_out_valid),
    .cw_out_data    (cw_out_data),
    .cw_out_start   (cw_out_start),
    .cw_out_end     (cw_out_end),
    .burst_mark     (burst_mark),
    .locked         (locked_10g),
    .forwarding     (forward_10g),
    .in_burst       (burst_10g)
  );

  logic rx66_valid;
  logic [1:0] rx66_tag;
  logic [63:0] rx66_data;
  logic rx66_ready;
  logic rx66_older;

  brx_rx66 u_rx66 (
    .clk        (path_clk),
    .rst        (lane_rst),
    .blk_valid  (cw_in_valid),
    .blk_data   (cw_in_data),
    .blk_start  (cw_in_start),
    .blk_fail   (cw_in_fail),
    .blk_end    (cw_in_end),
    .wr_valid   (rx66_valid),
    .wr_tag     (rx66_tag),
    .wr_data    (rx66_data),
    .wr_ready   (rx66_ready),
    .older      (rx66_older),
    .drain_done (drain_done)
  );

  // 1G receive
  logic rx1g_valid;
  logic [1:0] rx1g_tag;
  logic [63:0] rx1g_data;
  logic sync_1g;

  brx_rx8b10b u_rx8b10b (
    .clk          (clk),
    .rst          (lane_rst),
    .enable       (active && rate_1g),
    .code_in      (line_word[9:0]),
    .cfg_idle_run (cfg_idle_run),
    .burst        (burst_1g),
    .wr_valid     (rx1g_valid),
    .wr_tag       (rx1g_tag),
    .wr_data      (rx1g_data),
    .sync_ok      (sync_1g)
  );

  // end beats sent and not yet returned
  assign end_returned = cw_in_valid && cw_in_end;
  assign end_outstanding = ends_out != 2'd0;

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      ends_out <= 2'd0;
    end else begin
      ends_out <= ends_out + 2'(cw_out_end) - 2'(end_returned && end_outstanding);
    end
  end

  // A BD taken while the previous burst drains holds its BURST entry until the end beat of that
  // burst is back and every entry written before it has left rx66. Only those entries pass
  // meanwhile, so the BURST entry still follows the whole previous burst in the FIFO.
  logic previous_end;
  logic burst_hold;
  logic burst_write;

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      previous_end <= 1'b0;
    end else if (burst_mark) begin
      previous_end <= end_outstanding && !end_returned;
    end else if (end_returned) begin
      previous_end <= 1'b0;
    end
  end

  assign burst_hold = previous_end || rx66_older;
  assign burst_write = burst_pending && !burst_hold;

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      burst_pending <= 1'b0;
    end else if (burst_mark) begin
      burst_pending <= 1'b1;
    end else if (burst_write && fifo_wr_ready) begin
      burst_pending <= 1'b0;
    end
  end

  assign rx66_ready = fifo_wr_ready && !burst_write;

  // every burst gets the next tag at its BD, and its BURST entry carries it
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_tag <= '0;
    end else if (burst_mark) begin
      burst_tag <= burst_tag + 1'b1;
    end
  end

  // The time of a BD crosses to ingress on its own, because its BURST entry may wait. The toggle
  // flips in the cycle in which an entry that does not wait is written, so the delimiter keeps
  // nearly the latency of the FIFO crossing and its time still reaches ingress before the entry.
  logic bd_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      bd_taken <= 1'b0;
      bd_toggle <= 1'b0;
    end else begin
      bd_taken <= burst_mark;
      if (bd_taken) begin
        bd_toggle <= !bd_toggle;
      end
    end
  end

  // fifo write, burst entry first
  always_comb begin
    if (rate_1g) begin
      fifo_wr_valid = rx1g_valid;
      fifo_wr_tag = rx1g_tag;
      fifo_wr_data = rx1g_data;
    end else if (burst_write) begin
      fifo_wr_valid = 1'b1;
      fifo_wr_tag = TAG_BURST;
      fifo_wr_data = 64'(burst_tag) << 1;
    end else begin
      fifo_wr_valid = rx66_valid;
      fifo_wr_tag = rx66_tag;
      fifo_wr_data = rx66_data;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      status_lock <= 1'b0;
      status_burst <= 1'b0;
    end else begin
      status_lock <= rate_1g ? sync_1g : locked_10g;
      status_burst <= lane_burst;
    end
  end

endmodule
