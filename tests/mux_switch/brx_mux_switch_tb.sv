`timescale 1ns/1fs

module brx_mux_switch_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real PCS10_PERIOD = 3.103;
  localparam real PCS1_PERIOD = 8.0;
  localparam real RING_PERIOD = 5.0;

  // limits of the specification
  localparam real MIN_PULSE_NS = PCS10_PERIOD / 2.0;
  localparam int RESUME_CYCLES = 16;
  localparam real SWITCH_TO_1G_NS = 41.3;
  localparam real SWITCH_TO_10G_NS = 36.4;
  localparam real PROCEDURE_WAIT_NS = 100.0;
  localparam real LOCK_LIMIT_NS = 3000.0;

  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_LANE_STATUS = 16'h0002;

  // clocks, all running throughout
  logic core_clk = 0;
  logic pcs10_clk = 0;
  logic pcs1_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;

  initial begin
    #0.37;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    #1.13;
    forever #(PCS10_PERIOD / 2.0) pcs10_clk = !pcs10_clk;
  end

  initial begin
    #2.71;
    forever #(PCS1_PERIOD / 2.0) pcs1_clk = !pcs1_clk;
  end

  initial begin
    #0.9;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic lane_a_rst_n = 0;
  logic lane_b_rst_n = 0;
  logic [31:0] lane_word [4];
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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .lane0_data     (lane_word[0]),
    .lane1_data     (lane_word[1]),
    .lane2_data     (lane_word[2]),
    .lane3_data     (lane_word[3]),
    .cwa_out_data   (cwa_out_data),
    .cwa_out_valid  (cwa_out_valid),
    .cwa_out_lane   (cwa_out_lane),
    .cwa_out_start  (cwa_out_start),
    .cwa_out_end    (cwa_out_end),
    .cwa_in_data    (66'd0),
    .cwa_in_valid   (1'b0),
    .cwa_in_lane    (1'b0),
    .cwa_in_start   (1'b0),
    .cwa_in_fail    (1'b0),
    .cwa_in_end     (1'b0),
    .cwb_out_data   (cwb_out_data),
    .cwb_out_valid  (cwb_out_valid),
    .cwb_out_lane   (cwb_out_lane),
    .cwb_out_start  (cwb_out_start),
    .cwb_out_end    (cwb_out_end),
    .cwb_in_data    (66'd0),
    .cwb_in_valid   (1'b0),
    .cwb_in_lane    (1'b0),
    .cwb_in_start   (1'b0),
    .cwb_in_fail    (1'b0),
    .cwb_in_end     (1'b0),
    .pb_data        (pb_data),
    .pb_valid       (pb_valid),
    .pb_sof         (pb_sof),
    .pb_eof         (pb_eof),
    .pb_ctrl        (pb_ctrl),
    .pb_rst         (pb_rst),
    .pb_bytes       (pb_bytes),
    .pb_port        (pb_port),
    .pb_link        (pb_link),
    .pb_credit      (1'b0),
    .alc_rpt_valid  (alc_rpt_valid),
    .alc_rpt_port   (alc_rpt_port),
    .alc_rpt_link   (alc_rpt_link),
    .alc_rpt_queue  (alc_rpt_queue),
    .alc_rpt_ready  (1'b1),
    .alc_gnt_valid  (1'b0),
    .alc_gnt_port   (2'd0),
    .alc_gnt_data   (64'd0),
    .alc_gnt_ready  (alc_gnt_ready),
    .mpcp_time      (32'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // netlist probes: mux output stage and gates, rate and enable registers, lane start-up state
  wire [1:0] mux_out;
  wire [1:0] gate10_out;
  wire [1:0] gate1_out;
  wire [1:0] rate_1g;
  wire [3:0] lane_en;
  wire [3:0] lane_active;
  wire [3:0] lane_was_active;
  wire [15:0] lane_settle;

  `include "probes.svh"

  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("%t: ERROR: %s", $realtime, message);
  endfunction

  // Line data: the sync pattern at 10G, idles (K28.5 D16.2) at 1G. A 1G lane stays in burst on
  // an idle line until an /S/ has been seen, so the line goes quiet (invalid code groups) before
  // the lanes are disabled, as between upstream bursts.
  localparam logic [65:0] SYNC_PATTERN = {2'h3, 32'h6B5B7E23, 32'h1C0F91A5};
  localparam logic [9:0] K28_5 = 10'h17C;
  localparam logic [9:0] D16_2 = 10'h289;

  logic [1:0] line_1g = 2'b00;
  logic [1:0] line_quiet = 2'b00;
  int pattern_bit [2];
  logic idle_half [2];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[lane] = '0;
    end
    for (int pair = 0; pair < 2; pair++) begin
      pattern_bit[pair] = 0;
      idle_half[pair] = 0;
    end
  end

  always @(posedge pcs10_clk) begin
    #1.4;
    for (int pair = 0; pair < 2; pair++) begin
      if (!line_1g[pair] && line_quiet[pair]) begin
        lane_word[2 * pair] = '0;
        lane_word[2 * pair + 1] = '0;
      end else if (!line_1g[pair]) begin
        logic [31:0] word;
        for (int b = 0; b < 32; b++) begin
          word[b] = SYNC_PATTERN[pattern_bit[pair]];
          pattern_bit[pair] = (pattern_bit[pair] + 1) % 66;
        end
        lane_word[2 * pair] = word;
        lane_word[2 * pair + 1] = word;
      end
    end
  end

  always @(posedge pcs1_clk) begin
    #3.6;
    for (int pair = 0; pair < 2; pair++) begin
      if (line_1g[pair] && line_quiet[pair]) begin
        lane_word[2 * pair] = '0;
        lane_word[2 * pair + 1] = '0;
      end else if (line_1g[pair]) begin
        lane_word[2 * pair] = {22'd0, idle_half[pair] ? D16_2 : K28_5};
        lane_word[2 * pair + 1] = lane_word[2 * pair];
        idle_half[pair] = !idle_half[pair];
      end
    end
  end

  // ring master, one request at a time
  int ring_tag = 0;

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] response_data);
    logic [15:0] request [4];
    logic [15:0] response [4];
    int waited;

    ring_tag = (ring_tag + 1) % 1024;
    request[0] = {4'd0, write ? 2'd1 : 2'd0, 10'(ring_tag)};
    request[1] = address;
    request[2] = data[15:0];
    request[3] = data[31:16];
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = request[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;

    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    for (int i = 0; i < 4; i++) begin
      if (ring_out_valid !== 1'b1) begin
        error($sformatf("no ring response to the access of %h", address));
        response_data = 'x;
        return;
      end
      response[i] = ring_out_data;
      @(negedge ring_clk);
    end
    if (response[0] !== {4'd0, write ? 2'd3 : 2'd2, 10'(ring_tag)} || response[1] !== address) begin
      error($sformatf("ring response %h %h to the access of %h", response[0], response[1], address));
    end
    response_data = {response[3], response[2]};
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1, address, data, unused);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(0, address, 32'd0, data);
  endtask

  // Pulse widths at each mux output. An unknown level after start-up also fails.
  logic checking = 0;
  realtime last_edge [2];
  logic seen_edge [2];
  realtime shortest_high [2];
  realtime shortest_low [2];
  int short_pulses [2];

  initial begin
    for (int pair = 0; pair < 2; pair++) begin
      seen_edge[pair] = 0;
      shortest_high[pair] = 1.0e9;
      shortest_low[pair] = 1.0e9;
      short_pulses[pair] = 0;
    end
  end

  function automatic void lane_clock_edge(int pair, logic level);
    realtime width;
    if (level !== 1'b0 && level !== 1'b1) begin
      if (checking) begin
        error($sformatf("lane clock of pair %0d is %b", pair, level));
      end
      seen_edge[pair] = 0;
      return;
    end
    width = $realtime - last_edge[pair];
    if (checking && seen_edge[pair]) begin
      if (level == 1'b0 && width < shortest_high[pair]) begin
        shortest_high[pair] = width;
      end
      if (level == 1'b1 && width < shortest_low[pair]) begin
        shortest_low[pair] = width;
      end
      // one femtosecond below half a period, the resolution of the clock generator
      if (width < MIN_PULSE_NS - 1.0e-6) begin
        short_pulses[pair]++;
        error($sformatf("pair %0d lane clock %0s pulse of %0.4f ns", pair, level ? "low" : "high", width));
      end
    end
    seen_edge[pair] = 1;
    last_edge[pair] = $realtime;
  endfunction

  // select changes and gate edges of each mux
  realtime select_time [2];
  realtime first_rise10 [2];
  realtime first_rise1 [2];
  realtime last_fall10 [2];
  realtime last_fall1 [2];
  realtime enable_time [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always @(mux_out[pair]) begin
      lane_clock_edge(pair, mux_out[pair]);
    end

    always @(rate_1g[pair]) begin
      select_time[pair] = $realtime;
      first_rise10[pair] = -1.0;
      first_rise1[pair] = -1.0;
    end

    always @(posedge gate10_out[pair]) begin
      if (first_rise10[pair] < 0.0) begin
        first_rise10[pair] = $realtime;
      end
    end

    always @(posedge gate1_out[pair]) begin
      if (first_rise1[pair] < 0.0) begin
        first_rise1[pair] = $realtime;
      end
    end

    always @(negedge gate10_out[pair]) begin
      last_fall10[pair] = $realtime;
    end

    always @(negedge gate1_out[pair]) begin
      last_fall1[pair] = $realtime;
    end

    always @(posedge lane_en[2 * pair]) begin
      enable_time[pair] = $realtime;
    end
  end

  // A lane has resumed when it has left its local reset and, at 10G, its correlator counts hits.
  function automatic logic lane_running(int lane);
    if (lane_active[lane] !== 1'b1 || lane_was_active[lane] !== 1'b1) begin
      return 0;
    end
    if (rate_1g[lane / 2] === 1'b0 && lane_settle[4 * lane +: 4] !== 4'd0) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic logic pair_running(int pair);
    return lane_running(2 * pair) && lane_running(2 * pair + 1);
  endfunction

  // edges of the pair's lane clock from the enable register to the lanes running
  task automatic count_resume(input int pair, output int cycles);
    cycles = 0;
    wait (lane_en[2 * pair] === 1'b1 && lane_en[2 * pair + 1] === 1'b1);
    // the time stamp of the enable edge is taken in the same time step
    #0;
    if ($realtime != enable_time[pair]) begin
      error($sformatf("pair %0d enable seen %0.3f ns late", pair, $realtime - enable_time[pair]));
    end
    if (lane_running(2 * pair) || lane_running(2 * pair + 1)) begin
      error($sformatf("pair %0d seen running before its enable", pair));
    end
    while (!pair_running(pair) && cycles < 4 * RESUME_CYCLES) begin
      @(posedge mux_out[pair]);
      cycles++;
      @(negedge mux_out[pair]);
    end
  endtask

  task automatic wait_lock(input int pair, output realtime lock_ns);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      ring_read(REG_LANE_STATUS, status);
    end while (status[2 * pair +: 2] !== 2'b11 && $realtime - start < LOCK_LIMIT_NS);
    lock_ns = $realtime - start;
    if (status[2 * pair +: 2] !== 2'b11) begin
      error($sformatf("pair %0d not locked %0.1f ns after its enable (LANE_STATUS %h)", pair,
                      LOCK_LIMIT_NS, status));
    end
  endtask

  // rate changes of the specification's procedure
  logic [5:0] ctrl = 6'b00_0000;
  int switches = 0;
  int resumes = 0;
  int worst_resume = 0;
  realtime worst_switch [2];
  realtime shortest_gap [2];

  // one select change with the lanes disabled, then the procedure's wait for the mux
  task automatic switch_rate(input int pair, input logic to_1g);
    realtime switch_ns;
    realtime gap_ns;
    realtime limit_ns;
    realtime new_first;

    ctrl[4 + pair] = to_1g;
    ring_write(REG_CTRL, 32'(ctrl));
    if (rate_1g[pair] !== to_1g) begin
      error($sformatf("pair %0d rate register reads %b after the write", pair, rate_1g[pair]));
    end
    line_1g[pair] = to_1g;
    #PROCEDURE_WAIT_NS;

    limit_ns = to_1g ? SWITCH_TO_1G_NS : SWITCH_TO_10G_NS;
    new_first = to_1g ? first_rise1[pair] : first_rise10[pair];
    if (new_first < 0.0) begin
      error($sformatf("pair %0d: no pulse of the new clock %0.1f ns after the select", pair,
                      $realtime - select_time[pair]));
      new_first = $realtime;
    end
    switch_ns = new_first - select_time[pair];
    gap_ns = new_first - (to_1g ? last_fall10[pair] : last_fall1[pair]);
    if (switch_ns > limit_ns) begin
      error($sformatf("pair %0d: first pulse of the new clock %0.2f ns after the select, limit %0.1f",
                      pair, switch_ns, limit_ns));
    end
    if (gap_ns <= 0.0) begin
      error($sformatf("pair %0d: the new gate opened %0.2f ns before the old one closed", pair, -gap_ns));
    end
    if (switch_ns > worst_switch[to_1g]) begin
      worst_switch[to_1g] = switch_ns;
    end
    if (gap_ns < shortest_gap[to_1g]) begin
      shortest_gap[to_1g] = gap_ns;
    end
    switches++;
    $display("%t: pair %0d to %0s: new clock %0.2f ns after the select (limit %0.1f), low gap %0.2f ns from the old clock",
             $realtime, pair, to_1g ? "1G" : "10G", switch_ns, limit_ns, gap_ns);
  endtask

  // The whole procedure. While the lanes are disabled the select also goes back and forth
  // extra times, each with the procedure's wait, so that the switch meets the sources at more
  // phases.
  task automatic rate_change(input int pair, input logic to_1g, input int extra);
    logic [31:0] status;
    realtime lock_ns;
    int cycles;
    int polls;

    // line quiet, both lanes disabled, and their bursts ended
    line_quiet[pair] = 1;
    ctrl[2 * pair +: 2] = 2'b00;
    ring_write(REG_CTRL, 32'(ctrl));
    #PROCEDURE_WAIT_NS;
    polls = 0;
    do begin
      ring_read(REG_LANE_STATUS, status);
      polls++;
    end while (status[4 + 2 * pair +: 2] !== 2'b00 && polls < 50);
    if (status[4 + 2 * pair +: 2] !== 2'b00) begin
      error($sformatf("pair %0d still in burst (LANE_STATUS %h)", pair, status));
    end

    for (int k = 0; k < extra; k++) begin
      switch_rate(pair, to_1g);
      switch_rate(pair, !to_1g);
    end
    switch_rate(pair, to_1g);
    line_quiet[pair] = 0;

    // enable again and count the new clock's cycles until the lanes run
    ctrl[2 * pair +: 2] = 2'b11;
    fork
      ring_write(REG_CTRL, 32'(ctrl));
      count_resume(pair, cycles);
    join
    if (cycles > RESUME_CYCLES) begin
      error($sformatf("pair %0d resumed %0d cycles after the enable, limit %0d", pair, cycles,
                      RESUME_CYCLES));
    end
    if (cycles > worst_resume) begin
      worst_resume = cycles;
    end
    wait_lock(pair, lock_ns);
    resumes++;
    $display("%t: pair %0d at %0s: resumed %0d cycles after the enable (limit %0d), locked %0.1f ns later",
             $realtime, pair, to_1g ? "1G" : "10G", cycles, RESUME_CYCLES, lock_ns);
  endtask

  // watchdog
  initial begin
    #200000;
    error("watchdog expired");
    $display("MUX_SWITCH FAIL");
    $finish;
  end

  initial begin
    int repeats;
    int extra;
    logic [31:0] value;
    realtime lock_ns;

    $timeformat(-9, 2, " ns", 0);
    for (int rate = 0; rate < 2; rate++) begin
      worst_switch[rate] = 0.0;
      shortest_gap[rate] = 1.0e9;
    end
    repeats = 1;
    extra = 4;
    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("extra=%d", extra));

    // power-up reset, every clock running
    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    lane_a_rst_n = 1;
    lane_b_rst_n = 1;
    #200;

    // Both pairs at 10G. The probes must read the reset state first, so that an inverted
    // probe cannot pass.
    if (lane_en !== 4'b0000 || rate_1g !== 2'b00 || lane_active !== 4'b0000) begin
      error($sformatf("probes after reset: enables %b, rates %b, active %b", lane_en, rate_1g, lane_active));
    end
    ctrl = 6'b00_1111;
    ring_write(REG_CTRL, 32'(ctrl));
    ring_read(REG_CTRL, value);
    if (value[5:0] !== ctrl || lane_en !== 4'b1111 || rate_1g !== 2'b00) begin
      error($sformatf("CTRL reads %h, probes: enables %b, rates %b", value, lane_en, rate_1g));
    end
    wait_lock(0, lock_ns);
    wait_lock(1, lock_ns);
    checking = 1;

    for (int repeat_index = 0; repeat_index < repeats; repeat_index++) begin
      for (int pair = 0; pair < 2; pair++) begin
        rate_change(pair, 1, extra);
        rate_change(pair, 0, extra);
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      $display("pair %0d: shortest high pulse %0.4f ns, shortest low pulse %0.4f ns, limit %0.4f ns",
               pair, shortest_high[pair], shortest_low[pair], MIN_PULSE_NS);
    end
    $display("%0d switches: new clock at most %0.2f ns after the select to 10G and %0.2f ns to 1G, low gap at least %0.2f ns to 10G and %0.2f ns to 1G",
             switches, worst_switch[0], worst_switch[1], shortest_gap[0], shortest_gap[1]);
    $display("%0d resumes: at most %0d cycles of the new clock", resumes, worst_resume);
    if (errors == 0 && resumes == 4 * repeats && switches == 4 * repeats * (2 * extra + 1)) begin
      $display("MUX_SWITCH PASS");
    end else begin
      $display("MUX_SWITCH FAIL");
    end
    $finish;
  end

endmodule
