`timescale 1ns/1ps

module brx_four_state_tb;

  // clocks at their specified periods, with unrelated phases
  logic core_clk = 0;
  logic pcs10_clk = 0;
  logic pcs1_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;

  initial begin
    #0.3;
    forever #0.5 core_clk = !core_clk;
  end

  initial begin
    #0.7;
    forever #1.5515 pcs10_clk = !pcs10_clk;
  end

  initial begin
    #1.9;
    forever #4.0 pcs1_clk = !pcs1_clk;
  end

  initial begin
    #2.3;
    forever #2.5 ring_clk = !ring_clk;
  end

  // idle inputs
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic lane_a_rst_n = 0;
  logic lane_b_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [31:0] lane_data = '0;
  logic [65:0] cw_in_data = '0;
  logic cw_in_valid = 0;
  logic cw_in_lane = 0;
  logic cw_in_start = 0;
  logic cw_in_fail = 0;
  logic cw_in_end = 0;
  logic pb_credit = 0;
  logic alc_rpt_ready = 1;
  logic alc_gnt_valid = 0;
  logic [1:0] alc_gnt_port = '0;
  logic [63:0] alc_gnt_data = '0;
  logic [31:0] mpcp_time = '0;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;

  wire [15:0] scan_out;
  wire [65:0] cwa_out_data;
  wire cwa_out_valid;
  wire cwa_out_lane;
  wire cwa_out_start;
  wire cwa_out_end;
  wire [65:0] cwb_out_data;
  wire cwb_out_valid;
  wire cwb_out_lane;
  wire cwb_out_start;
  wire cwb_out_end;
  wire [63:0] pb_data;
  wire pb_valid;
  wire pb_sof;
  wire pb_eof;
  wire pb_ctrl;
  wire pb_rst;
  wire [2:0] pb_bytes;
  wire [1:0] pb_port;
  wire [7:0] pb_link;
  wire alc_rpt_valid;
  wire [1:0] alc_rpt_port;
  wire [7:0] alc_rpt_link;
  wire [127:0] alc_rpt_queue;
  wire [3:0] alc_gnt_ready;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  brx dut (
    .core_clk       (core_clk),
    .pcs10_clk      (pcs10_clk),
    .pcs1_clk       (pcs1_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .lane_a_rst_n   (lane_a_rst_n),
    .lane_b_rst_n   (lane_b_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lane0_data     (lane_data),
    .lane1_data     (lane_data),
    .lane2_data     (lane_data),
    .lane3_data     (lane_data),
    .cwa_out_data   (cwa_out_data),
    .cwa_out_valid  (cwa_out_valid),
    .cwa_out_lane   (cwa_out_lane),
    .cwa_out_start  (cwa_out_start),
    .cwa_out_end    (cwa_out_end),
    .cwa_in_data    (cw_in_data),
    .cwa_in_valid   (cw_in_valid),
    .cwa_in_lane    (cw_in_lane),
    .cwa_in_start   (cw_in_start),
    .cwa_in_fail    (cw_in_fail),
    .cwa_in_end     (cw_in_end),
    .cwb_out_data   (cwb_out_data),
    .cwb_out_valid  (cwb_out_valid),
    .cwb_out_lane   (cwb_out_lane),
    .cwb_out_start  (cwb_out_start),
    .cwb_out_end    (cwb_out_end),
    .cwb_in_data    (cw_in_data),
    .cwb_in_valid   (cw_in_valid),
    .cwb_in_lane    (cw_in_lane),
    .cwb_in_start   (cw_in_start),
    .cwb_in_fail    (cw_in_fail),
    .cwb_in_end     (cw_in_end),
    .pb_data        (pb_data),
    .pb_valid       (pb_valid),
    .pb_sof         (pb_sof),
    .pb_eof         (pb_eof),
    .pb_ctrl        (pb_ctrl),
    .pb_rst         (pb_rst),
    .pb_bytes       (pb_bytes),
    .pb_port        (pb_port),
    .pb_link        (pb_link),
    .pb_credit      (pb_credit),
    .alc_rpt_valid  (alc_rpt_valid),
    .alc_rpt_port   (alc_rpt_port),
    .alc_rpt_link   (alc_rpt_link),
    .alc_rpt_queue  (alc_rpt_queue),
    .alc_rpt_ready  (alc_rpt_ready),
    .alc_gnt_valid  (alc_gnt_valid),
    .alc_gnt_port   (alc_gnt_port),
    .alc_gnt_data   (alc_gnt_data),
    .alc_gnt_ready  (alc_gnt_ready),
    .mpcp_time      (mpcp_time),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Every output except scan_out is judged, the core and ring ones from the minimum reset length
  // on, the lane ones once the lanes have started after the release. The REPORT beat fields are
  // undefined until the first beat, as the interface states, and are judged from then on.
  localparam int OUTPUTS = 26;
  localparam int CORE_RING = 16;

  string output_name [OUTPUTS] = '{
    "pb_valid", "pb_sof", "pb_eof", "pb_rst", "alc_rpt_valid", "alc_gnt_ready", "ring_out_valid",
    "pb_data", "pb_ctrl", "pb_bytes", "pb_port", "pb_link", "alc_rpt_port", "alc_rpt_link",
    "alc_rpt_queue", "ring_out_data",
    "cwa_out_valid", "cwa_out_start", "cwa_out_end", "cwb_out_valid", "cwb_out_start",
    "cwb_out_end",
    "cwa_out_lane", "cwa_out_data", "cwb_out_lane", "cwb_out_data"
  };

  function automatic logic [127:0] output_value(int index);
    case (index)
      0: return 128'(pb_valid);
      1: return 128'(pb_sof);
      2: return 128'(pb_eof);
      3: return 128'(pb_rst);
      4: return 128'(alc_rpt_valid);
      5: return 128'(alc_gnt_ready);
      6: return 128'(ring_out_valid);
      7: return 128'(pb_data);
      8: return 128'(pb_ctrl);
      9: return 128'(pb_bytes);
      10: return 128'(pb_port);
      11: return 128'(pb_link);
      12: return 128'(alc_rpt_port);
      13: return 128'(alc_rpt_link);
      14: return alc_rpt_queue;
      15: return 128'(ring_out_data);
      16: return 128'(cwa_out_valid);
      17: return 128'(cwa_out_start);
      18: return 128'(cwa_out_end);
      19: return 128'(cwb_out_valid);
      20: return 128'(cwb_out_start);
      21: return 128'(cwb_out_end);
      22: return 128'(cwa_out_lane);
      23: return 128'(cwa_out_data);
      24: return 128'(cwb_out_lane);
      default: return 128'(cwb_out_data);
    endcase
  endfunction

  function automatic string output_kind(int index);
    if (index < 7 || (index >= CORE_RING && index < CORE_RING + 6)) begin
      return "control";
    end
    return "data";
  endfunction

  function automatic int unknown_bits(logic [127:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 128; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // sampling
  logic check_core = 0;
  logic check_lanes = 0;
  int samples = 0;
  int unknown_samples = 0;
  int unknown_count [OUTPUTS];
  int unknown_width [OUTPUTS];
  realtime first_time [OUTPUTS];

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      unknown_width[i] = 0;
    end
  end

  logic report_seen = 0;

  always @(posedge core_clk) begin
    if (alc_rpt_valid === 1'b1) begin
      report_seen <= 1;
    end
  end

  always @(negedge core_clk) begin
    if (check_core) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ((i < CORE_RING || check_lanes) && !(i >= 12 && i <= 14 && !report_seen)) begin
          int bits;
          bits = unknown_bits(output_value(i));
          if (bits != 0) begin
            unknown_samples++;
            if (unknown_count[i] == 0) begin
              first_time[i] = $realtime;
              $display("%t: %s has %0d unknown bits", $realtime, output_name[i], bits);
            end
            unknown_count[i]++;
            if (bits > unknown_width[i]) begin
              unknown_width[i] = bits;
            end
          end
        end
      end
    end
  end

  // Power-up reset at its minimum length, then each reset alone at its minimum length, with
  // idle inputs throughout.
  localparam real POWER_UP_NS = 80.0;
  localparam real CORE_RESET_NS = 20.0;
  localparam real RING_RESET_NS = 20.0;
  localparam real PAIR_RESET_NS = 80.0;
  localparam real LANE_START_NS = 50.0;
  localparam int RUN_CYCLES = 400;

  initial begin
    int failures;

    #CORE_RESET_NS;
    check_core = 1;
    #(POWER_UP_NS - CORE_RESET_NS);
    core_rst_n = 1;
    ring_rst_n = 1;
    lane_a_rst_n = 1;
    lane_b_rst_n = 1;
    #LANE_START_NS;
    check_lanes = 1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("%t: core reset alone", $realtime);
    core_rst_n = 0;
    #CORE_RESET_NS;
    core_rst_n = 1;
    repeat (100) @(posedge core_clk);

    $display("%t: ring reset alone", $realtime);
    ring_rst_n = 0;
    #RING_RESET_NS;
    ring_rst_n = 1;
    repeat (100) @(posedge core_clk);

    $display("%t: pair A reset alone", $realtime);
    lane_a_rst_n = 0;
    #PAIR_RESET_NS;
    lane_a_rst_n = 1;
    repeat (100) @(posedge core_clk);

    $display("%t: pair B reset alone", $realtime);
    lane_b_rst_n = 0;
    #PAIR_RESET_NS;
    lane_b_rst_n = 1;
    repeat (100) @(posedge core_clk);

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        failures++;
        $display("%s %s: up to %0d unknown bits in %0d samples, first at %0.1f ns", output_kind(i),
                 output_name[i], unknown_width[i], unknown_count[i], first_time[i]);
      end
    end
    $display("%0d samples of %0d outputs, %0d output samples with unknown bits", samples, OUTPUTS,
             unknown_samples);
    if (failures == 0 && samples > 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
