module brx
  import brx_pkg::*;
#(
  parameter int CORR_OFFSETS = 8
) (
  input  logic         core_clk,
  input  logic         pcs10_clk,
  input  logic         pcs1_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,

  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         lane_a_rst_n,
  input  logic         lane_b_rst_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [31:0]  lane0_data,
  input  logic [31:0]  lane1_data,
  input  logic [31:0]  lane2_data,
  input  logic [31:0]  lane3_data,

  output logic [65:0]  cwa_out_data,
  output logic         cwa_out_valid,
  output logic         cwa_out_lane,
  output logic         cwa_out_start,
  output logic         cwa_out_end,
  input  logic [65:0]  cwa_in_data,
  input  logic         cwa_in_valid,
  input  logic         cwa_in_lane,
  input  logic         cwa_in_start,
  input  logic         cwa_in_fail,
  input  logic         cwa_in_end,

  output logic [65:0]  cwb_out_data,
  output logic         cwb_out_valid,
  output logic         cwb_out_lane,
  output logic         cwb_out_start,
  output logic         cwb_out_end,
  input  logic [65:0]  cwb_in_data,
  input  logic         cwb_in_valid,
  input  logic         cwb_in_lane,
  input  logic         cwb_in_start,
  input  logic         cwb_in_fail,
  input  logic         cwb_in_end,

  output logic [63:0]  pb_data,
  output logic         pb_valid,
  output logic         pb_sof,
  output logic         pb_eof,
  output logic         pb_ctrl,
  output logic         pb_rst,
  output logic [2:0]   pb_bytes,
  output logic [1:0]   pb_port,
  output logic [7:0]   pb_link,
  input  logic         pb_credit,

  output logic         alc_rpt_valid,
  output logic [1:0]   alc_rpt_port,
  output logic [7:0]   alc_rpt_link,
  output logic [127:0] alc_rpt_queue,
  input  logic         alc_rpt_ready,
  input  logic         alc_gnt_valid,
  input  logic [1:0]   alc_gnt_port,
  input  logic [63:0]  alc_gnt_data,
  output logic [3:0]   alc_gnt_ready,

  input  logic [31:0]  mpcp_time,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clock roots
  logic clk_core;
  logic clk_ring;
  logic lane_clk_a;
  logic lane_clk_b;

  brx_test_clk_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  brx_test_clk_mux u_ring_clk_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_ring)
  );

  // The mux enable synchronizers see a pair reset only together with the ring reset, so a
  // pair reset alone keeps the lane clock running.
  logic [1:0] cfg_rate_1g;
  logic       mux_a_rst_n;
  logic       mux_b_rst_n;

  assign mux_a_rst_n = lane_a_rst_n | ring_rst_n;
  assign mux_b_rst_n = lane_b_rst_n | ring_rst_n;

  brx_clk_mux u_mux_a (
    .clk10     (pcs10_clk),
    .clk1      (pcs1_clk),
    .sel_1g    (cfg_rate_1g[0]),
    .rst_n     (mux_a_rst_n),
    .scan_mode (scan_mode),
    .scan_clk  (scan_clk),
    .clk_out   (lane_clk_a)
  );

  brx_clk_mux u_mux_b (
    .clk10     (pcs10_clk),
    .clk1      (pcs1_clk),
    .sel_1g    (cfg_rate_1g[1]),
    .rst_n     (mux_b_rst_n),
    .scan_mode (scan_mode),
    .scan_clk  (scan_clk),
    .clk_out   (lane_clk_b)
  );

  // reset synchronizers
  logic core_rst;
  logic ring_rst;
  logic cfg_rst;
  logic lane_a_rst;
  logic lane_b_rst;
  logic cfg_rst_n;

  assign cfg_rst_n = ring_rst_n | lane_a_rst_n | lane_b_rst_n;

  brx_rst_sync u_rst_core (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  brx_rst_sync u_rst_ring (
    .clk      (clk_ring),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  brx_rst_sync u_rst_cfg (
    .clk      (clk_ring),
    .rst_n_in (cfg_rst_n),
    .rst      (cfg_rst)
  );

  // The pair clock is stopped while the mux enables are held at power-up, so the lane reset
  // cannot be applied then. A hold from pcs10_clk keeps each lane synchronizer asserted until
  // the pair clock has run for two cycles, and the lane logic sees its reset on running edges.
  logic pair_a_hold;
  logic pair_b_hold;
  logic pair_a_run_n;
  logic pair_b_run_n;
  logic pair_a_start;
  logic pair_b_start;
  logic lane_a_sync_n;
  logic lane_b_sync_n;

  brx_rst_sync u_hold_a (
    .clk      (pcs10_clk),
    .rst_n_in (mux_a_rst_n),
    .rst      (pair_a_hold)
  );

  brx_rst_sync u_hold_b (
    .clk      (pcs10_clk),
    .rst_n_in (mux_b_rst_n),
    .rst      (pair_b_hold)
  );

  assign pair_a_run_n = !pair_a_hold;
  assign pair_b_run_n = !pair_b_hold;

  brx_rst_sync u_start_a (
    .clk      (lane_clk_a),
    .rst_n_in (pair_a_run_n),
    .rst      (pair_a_start)
  );

  brx_rst_sync u_start_b (
    .clk      (lane_clk_b),
    .rst_n_in (pair_b_run_n),
    .rst      (pair_b_start)
  );

  assign lane_a_sync_n = lane_a_rst_n && !pair_a_start;
  assign lane_b_sync_n = lane_b_rst_n && !pair_b_start;

  brx_rst_sync u_rst_a (
    .clk      (lane_clk_a),
    .rst_n_in (lane_a_sync_n),
    .rst      (lane_a_rst)
  );

  brx_rst_sync u_rst_b (
    .clk      (lane_clk_b),
    .rst_n_in (lane_b_sync_n),
    .rst      (lane_b_rst)
  );

  // mpcp time pin register
  logic [31:0] mpcp_time_q;

  always_ff @(posedge clk_core) begin
    mpcp_time_q <= mpcp_time;
  end

  // ring configuration
  logic [3:0]  cfg_lane_en;
  logic [65:0] cfg_sp;
  logic [65:0] cfg_bd;
  logic [65:0] cfg_ebd;
  logic [6:0]  cfg_sp_thresh;
  logic [6:0]  cfg_bd_thresh;
  logic [6:0]  cfg_ebd_thresh;
  logic [3:0]  cfg_lock_hits;
  logic [7:0]  cfg_idle_run;
  logic [7:0]  cfg_guard;
  logic [15:0] cfg_win_margin;

  // lanes
  logic [31:0] lane_data [4];
  logic        lane_clk [2];
  logic        lane_rst [2];

  assign lane_data[0] = lane0_data;
  assign lane_data[1] = lane1_data;
  assign lane_data[2] = lane2_data;
  assign lane_data[3] = lane3_data;
  assign lane_clk[0] = lane_clk_a;
  assign lane_clk[1] = lane_clk_b;
  assign lane_rst[0] = lane_a_rst;
  assign lane_rst[1] = lane_b_rst;

  logic        cw_out_valid [4];
  logic [65:0] cw_out_data [4];
  logic        cw_out_start [4];
  logic        cw_out_end [4];
  logic        cw_in_valid [4];
  logic [65:0] cw_in_data [4];
  logic        cw_in_start [4];
  logic        cw_in_fail [4];
  logic        cw_in_end [4];
  logic        window_end_toggle [4];
  logic [BURST_TAG_BITS-1:0] window_end_tag [4];
  logic        fifo_wr_valid [4];
  logic [1:0]  fifo_wr_tag [4];
  logic [63:0] fifo_wr_data [4];
  logic        fifo_wr_ready [4];
  logic        bd_toggle [4];
  logic [3:0]  status_lock;
  logic [3:0]  status_burst;

  brx_lane #(
    .CORR_OFFSETS (CORR_OFFSETS)
  ) u_lane0 (
    .clk               (lane_clk[0]),
    .rst               (lane_rst[0]),
    .scan_en           (scan_en),
    .rate_1g           (cfg_rate_1g[0]),
    .cfg_lane_en       (cfg_lane_en[0]),
    .cfg_sp            (cfg_sp),
    .cfg_bd            (cfg_bd),
    .cfg_ebd           (cfg_ebd),
    .cfg_sp_thresh     (cfg_sp_thresh),
    .cfg_bd_thresh     (cfg_bd_thresh),
    .cfg_ebd_thresh    (cfg_ebd_thresh),
    .cfg_lock_hits     (cfg_lock_hits),
    .cfg_idle_run      (cfg_idle_run),
    .data_in           (lane_data[0]),
    .cw_out_valid      (cw_out_valid[0]),
    .cw_out_data       (cw_out_data[0]),
    .cw_out_start      (cw_out_start[0]),
    .cw_out_end        (cw_out_end[0]),
    .cw_in_valid       (cw_in_valid[0]),
    .cw_in_data        (cw_in_data[0]),
    .cw_in_start       (cw_in_start[0]),
    .cw_in_fail        (cw_in_fail[0]),
    .cw_in_end         (cw_in_end[0]),
    .window_end_toggle (window_end_toggle[0]),
    .window_end_tag    (window_end_tag[0]),
    .fifo_wr_valid     (fifo_wr_valid[0]),
    .fifo_wr_tag       (fifo_wr_tag[0]),
    .fifo_wr_data      (fifo_wr_data[0]),
    .fifo_wr_ready     (fifo_wr_ready[0]),
    .bd_toggle         (bd_toggle[0]),
    .status_lock       (status_lock[0]),
    .status_burst      (status_burst[0])
  );

  brx_lane #(
    .CORR_OFFSETS (CORR_OFFSETS)
  ) u_lane1 (
    .clk               (lane_clk[0]),
    .rst               (lane_rst[0]),
    .scan_en           (scan_en),
    .rate_1g           (cfg_rate_1g[0]),
    .cfg_lane_en       (cfg_lane_en[1]),
    .cfg_sp            (cfg_sp),
    .cfg_bd            (cfg_bd),
    .cfg_ebd           (cfg_ebd),
    .cfg_sp_thresh     (cfg_sp_thresh),
    .cfg_bd_thresh     (cfg_bd_thresh),
    .cfg_ebd_thresh    (cfg_ebd_thresh),
    .cfg_lock_hits     (cfg_lock_hits),
    .cfg_idle_run      (cfg_idle_run),
    .data_in           (lane_data[1]),
    .cw_out_valid      (cw_out_valid[1]),
    .cw_out_data       (cw_out_data[1]),
    .cw_out_start      (cw_out_start[1]),
    .cw_out_end        (cw_out_end[1]),
    .cw_in_valid       (cw_in_valid[1]),
    .cw_in_data        (cw_in_data[1]),
    .cw_in_start       (cw_in_start[1]),
    .cw_in_fail        (cw_in_fail[1]),
    .cw_in_end         (cw_in_end[1]),
    .window_end_toggle (window_end_toggle[1]),
    .window_end_tag    (window_end_tag[1]),
    .fifo_wr_valid     (fifo_wr_valid[1]),
    .fifo_wr_tag       (fifo_wr_tag[1]),
    .fifo_wr_data      (fifo_wr_data[1]),
    .fifo_wr_ready     (fifo_wr_ready[1]),
    .bd_toggle         (bd_toggle[1]),
    .status_lock       (status_lock[1]),
    .status_burst      (status_burst[1])
  );

  brx_lane #(
    .CORR_OFFSETS (CORR_OFFSETS)
  ) u_lane2 (
    .clk               (lane_clk[1]),
    .rst               (lane_rst[1]),
    .scan_en           (scan_en),
    .rate_1g           (cfg_rate_1g[1]),
    .cfg_lane_en       (cfg_lane_en[2]),
    .cfg_sp            (cfg_sp),
    .cfg_bd            (cfg_bd),
    .cfg_ebd           (cfg_ebd),
    .cfg_sp_thresh     (cfg_sp_thresh),
    .cfg_bd_thresh     (cfg_bd_thresh),
    .cfg_ebd_thresh    (cfg_ebd_thresh),
    .cfg_lock_hits     (cfg_lock_hits),
    .cfg_idle_run      (cfg_idle_run),
    .data_in           (lane_data[2]),
    .cw_out_valid      (cw_out_valid[2]),
    .cw_out_data       (cw_out_data[2]),
    .cw_out_start      (cw_out_start[2]),
    .cw_out_end        (cw_out_end[2]),
    .cw_in_valid       (cw_in_valid[2]),
    .cw_in_data        (cw_in_data[2]),
    .cw_in_start       (cw_in_start[2]),
    .cw_in_fail        (cw_in_fail[2]),
    .cw_in_end         (cw_in_end[2]),
    .window_end_toggle (window_end_toggle[2]),
    .window_end_tag    (window_end_tag[2]),
    .fifo_wr_valid     (fifo_wr_valid[2]),
    .fifo_wr_tag       (fifo_wr_tag[2]),
    .fifo_wr_data      (fifo_wr_data[2]),
    .fifo_wr_ready     (fifo_wr_ready[2]),
    .bd_toggle         (bd_toggle[2]),
    .status_lock       (status_lock[2]),
    .status_burst      (status_burst[2])
  );

  brx_lane #(
    .CORR_OFFSETS (CORR_OFFSETS)
  ) u_lane3 (
    .clk               (lane_clk[1]),
    .rst               (lane_rst[1]),
    .scan_en           (scan_en),
    .rate_1g           (cfg_rate_1g[1]),
    .cfg_lane_en       (cfg_lane_en[3]),
    .cfg_sp            (cfg_sp),
    .cfg_bd            (cfg_bd),
    .cfg_ebd           (cfg_ebd),
    .cfg_sp_thresh     (cfg_sp_thresh),
    .cfg_bd_thresh     (cfg_bd_thresh),
    .cfg_ebd_thresh    (cfg_ebd_thresh),
    .cfg_lock_hits     (cfg_lock_hits),
    .cfg_idle_run      (cfg_idle_run),
    .data_in           (lane_data[3]),
    .cw_out_valid      (cw_out_valid[3]),
    .cw_out_data       (cw_out_data[3]),
    .cw_out_start      (cw_out_start[3]),
    .cw_out_end        (cw_out_end[3]),
    .cw_in_valid       (cw_in_valid[3]),
    .cw_in_data        (cw_in_data[3]),
    .cw_in_start       (cw_in_start[3]),
    .cw_in_fail        (cw_in_fail[3]),
    .cw_in_end         (cw_in_end[3]),
    .window_end_toggle (window_end_toggle[3]),
    .window_end_tag    (window_end_tag[3]),
    .fifo_wr_valid     (fifo_wr_valid[3]),
    .fifo_wr_tag       (fifo_wr_tag[3]),
    .fifo_wr_data      (fifo_wr_data[3]),
    .fifo_wr_ready     (fifo_wr_ready[3]),
    .bd_toggle         (bd_toggle[3]),
    .status_lock       (status_lock[3]),
    .status_burst      (status_burst[3])
  );

  // codeword ports

  brx_cw_port u_cwa (
    .clk             (lane_clk[0]),
    .rst             (lane_rst[0]),
    .lane0_out_valid (cw_out_valid[0]),
    .lane0_out_data  (cw_out_data[0]),
    .lane0_out_start (cw_out_start[0]),
    .lane0_out_end   (cw_out_end[0]),
    .lane1_out_valid (cw_out_valid[1]),
    .lane1_out_data  (cw_out_data[1]),
    .lane1_out_start (cw_out_start[1]),
    .lane1_out_end   (cw_out_end[1]),
    .lane0_in_valid  (cw_in_valid[0]),
    .lane0_in_data   (cw_in_data[0]),
    .lane0_in_start  (cw_in_start[0]),
    .lane0_in_fail   (cw_in_fail[0]),
    .lane0_in_end    (cw_in_end[0]),
    .lane1_in_valid  (cw_in_valid[1]),
    .lane1_in_data   (cw_in_data[1]),
    .lane1_in_start  (cw_in_start[1]),
    .lane1_in_fail   (cw_in_fail[1]),
    .lane1_in_end    (cw_in_end[1]),
    .out_data        (cwa_out_data),
    .out_valid       (cwa_out_valid),
    .out_lane        (cwa_out_lane),
    .out_start       (cwa_out_start),
    .out_end         (cwa_out_end),
    .in_data         (cwa_in_data),
    .in_valid        (cwa_in_valid),
    .in_lane         (cwa_in_lane),
    .in_start        (cwa_in_start),
    .in_fail         (cwa_in_fail),
    .in_end          (cwa_in_end)
  );

  brx_cw_port u_cwb (
    .clk             (lane_clk[1]),
    .rst             (lane_rst[1]),
    .lane0_out_valid (cw_out_valid[2]),
    .lane0_out_data  (cw_out_data[2]),
    .lane0_out_start (cw_out_start[2]),
    .lane0_out_end   (cw_out_end[2]),
    .lane1_out_valid (cw_out_valid[3]),
    .lane1_out_data  (cw_out_data[3]),
    .lane1_out_start (cw_out_start[3]),
    .lane1_out_end   (cw_out_end[3]),
    .lane0_in_valid  (cw_in_valid[2]),
    .lane0_in_data   (cw_in_data[2]),
    .lane0_in_start  (cw_in_start[2]),
    .lane0_in_fail   (cw_in_fail[2]),
    .lane0_in_end    (cw_in_end[2]),
    .lane1_in_valid  (cw_in_valid[3]),
    .lane1_in_data   (cw_in_data[3]),
    .lane1_in_start  (cw_in_start[3]),
    .lane1_in_fail   (cw_in_fail[3]),
    .lane1_in_end    (cw_in_end[3]),
    .out_data        (cwb_out_data),
    .out_valid       (cwb_out_valid),
    .out_lane        (cwb_out_lane),
    .out_start       (cwb_out_start),
    .out_end         (cwb_out_end),
    .in_data         (cwb_in_data),
    .in_valid        (cwb_in_valid),
    .in_lane         (cwb_in_lane),
    .in_start        (cwb_in_start),
    .in_fail         (cwb_in_fail),
    .in_end          (cwb_in_end)
  );

  // lane to core fifos
  logic        fifo_rd_valid [4];
  logic [1:0]  fifo_rd_tag [4];
  logic [63:0] fifo_rd_data [4];
  logic        fifo_rd_pop [4];
  logic        fifo_writer_reset [4];

  brx_cdc_fifo u_fifo0 (
    .wr_clk   (lane_clk[0]),
    .wr_rst   (lane_rst[0]),
    .wr_valid (fifo_wr_valid[0]),
    .wr_tag   (fifo_wr_tag[0]),
    .wr_data  (fifo_wr_data[0]),
    .wr_ready (fifo_wr_ready[0]),
    .rd_clk   (clk_core),
    .rd_rst   (core_rst),
    .rd_valid (fifo_rd_valid[0]),
    .rd_tag   (fifo_rd_tag[0]),
    .rd_data  (fifo_rd_data[0]),
    .rd_pop   (fifo_rd_pop[0]),
    .rd_writer_reset (fifo_writer_reset[0])
  );

  brx_cdc_fifo u_fifo1 (
    .wr_clk   (lane_clk[0]),
    .wr_rst   (lane_rst[0]),
    .wr_valid (fifo_wr_valid[1]),
    .wr_tag   (fifo_wr_tag[1]),
    .wr_data  (fifo_wr_data[1]),
    .wr_ready (fifo_wr_ready[1]),
    .rd_clk   (clk_core),
    .rd_rst   (core_rst),
    .rd_valid (fifo_rd_valid[1]),
    .rd_tag   (fifo_rd_tag[1]),
    .rd_data  (fifo_rd_data[1]),
    .rd_pop   (fifo_rd_pop[1]),
    .rd_writer_reset (fifo_writer_reset[1])
  );

  brx_cdc_fifo u_fifo2 (
    .wr_clk   (lane_clk[1]),
    .wr_rst   (lane_rst[1]),
    .wr_valid (fifo_wr_valid[2]),
    .wr_tag   (fifo_wr_tag[2]),
    .wr_data  (fifo_wr_data[2]),
    .wr_ready (fifo_wr_ready[2]),
    .rd_clk   (clk_core),
    .rd_rst   (core_rst),
    .rd_valid (fifo_rd_valid[2]),
    .rd_tag   (fifo_rd_tag[2]),
    .rd_data  (fifo_rd_data[2]),
    .rd_pop   (fifo_rd_pop[2]),
    .rd_writer_reset (fifo_writer_reset[2])
  );

  brx_cdc_fifo u_fifo3 (
    .wr_clk   (lane_clk[1]),
    .wr_rst   (lane_rst[1]),
    .wr_valid (fifo_wr_valid[3]),
    .wr_tag   (fifo_wr_tag[3]),
    .wr_data  (fifo_wr_data[3]),
    .wr_ready (fifo_wr_ready[3]),
    .rd_clk   (clk_core),
    .rd_rst   (core_rst),
    .rd_valid (fifo_rd_valid[3]),
    .rd_tag   (fifo_rd_tag[3]),
    .rd_data  (fifo_rd_data[3]),
    .rd_pop   (fifo_rd_pop[3]),
    .rd_writer_reset (fifo_writer_reset[3])
  );

  // ingress
  logic         init_busy [4];
  logic         lk_req [4];
  logic [14:0]  lk_llid [4];
  logic         lk_rsp [4];
  logic         lk_hit [4];
  logic [7:0]   lk_link [4];
  logic         rpt_req [4];
  logic [14:0]  rpt_llid [4];
  logic [7:0]   rpt_link [4];
  logic [7:0]   rpt_bitmap [4];
  logic [127:0] rpt_values [4];
  logic [15:0]  rpt_rtt [4];
  logic         st_wr_valid [4];
  logic [63:0]  st_wr_data [4];
  logic         st_wr_sof [4];
  logic         st_commit [4];
  logic         st_rollback [4];
  logic [7:0]   st_link [4];
  logic         st_ctrl [4];
  logic [2:0]   st_last_bytes [4];
  logic         st_drop [4];
  logic         burst_evt [4];
  logic [31:0]  bd_time [4];
  logic [BURST_TAG_BITS-1:0] burst_tag [4];
  logic         bd_pending [4];
  logic [31:0]  bd_next [4];
  logic         event_busy [4];
  logic [NUM_COUNTERS*16-1:0] counters;

  brx_ingress u_ingress0 (
    .clk             (clk_core),
    .rst             (core_rst),
    .mpcp_time       (mpcp_time_q),
    .bd_toggle       (bd_toggle[0]),
    .rd_valid        (fifo_rd_valid[0]),
    .rd_tag          (fifo_rd_tag[0]),
    .rd_data         (fifo_rd_data[0]),
    .rd_pop          (fifo_rd_pop[0]),
    .init_busy       (init_busy[0]),
    .lk_req          (lk_req[0]),
    .lk_llid         (lk_llid[0]),
    .lk_rsp          (lk_rsp[0]),
    .lk_hit          (lk_hit[0]),
    .lk_link         (lk_link[0]),
    .rpt_req         (rpt_req[0]),
    .rpt_llid        (rpt_llid[0]),
    .rpt_link        (rpt_link[0]),
    .rpt_bitmap      (rpt_bitmap[0]),
    .rpt_values      (rpt_values[0]),
    .rpt_rtt         (rpt_rtt[0]),
    .st_wr_valid     (st_wr_valid[0]),
    .st_wr_data      (st_wr_data[0]),
    .st_wr_sof       (st_wr_sof[0]),
    .st_commit       (st_commit[0]),
    .st_rollback     (st_rollback[0]),
    .st_link         (st_link[0]),
    .st_ctrl         (st_ctrl[0]),
    .st_last_bytes   (st_last_bytes[0]),
    .st_drop         (st_drop[0]),
    .burst_evt       (burst_evt[0]),
    .bd_time         (bd_time[0]),
    .burst_tag       (burst_tag[0]),
    .bd_pending      (bd_pending[0]),
    .bd_next         (bd_next[0]),
    .burst_hold      (event_busy[0]),
    .cnt_frames_ok      (counters[16*(PORT_COUNTERS*0+CNT_FRAMES_OK) +: 16]),
    .cnt_crc_errors     (counters[16*(PORT_COUNTERS*0+CNT_CRC_ERRORS) +: 16]),
    .cnt_llid_misses    (counters[16*(PORT_COUNTERS*0+CNT_LLID_MISSES) +: 16]),
    .cnt_errored        (counters[16*(PORT_COUNTERS*0+CNT_ERRORED) +: 16]),
    .cnt_store_drops    (counters[16*(PORT_COUNTERS*0+CNT_STORE_DROPS) +: 16]),
    .cnt_reports        (counters[16*(PORT_COUNTERS*0+CNT_REPORTS) +: 16])
  );

  brx_ingress u_ingress1 (
    .clk             (clk_core),
    .rst             (core_rst),
    .mpcp_time       (mpcp_time_q),
    .bd_toggle       (bd_toggle[1]),
    .rd_valid        (fifo_rd_valid[1]),
    .rd_tag          (fifo_rd_tag[1]),
    .rd_data         (fifo_rd_data[1]),
    .rd_pop          (fifo_rd_pop[1]),
    .init_busy       (init_busy[1]),
    .lk_req          (lk_req[1]),
    .lk_llid         (lk_llid[1]),
    .lk_rsp          (lk_rsp[1]),
    .lk_hit          (lk_hit[1]),
    .lk_link         (lk_link[1]),
    .rpt_req         (rpt_req[1]),
    .rpt_llid        (rpt_llid[1]),
    .rpt_link        (rpt_link[1]),
    .rpt_bitmap      (rpt_bitmap[1]),
    .rpt_values      (rpt_values[1]),
    .rpt_rtt         (rpt_rtt[1]),
    .st_wr_valid     (st_wr_valid[1]),
    .st_wr_data      (st_wr_data[1]),
    .st_wr_sof       (st_wr_sof[1]),
    .st_commit       (st_commit[1]),
    .st_rollback     (st_rollback[1]),
    .st_link         (st_link[1]),
    .st_ctrl         (st_ctrl[1]),
    .st_last_bytes   (st_last_bytes[1]),
    .st_drop         (st_drop[1]),
    .burst_evt       (burst_evt[1]),
    .bd_time         (bd_time[1]),
    .burst_tag       (burst_tag[1]),
    .bd_pending      (bd_pending[1]),
    .bd_next         (bd_next[1]),
    .burst_hold      (event_busy[1]),
    .cnt_frames_ok      (counters[16*(PORT_COUNTERS*1+CNT_FRAMES_OK) +: 16]),
    .cnt_crc_errors     (counters[16*(PORT_COUNTERS*1+CNT_CRC_ERRORS) +: 16]),
    .cnt_llid_misses    (counters[16*(PORT_COUNTERS*1+CNT_LLID_MISSES) +: 16]),
    .cnt_errored        (counters[16*(PORT_COUNTERS*1+CNT_ERRORED) +: 16]),
    .cnt_store_drops    (counters[16*(PORT_COUNTERS*1+CNT_STORE_DROPS) +: 16]),
    .cnt_reports        (counters[16*(PORT_COUNTERS*1+CNT_REPORTS) +: 16])
  );

  brx_ingress u_ingress2 (
    .clk             (clk_core),
    .rst             (core_rst),
    .mpcp_time       (mpcp_time_q),
    .bd_toggle       (bd_toggle[2]),
    .rd_valid        (fifo_rd_valid[2]),
    .rd_tag          (fifo_rd_tag[2]),
    .rd_data         (fifo_rd_data[2]),
    .rd_pop          (fifo_rd_pop[2]),
    .init_busy       (init_busy[2]),
    .lk_req          (lk_req[2]),
    .lk_llid         (lk_llid[2]),
    .lk_rsp          (lk_rsp[2]),
    .lk_hit          (lk_hit[2]),
    .lk_link         (lk_link[2]),
    .rpt_req         (rpt_req[2]),
    .rpt_llid        (rpt_llid[2]),
    .rpt_link        (rpt_link[2]),
    .rpt_bitmap      (rpt_bitmap[2]),
    .rpt_values      (rpt_values[2]),
    .rpt_rtt         (rpt_rtt[2]),
    .st_wr_valid     (st_wr_valid[2]),
    .st_wr_data      (st_wr_data[2]),
    .st_wr_sof       (st_wr_sof[2]),
    .st_commit       (st_commit[2]),
    .st_rollback     (st_rollback[2]),
    .st_link         (st_link[2]),
    .st_ctrl         (st_ctrl[2]),
    .st_last_bytes   (st_last_bytes[2]),
    .st_drop         (st_drop[2]),
    .burst_evt       (burst_evt[2]),
    .bd_time         (bd_time[2]),
    .burst_tag       (burst_tag[2]),
    .bd_pending      (bd_pending[2]),
    .bd_next         (bd_next[2]),
    .burst_hold      (event_busy[2]),
    .cnt_frames_ok      (counters[16*(PORT_COUNTERS*2+CNT_FRAMES_OK) +: 16]),
    .cnt_crc_errors     (counters[16*(PORT_COUNTERS*2+CNT_CRC_ERRORS) +: 16]),
    .cnt_llid_misses    (counters[16*(PORT_COUNTERS*2+CNT_LLID_MISSES) +: 16]),
    .cnt_errored        (counters[16*(PORT_COUNTERS*2+CNT_ERRORED) +: 16]),
    .cnt_store_drops    (counters[16*(PORT_COUNTERS*2+CNT_STORE_DROPS) +: 16]),
    .cnt_reports        (counters[16*(PORT_COUNTERS*2+CNT_REPORTS) +: 16])
  );

  brx_ingress u_ingress3 (
    .clk             (clk_core),
    .rst             (core_rst),
    .mpcp_time       (mpcp_time_q),
    .bd_toggle       (bd_toggle[3]),
    .rd_valid        (fifo_rd_valid[3]),
    .rd_tag          (fifo_rd_tag[3]),
    .rd_data         (fifo_rd_data[3]),
    .rd_pop          (fifo_rd_pop[3]),
    .init_busy       (init_busy[3]),
    .lk_req          (lk_req[3]),
    .lk_llid         (lk_llid[3]),
    .lk_rsp          (lk_rsp[3]),
    .lk_hit          (lk_hit[3]),
    .lk_link         (lk_link[3]),
    .rpt_req         (rpt_req[3]),
    .rpt_llid        (rpt_llid[3]),
    .rpt_link        (rpt_link[3]),
    .rpt_bitmap      (rpt_bitmap[3]),
    .rpt_values      (rpt_values[3]),
    .rpt_rtt         (rpt_rtt[3]),
    .st_wr_valid     (st_wr_valid[3]),
    .st_wr_data      (st_wr_data[3]),
    .st_wr_sof       (st_wr_sof[3]),
    .st_commit       (st_commit[3]),
    .st_rollback     (st_rollback[3]),
    .st_link         (st_link[3]),
    .st_ctrl         (st_ctrl[3]),
    .st_last_bytes   (st_last_bytes[3]),
    .st_drop         (st_drop[3]),
    .burst_evt       (burst_evt[3]),
    .bd_time         (bd_time[3]),
    .burst_tag       (burst_tag[3]),
    .bd_pending      (bd_pending[3]),
    .bd_next         (bd_next[3]),
    .burst_hold      (event_busy[3]),
    .cnt_frames_ok      (counters[16*(PORT_COUNTERS*3+CNT_FRAMES_OK) +: 16]),
    .cnt_crc_errors     (counters[16*(PORT_COUNTERS*3+CNT_CRC_ERRORS) +: 16]),
    .cnt_llid_misses    (counters[16*(PORT_COUNTERS*3+CNT_LLID_MISSES) +: 16]),
    .cnt_errored        (counters[16*(PORT_COUNTERS*3+CNT_ERRORED) +: 16]),
    .cnt_store_drops    (counters[16*(PORT_COUNTERS*3+CNT_STORE_DROPS) +: 16]),
    .cnt_reports        (counters[16*(PORT_COUNTERS*3+CNT_REPORTS) +: 16])
  );

  // frame stores
  logic [3:0]   desc_valid;
  logic [35:0]  desc_words;
  logic [11:0]  desc_last_bytes;
  logic [31:0]  desc_link;
  logic [3:0]   desc_ctrl;
  logic [3:0]   rd_start;
  logic [3:0]   rd_valid;
  logic [255:0] rd_data;
  logic [3:0]   rd_last;

  brx_store u_store0 (
    .clk             (clk_core),
    .rst             (core_rst),
    .st_wr_valid     (st_wr_valid[0]),
    .st_wr_data      (st_wr_data[0]),
    .st_wr_sof       (st_wr_sof[0]),
    .st_commit       (st_commit[0]),
    .st_rollback     (st_rollback[0]),
    .st_link         (st_link[0]),
    .st_ctrl         (st_ctrl[0]),
    .st_last_bytes   (st_last_bytes[0]),
    .st_drop         (st_drop[0]),
    .desc_valid      (desc_valid[0]),
    .desc_words      (desc_words[9*0 +: 9]),
    .desc_last_bytes (desc_last_bytes[3*0 +: 3]),
    .desc_link       (desc_link[8*0 +: 8]),
    .desc_ctrl       (desc_ctrl[0]),
    .rd_start        (rd_start[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[64*0 +: 64]),
    .rd_last         (rd_last[0])
  );

  brx_store u_store1 (
    .clk             (clk_core),
    .rst             (core_rst),
    .st_wr_valid     (st_wr_valid[1]),
    .st_wr_data      (st_wr_data[1]),
    .st_wr_sof       (st_wr_sof[1]),
    .st_commit       (st_commit[1]),
    .st_rollback     (st_rollback[1]),
    .st_link         (st_link[1]),
    .st_ctrl         (st_ctrl[1]),
    .st_last_bytes   (st_last_bytes[1]),
    .st_drop         (st_drop[1]),
    .desc_valid      (desc_valid[1]),
    .desc_words      (desc_words[9*1 +: 9]),
    .desc_last_bytes (desc_last_bytes[3*1 +: 3]),
    .desc_link       (desc_link[8*1 +: 8]),
    .desc_ctrl       (desc_ctrl[1]),
    .rd_start        (rd_start[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[64*1 +: 64]),
    .rd_last         (rd_last[1])
  );

  brx_store u_store2 (
    .clk             (clk_core),
    .rst             (core_rst),
    .st_wr_valid     (st_wr_valid[2]),
    .st_wr_data      (st_wr_data[2]),
    .st_wr_sof       (st_wr_sof[2]),
    .st_commit       (st_commit[2]),
    .st_rollback     (st_rollback[2]),
    .st_link         (st_link[2]),
    .st_ctrl         (st_ctrl[2]),
    .st_last_bytes   (st_last_bytes[2]),
    .st_drop         (st_drop[2]),
    .desc_valid      (desc_valid[2]),
    .desc_words      (desc_words[9*2 +: 9]),
    .desc_last_bytes (desc_last_bytes[3*2 +: 3]),
    .desc_link       (desc_link[8*2 +: 8]),
    .desc_ctrl       (desc_ctrl[2]),
    .rd_start        (rd_start[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[64*2 +: 64]),
    .rd_last         (rd_last[2])
  );

  brx_store u_store3 (
    .clk             (clk_core),
    .rst             (core_rst),
    .st_wr_valid     (st_wr_valid[3]),
    .st_wr_data      (st_wr_data[3]),
    .st_wr_sof       (st_wr_sof[3]),
    .st_commit       (st_commit[3]),
    .st_rollback     (st_rollback[3]),
    .st_link         (st_link[3]),
    .st_ctrl         (st_ctrl[3]),
    .st_last_bytes   (st_last_bytes[3]),
    .st_drop         (st_drop[3]),
    .desc_valid      (desc_valid[3]),
    .desc_words      (desc_words[9*3 +: 9]),
    .desc_last_bytes (desc_last_bytes[3*3 +: 3]),
    .desc_link       (desc_link[8*3 +: 8]),
    .desc_ctrl       (desc_ctrl[3]),
    .rd_start        (rd_start[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[64*3 +: 64]),
    .rd_last         (rd_last[3])
  );

  // north port
  brx_egress u_egress (
    .clk             (clk_core),
    .rst             (core_rst),
    .desc_valid      (desc_valid),
    .desc_words      (desc_words),
    .desc_last_bytes (desc_last_bytes),
    .desc_link       (desc_link),
    .desc_ctrl       (desc_ctrl),
    .rd_start        (rd_start),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .pb_credit       (pb_credit),
    .pb_data         (pb_data),
    .pb_valid        (pb_valid),
    .pb_sof          (pb_sof),
    .pb_eof          (pb_eof),
    .pb_ctrl         (pb_ctrl),
    .pb_rst          (pb_rst),
    .pb_bytes        (pb_bytes),
    .pb_port         (pb_port),
    .pb_link         (pb_link)
  );

  // mpcp engines
  logic [3:0]   rpt_out_valid;
  logic [3:0]   rpt_out_ready;
  logic [31:0]  rpt_out_link;
  logic [511:0] rpt_out_queue;
  logic [3:0]   mpcp_tbl_req;
  logic         mpcp_tbl_write;
  logic         mpcp_tbl_sel;
  logic [7:0]   mpcp_tbl_index;
  logic [127:0] mpcp_tbl_wdata;
  logic [3:0]   mpcp_tbl_ack;
  logic [511:0] mpcp_tbl_rdata;

  brx_mpcp u_mpcp0 (
    .clk           (clk_core),
    .rst           (core_rst),
    .lk_req        (lk_req[0]),
    .lk_llid       (lk_llid[0]),
    .lk_rsp        (lk_rsp[0]),
    .lk_hit        (lk_hit[0]),
    .lk_link       (lk_link[0]),
    .rpt_req       (rpt_req[0]),
    .rpt_llid      (rpt_llid[0]),
    .rpt_link      (rpt_link[0]),
    .rpt_bitmap    (rpt_bitmap[0]),
    .rpt_values    (rpt_values[0]),
    .rpt_rtt       (rpt_rtt[0]),
    .init_busy     (init_busy[0]),
    .rpt_out_valid (rpt_out_valid[0]),
    .rpt_out_ready (rpt_out_ready[0]),
    .rpt_out_link  (rpt_out_link[8*0 +: 8]),
    .rpt_out_queue (rpt_out_queue[128*0 +: 128]),
    .tbl_req       (mpcp_tbl_req[0]),
    .tbl_write     (mpcp_tbl_write),
    .tbl_sel       (mpcp_tbl_sel),
    .tbl_index     (mpcp_tbl_index),
    .tbl_wdata     (mpcp_tbl_wdata),
    .tbl_ack       (mpcp_tbl_ack[0]),
    .tbl_rdata     (mpcp_tbl_rdata[128*0 +: 128]),
    .cnt_rpt_drops (counters[16*(PORT_COUNTERS*0+CNT_RPT_DROPS) +: 16])
  );

  brx_mpcp u_mpcp1 (
    .clk           (clk_core),
    .rst           (core_rst),
    .lk_req        (lk_req[1]),
    .lk_llid       (lk_llid[1]),
    .lk_rsp        (lk_rsp[1]),
    .lk_hit        (lk_hit[1]),
    .lk_link       (lk_link[1]),
    .rpt_req       (rpt_req[1]),
    .rpt_llid      (rpt_llid[1]),
    .rpt_link      (rpt_link[1]),
    .rpt_bitmap    (rpt_bitmap[1]),
    .rpt_values    (rpt_values[1]),
    .rpt_rtt       (rpt_rtt[1]),
    .init_busy     (init_busy[1]),
    .rpt_out_valid (rpt_out_valid[1]),
    .rpt_out_ready (rpt_out_ready[1]),
    .rpt_out_link  (rpt_out_link[8*1 +: 8]),
    .rpt_out_queue (rpt_out_queue[128*1 +: 128]),
    .tbl_req       (mpcp_tbl_req[1]),
    .tbl_write     (mpcp_tbl_write),
    .tbl_sel       (mpcp_tbl_sel),
    .tbl_index     (mpcp_tbl_index),
    .tbl_wdata     (mpcp_tbl_wdata),
    .tbl_ack       (mpcp_tbl_ack[1]),
    .tbl_rdata     (mpcp_tbl_rdata[128*1 +: 128]),
    .cnt_rpt_drops (counters[16*(PORT_COUNTERS*1+CNT_RPT_DROPS) +: 16])
  );

  brx_mpcp u_mpcp2 (
    .clk           (clk_core),
    .rst           (core_rst),
    .lk_req        (lk_req[2]),
    .lk_llid       (lk_llid[2]),
    .lk_rsp        (lk_rsp[2]),
    .lk_hit        (lk_hit[2]),
    .lk_link       (lk_link[2]),
    .rpt_req       (rpt_req[2]),
    .rpt_llid      (rpt_llid[2]),
    .rpt_link      (rpt_link[2]),
    .rpt_bitmap    (rpt_bitmap[2]),
    .rpt_values    (rpt_values[2]),
    .rpt_rtt       (rpt_rtt[2]),
    .init_busy     (init_busy[2]),
    .rpt_out_valid (rpt_out_valid[2]),
    .rpt_out_ready (rpt_out_ready[2]),
    .rpt_out_link  (rpt_out_link[8*2 +: 8]),
    .rpt_out_queue (rpt_out_queue[128*2 +: 128]),
    .tbl_req       (mpcp_tbl_req[2]),
    .tbl_write     (mpcp_tbl_write),
    .tbl_sel       (mpcp_tbl_sel),
    .tbl_index     (mpcp_tbl_index),
    .tbl_wdata     (mpcp_tbl_wdata),
    .tbl_ack       (mpcp_tbl_ack[2]),
    .tbl_rdata     (mpcp_tbl_rdata[128*2 +: 128]),
    .cnt_rpt_drops (counters[16*(PORT_COUNTERS*2+CNT_RPT_DROPS) +: 16])
  );

  brx_mpcp u_mpcp3 (
    .clk           (clk_core),
    .rst           (core_rst),
    .lk_req        (lk_req[3]),
    .lk_llid       (lk_llid[3]),
    .lk_rsp        (lk_rsp[3]),
    .lk_hit        (lk_hit[3]),
    .lk_link       (lk_link[3]),
    .rpt_req       (rpt_req[3]),
    .rpt_llid      (rpt_llid[3]),
    .rpt_link      (rpt_link[3]),
    .rpt_bitmap    (rpt_bitmap[3]),
    .rpt_values    (rpt_values[3]),
    .rpt_rtt       (rpt_rtt[3]),
    .init_busy     (init_busy[3]),
    .rpt_out_valid (rpt_out_valid[3]),
    .rpt_out_ready (rpt_out_ready[3]),
    .rpt_out_link  (rpt_out_link[8*3 +: 8]),
    .rpt_out_queue (rpt_out_queue[128*3 +: 128]),
    .tbl_req       (mpcp_tbl_req[3]),
    .tbl_write     (mpcp_tbl_write),
    .tbl_sel       (mpcp_tbl_sel),
    .tbl_index     (mpcp_tbl_index),
    .tbl_wdata     (mpcp_tbl_wdata),
    .tbl_ack       (mpcp_tbl_ack[3]),
    .tbl_rdata     (mpcp_tbl_rdata[128*3 +: 128]),
    .cnt_rpt_drops (counters[16*(PORT_COUNTERS*3+CNT_RPT_DROPS) +: 16])
  );

  // grant checkers
  logic [3:0]   gnt_valid;
  logic [3:0]   gnt_ready;
  logic [255:0] gnt_data;
  logic [3:0]   sched_tbl_req;
  logic [6:0]   sched_tbl_index;
  logic [3:0]   sched_tbl_ack;
  logic [255:0] sched_tbl_rdata;

  brx_checker u_checker0 (
    .clk               (clk_core),
    .rst               (core_rst),
    .burst_evt         (burst_evt[0]),
    .bd_time           (bd_time[0]),
    .burst_tag         (burst_tag[0]),
    .lane_reset        (fifo_writer_reset[0]),
    .bd_pending        (bd_pending[0]),
    .bd_next           (bd_next[0]),
    .event_busy        (event_busy[0]),
    .mpcp_time         (mpcp_time_q),
    .cfg_guard         (cfg_guard),
    .cfg_win_margin    (cfg_win_margin),
    .gnt_valid         (gnt_valid[0]),
    .gnt_ready         (gnt_ready[0]),
    .gnt_data          (gnt_data[64*0 +: 64]),
    .window_end_toggle (window_end_toggle[0]),
    .window_end_tag    (window_end_tag[0]),
    .tbl_req           (sched_tbl_req[0]),
    .tbl_index         (sched_tbl_index),
    .tbl_ack           (sched_tbl_ack[0]),
    .tbl_rdata         (sched_tbl_rdata[64*0 +: 64]),
    .cnt_on_time          (counters[16*(PORT_COUNTERS*0+CNT_ON_TIME) +: 16]),
    .cnt_early            (counters[16*(PORT_COUNTERS*0+CNT_EARLY) +: 16]),
    .cnt_late             (counters[16*(PORT_COUNTERS*0+CNT_LATE) +: 16]),
    .cnt_missing          (counters[16*(PORT_COUNTERS*0+CNT_MISSING) +: 16]),
    .cnt_unexpected       (counters[16*(PORT_COUNTERS*0+CNT_UNEXPECTED) +: 16])
  );

  brx_checker u_checker1 (
    .clk               (clk_core),
    .rst               (core_rst),
    .burst_evt         (burst_evt[1]),
    .bd_time           (bd_time[1]),
    .burst_tag         (burst_tag[1]),
    .lane_reset        (fifo_writer_reset[1]),
    .bd_pending        (bd_pending[1]),
    .bd_next           (bd_next[1]),
    .event_busy        (event_busy[1]),
    .mpcp_time         (mpcp_time_q),
    .cfg_guard         (cfg_guard),
    .cfg_win_margin    (cfg_win_margin),
    .gnt_valid         (gnt_valid[1]),
    .gnt_ready         (gnt_ready[1]),
    .gnt_data          (gnt_data[64*1 +: 64]),
    .window_end_toggle (window_end_toggle[1]),
    .window_end_tag    (window_end_tag[1]),
    .tbl_req           (sched_tbl_req[1]),
    .tbl_index         (sched_tbl_index),
    .tbl_ack           (sched_tbl_ack[1]),
    .tbl_rdata         (sched_tbl_rdata[64*1 +: 64]),
    .cnt_on_time          (counters[16*(PORT_COUNTERS*1+CNT_ON_TIME) +: 16]),
    .cnt_early            (counters[16*(PORT_COUNTERS*1+CNT_EARLY) +: 16]),
    .cnt_late             (counters[16*(PORT_COUNTERS*1+CNT_LATE) +: 16]),
    .cnt_missing          (counters[16*(PORT_COUNTERS*1+CNT_MISSING) +: 16]),
    .cnt_unexpected       (counters[16*(PORT_COUNTERS*1+CNT_UNEXPECTED) +: 16])
  );

  brx_checker u_checker2 (
    .clk               (clk_core),
    .rst               (core_rst),
    .burst_evt         (burst_evt[2]),
    .bd_time           (bd_time[2]),
    .burst_tag         (burst_tag[2]),
    .lane_reset        (fifo_writer_reset[2]),
    .bd_pending        (bd_pending[2]),
    .bd_next           (bd_next[2]),
    .event_busy        (event_busy[2]),
    .mpcp_time         (mpcp_time_q),
    .cfg_guard         (cfg_guard),
    .cfg_win_margin    (cfg_win_margin),
    .gnt_valid         (gnt_valid[2]),
    .gnt_ready         (gnt_ready[2]),
    .gnt_data          (gnt_data[64*2 +: 64]),
    .window_end_toggle (window_end_toggle[2]),
    .window_end_tag    (window_end_tag[2]),
    .tbl_req           (sched_tbl_req[2]),
    .tbl_index         (sched_tbl_index),
    .tbl_ack           (sched_tbl_ack[2]),
    .tbl_rdata         (sched_tbl_rdata[64*2 +: 64]),
    .cnt_on_time          (counters[16*(PORT_COUNTERS*2+CNT_ON_TIME) +: 16]),
    .cnt_early            (counters[16*(PORT_COUNTERS*2+CNT_EARLY) +: 16]),
    .cnt_late             (counters[16*(PORT_COUNTERS*2+CNT_LATE) +: 16]),
    .cnt_missing          (counters[16*(PORT_COUNTERS*2+CNT_MISSING) +: 16]),
    .cnt_unexpected       (counters[16*(PORT_COUNTERS*2+CNT_UNEXPECTED) +: 16])
  );

  brx_checker u_checker3 (
    .clk               (clk_core),
    .rst               (core_rst),
    .burst_evt         (burst_evt[3]),
    .bd_time           (bd_time[3]),
    .burst_tag         (burst_tag[3]),
    .lane_reset        (fifo_writer_reset[3]),
    .bd_pending        (bd_pending[3]),
    .bd_next           (bd_next[3]),
    .event_busy        (event_busy[3]),
    .mpcp_time         (mpcp_time_q),
    .cfg_guard         (cfg_guard),
    .cfg_win_margin    (cfg_win_margin),
    .gnt_valid         (gnt_valid[3]),
    .gnt_ready         (gnt_ready[3]),
    .gnt_data          (gnt_data[64*3 +: 64]),
    .window_end_toggle (window_end_toggle[3]),
    .window_end_tag    (window_end_tag[3]),
    .tbl_req           (sched_tbl_req[3]),
    .tbl_index         (sched_tbl_index),
    .tbl_ack           (sched_tbl_ack[3]),
    .tbl_rdata         (sched_tbl_rdata[64*3 +: 64]),
    .cnt_on_time          (counters[16*(PORT_COUNTERS*3+CNT_ON_TIME) +: 16]),
    .cnt_early            (counters[16*(PORT_COUNTERS*3+CNT_EARLY) +: 16]),
    .cnt_late             (counters[16*(PORT_COUNTERS*3+CNT_LATE) +: 16]),
    .cnt_missing          (counters[16*(PORT_COUNTERS*3+CNT_MISSING) +: 16]),
    .cnt_unexpected       (counters[16*(PORT_COUNTERS*3+CNT_UNEXPECTED) +: 16])
  );

  // allocator interface
  brx_alloc_if u_alloc (
    .clk              (clk_core),
    .rst              (core_rst),
    .rpt_in_valid     (rpt_out_valid),
    .rpt_in_ready     (rpt_out_ready),
    .rpt_in_link      (rpt_out_link),
    .rpt_in_queue     (rpt_out_queue),
    .alc_rpt_valid    (alc_rpt_valid),
    .alc_rpt_port     (alc_rpt_port),
    .alc_rpt_link     (alc_rpt_link),
    .alc_rpt_queue    (alc_rpt_queue),
    .alc_rpt_ready    (alc_rpt_ready),
    .alc_gnt_valid    (alc_gnt_valid),
    .alc_gnt_port     (alc_gnt_port),
    .alc_gnt_data     (alc_gnt_data),
    .alc_gnt_ready    (alc_gnt_ready),
    .gnt_valid        (gnt_valid),
    .gnt_ready        (gnt_ready),
    .gnt_data         (gnt_data),
    .cnt_gnt_overflow (counters[16*CNT_GNT_OVERFLOW +: 16])
  );

  // register ring
  brx_ring_node u_ring (
    .clk             (clk_ring),
    .rst             (ring_rst),
    .cfg_rst         (cfg_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cfg_rate_1g     (cfg_rate_1g),
    .cfg_lane_en     (cfg_lane_en),
    .cfg_sp          (cfg_sp),
    .cfg_bd          (cfg_bd),
    .cfg_ebd         (cfg_ebd),
    .cfg_sp_thresh   (cfg_sp_thresh),
    .cfg_bd_thresh   (cfg_bd_thresh),
    .cfg_ebd_thresh  (cfg_ebd_thresh),
    .cfg_lock_hits   (cfg_lock_hits),
    .cfg_idle_run    (cfg_idle_run),
    .cfg_guard       (cfg_guard),
    .cfg_win_margin  (cfg_win_margin),
    .status_lock     (status_lock),
    .status_burst    (status_burst),
    .core_clk        (clk_core),
    .core_rst        (core_rst),
    .counters        (counters),
    .mpcp_tbl_req    (mpcp_tbl_req),
    .mpcp_tbl_write  (mpcp_tbl_write),
    .mpcp_tbl_sel    (mpcp_tbl_sel),
    .mpcp_tbl_index  (mpcp_tbl_index),
    .mpcp_tbl_wdata  (mpcp_tbl_wdata),
    .mpcp_tbl_ack    (mpcp_tbl_ack),
    .mpcp_tbl_rdata  (mpcp_tbl_rdata),
    .sched_tbl_req   (sched_tbl_req),
    .sched_tbl_index (sched_tbl_index),
    .sched_tbl_ack   (sched_tbl_ack),
    .sched_tbl_rdata (sched_tbl_rdata)
  );

endmodule
