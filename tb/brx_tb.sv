`timescale 1ns/1ps

module brx_tb;
  import brx_model_pkg::*;

  // register map of the ring node
  localparam logic [15:0] REG_CTRL       = 16'h0001;
  localparam logic [15:0] REG_LANE_STATUS = 16'h0002;
  localparam logic [15:0] REG_IDLE_RUN   = 16'h0008;
  localparam logic [15:0] REG_GUARD      = 16'h0009;
  localparam logic [15:0] REG_WIN_MARGIN = 16'h000A;
  localparam logic [15:0] REG_TBL_DATA0  = 16'h0020;
  localparam logic [15:0] REG_TBL_CMD    = 16'h0024;
  localparam logic [15:0] REG_TBL_STATUS = 16'h0025;
  localparam logic [15:0] REG_COUNTERS   = 16'h0040;
  localparam logic [15:0] REG_GNT_OVERFLOW = 16'h0080;
  localparam int TBL_LLID   = 0;
  localparam int TBL_QSTATE = 1;
  localparam int TBL_SCHED  = 2;

  function automatic logic [15:0] counter_addr(int port, int index);
    return REG_COUNTERS + 16'(port * 16 + index);
  endfunction

  function automatic logic [31:0] table_cmd(bit write, int table_sel, int port, int index);
    return {write, 15'd0, 8'(index), 2'd0, 2'(port), 2'd0, 2'(table_sel)};
  endfunction

  function automatic logic [31:0] ctrl_word(bit rate_a_1g, bit rate_b_1g, logic [3:0] lanes);
    return {26'd0, rate_b_1g, rate_a_1g, lanes};
  endfunction

  // receive-time latency window from the delimiter at the pins to the latched time, in TQ
  localparam int LAT_MIN_TQ = 0;
  localparam int LAT_MAX_TQ = 8;
  localparam int LAT_NOM_TQ = 3;

  // clocks
  real core_period = 1.000;
  real pcs10_period = 3.103;
  real pcs1_period = 8.000;
  real ring_period = 5.000;
  real scan_period = 10.000;

  logic core_clk = 0;
  logic pcs10_clk = 0;
  logic pcs1_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;

  // the resets start released, so that power_up asserts them with an edge at time 0
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic lane_a_rst_n = 1;
  logic lane_b_rst_n = 1;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic [31:0] lane_data[4];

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
  logic [65:0] cw_in_data[2];
  logic cw_in_valid[2];
  logic cw_in_lane[2];
  logic cw_in_start[2];
  logic cw_in_fail[2];
  logic cw_in_end[2];

  wire [63:0] pb_data;
  wire pb_valid;
  wire pb_sof;
  wire pb_eof;
  wire pb_ctrl;
  wire pb_rst;
  wire [2:0] pb_bytes;
  wire [1:0] pb_port;
  wire [7:0] pb_link;
  logic pb_credit = 0;

  wire alc_rpt_valid;
  wire [1:0] alc_rpt_port;
  wire [7:0] alc_rpt_link;
  wire [127:0] alc_rpt_queue;
  logic alc_rpt_ready = 0;
  logic alc_gnt_valid = 0;
  logic [1:0] alc_gnt_port = '0;
  logic [63:0] alc_gnt_data = '0;
  wire [3:0] alc_gnt_ready;

  logic [31:0] mpcp_time = '0;

  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  brx dut (
    .core_clk(core_clk),
    .pcs10_clk(pcs10_clk),
    .pcs1_clk(pcs1_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .lane_a_rst_n(lane_a_rst_n),
    .lane_b_rst_n(lane_b_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .cwa_out_data(cwa_out_data),
    .cwa_out_valid(cwa_out_valid),
    .cwa_out_lane(cwa_out_lane),
    .cwa_out_start(cwa_out_start),
    .cwa_out_end(cwa_out_end),
    .cwb_out_data(cwb_out_data),
    .cwb_out_valid(cwb_out_valid),
    .cwb_out_lane(cwb_out_lane),
    .cwb_out_start(cwb_out_start),
    .cwb_out_end(cwb_out_end),
    .cwa_in_data(cw_in_data[0]),
    .cwa_in_valid(cw_in_valid[0]),
    .cwa_in_lane(cw_in_lane[0]),
    .cwa_in_start(cw_in_start[0]),
    .cwa_in_fail(cw_in_fail[0]),
    .cwa_in_end(cw_in_end[0]),
    .cwb_in_data(cw_in_data[1]),
    .cwb_in_valid(cw_in_valid[1]),
    .cwb_in_lane(cw_in_lane[1]),
    .cwb_in_start(cw_in_start[1]),
    .cwb_in_fail(cw_in_fail[1]),
    .cwb_in_end(cw_in_end[1]),
    .pb_data(pb_data),
    .pb_valid(pb_valid),
    .pb_sof(pb_sof),
    .pb_eof(pb_eof),
    .pb_ctrl(pb_ctrl),
    .pb_rst(pb_rst),
    .pb_bytes(pb_bytes),
    .pb_port(pb_port),
    .pb_link(pb_link),
    .pb_credit(pb_credit),
    .alc_rpt_valid(alc_rpt_valid),
    .alc_rpt_port(alc_rpt_port),
    .alc_rpt_link(alc_rpt_link),
    .alc_rpt_queue(alc_rpt_queue),
    .alc_rpt_ready(alc_rpt_ready),
    .alc_gnt_valid(alc_gnt_valid),
    .alc_gnt_port(alc_gnt_port),
    .alc_gnt_data(alc_gnt_data),
    .alc_gnt_ready(alc_gnt_ready),
    .mpcp_time(mpcp_time),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // run control
  string test_name;
  int seed;
  int errors = 0;
  bit finished = 0;
  brx_ref model;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("%0t ERROR: %s", $realtime, message);
    if (errors == 1)
      $display("FIRST MISMATCH: %s", message);
    if (errors > 40) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("%0t %s", $realtime, message);
  endtask

  // clock generators with random start phases
  // The phases are drawn by the test process after it reseeds, so that they follow +seed.
  bit phases_drawn = 0;
  real core_phase;
  real pcs10_phase;
  real pcs1_phase;
  real ring_phase;

  // line clocks held low while set
  bit line_clocks_stopped = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    wait (phases_drawn);
    #(core_phase);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    wait (phases_drawn);
    #(pcs10_phase);
    forever begin
      #(pcs10_period / 2.0);
      if (pcs10_clk || !line_clocks_stopped)
        pcs10_clk = ~pcs10_clk;
    end
  end

  initial begin
    wait (phases_drawn);
    #(pcs1_phase);
    forever begin
      #(pcs1_period / 2.0);
      if (pcs1_clk || !line_clocks_stopped)
        pcs1_clk = ~pcs1_clk;
    end
  end

  initial begin
    wait (phases_drawn);
    #(ring_phase);
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin
    forever begin
      #(scan_period / 2.0) scan_clk = ~scan_clk;
    end
  end

  // outputs are judged only once the power-up reset has acted
  bit armed = 0;

  // core time base
  longint core_cycle = 0;
  longint mpcp_count = 0;
  real mpcp_tick_time = 0.0;
  int mpcp_phase = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(negedge core_clk) begin
    mpcp_phase <= (mpcp_phase == 15) ? 0 : mpcp_phase + 1;
    if (mpcp_phase == 15) begin
      mpcp_count <= mpcp_count + 1;
      mpcp_time <= 32'(mpcp_count + 1);
      mpcp_tick_time <= $realtime;
    end
  end

  // mpcp time as a real number of TQ at the current instant
  function automatic real tq_now();
    return real'(mpcp_count) + ($realtime - mpcp_tick_time) / (16.0 * core_period);
  endfunction

  // lane configuration as driven by the bench
  bit pair_1g[2] = '{0, 0};
  bit lane_on[4] = '{0, 0, 0, 0};
  bit line_noise[4] = '{0, 0, 0, 0};

  // line sources
  typedef struct {
    logic [65:0] bits;
    int n;
    int marker;
  } chunk_t;

  typedef struct {
    longint endpos;
    int burst;
  } mark_t;

  chunk_t line_queue[4][$];
  logic [131:0] line_buf[4];
  int line_bits[4] = '{0, 0, 0, 0};
  longint line_emitted[4] = '{0, 0, 0, 0};
  mark_t line_marks[4][$];

  // bursts known to the bench
  real burst_line_tq[int];
  longint burst_bd[int];
  int burst_port[int];
  brx_burst10g burst10_by_id[int];
  real lat_min_seen = 1.0e9;
  real lat_max_seen = -1.0e9;
  real rate_lat_min[2] = '{1.0e9, 1.0e9};
  real rate_lat_max[2] = '{-1.0e9, -1.0e9};
  bit burst_is_1g[int];
  int next_burst_id = 0;
  int next_frame_id = 0;
  brx_frame frame_by_id[int];

  // decoder truth, armed when the delimiter leaves the line
  brx_burst10g truth_pending[4][$];
  brx_burst10g truth_armed[4][$];

  function automatic logic [65:0] mask_bits(int n);
    logic [65:0] m;
    m = '1;
    if (n < 66)
      m = (66'd1 << n) - 66'd1;
    return m;
  endfunction

  bit trace_line = 0;

  // ports whose counters are checked loosely after frames were lost on purpose
  bit port_loose[4] = '{0, 0, 0, 0};

  // every frame of a burst that the lane never receives may be lost
  function automatic void burst_lost(int burst);
    for (int p = 0; p < 4; p++) begin
      foreach (model.north[p][i])
        if (model.north[p][i].burst == burst) begin
          model.north[p][i].maybe = 1;
          port_loose[p] = 1;
        end
      foreach (model.reports[p][i])
        if (frame_by_id[model.reports[p][i].frame].burst == burst) begin
          frame_by_id[model.reports[p][i].frame].maybe = 1;
          port_loose[p] = 1;
        end
    end
  endfunction

  task automatic line_step(int lane, int width);
    chunk_t c;
    logic [131:0] wide;
    while (line_bits[lane] < width) begin
      if (line_queue[lane].size() > 0) begin
        c = line_queue[lane].pop_front();
      end else begin
        c.n = width;
        c.marker = -1;
        if (line_noise[lane])
          c.bits = {2'b00, $urandom(), $urandom()};
        else
          c.bits = '0;
      end
      wide = 132'(c.bits & mask_bits(c.n));
      line_buf[lane] = line_buf[lane] | (wide << line_bits[lane]);
      line_bits[lane] += c.n;
      if (c.marker >= 0) begin
        mark_t m;
        m.endpos = line_emitted[lane] + line_bits[lane];
        m.burst = c.marker;
        line_marks[lane].push_back(m);
      end
    end
    if (trace_line && lane == 0)
      $display("LINE %h", line_buf[lane][31:0]);
    if (width == 32)
      lane_data[lane] = line_buf[lane][31:0];
    else
      lane_data[lane] = {22'd0, line_buf[lane][9:0]};
    line_buf[lane] = line_buf[lane] >> width;
    line_bits[lane] -= width;
    line_emitted[lane] += width;
    while (line_marks[lane].size() > 0 && line_marks[lane][0].endpos <= line_emitted[lane]) begin
      mark_t m;
      m = line_marks[lane].pop_front();
      burst_line_tq[m.burst] = tq_now() + ((width == 32) ? pcs10_period : pcs1_period) / 2.0 / (16.0 * core_period);
      // a disabled lane starts no burst (block specification, Rate change and Power-up reset)
      if (!lane_on[lane]) begin
        burst_lost(m.burst);
        if (truth_pending[lane].size() > 0 && truth_pending[lane][0].id == m.burst)
          void'(truth_pending[lane].pop_front());
        continue;
      end
      if (truth_pending[lane].size() > 0 && truth_pending[lane][0].id == m.burst) begin
        if (truth_armed[lane].size() > 0 && dec_index[lane] == 0 && dec_return[lane].size() == 0) begin
          fail($sformatf("lane %0d burst %0d never reached the decoder", lane, truth_armed[lane][0].id));
          truth_armed[lane].delete();
        end
        truth_armed[lane].push_back(truth_pending[lane].pop_front());
      end
    end
  endtask

  always @(negedge pcs10_clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (!pair_1g[lane / 2])
        line_step(lane, 32);
  end

  always @(negedge pcs1_clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (pair_1g[lane / 2])
        line_step(lane, 10);
  end

  function automatic bit line_idle(int lane);
    return line_queue[lane].size() == 0;
  endfunction

  // decoder model, one per pair, on pcs10_clk
  typedef struct {
    logic [65:0] data;
    bit start;
    bit fail;
    bit end_beat;
    longint due;
    int fcs_frame;
  } ret_t;

  typedef struct {
    logic [65:0] clean;
    bit fail;
    int fcs_frame;
  } cw_block_t;

  ret_t dec_return[4][$];
  cw_block_t dec_codeword[4][$];
  int dec_index[4] = '{0, 0, 0, 0};
  longint dec_last_due[4] = '{0, 0, 0, 0};
  longint pcs10_cycle = 0;
  int dec_latency_min = 3;
  int dec_latency_max = 30;
  int dec_turn[2] = '{0, 0};
  int dec_blocks_in = 0;
  int dec_end_beats[4] = '{0, 0, 0, 0};
  longint fcs_cycle[int];
  longint delivered_waiting = 0;
  bit dec_flush[2] = '{0, 0};
  int watch_frame = -1;
  real watch_time = -1.0;

  task automatic dec_close_codeword(int lane, int latency);
    int n;
    int d;
    bit f;
    ret_t r;
    n = dec_codeword[lane].size();
    if (n == 0)
      return;
    d = (n == 31) ? 27 : ((n > 4) ? n - 4 : 0);
    f = 0;
    foreach (dec_codeword[lane][i])
      f = f | dec_codeword[lane][i].fail;
    if (n < 31 && truth_armed[lane].size() > 0 && truth_armed[lane][0].open_end)
      f = 1;
    for (int i = 0; i < d; i++) begin
      if (dec_codeword[lane][i].fcs_frame == watch_frame && watch_frame >= 0)
        watch_time = $realtime;
      r.data = dec_codeword[lane][i].clean;
      r.start = (i == 0);
      r.fail = f;
      r.end_beat = 0;
      r.fcs_frame = dec_codeword[lane][i].fcs_frame;
      r.due = pcs10_cycle + latency;
      if (r.due < dec_last_due[lane])
        r.due = dec_last_due[lane];
      dec_last_due[lane] = r.due;
      dec_return[lane].push_back(r);
    end
    dec_codeword[lane].delete();
  endtask

  function automatic int dec_latency(int lane);
    if (truth_armed[lane].size() > 0 && truth_armed[lane][0].decoder_latency >= 0)
      return truth_armed[lane][0].decoder_latency;
    return $urandom_range(dec_latency_min, dec_latency_max);
  endfunction

  task automatic dec_input(int pair, bit valid, bit lane_bit, logic [65:0] data, bit start, bit end_beat);
    int lane;
    cw_block_t cb;
    ret_t r;
    brx_burst10g b;
    if (valid !== 1'b1 || !armed || (pair == 0 && lane_a_rst_n !== 1'b1) || (pair == 1 && lane_b_rst_n !== 1'b1))
      return;
    lane = 2 * pair + lane_bit;
    if (pair_1g[pair]) begin
      fail($sformatf("codeword beat on pair %0d at 1G", pair));
      return;
    end
    if (end_beat) begin
      dec_end_beats[lane]++;
      dec_close_codeword(lane, dec_latency(lane));
      r.data = '0;
      r.start = 0;
      r.fail = 0;
      r.end_beat = 1;
      r.fcs_frame = -1;
      r.due = dec_last_due[lane] + 1;
      if (r.due < pcs10_cycle + 1)
        r.due = pcs10_cycle + 1;
      dec_last_due[lane] = r.due;
      dec_return[lane].push_back(r);
      if (truth_armed[lane].size() > 0) begin
        b = truth_armed[lane][0];
        if (!b.open_end && b.cut_after < 0 && dec_index[lane] != b.blocks.size())
          fail($sformatf("lane %0d burst %0d: %0d blocks sent to the decoder, %0d expected",
                         lane, b.id, dec_index[lane], b.blocks.size()));
        if (b.cut_after >= 0 && dec_index[lane] < b.blocks.size())
          fail($sformatf("lane %0d burst %0d cut: only %0d of %0d blocks before the end beat",
                         lane, b.id, dec_index[lane], b.blocks.size()));
        void'(truth_armed[lane].pop_front());
      end
      dec_index[lane] = 0;
      return;
    end
    dec_blocks_in++;
    if (start && dec_codeword[lane].size() > 0) begin
      fail($sformatf("lane %0d: codeword start after %0d blocks", lane, dec_codeword[lane].size()));
      dec_close_codeword(lane, dec_latency(lane));
    end
    cb.clean = data;
    cb.fail = 0;
    cb.fcs_frame = -1;
    if (truth_armed[lane].size() > 0) begin
      b = truth_armed[lane][0];
      if (dec_index[lane] < b.blocks.size()) begin
        if (data !== b.blocks[dec_index[lane]].line) begin
          string where;
          where = "";
          foreach (burst10_by_id[id])
            foreach (burst10_by_id[id].blocks[k])
              if (burst10_by_id[id].blocks[k].line === data && where == "")
                where = $sformatf(" (block %0d of burst %0d, lane %0d)", k, id, burst10_by_id[id].port);
          fail($sformatf("lane %0d burst %0d block %0d to decoder %h, line %h%s", lane, b.id,
                         dec_index[lane], data, b.blocks[dec_index[lane]].line, where));
        end
        if (start !== (b.blocks[dec_index[lane]].position == 0))
          fail($sformatf("lane %0d burst %0d block %0d start flag %0b", lane, b.id, dec_index[lane], start));
        cb.clean = b.blocks[dec_index[lane]].clean;
        cb.fail = b.blocks[dec_index[lane]].fail;
        cb.fcs_frame = b.blocks[dec_index[lane]].fcs_frame;
      end else if (b.cut_after >= 0 || b.open_end) begin
        cb.fail = 1;
      end else begin
        fail($sformatf("lane %0d burst %0d: block %0d beyond the burst end", lane, b.id, dec_index[lane]));
      end
    end else if (start && dec_index[lane] == 0) begin
      cb.fail = 1;
    end
    dec_index[lane]++;
    dec_codeword[lane].push_back(cb);
    if (dec_codeword[lane].size() == 31)
      dec_close_codeword(lane, dec_latency(lane));
  endtask

  task automatic dec_output(int pair);
    int pick;
    int l0;
    int l1;
    ret_t r;
    l0 = 2 * pair;
    l1 = 2 * pair + 1;
    pick = -1;
    if (dec_turn[pair] == 0) begin
      if (dec_return[l0].size() > 0 && dec_return[l0][0].due <= pcs10_cycle)
        pick = 0;
      else if (dec_return[l1].size() > 0 && dec_return[l1][0].due <= pcs10_cycle)
        pick = 1;
    end else begin
      if (dec_return[l1].size() > 0 && dec_return[l1][0].due <= pcs10_cycle)
        pick = 1;
      else if (dec_return[l0].size() > 0 && dec_return[l0][0].due <= pcs10_cycle)
        pick = 0;
    end
    if (pick < 0) begin
      cw_in_valid[pair] = 0;
      cw_in_data[pair] = '0;
      cw_in_start[pair] = 0;
      cw_in_fail[pair] = 0;
      cw_in_end[pair] = 0;
      cw_in_lane[pair] = 0;
      return;
    end
    dec_turn[pair] = 1 - pick;
    r = dec_return[2 * pair + pick].pop_front();
    cw_in_valid[pair] = 1;
    cw_in_lane[pair] = pick[0];
    cw_in_data[pair] = r.data;
    cw_in_start[pair] = r.start;
    cw_in_fail[pair] = r.fail;
    cw_in_end[pair] = r.end_beat;
    if (r.fcs_frame >= 0) begin
      fcs_cycle[r.fcs_frame] = core_cycle;
      if (frame_by_id.exists(r.fcs_frame) && frame_by_id[r.fcs_frame].expect_north)
        delivered_waiting++;
    end
  endtask

  always @(negedge pcs10_clk) begin
    pcs10_cycle <= pcs10_cycle + 1;
    dec_input(0, cwa_out_valid, cwa_out_lane, cwa_out_data, cwa_out_start, cwa_out_end);
    dec_input(1, cwb_out_valid, cwb_out_lane, cwb_out_data, cwb_out_start, cwb_out_end);
    for (int pair = 0; pair < 2; pair++) begin
      if (dec_flush[pair]) begin
        for (int l = 2 * pair; l < 2 * pair + 2; l++) begin
          dec_return[l].delete();
          dec_codeword[l].delete();
          truth_armed[l].delete();
          dec_index[l] = 0;
        end
        dec_flush[pair] = 0;
      end
      dec_output(pair);
    end
  end

  // packet buffer
  int pb_capacity = 2048;
  int pb_avail = 0;
  int pb_occupied = 0;
  longint credits_given = 0;
  longint words_taken = 0;
  bit pb_starve = 0;
  bit pb_random = 0;
  longint north_words = 0;
  longint north_bytes = 0;
  longint north_frames = 0;
  longint north_lost = 0;
  bit lossy = 0;
  bit north_in_frame = 0;
  int north_port;
  int north_link;
  bit north_ctrl;
  bytes_t north_data;
  int north_delivered[4] = '{0, 0, 0, 0};
  int north_lost_port[4] = '{0, 0, 0, 0};

  // workload measurement
  bit measure = 0;
  longint wait_cycles = 0;
  longint wait_bytes = 0;

  function automatic bit compare_frame(brx_frame f, int link, bit ctrl, bytes_t data, output string why);
    why = "";
    if (data.size() != f.data.size()) begin
      why = $sformatf("length %0d, expected %0d", data.size(), f.data.size());
      return 0;
    end
    for (int i = 0; i < data.size(); i++) begin
      if (f.kind == KIND_CTRL && i >= 60 && i < 64)
        continue;
      if (data[i] != f.data[i]) begin
        why = $sformatf("byte %0d is %h, expected %h", i, data[i], f.data[i]);
        return 0;
      end
    end
    if (link != f.link) begin
      why = $sformatf("link %0d, expected %0d", link, f.link);
      return 0;
    end
    if (ctrl != (f.kind == KIND_CTRL)) begin
      why = $sformatf("ctrl %0b", ctrl);
      return 0;
    end
    return 1;
  endfunction

  // delimiter time of a burst, checked against the window and bound at first sight
  task automatic check_bd(int burst, longint bd, string what);
    real x;
    if (!burst_line_tq.exists(burst)) begin
      fail($sformatf("%s: burst %0d has no delimiter time on the line", what, burst));
      return;
    end
    if (burst_bd.exists(burst)) begin
      if (burst_bd[burst] != bd)
        fail($sformatf("%s: burst %0d delimiter time %0d, earlier frames of the burst gave %0d",
                       what, burst, bd, burst_bd[burst]));
      return;
    end
    burst_bd[burst] = bd;
    x = real'(bd) - burst_line_tq[burst];
    if (x < LAT_MIN_TQ - 1 || x > LAT_MAX_TQ)
      fail($sformatf("%s: burst %0d latched time %0d is %0.2f TQ after the delimiter at the pins",
                     what, burst, bd, x));
    if (x < lat_min_seen)
      lat_min_seen = x;
    if (x > lat_max_seen)
      lat_max_seen = x;
    if (burst_is_1g.exists(burst)) begin
      if (x < rate_lat_min[burst_is_1g[burst]])
        rate_lat_min[burst_is_1g[burst]] = x;
      if (x > rate_lat_max[burst_is_1g[burst]])
        rate_lat_max[burst_is_1g[burst]] = x;
    end
  endtask

  task automatic north_frame_done();
    brx_frame f;
    string why;
    string first_why;
    longint rx;
    int match;
    north_frames++;
    north_delivered[north_port]++;
    match = -1;
    first_why = "";
    foreach (model.north[north_port][i]) begin
      f = model.north[north_port][i];
      if (compare_frame(f, north_link, north_ctrl, north_data, why)) begin
        match = i;
        break;
      end
      if (i == 0)
        first_why = why;
      if (!f.maybe && !lossy)
        break;
    end
    if (match < 0) begin
      if (model.north[north_port].size() > 0) begin
        f = model.north[north_port][0];
        fail($sformatf("north port %0d: %s: %s", north_port, f.describe(), first_why));
        void'(model.north[north_port].pop_front());
      end else begin
        fail($sformatf("north port %0d: unexpected frame of %0d bytes link %0d", north_port,
                       north_data.size(), north_link));
      end
      return;
    end
    for (int i = 0; i < match; i++) begin
      f = model.north[north_port].pop_front();
      north_lost++;
      north_lost_port[north_port]++;
      if (fcs_cycle.exists(f.id) && delivered_waiting > 0)
        delivered_waiting--;
    end
    f = model.north[north_port].pop_front();
    if (f.kind == KIND_CTRL) begin
      rx = {north_data[60], north_data[61], north_data[62], north_data[63]};
      check_bd(f.burst, rx - f.tq_offset, $sformatf("port %0d ctrl frame %0d receive time", north_port, f.id));
    end
    if (fcs_cycle.exists(f.id) && delivered_waiting > 0)
      delivered_waiting--;
  endtask

  always @(negedge core_clk) begin
    // credits
    if (pb_rst !== 1'b0 || !armed) begin
      pb_credit <= 0;
      pb_avail = pb_capacity;
      pb_occupied = 0;
      credits_given = 0;
      words_taken = 0;
      if (pb_valid === 1'b1 && armed)
        fail("pb_valid while pb_rst is high");
      if ((pb_sof === 1'b1 || pb_eof === 1'b1) && armed)
        fail($sformatf("pb_sof %b pb_eof %b while pb_rst is high", pb_sof, pb_eof));
      if (north_in_frame) begin
        north_in_frame = 0;
        north_lost++;
      end
    end else begin
      if (pb_occupied > 0 && (!pb_random || $urandom_range(0, 3) != 0)) begin
        pb_occupied--;
        pb_avail++;
      end
      // a buffer made smaller while credits are out issues none until they fall below its size
      if (pb_avail > 0 && !pb_starve && credits_given - words_taken + pb_occupied < pb_capacity) begin
        pb_credit <= 1;
        pb_avail--;
        credits_given++;
      end else begin
        pb_credit <= 0;
      end
    end

    // north port
    if (!armed) begin
    end else if (pb_rst !== 1'b1 && pb_valid === 1'b1) begin
      words_taken++;
      pb_occupied++;
      north_words++;
      if (words_taken > credits_given)
        fail("north word without a credit");
      if (pb_sof) begin
        if (north_in_frame)
          fail("pb_sof inside a frame");
        north_in_frame = 1;
        north_port = pb_port;
        north_link = pb_link;
        north_ctrl = pb_ctrl;
        north_data.delete();
        if (credits_given - words_taken + 1 < 1)
          fail("frame started without credit");
      end else if (!north_in_frame) begin
        fail("pb_valid outside a frame");
      end
      if (north_in_frame) begin
        int count;
        if (pb_port != north_port || pb_link != north_link || pb_ctrl != north_ctrl)
          fail("pb_port, pb_link or pb_ctrl changed inside a frame");
        count = 8;
        if (pb_eof && pb_bytes != 0)
          count = pb_bytes;
        for (int i = 0; i < count; i++)
          north_data.push_back(pb_data[8*i +: 8]);
        if (measure && delivered_waiting > 0)
          wait_bytes += count;
        if (north_data.size() > 1600)
          fail("north frame longer than 1600 bytes");
        if (pb_eof) begin
          north_in_frame = 0;
          north_frame_done();
        end
      end
    end else if (north_in_frame && pb_rst !== 1'b1) begin
      fail("north frame stalled: pb_valid low between sof and eof");
    end
    if (measure && delivered_waiting > 0)
      wait_cycles++;
  end

  // allocator: report receiver
  typedef struct {
    int port;
    logic [7:0] link;
    logic [127:0] queue;
  } rpt_beat_t;

  rpt_beat_t rpt_fifo[$];
  bit rpt_stalls = 0;
  bit rpt_hold = 0;
  int rpt_stall_left = 0;
  bit rpt_ready_hist[4] = '{0, 0, 0, 0};
  int rpt_seen = 0;
  int report_cycles_max = -1;
  int report_cycles_count = 0;
  longint rpt_last_beat_cycle = -1000;
  longint rpt_ready_low_cycle = -1000;
  logic [7:0] rpt_known[4][256];
  // reports skipped as lost; with rpt_drop_merged the skipped ones were merged into the table
  // and only not sent (RPT_DROPS), so their queue values stay known
  int rpt_lost = 0;
  bit rpt_drop_merged = 0;
  logic [127:0] last_rpt_queue;
  int last_rpt_frame = -1;
  brx_frame last_report[4][256];

  // the expected queue values are the merge in line order that the model made for the frame;
  // a report lost on purpose leaves the queues it carried unknown until a later report sets them,
  // so the queues of lost reports skipped ahead of a candidate are not compared (unknown)
  function automatic bit report_matches(int port, brx_frame f, logic [7:0] link, logic [127:0] queue,
                                        logic [7:0] unknown);
    logic [7:0] known;
    if (link != f.link)
      return 0;
    known = (rpt_known[port][f.link] & ~unknown) | f.bitmap;
    for (int q = 0; q < 8; q++)
      if (known[q] && queue[16*q +: 16] !== f.merged[16*q +: 16])
        return 0;
    return 1;
  endfunction

  task automatic report_beat(int port, logic [7:0] link, logic [127:0] queue);
    brx_frame f;
    brx_frame head;
    int match;
    logic [7:0] known;
    logic [7:0] skipped;
    longint latency;
    bit contended;
    rpt_seen++;
    match = -1;
    head = null;
    skipped = '0;
    foreach (model.reports[port][i]) begin
      if (model.reports[port][i].frame < 0)
        continue;
      f = frame_by_id[model.reports[port][i].frame];
      if (head == null)
        head = f;
      if (report_matches(port, f, link, queue, skipped)) begin
        match = i;
        break;
      end
      if (!f.maybe && !lossy)
        break;
      if (f.link == link && !rpt_drop_merged)
        skipped |= f.bitmap;
    end
    if (match < 0) begin
      rpt_last_beat_cycle = core_cycle;
      if (head == null) begin
        fail($sformatf("unexpected report port %0d link %0d", port, link));
        return;
      end
      while (model.reports[port][0].frame < 0)
        void'(model.reports[port].pop_front());
      void'(model.reports[port].pop_front());
      if (link != head.link) begin
        fail($sformatf("report port %0d: link %0d, expected %0d (%s)", port, link, head.link, head.describe()));
      end else begin
        known = rpt_known[port][link] | head.bitmap;
        for (int q = 0; q < 8; q++)
          if (known[q] && queue[16*q +: 16] !== head.merged[16*q +: 16])
            fail($sformatf("report port %0d link %0d queue %0d: %h, expected %h (queue %h, %s)", port, link, q,
                           queue[16*q +: 16], head.merged[16*q +: 16], queue, head.describe()));
      end
      rpt_known[port][head.link] &= ~head.bitmap;
      return;
    end
    for (int i = 0; i < match; i++) begin
      report_t lost;
      lost = model.reports[port].pop_front();
      if (lost.frame >= 0) begin
        rpt_lost++;
        if (!rpt_drop_merged)
          rpt_known[port][frame_by_id[lost.frame].link] &= ~frame_by_id[lost.frame].bitmap;
      end
    end
    f = frame_by_id[model.reports[port][0].frame];
    void'(model.reports[port].pop_front());
    rpt_known[port][link] |= f.bitmap;
    last_rpt_queue = queue;
    last_rpt_frame = f.id;
    last_report[port][f.llid[7:0]] = f;
    if (fcs_cycle.exists(f.id)) begin
      latency = core_cycle - fcs_cycle[f.id];
      contended = (core_cycle - rpt_last_beat_cycle < 30) || (core_cycle - rpt_ready_low_cycle < 30);
      foreach (fcs_cycle[id])
        if (id != f.id && frame_by_id.exists(id) && frame_by_id[id].kind == KIND_REPORT &&
            fcs_cycle[id] > fcs_cycle[f.id] - 30 && fcs_cycle[id] <= core_cycle)
          contended = 1;
      if (!contended) begin
        report_cycles_count++;
        if (latency > report_cycles_max)
          report_cycles_max = int'(latency);
        if (latency > 26)
          note($sformatf("report frame %0d latency %0d core cycles", f.id, latency));
      end
    end
    rpt_last_beat_cycle = core_cycle;
  endtask

  always @(negedge core_clk) begin
    bit ready;
    if (alc_rpt_valid === 1'b1 && armed) begin
      if (!rpt_ready_hist[1] && !rpt_ready_hist[2])
        fail("alc_rpt_valid while the allocator's registered ready was low");
      if (rpt_fifo.size() >= 8)
        fail("allocator report receiver overflow");
      else begin
        rpt_beat_t b;
        b.port = alc_rpt_port;
        b.link = alc_rpt_link;
        b.queue = alc_rpt_queue;
        rpt_fifo.push_back(b);
      end
      report_beat(alc_rpt_port, alc_rpt_link, alc_rpt_queue);
    end
    if (rpt_stall_left > 0)
      rpt_stall_left--;
    else if (rpt_stalls && $urandom_range(0, 15) == 0)
      rpt_stall_left = $urandom_range(1, 10);
    if (rpt_stall_left == 0 && rpt_fifo.size() > 0)
      void'(rpt_fifo.pop_front());
    ready = (8 - rpt_fifo.size() >= 5) && (rpt_stall_left == 0) && !rpt_hold && (core_rst_n === 1'b1);
    if (!ready)
      rpt_ready_low_cycle = core_cycle;
    alc_rpt_ready <= ready;
    rpt_ready_hist[3] = rpt_ready_hist[2];
    rpt_ready_hist[2] = rpt_ready_hist[1];
    rpt_ready_hist[1] = rpt_ready_hist[0];
    rpt_ready_hist[0] = ready;
  end

  // allocator: grant sender with registered pins
  grant_t grant_queue[4][$];
  logic [3:0] gnt_ready_d1 = '0;
  logic [3:0] gnt_ready_d2 = '0;
  int gnt_turn = 0;
  int grants_sent[4] = '{0, 0, 0, 0};
  // grant words in the order sent since the last core reset, for schedule reads
  logic [63:0] grant_log[4][$];

  always @(negedge core_clk) begin
    int pick;
    logic [3:0] usable;
    usable = gnt_ready_d2;
    gnt_ready_d2 = gnt_ready_d1;
    gnt_ready_d1 = alc_gnt_ready;
    pick = -1;
    for (int i = 0; i < 4; i++) begin
      int p;
      p = (gnt_turn + i) % 4;
      if (pick < 0 && grant_queue[p].size() > 0 && usable[p] === 1'b1)
        pick = p;
    end
    if (pick >= 0) begin
      grant_t g;
      g = grant_queue[pick].pop_front();
      grant_log[pick].push_back(grant_word(g));
      alc_gnt_valid <= 1;
      alc_gnt_port <= 2'(pick);
      alc_gnt_data <= grant_word(g);
      grants_sent[pick]++;
      gnt_turn = (pick + 1) % 4;
    end else begin
      alc_gnt_valid <= 0;
      alc_gnt_data <= '0;
    end
  end

  // end and window end of the last grant of each port, in TQ
  longint grant_end[4] = '{0, 0, 0, 0};
  longint grant_close[4] = '{0, 0, 0, 0};

  task automatic send_grant(int port, longint start, int length, int link);
    grant_t g;
    if (start + length > grant_end[port])
      grant_end[port] = start + length;
    if (start + length + WIN_MARGIN_TQ > grant_close[port])
      grant_close[port] = start + length + WIN_MARGIN_TQ;
    g.port = port;
    g.start = 32'(start);
    g.length = 16'(length);
    g.link = 8'(link);
    g.flags = '0;
    grant_queue[port].push_back(g);
    model.grant(g);
  endtask

  // ring master, one request outstanding
  typedef struct {
    logic [15:0] beat;
  } ring_beat_t;

  logic [15:0] ring_rx[$];
  int ring_tag = 1;
  bit ring_busy = 0;
  int ring_forward_seen = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && armed)
      ring_rx.push_back(ring_out_data);
  end

  task automatic ring_send(logic [15:0] beats[4]);
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= beats[i];
    end
    @(negedge ring_clk);
    ring_in_valid <= 0;
    ring_in_data <= '0;
  endtask

  task automatic ring_wait(output logic [15:0] resp[4], output bit ok, input int limit);
    int waited;
    ok = 0;
    waited = 0;
    while (ring_rx.size() < 4 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx.size() < 4) begin
      ring_rx.delete();
      return;
    end
    for (int i = 0; i < 4; i++)
      resp[i] = ring_rx.pop_front();
    ok = 1;
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                             input bit expect_silence = 0);
    logic [15:0] req[4];
    logic [15:0] resp[4];
    bit ok;
    int tag;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    tag = ring_tag;
    ring_tag = (ring_tag == 1023) ? 1 : ring_tag + 1;
    req[0] = {4'd0, write ? 2'd1 : 2'd0, 10'(tag)};
    req[1] = address;
    req[2] = wdata[15:0];
    req[3] = wdata[31:16];
    ring_rx.delete();
    ring_send(req);
    ring_wait(resp, ok, 400);
    rdata = '0;
    if (!ok) begin
      if (!expect_silence)
        fail($sformatf("ring %s of %h: no response", write ? "write" : "read", address));
    end else begin
      if (resp[0] !== {4'd0, write ? 2'd3 : 2'd2, 10'(tag)} || resp[1] !== address)
        fail($sformatf("ring response %h %h to request %h %h", resp[0], resp[1], req[0], req[1]));
      rdata = {resp[3], resp[2]};
      if (write && rdata !== wdata)
        fail($sformatf("ring write acknowledge of %h carries %h, wrote %h", address, rdata, wdata));
    end
    ring_busy = 0;
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] dummy;
    ring_access(1, address, data, dummy);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    ring_access(0, address, '0, data);
  endtask

  task automatic table_wait();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(REG_TBL_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail("table access stays busy");
  endtask

  task automatic table_write(int table_sel, int port, int index, logic [127:0] data);
    int words;
    words = (table_sel == TBL_QSTATE) ? 4 : 1;
    for (int i = 0; i < words; i++)
      ring_write(REG_TBL_DATA0 + 16'(i), data[32*i +: 32]);
    ring_write(REG_TBL_CMD, table_cmd(1, table_sel, port, index));
    table_wait();
  endtask

  task automatic table_read(int table_sel, int port, int index, output logic [127:0] data);
    logic [31:0] w;
    int words;
    words = (table_sel == TBL_QSTATE) ? 4 : ((table_sel == TBL_SCHED) ? 2 : 1);
    ring_write(REG_TBL_CMD, table_cmd(0, table_sel, port, index));
    table_wait();
    data = '0;
    for (int i = 0; i < words; i++) begin
      ring_read(REG_TBL_DATA0 + 16'(i), w);
      data[32*i +: 32] = w;
    end
  endtask

  task automatic llid_program(int port, logic [15:0] llid, int link);
    logic [31:0] e;
    e = brx_ref::llid_entry(llid, 8'(link), 16'd0);
    table_write(TBL_LLID, port, llid[7:0], {96'd0, e});
    model.llid_write(port, llid[7:0], e);
  endtask

  task automatic qstate_program(int port, int link, logic [127:0] value);
    table_write(TBL_QSTATE, port, link, value);
    model.qstate[port][link] = value;
    rpt_known[port][link] = 8'hFF;
  endtask

  // configuration
  bit via_1g_done = 0;

  task automatic configure(bit rate_a_1g, bit rate_b_1g, logic [3:0] lanes);
    // diagnostic: pass both pairs through 1G once before the first setting
    if (!via_1g_done && $test$plusargs("via1g")) begin
      via_1g_done = 1;
      configure(1, 1, 4'b1111);
    end
    ring_write(REG_CTRL, ctrl_word(pair_1g[0], pair_1g[1], 4'b0000));
    for (int i = 0; i < 4; i++)
      lane_on[i] = 0;
    repeat (20) @(negedge ring_clk);
    ring_write(REG_CTRL, ctrl_word(rate_a_1g, rate_b_1g, 4'b0000));
    pair_1g[0] = rate_a_1g;
    pair_1g[1] = rate_b_1g;
    repeat (20) @(negedge ring_clk);
    ring_write(REG_CTRL, ctrl_word(rate_a_1g, rate_b_1g, lanes));
    for (int i = 0; i < 4; i++)
      lane_on[i] = lanes[i];
    repeat (10) @(negedge ring_clk);
  endtask

  // llids of the test population: index 0x10 + k, tag 0x01, link 10 p + k + 1
  function automatic logic [15:0] llid_of(int port, int k);
    return 16'h0100 | 16'(8'h10 + 8'(4 * port) + 8'(k));
  endfunction

  function automatic int link_of(int port, int k);
    return 10 * port + k + 1;
  endfunction

  task automatic program_population(int per_port);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < per_port; k++)
        llid_program(p, llid_of(p, k), link_of(p, k));
  endtask

  // frame factories
  function automatic brx_frame new_frame(int port, logic [15:0] llid);
    brx_frame f;
    f = new(next_frame_id, port, llid);
    frame_by_id[next_frame_id] = f;
    next_frame_id++;
    return f;
  endfunction

  function automatic brx_frame data_frame(int port, logic [15:0] llid, int length);
    brx_frame f;
    f = new_frame(port, llid);
    fill_data_frame(f, length, f.id * 7 + 3);
    return f;
  endfunction

  function automatic brx_frame report_frame(int port, logic [15:0] llid, logic [7:0] bitmap, int length = 64);
    brx_frame f;
    logic [15:0] v[8];
    f = new_frame(port, llid);
    for (int q = 0; q < 8; q++)
      v[q] = 16'($urandom());
    fill_report(f, bitmap, v, 32'($urandom()), length);
    return f;
  endfunction

  function automatic brx_frame ctrl_frame(int port, logic [15:0] llid, logic [15:0] opcode);
    brx_frame f;
    f = new_frame(port, llid);
    fill_ctrl(f, opcode, 64);
    return f;
  endfunction

  // A data frame (EtherType 0x0800) whose words from word 2 on each carry the MPCP EtherType and
  // the REPORT opcode in bytes 4 to 7, with bytes 0 to 3 chosen so that those four bytes are also
  // the FCS of everything before them. Any tail of it that starts on a word boundary reads as a
  // REPORT header in its word 1, and its CRC is good after every word.
  function automatic logic [31:0] crc_unshift32(logic [31:0] state);
    bit low;
    for (int i = 0; i < 32; i++) begin
      low = state[31];
      state = state ^ (low ? 32'hEDB8_8320 : 32'd0);
      state = {state[30:0], low};
    end
    return state;
  endfunction

  function automatic brx_frame report_lookalike_frame(int port, logic [15:0] llid, int words);
    brx_frame f;
    bytes_t d;
    logic [31:0] free;
    f = new_frame(port, llid);
    d = header(48'h0200_0000_0000 | 48'(f.id), 48'h0600_0000_0000 | 48'(llid), 16'h0800);
    d.push_back(8'h45);
    d.push_back(8'h00);
    for (int w = 2; w < words; w++) begin
      free = crc_unshift32(~32'h0300_0888) ^ ~crc32(d, d.size());
      for (int i = 0; i < 4; i++)
        d.push_back(free[8*i +: 8]);
      d.push_back(8'h88);
      d.push_back(8'h08);
      d.push_back(8'h00);
      d.push_back(8'h03);
    end
    f.data = d;
    f.kind = KIND_DATA;
    return f;
  endfunction

  // 10G bursts
  function automatic brx_burst10g new_burst10(int port);
    brx_burst10g b;
    b = new(next_burst_id, port);
    burst_port[next_burst_id] = port;
    burst10_by_id[next_burst_id] = b;
    next_burst_id++;
    return b;
  endfunction

  // predicted delimiter time in TQ of a burst queued now on an idle lane
  function automatic real predict_bd_tq(int lane, int bits_before);
    real cycles;
    real period;
    int width;
    width = pair_1g[lane / 2] ? 10 : 32;
    period = pair_1g[lane / 2] ? pcs1_period : pcs10_period;
    cycles = real'(line_bits[lane] + bits_before + width - 1) / real'(width) + 1.0;
    return tq_now() + cycles * period / (16.0 * core_period);
  endfunction

  // grant placement relative to the predicted delimiter
  int grant_length_override[4] = '{-1, -1, -1, -1};

  localparam int GRANT_SLACK_TQ = 8;
  localparam int GRANT_NONE = 0;
  localparam int GRANT_ON_TIME = 1;
  localparam int GRANT_EARLY = 2;
  localparam int GRANT_LATE = 3;

  task automatic place_grant(int port, real bd_tq, int duration_tq, int kind, int link);
    longint t;
    longint start;
    if (kind == GRANT_NONE) begin
      t = longint'(bd_tq) + LAT_NOM_TQ;
      void'(model.burst_event(port, t));
      return;
    end
    t = longint'(bd_tq) + LAT_NOM_TQ;
    start = t;
    if (kind == GRANT_EARLY)
      start = t + 24;
    if (kind == GRANT_LATE)
      start = t - 24;
    // the slack past the burst is kept short, so that the next burst of the port can follow within
    // the drain of this one
    send_grant(port, start,
               (grant_length_override[port] >= 0) ? grant_length_override[port] : duration_tq + GRANT_SLACK_TQ,
               link);
    void'(model.burst_event(port, t));
  endtask

  // Grants of one port never overlap, as on any TDMA upstream, so a burst waits until the last
  // grant of its port has ended. A grant left by a burst lost in a reset then passes as missing
  // before the next burst starts, instead of taking that burst and ending it at its window end.
  // The window end of the last grant ends only the burst timed against it (interface
  // specification, Grants). The random traffic still keeps clear of it: no delimiter is sent
  // within the latency of its BURST entry before the window end, and a burst without a grant of
  // its own waits for the window end. The checker run tests bursts across a window end.
  function automatic bit burst_may_start(int port, real bd_tq, int grant_kind);
    real close;
    close = real'(grant_close[port]);
    if (bd_tq < real'(grant_end[port] + 2))
      return 0;
    if (grant_kind == GRANT_NONE)
      return bd_tq >= close + 3.0;
    return bd_tq < close - 12.0 || bd_tq >= close + 3.0;
  endfunction

  function automatic int burst10_duration_tq(brx_burst10g b);
    return (b.blocks.size() + 2) * 2 / 5 + 4;
  endfunction

  // bits of quiet line ahead of the sync pattern, random when negative
  int burst_gap = -1;

  // classify frames, register truth and put the burst on the line
  task automatic send_burst10(brx_burst10g b, int grant_kind = GRANT_ON_TIME, int bit_errors = 0);
    chunk_t c;
    int lane;
    int gap;
    int bits_before;
    real bd_tq;
    logic [65:0] blk;
    lane = b.port;
    while (!line_idle(lane))
      @(negedge pcs10_clk);
    while (!burst_may_start(b.port, predict_bd_tq(lane, 66 * (b.sp_count + 1)), grant_kind))
      @(negedge pcs10_clk);
    if (b.blocks.size() == 0)
      b.finish({$urandom(), 26'($urandom())}, $urandom());
    foreach (b.frames[i])
      model.classify(b.frames[i]);
    burst_is_1g[b.id] = 0;
    truth_pending[lane].push_back(b);
    gap = (burst_gap >= 0) ? burst_gap : $urandom_range(0, 65);
    bits_before = gap + 66 * (b.sp_count + 1);
    bd_tq = predict_bd_tq(lane, bits_before);
    place_grant(b.port, bd_tq, burst10_duration_tq(b), grant_kind, 0);

    c.marker = -1;
    c.n = gap;
    c.bits = line_noise[lane] ? {2'b00, $urandom(), $urandom()} : '0;
    if (gap > 0)
      line_queue[lane].push_back(c);
    for (int i = 0; i < b.sp_count; i++) begin
      blk = SP_PATTERN;
      if (bit_errors > 0 && i % 3 == 1)
        for (int e = 0; e < SP_THRESH; e++)
          blk[(i * 7 + e * 11) % 66] = ~blk[(i * 7 + e * 11) % 66];
      c.bits = blk;
      c.n = 66;
      line_queue[lane].push_back(c);
    end
    blk = BD_PATTERN;
    if (bit_errors > 0)
      for (int e = 0; e < BD_THRESH; e++)
        blk[e * 8 + 1] = ~blk[e * 8 + 1];
    c.bits = blk;
    c.marker = b.id;
    line_queue[lane].push_back(c);
    c.marker = -1;
    for (int i = 0; i < b.blocks.size(); i++) begin
      c.bits = b.blocks[i].line;
      line_queue[lane].push_back(c);
    end
    if (b.cut_after >= 0) begin
      c.bits = '0;
      for (int i = 0; i < 40; i++)
        line_queue[lane].push_back(c);
    end else if (b.send_ebd) begin
      blk = EBD_PATTERN;
      if (bit_errors > 0)
        for (int e = 0; e < EBD_THRESH; e++)
          blk[e * 7 + 3] = ~blk[e * 7 + 3];
      c.bits = blk;
      line_queue[lane].push_back(c);
    end
  endtask

  // flip bits of some data blocks on the line only; the decoder returns them corrected
  task automatic line_errors(brx_burst10g b, int count);
    for (int i = 0; i < count; i++) begin
      int k;
      burst_block_t blk;
      logic [65:0] flip;
      k = $urandom_range(0, b.blocks.size() - 1);
      blk = b.blocks[k];
      flip = '0;
      flip[2 + $urandom_range(0, 63)] = 1'b1;
      flip[2 + $urandom_range(0, 63)] = 1'b1;
      blk.line = blk.line ^ flip;
      b.blocks[k] = blk;
    end
  endtask

  // standard burst: idles, frames, idles
  function automatic brx_burst10g burst_of(int port, brx_frame frames[$], int idle_between = 1);
    brx_burst10g b;
    b = new_burst10(port);
    b.add_idle(2);
    foreach (frames[i]) begin
      frames[i].start4 = $urandom_range(0, 1);
      b.add_frame(frames[i]);
      b.add_idle($urandom_range(0, idle_between));
    end
    b.add_idle(1);
    return b;
  endfunction

  // 1G bursts
  task automatic send_burst1g(brx_burst1g b, int grant_kind = GRANT_ON_TIME);
    chunk_t c;
    int lane;
    int gap;
    real bd_tq;
    lane = b.port;
    while (!line_idle(lane))
      @(negedge pcs1_clk);
    while (!burst_may_start(b.port, predict_bd_tq(lane, 10 * b.first_start + 10), grant_kind))
      @(negedge pcs1_clk);
    foreach (b.frames[i])
      model.classify(b.frames[i]);
    burst_port[b.id] = b.port;
    burst_is_1g[b.id] = 1;
    gap = $urandom_range(0, 9);
    bd_tq = predict_bd_tq(lane, gap + 10 * b.first_start + 10);
    place_grant(b.port, bd_tq, b.groups.size() / 2 + 8, grant_kind, 0);
    c.marker = -1;
    c.n = gap;
    c.bits = '0;
    if (gap > 0)
      line_queue[lane].push_back(c);
    c.n = 10;
    foreach (b.groups[i]) begin
      c.bits = {56'd0, b.groups[i]};
      c.marker = (i == b.first_start) ? b.id : -1;
      line_queue[lane].push_back(c);
    end
    c.marker = -1;
    c.bits = '0;
    for (int i = 0; i < 8; i++)
      line_queue[lane].push_back(c);
  endtask

  // a start and a preamble that /R/ cuts in P3: no entry is written for it (interface
  // specification, Line format at 1G)
  function automatic void cut_preamble(brx_burst1g b);
    b.groups.push_back(b.enc.encode(K27_7, 1));
    b.groups.push_back(b.enc.encode(8'h55, 0));
    b.groups.push_back(b.enc.encode(8'hD5, 0));
    b.groups.push_back(b.enc.encode(K23_7, 1));
    for (int i = 0; i < 12; i++)
      b.groups.push_back(b.enc.encode(8'(i * 37), 0));
    b.groups.push_back(b.enc.encode(K29_7, 1));
    b.groups.push_back(b.enc.encode(K23_7, 1));
  endfunction

  function automatic brx_burst1g burst1g_of(int port, brx_frame frames[$]);
    brx_burst1g b;
    b = new(next_burst_id, port);
    next_burst_id++;
    b.add_idle(8);
    foreach (frames[i]) begin
      b.add_frame(frames[i]);
      b.add_idle($urandom_range(1, 3));
    end
    b.add_idle(24);
    return b;
  endfunction

  // wait until every lane's line is idle and the expected output has drained
  // Frames that may be lost end the wait once nothing has left the block for 5 us, because
  // waiting out the limit for each of them would exceed the run time.
  task automatic drain(int limit_ns = 20000);
    real t0;
    real quiet_since;
    longint seen;
    bit busy;
    bit settled;
    t0 = $realtime;
    quiet_since = $realtime;
    seen = north_words + rpt_seen;
    do begin
      #100;
      busy = 0;
      settled = 1;
      for (int l = 0; l < 4; l++)
        if (!line_idle(l) || dec_return[l].size() > 0) begin
          busy = 1;
          settled = 0;
        end
      for (int p = 0; p < 4; p++) begin
        if (model.north[p].size() > 0 || model.reports[p].size() > 0)
          busy = 1;
        foreach (model.north[p][i])
          if (!model.north[p][i].maybe)
            settled = 0;
        foreach (model.reports[p][i])
          if (!frame_by_id[model.reports[p][i].frame].maybe)
            settled = 0;
      end
      if (north_words + rpt_seen != seen) begin
        seen = north_words + rpt_seen;
        quiet_since = $realtime;
      end
      if (settled && $realtime - quiet_since > 5000.0)
        break;
    end while (busy && $realtime - t0 < limit_ns);
    #500;
    for (int p = 0; p < 4; p++) begin
      while (model.north[p].size() > 0) begin
        brx_frame f;
        f = model.north[p].pop_front();
        if (!f.maybe && !lossy)
          fail($sformatf("north frame never arrived: %s", f.describe()));
        north_lost++;
        north_lost_port[p]++;
      end
      while (model.reports[p].size() > 0) begin
        brx_frame f;
        f = frame_by_id[model.reports[p][0].frame];
        void'(model.reports[p].pop_front());
        if (!f.maybe && !lossy)
          fail($sformatf("report never arrived: %s", f.describe()));
        else if (!rpt_drop_merged)
          rpt_known[p][f.link] &= ~f.bitmap;
      end
    end
  endtask

  // counters over the ring against the model

  task automatic check_counters();
    logic [31:0] v;
    longint now;
    now = mpcp_count;
    ring_read(REG_GNT_OVERFLOW, v);
    if (v[15:0] != 0)
      fail($sformatf("grant receiver overflow count %0d", v[15:0]));
    for (int p = 0; p < 4; p++) begin
      model.advance(p, now - 2);
      for (int c = 0; c < CNT_NUM; c++) begin
        int expected;
        ring_read(counter_addr(p, c), v);
        expected = model.counters[p][c];
        if (c == CNT_ERRORED || c == CNT_CRC_ERRORS) begin
          if (v[15:0] < expected || v[15:0] > expected + model.flex_errored[p] + (port_loose[p] ? 64 : 0))
            fail($sformatf("port %0d %s = %0d, expected %0d (plus up to %0d)", p, counter_name(c),
                           v[15:0], expected, model.flex_errored[p]));
        end else if (c == CNT_FRAMES_OK && port_loose[p]) begin
          if (v[15:0] != north_delivered[p] && v[15:0] > expected)
            fail($sformatf("port %0d frames_ok = %0d, delivered %0d", p, v[15:0], north_delivered[p]));
        end else if (port_loose[p] && c != CNT_ON_TIME && c != CNT_EARLY && c != CNT_LATE) begin
          if (v[15:0] > expected + 64)
            fail($sformatf("port %0d %s = %0d, expected about %0d", p, counter_name(c), v[15:0], expected));
        end else if (v[15:0] != expected) begin
          fail($sformatf("port %0d %s = %0d, expected %0d", p, counter_name(c), v[15:0], expected));
        end
      end
      if (model.flex_errored[p] > 0) begin
        logic [31:0] a;
        logic [31:0] b;
        ring_read(counter_addr(p, CNT_ERRORED), a);
        ring_read(counter_addr(p, CNT_CRC_ERRORS), b);
        if (!port_loose[p] && a[15:0] + b[15:0] != model.counters[p][CNT_ERRORED] +
            model.counters[p][CNT_CRC_ERRORS] + model.flex_errored[p])
          fail($sformatf("port %0d errored + crc_errors = %0d, expected %0d", p, a[15:0] + b[15:0],
                         model.counters[p][CNT_ERRORED] + model.counters[p][CNT_CRC_ERRORS] +
                         model.flex_errored[p]));
      end
    end
  endtask

  // rtt of the last report of an llid, read back over the ring
  task automatic check_rtt_entry(int p, int i);
    logic [127:0] e;
    brx_frame f;
    longint bd;
    f = last_report[p][i];
    if (f == null)
      return;
    table_read(TBL_LLID, p, i, e);
    if (e[31:16] !== model.llid_table[p][i][31:16]) begin
      fail($sformatf("llid table port %0d entry %0d = %h, expected %h", p, i, e[31:0], model.llid_table[p][i]));
      return;
    end
    bd = longint'(16'(e[15:0] + f.timestamp[15:0] - 16'(f.tq_offset)));
    if (burst_bd.exists(f.burst)) begin
      if (16'(bd) != 16'(burst_bd[f.burst]))
        fail($sformatf("port %0d llid %h rtt %0d gives delimiter time %0d, burst latched %0d", p,
                       f.llid, e[15:0], 16'(bd), 16'(burst_bd[f.burst])));
    end else begin
      longint full;
      full = longint'(burst_line_tq[f.burst]);
      full = (full & ~longint'(16'hFFFF)) | bd;
      if (full < longint'(burst_line_tq[f.burst]) - 32768)
        full += 65536;
      if (full > longint'(burst_line_tq[f.burst]) + 32768)
        full -= 65536;
      check_bd(f.burst, full, $sformatf("port %0d llid %h rtt %0d", p, f.llid, e[15:0]));
    end
  endtask

  task automatic check_rtt();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++)
        check_rtt_entry(p, i);
  endtask

  task automatic check_qstate(int port, int link);
    logic [127:0] e;
    table_read(TBL_QSTATE, port, link, e);
    if (e !== model.qstate[port][link])
      fail($sformatf("port %0d queue state of link %0d reads %h, expected %h", port, link, e,
                     model.qstate[port][link]));
  endtask

  // wait until a port's line, decoder and expected output are idle, at most 5 us
  task automatic port_settle(int port);
    real t0;
    bit busy;
    t0 = $realtime;
    do begin
      #100;
      busy = !line_idle(port) || dec_return[port].size() > 0 || dec_codeword[port].size() > 0;
      foreach (model.north[port][i])
        if (!model.north[port][i].maybe)
          busy = 1;
      foreach (model.reports[port][i])
        if (!frame_by_id[model.reports[port][i].frame].maybe)
          busy = 1;
    end while (busy && $realtime - t0 < 5000.0);
    #300;
  endtask

  // One burst with the port's frame counts read before and after it. The run's totals allow some
  // errored frames to count as either ERRORED or CRC_ERRORS, so these counts are held to the
  // model's for this burst alone. A frame of the burst that has not arrived by then is reported
  // here and no longer expected, so that later frames of the port are still compared in order.
  localparam int COUNTED_NUM = 4;

  // String arguments and locals are shared between concurrent calls of a task in this simulator,
  // so the description of each counted burst is kept by burst id.
  string burst_what[int];

  task automatic counted_burst(brx_burst10g b10, brx_burst1g b1);
    int counted[COUNTED_NUM];
    int port;
    int id;
    int model_before[COUNTED_NUM];
    int rtl_before[COUNTED_NUM];
    int rtl_delta[COUNTED_NUM];
    int model_delta[COUNTED_NUM];
    string counts;
    logic [31:0] v;
    counted = '{CNT_FRAMES_OK, CNT_CRC_ERRORS, CNT_ERRORED, CNT_REPORTS};
    port = (b10 != null) ? b10.port : b1.port;
    id = (b10 != null) ? b10.id : b1.id;
    port_settle(port);
    for (int i = 0; i < COUNTED_NUM; i++) begin
      ring_read(counter_addr(port, counted[i]), v);
      rtl_before[i] = v[15:0];
      model_before[i] = model.counters[port][counted[i]];
    end
    if (b10 != null)
      send_burst10(b10);
    else
      send_burst1g(b1);
    port_settle(port);
    for (int i = 0; i < COUNTED_NUM; i++) begin
      ring_read(counter_addr(port, counted[i]), v);
      rtl_delta[i] = int'(v[15:0]) - rtl_before[i];
      model_delta[i] = model.counters[port][counted[i]] - model_before[i];
    end

    counts = "";
    for (int i = 0; i < COUNTED_NUM; i++)
      if (rtl_delta[i] != model_delta[i])
        counts = {counts, (counts == "") ? "" : ",", $sformatf(" %s +%0d (expected +%0d)", counter_name(counted[i]),
                                                               rtl_delta[i], model_delta[i])};
    if (counts != "")
      fail($sformatf("port %0d %s:%s", port, burst_what[id], counts));
    for (int i = model.north[port].size() - 1; i >= 0; i--)
      if (model.north[port][i].burst == id) begin
        fail($sformatf("port %0d %s: frame %0d of %0d bytes never reached the north port", port, burst_what[id],
                       model.north[port][i].id, model.north[port][i].length()));
        model.north[port].delete(i);
        north_lost++;
        north_lost_port[port]++;
      end
    for (int i = model.reports[port].size() - 1; i >= 0; i--)
      if (frame_by_id[model.reports[port][i].frame].burst == id) begin
        fail($sformatf("port %0d %s: report frame %0d never reached the allocator", port, burst_what[id],
                       model.reports[port][i].frame));
        model.reports[port].delete(i);
      end
  endtask

  // resets
  task automatic power_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_a_rst_n = 0;
    lane_b_rst_n = 0;
    #($urandom_range(100, 140));
    core_rst_n = 1;
    ring_rst_n = 1;
    lane_a_rst_n = 1;
    lane_b_rst_n = 1;
    model.reset_core();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++)
        rpt_known[p][i] = 8'hFF;
    repeat (4) @(negedge ring_clk);
    armed = 1;
    // table init of 256 core cycles
    repeat (300) @(negedge core_clk);
  endtask

  // frame and report generators
  function automatic brx_frame any_frame(int port, int k, int length);
    return data_frame(port, llid_of(port, k), length);
  endfunction

  function automatic int random_length();
    int r;
    r = $urandom_range(0, 9);
    if (r == 0)
      return 64;
    if (r == 1)
      return 1522;
    return $urandom_range(64, 700);
  endfunction

  // register defaults and read-back, from the register map of the interface specification
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  localparam int REGISTER_COUNT = 22;

  function automatic register_t register_row(int i);
    register_t r;
    case (i)
      0: r = '{16'h0001, 32'h0000_0000, 32'h0000_003F};
      1: r = '{16'h0004, 32'h0000_0006, 32'h0000_007F};
      2: r = '{16'h0005, 32'h0000_0008, 32'h0000_007F};
      3: r = '{16'h0006, 32'h0000_0008, 32'h0000_007F};
      4: r = '{16'h0007, 32'h0000_0003, 32'h0000_000F};
      5: r = '{16'h0008, 32'h0000_0020, 32'h0000_00FF};
      6: r = '{16'h0009, 32'h0000_0004, 32'h0000_00FF};
      7: r = '{16'h000A, 32'h0000_0040, 32'h0000_FFFF};
      8: r = '{16'h0010, 32'h1C0F_91A5, 32'hFFFF_FFFF};
      9: r = '{16'h0011, 32'h6B5B_7E23, 32'hFFFF_FFFF};
      10: r = '{16'h0012, 32'h0000_0003, 32'h0000_0003};
      11: r = '{16'h0014, 32'hD21E_68A9, 32'hFFFF_FFFF};
      12: r = '{16'h0015, 32'hB3C6_5F07, 32'hFFFF_FFFF};
      13: r = '{16'h0016, 32'h0000_0002, 32'h0000_0003};
      14: r = '{16'h0018, 32'h70DA_26F1, 32'hFFFF_FFFF};
      15: r = '{16'h0019, 32'h4E95_C38B, 32'hFFFF_FFFF};
      16: r = '{16'h001A, 32'h0000_0001, 32'h0000_0003};
      17: r = '{16'h0020, 32'h0000_0000, 32'hFFFF_FFFF};
      18: r = '{16'h0021, 32'h0000_0000, 32'hFFFF_FFFF};
      19: r = '{16'h0022, 32'h0000_0000, 32'hFFFF_FFFF};
      20: r = '{16'h0023, 32'h0000_0000, 32'hFFFF_FFFF};
      21: r = '{16'h0024, 32'h0000_0000, 32'h8000_FF33};
      default: r = '{16'h0000, 32'h0000_0000, 32'h0000_0000};
    endcase
    return r;
  endfunction

  task automatic check_registers();
    logic [31:0] v;
    logic [31:0] w;
    register_t r;
    logic [15:0] unused[$];
    unused = '{16'h0003, 16'h000B, 16'h0013, 16'h0026, 16'h004C, 16'h00FF};
    ring_read(16'h0000, v);
    if (v !== 32'hB58E_0001)
      fail($sformatf("ID reads %h", v));
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      r = register_row(i);
      ring_read(r.address, v);
      if (v !== r.reset_value)
        fail($sformatf("register %h resets to %h, expected %h", r.address, v, r.reset_value));
    end
    ring_read(REG_TBL_STATUS, v);
    if (v !== 32'd0)
      fail($sformatf("TBL_STATUS resets to %h", v));

    // the lanes are disabled, so patterns and thresholds may change; CTRL keeps them disabled
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      r = register_row(i);
      w = 32'h5A3C_96E1 ^ {r.address, ~r.address};
      if (r.address == REG_CTRL)
        w = 32'hFFFF_FFF0;
      if (r.address == REG_TBL_CMD)
        continue;
      ring_write(r.address, w);
      ring_read(r.address, v);
      if (v !== (w & r.mask))
        fail($sformatf("register %h reads %h after writing %h", r.address, v, w));
    end
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      r = register_row(i);
      if (r.address != REG_TBL_CMD)
        ring_write(r.address, r.reset_value);
    end
    repeat (20) @(negedge ring_clk);

    // read-only and unused addresses
    ring_write(16'h0000, 32'h1234_5678);
    ring_write(REG_TBL_STATUS, 32'hFFFF_FFFF);
    foreach (unused[i])
      ring_write(unused[i], 32'hFFFF_FFFF);
    ring_read(16'h0000, v);
    if (v !== 32'hB58E_0001)
      fail($sformatf("ID reads %h after a write", v));
    ring_read(REG_TBL_STATUS, v);
    if (v !== 32'd0)
      fail($sformatf("TBL_STATUS reads %h after a write", v));
    foreach (unused[i]) begin
      ring_read(unused[i], v);
      if (v !== 32'd0)
        fail($sformatf("unused address %h reads %h", unused[i], v));
    end
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      r = register_row(i);
      ring_read(r.address, v);
      if (v !== r.reset_value)
        fail($sformatf("register %h reads %h after restoring %h", r.address, v,
                       r.reset_value));
    end
  endtask

  // tests
  int active = 0;

  task automatic test_first_frame();
    brx_frame frames[$];
    brx_burst10g b;
    check_registers();
    configure(0, 0, 4'b0001);
    llid_program(0, llid_of(0, 0), link_of(0, 0));
    repeat (50) @(negedge ring_clk);
    frames.push_back(any_frame(0, 0, 64));
    b = burst_of(0, frames);
    void'($value$plusargs("sp_count=%d", b.sp_count));
    send_burst10(b, GRANT_NONE);
    if ($test$plusargs("again")) begin
      #2000;
      b = burst_of(0, '{any_frame(0, 0, 64)});
      send_burst10(b, GRANT_NONE);
    end
    // LANE_STATUS of lane 0 shows lock and burst while its burst passes, and the disabled lanes
    // show neither (interface specification, Register map)
    begin
      logic [31:0] v;
      bit lock_seen;
      bit burst_seen;
      lock_seen = 0;
      burst_seen = 0;
      for (int i = 0; i < 24 && !(lock_seen && burst_seen); i++) begin
        ring_read(REG_LANE_STATUS, v);
        note($sformatf("lane status lock %b burst %b", v[3:0], v[7:4]));
        if (v[3:1] !== 3'b000 || v[7:5] !== 3'b000)
          fail($sformatf("lane status lock %b burst %b with lanes 1 to 3 disabled", v[3:0], v[7:4]));
        lock_seen |= v[0];
        burst_seen |= v[4];
      end
      if (!lock_seen)
        fail("lane 0 never read as locked while its burst passed");
      if (!burst_seen)
        fail("lane 0 never read as in burst while its burst passed");
      drain();

      // the burst has ended and drained, and a quiet line holds no sync pattern
      ring_read(REG_LANE_STATUS, v);
      if (v[7:0] !== 8'h00)
        fail($sformatf("lane status lock %b burst %b after the burst drained", v[3:0], v[7:4]));
    end
    check_counters();
  endtask

  // 10G traffic on every lane: sizes, mpcp frames, reports, burst lengths, end positions
  task automatic test_lanes10g();
    brx_burst10g b;
    configure(0, 0, 4'b1111);
    program_population(3);
    for (int p = 0; p < 4; p++)
      llid_program(p, LLID_BROADCAST, 200 + p);
    active = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          brx_frame frames[$];
          brx_burst10g b;
          for (int n = 0; n < 4; n++) begin
              frames.delete();
              frames.push_back(any_frame(port, n % 3, 64));
              frames.push_back(any_frame(port, (n + 1) % 3, 1522));
              frames.push_back(report_frame(port, llid_of(port, n % 3), 8'($urandom())));
              frames.push_back(ctrl_frame(port, LLID_BROADCAST, OPCODE_REGISTER_REQ));
              frames.push_back(ctrl_frame(port, llid_of(port, 1), OPCODE_REGISTER_ACK));
              frames.push_back(data_frame(port, llid_of(port, 2) | 16'h8000, random_length()));
              for (int i = 0; i < 3; i++)
                frames.push_back(any_frame(port, i, random_length()));
              frames.push_back(report_frame(port, llid_of(port, 2), 8'hFF));
              b = burst_of(port, frames);
              send_burst10(b);
              #400;
            end
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();

    // burst lengths of 27, 28, 40 and 100 data blocks on both lanes of each pair
    for (int len_index = 0; len_index < 4; len_index++) begin
      int target;
      target = (len_index == 0) ? 27 : (len_index == 1) ? 28 : (len_index == 2) ? 40 : 100;
      for (int p = 0; p < 4; p++) begin
        b = new_burst10(p);
        b.add_idle(2);
        while (b.next_block() < target - 12) begin
          brx_frame f;
          f = any_frame(p, 0, 64);
          f.start4 = $urandom_range(0, 1);
          b.add_frame(f);
        end
        begin
          brx_frame f;
          f = report_frame(p, llid_of(p, 1), 8'h0F);
          b.add_frame(f);
        end
        b.add_idle(target - b.next_block());
        active++;
        fork
          automatic brx_burst10g bb = b;
          begin
            send_burst10(bb);
            active--;
          end
        join_none
      end
      wait (active == 0);
      #300;
    end
    drain();
    check_counters();
    check_rtt();
  endtask

  // burst end: delimiter after every length of the last codeword, lock loss, window end
  task automatic test_burst_end();
    brx_burst10g b;
    configure(0, 0, 4'b1111);
    program_population(2);
    for (int d = 1; d <= 27; d++) begin
      int lane;
      lane = d % 4;
      b = new_burst10(lane);
      b.add_idle(1);
      begin
        brx_frame f;
        f = any_frame(lane, 0, 64);
        f.start4 = d % 2;
        b.add_frame(f);
      end
      if (b.next_block() < 27 + d) begin
        brx_frame f;
        int room;
        room = 27 + d - b.next_block();
        if (room > 12) begin
          f = report_frame(lane, llid_of(lane, 1), 8'h81);
          f.start4 = 0;
          b.add_frame(f);
        end
      end
      b.add_idle(27 + d - b.next_block());
      send_burst10(b);
    end
    drain();

    // The next burst follows at once with a short sync pattern while the decoder holds the last
    // codeword of the previous one for 30 to 96 lane cycles, so its delimiter arrives before,
    // around and after the end of the drain. The lane takes it in every case, and its BURST entry
    // follows every entry of the previous burst.
    for (int k = 0; k < 12; k++) begin
      int lane;
      lane = (k < 8) ? 0 : 3;
      b = new_burst10(lane);
      b.add_idle(1);
      b.add_frame(any_frame(lane, 0, 200));
      b.add_frame(report_frame(lane, llid_of(lane, 1), 8'h24));
      b.add_idle(54 - b.next_block());
      b.decoder_latency = 30 + 6 * k;
      send_burst10(b, GRANT_NONE);
      b = new_burst10(lane);
      b.sp_count = 26;
      b.add_idle(1);
      b.add_frame(any_frame(lane, 1, 100));
      b.add_frame(report_frame(lane, llid_of(lane, 0), 8'h81));
      b.add_idle(1);
      send_burst10(b, GRANT_NONE);
    end
    drain();

    // The same pairs with no quiet line between them and the decoder latency stepped by one lane
    // cycle, so that the end beat of the second burst is sent in every cycle around the end of
    // the first burst's drain, whatever the clock phases.
    burst_gap = 0;
    for (int latency = 83; latency <= 95; latency++) begin
      b = new_burst10(3);
      b.add_idle(1);
      b.add_frame(any_frame(3, 0, 200));
      b.add_frame(report_frame(3, llid_of(3, 1), 8'h24));
      b.add_idle(54 - b.next_block());
      b.decoder_latency = latency;
      send_burst10(b, GRANT_NONE);
      b = new_burst10(3);
      b.sp_count = 26;
      b.add_idle(1);
      b.add_frame(any_frame(3, 1, 100));
      b.add_frame(report_frame(3, llid_of(3, 0), 8'h81));
      b.add_idle(1);
      send_burst10(b, GRANT_NONE);
    end
    drain();

    // Bursts at the shortest spacing of the codeword port section: no quiet line, 25 SP
    // repetitions, and every other burst a single shortened codeword, so each frame burst's BD
    // comes 58 blocks after the EBD of the burst two before it, whose last codeword is full. The
    // decoder runs at the supported latency, 85 lane cycles with one lane of the pair returning
    // and 58 with both.
    for (int both = 0; both < 2; both++) begin
      active = 0;
      for (int lane = 3 - both; lane <= 3; lane++) begin
        automatic int bound_lane = lane;
        automatic int latency = both ? 58 : 85;
        active++;
        fork
          begin
            brx_burst10g bb;
            for (int n = 0; n < 4; n++) begin
              bb = new_burst10(bound_lane);
              bb.sp_count = 25;
              bb.add_idle(1);
              bb.add_frame(any_frame(bound_lane, n % 2, 100 + 150 * n));
              bb.add_frame(report_frame(bound_lane, llid_of(bound_lane, 1), 8'(8'h11 << n)));
              bb.add_idle(27 - bb.next_block() % 27);
              bb.decoder_latency = latency;
              send_burst10(bb, GRANT_NONE);
              bb = new_burst10(bound_lane);
              bb.sp_count = 25;
              bb.add_idle(1);
              bb.decoder_latency = latency;
              send_burst10(bb, GRANT_NONE);
            end
            active--;
          end
        join_none
      end
      wait (active == 0);
      drain();
    end
    burst_gap = -1;

    // a sync pattern with no delimiter after it, then a long quiet line: the lane gives up the
    // false lock and finds the next burst at another bit phase
    for (int lane = 1; lane < 4; lane += 2) begin
      chunk_t c;
      while (!line_idle(lane))
        @(negedge pcs10_clk);
      c.marker = -1;
      c.n = $urandom_range(1, 65);
      c.bits = '0;
      line_queue[lane].push_back(c);
      c.n = 66;
      c.bits = SP_PATTERN;
      for (int i = 0; i < 40; i++)
        line_queue[lane].push_back(c);
      c.bits = '0;
      for (int i = 0; i < 200; i++)
        line_queue[lane].push_back(c);
      b = burst_of(lane, '{any_frame(lane, 0, 200), report_frame(lane, llid_of(lane, 1), 8'h42)});
      send_burst10(b);
    end
    drain();

    // a burst cut off without its end delimiter, then a normal burst on the same lane
    for (int lane = 0; lane < 4; lane++) begin
      brx_frame f;
      brx_frame g;
      b = new_burst10(lane);
      b.add_idle(1);
      f = any_frame(lane, 0, 300);
      b.add_frame(f);
      b.add_idle(27 - b.next_block() % 27);
      g = any_frame(lane, 1, 400);
      g.fault = FAULT_CUT;
      b.add_frame(g);
      b.finish({$urandom(), 26'($urandom())}, $urandom());
      b.cut_after = g.first_block + 8;
      begin
        int keep;
        keep = 0;
        foreach (b.blocks[i])
          if (!b.blocks[i].parity && b.blocks[i].codeword * 27 + b.blocks[i].position < b.cut_after)
            keep = i + 1;
        while (b.blocks.size() > keep)
          void'(b.blocks.pop_back());
        b.set_fail(g.first_block / 27);
      end
      send_burst10(b);
      b = new_burst10(lane);
      b.add_idle(2);
      b.add_frame(any_frame(lane, 1, 128));
      b.add_frame(report_frame(lane, llid_of(lane, 0), 8'h3C));
      b.add_idle(1);
      #200;
      send_burst10(b);
    end
    drain();
    check_counters();
    check_rtt();
  endtask

  // sustained workload: four lanes at line rate
  task automatic test_workload();
    int bursts;
    configure(0, 0, 4'b1111);
    program_population(3);
    bursts = 6;
    void'($value$plusargs("bursts=%d", bursts));
    measure = 1;
    active = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
          begin
            for (int n = 0; n < bursts; n++) begin
              brx_burst10g b;
              b = new_burst10(port);
              b.add_idle(1);
              for (int i = 0; i < 14; i++) begin
                brx_frame f;
                if (i % 5 == 2) begin
                  f = report_frame(port, llid_of(port, i % 3), 8'($urandom()));
                  f.start4 = i % 2;
                end else begin
                  f = any_frame(port, i % 3, (i % 4 == 0) ? 1522 : $urandom_range(64, 1000));
                  f.start4 = $urandom_range(0, 1);
                end
                b.add_frame(f);
              end
              b.add_idle(1);
              b.sp_count = 40;
              send_burst10(b);
            end
            active--;
          end
      join_none
    end
    wait (active == 0);
    drain();
    measure = 0;
    check_counters();
  endtask


  // 1G on every lane, then pair A at 10G and pair B at 1G
  task automatic traffic1g(int port, int bursts);
    for (int n = 0; n < bursts; n++) begin
      brx_frame frames[$];
      brx_burst1g b;
      frames.push_back(any_frame(port, n % 3, 64));
      frames.push_back(report_frame(port, llid_of(port, n % 3), 8'($urandom())));
      frames.push_back(ctrl_frame(port, LLID_BROADCAST, OPCODE_REGISTER_REQ));
      frames.push_back(any_frame(port, (n + 1) % 3, (n == 1) ? 1522 : random_length()));
      frames.push_back(report_frame(port, llid_of(port, 2), 8'h81));
      frames.push_back(any_frame(port, 2, random_length()));
      b = burst1g_of(port, frames);
      send_burst1g(b);
    end
  endtask

  task automatic traffic10g(int port, int bursts, int frames_per_burst = 6);
    for (int n = 0; n < bursts; n++) begin
      brx_frame frames[$];
      brx_burst10g b;
      for (int i = 0; i < frames_per_burst; i++) begin
        if (i % 4 == 1)
          frames.push_back(report_frame(port, llid_of(port, i % 3), 8'($urandom())));
        else if (i == 2 && n % 2 == 0)
          frames.push_back(ctrl_frame(port, LLID_BROADCAST, OPCODE_REGISTER_REQ));
        else
          frames.push_back(any_frame(port, i % 3, random_length()));
      end
      b = burst_of(port, frames);
      send_burst10(b);
    end
  endtask

  // A 1G lane that synchronizes on idles and never sees /S/ leaves burst after IDLE_RUN idle
  // code groups (interface specification, Line format at 1G). The run is set to 200 groups so
  // that one ring read fits before its end and one after it, with the idles still running.
  task automatic idle_only_burst(int lane);
    brx_burst1g b;
    chunk_t c;
    real t0;
    real t_done;
    logic [31:0] v;
    ring_write(REG_IDLE_RUN, 32'd200);
    configure(1, 1, 4'(1 << lane));
    b = new(-1, lane);
    b.add_idle(300);
    c.n = 10;
    c.marker = -1;
    foreach (b.groups[i]) begin
      c.bits = {56'd0, b.groups[i]};
      line_queue[lane].push_back(c);
    end
    @(negedge pcs1_clk);
    t0 = $realtime;

    // about 140 groups after synchronization, and done before the run can end
    #(150 * pcs1_period - ($realtime - t0));
    ring_read(REG_LANE_STATUS, v);
    t_done = $realtime;
    if (t_done - t0 > 200 * pcs1_period)
      fail($sformatf("lane status read took until group %0d, too late for the idle run check", int'((t_done - t0) / pcs1_period)));
    else if (v[lane] !== 1'b1 || v[4 + lane] !== 1'b1)
      fail($sformatf("lane %0d lock %b burst %b after 150 idle groups, expected both 1", lane, v[lane], v[4 + lane]));

    // past the run and its pipeline, with idles still on the line
    #(240 * pcs1_period - ($realtime - t0));
    ring_read(REG_LANE_STATUS, v);
    if (v[lane] !== 1'b1 || v[4 + lane] !== 1'b0)
      fail($sformatf("lane %0d lock %b burst %b after 240 idle groups with an idle run of 200, expected lock 1 burst 0",
                     lane, v[lane], v[4 + lane]));
    note($sformatf("idle-only burst on lane %0d: lock %b burst %b", lane, v[lane], v[4 + lane]));

    // restore the idle run with the lanes disabled
    while (!line_idle(lane))
      @(negedge pcs1_clk);
    repeat (40) @(negedge pcs1_clk);
    ring_write(REG_CTRL, ctrl_word(1, 1, 4'b0000));
    lane_on[lane] = 0;
    repeat (20) @(negedge ring_clk);
    ring_write(REG_IDLE_RUN, 32'(IDLE_RUN));
  endtask

  task automatic test_rates();
    idle_only_burst(1);
    configure(1, 1, 4'b1111);
    program_population(3);
    for (int p = 0; p < 4; p++)
      llid_program(p, LLID_BROADCAST, 200 + p);
    active = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          traffic1g(port, 3);
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain(60000);
    note("mixed provisioning");
    configure(0, 1, 4'b1111);
    repeat (40) @(negedge ring_clk);
    active = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          if (port < 2)
            traffic10g(port, 4);
          else
            traffic1g(port, 3);
          active--;
        end
      join_none
    end
    wait (active == 0);
    // a 1G burst with two frames of 1522 bytes takes 27 us of line
    drain(60000);
    check_counters();
    check_rtt();
  endtask

  // frame faults at 10G and 1G
  task automatic test_errors();
    configure(0, 0, 4'b1111);
    program_population(3);
    active = 0;
    for (int p = 0; p < 4 && !$test$plusargs("only1g"); p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          brx_burst10g b;
          brx_frame f;
          int cw;
          // one burst of faults, with bit errors on the line and in the delimiters
          b = new_burst10(port);
          b.add_idle(2);
          b.add_frame(any_frame(port, 0, 100));
          f = any_frame(port, 1, 200);
          corrupt_fcs(f);
          f.fault = FAULT_CRC;
          b.add_frame(f);
          b.add_frame(data_frame(port, 16'h0155, 90));
          b.add_frame(data_frame(port, 16'h0200 | 16'(8'h10 + 8'(4 * port)), 90));
          f = any_frame(port, 0, 60);
          f.fault = FAULT_RUNT;
          b.add_frame(f);
          f = any_frame(port, 1, 1530);
          f.fault = FAULT_LONG;
          b.add_frame(f);
          f = any_frame(port, 0, 2100);
          f.fault = FAULT_LONG;
          b.add_frame(f);
          f = new_frame(port, llid_of(port, 2));
          fill_ctrl(f, OPCODE_REGISTER_ACK, 68);
          f.fault = FAULT_CTRL_LEN;
          b.add_frame(f);
          b.add_idle(1);
          f = any_frame(port, 2, 300);
          f.fault = FAULT_CODE;
          b.add_frame(f);
          b.add_code_violation(f);
          b.add_idle(1);
          f = report_frame(port, llid_of(port, 0), 8'h0F);
          corrupt_fcs(f);
          f.fault = FAULT_CRC;
          b.add_frame(f);
          b.add_frame(report_frame(port, 16'h0177, 8'h0F));
          b.add_frame(any_frame(port, 1, 64));
          b.add_frame(report_frame(port, llid_of(port, 1), 8'hF0));
          b.add_idle(2);
          b.finish({$urandom(), 26'($urandom())}, $urandom());
          line_errors(b, 12);
          send_burst10(b, GRANT_ON_TIME, 1);

          // uncorrectable codewords
          b = new_burst10(port);
          b.add_idle(1);
          for (int i = 0; i < 16; i++) begin
            if (i % 5 == 3)
              f = report_frame(port, llid_of(port, i % 3), 8'($urandom()));
            else
              f = any_frame(port, i % 3, $urandom_range(64, 200));
            f.start4 = $urandom_range(0, 1);
            b.add_frame(f);
            b.add_idle($urandom_range(0, 1));
          end
          b.add_idle(1);
          b.finish({$urandom(), 26'($urandom())}, $urandom());
          cw = 1;
          while (cw < b.codewords - 1 && !b.fail_is_clean(cw))
            cw++;
          if (cw < b.codewords - 1) begin
            b.set_fail(cw);
            foreach (b.frames[i])
              if (b.frame_touches(b.frames[i], cw))
                b.frames[i].fault = FAULT_FEC;
          end else begin
            note("no clean codeword to fail");
          end
          send_burst10(b);

          // A start block inside a frame ends that frame as errored and starts the next one. The
          // four lanes take the four pairs of start types, and a frame that starts in lane 4 leaves
          // half a word in the packer at every block boundary.
          begin
            brx_frame g;
            b = new_burst10(port);
            b.add_idle(1);
            f = any_frame(port, 0, $urandom_range(64, 400));
            f.start4 = port[0];
            f.cut_at = f.length();
            f.fault = FAULT_START_CUT;
            b.add_frame(f);
            g = any_frame(port, 1, $urandom_range(64, 400));
            g.start4 = port[1];
            b.add_frame(g);
            b.add_idle(2);
            burst_what[b.id] = $sformatf("frame of %0d bytes started by 0x%h right after frame %0d (0x%h, %0d bytes, no terminate)",
                                         g.length(), g.start4 ? 8'h33 : 8'h78, f.id, f.start4 ? 8'h33 : 8'h78, f.length());
            counted_burst(b, null);
          end

          // A lone 0x33 start block, whose preamble the next block cuts, is dropped without a
          // count, and the start block in that next block opens frame B (interface
          // specification, Line format at 10G).
          for (int kind = 0; kind < 2; kind++) begin
            brx_frame g;
            logic [63:0] payload;
            b = new_burst10(port);
            b.add_idle(1);
            payload = '0;
            payload[7:0] = 8'h33;
            payload[47:40] = 8'h55;
            payload[55:48] = 8'hD5;
            payload[63:56] = 8'h55;
            b.add_block(ctrl_block(payload), -1);
            g = any_frame(port, 2, $urandom_range(64, 400));
            g.start4 = kind[0];
            b.add_frame(g);
            b.add_idle(2);
            burst_what[b.id] = $sformatf("frame of %0d bytes started by 0x%h in the block after a lone 0x33",
                                         g.length(), g.start4 ? 8'h33 : 8'h78);
            counted_burst(b, null);
          end

          // the lane must be whole again
          traffic10g(port, 1);
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();

    note("faults at 1G on pair B");
    configure(0, 1, 4'b1111);
    repeat (40) @(negedge ring_clk);
    active = 0;
    for (int p = 2; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          brx_frame frames[$];
          brx_frame f;
          brx_burst1g b;
          frames.push_back(any_frame(port, 0, 80));
          f = any_frame(port, 1, 120);
          corrupt_fcs(f);
          f.fault = FAULT_CRC;
          frames.push_back(f);
          frames.push_back(data_frame(port, 16'h0166, 70));
          f = any_frame(port, 2, 100);
          f.fault = FAULT_CODE;
          frames.push_back(f);
          f = any_frame(port, 0, 62);
          f.fault = FAULT_RUNT;
          frames.push_back(f);
          frames.push_back(report_frame(port, llid_of(port, 1), 8'h3C));
          b = burst1g_of(port, frames);
          b.add_code_violation(frames[3]);
          send_burst1g(b);
          traffic1g(port, 1);

          // a long idle lead-in, a preamble cut in P3, a frame of 2100 bytes
          b = new(next_burst_id, port);
          next_burst_id++;
          b.add_idle(140);
          b.add_frame(any_frame(port, 0, 100));
          b.add_idle(2);
          cut_preamble(b);
          b.add_idle(2);
          f = any_frame(port, 1, 2100);
          f.fault = FAULT_LONG;
          b.add_frame(f);
          b.add_idle(2);
          b.add_frame(report_frame(port, llid_of(port, 2), 8'h18));
          b.add_idle(24);
          send_burst1g(b);
          active--;
        end
      join_none
    end
    wait (active == 0);
    // the frame of 2100 bytes alone takes 17 us of line at 1G
    drain(60000);
    check_counters();
    check_rtt();
  endtask

  // grant checker: on time, early, late, missing, unexpected, window end, full schedule
  bit watch_ready = 0;
  bit ready1_fell = 0;

  always @(negedge core_clk) begin
    if (watch_ready) begin
      if (alc_gnt_ready[1] === 1'b0)
        ready1_fell = 1;
      if (alc_gnt_ready[2] !== 1'b1)
        fail("alc_gnt_ready[2] low while only port 1's schedule is full");
    end
  end

  // slots read over the ring hold the last grant written to them; the newest "pending" grants
  // may still wait in the receiver, so they are not read
  task automatic check_schedule(int port, int pending);
    int n;
    int newest;
    int oldest;
    int picks[$];
    logic [127:0] e;
    n = grant_log[port].size();
    newest = n - 1 - pending;
    oldest = (n > 128) ? n - 128 : 0;
    if (newest < oldest)
      return;
    picks = '{newest, oldest, (newest + oldest) / 2};
    foreach (picks[i]) begin
      table_read(TBL_SCHED, port, picks[i] % 128, e);
      if (e !== {64'd0, grant_log[port][picks[i]]})
        fail($sformatf("port %0d schedule slot %0d reads %h, grant %0d written there was %h", port,
                       picks[i] % 128, e, picks[i], grant_log[port][picks[i]]));
    end
  endtask

  // A burst that outlasts its grant window ends at the window end with exactly one end beat at the
  // codeword port (interface specification, Beats towards the decoder). Its frames come first and
  // idle blocks run on well past the window end, so no frame is cut.
  task automatic window_end_burst(int lane, int length_tq);
    brx_burst10g b;
    int ends_before;
    real close;
    b = new_burst10(lane);
    b.add_idle(2);
    b.add_frame(any_frame(lane, length_tq % 3, 64 + 16 * length_tq));
    b.add_frame(report_frame(lane, llid_of(lane, 1), 8'(1 << (length_tq % 8))));
    b.add_idle(240 - b.next_block());
    b.send_ebd = 0;
    b.open_end = 1;
    ends_before = dec_end_beats[lane];
    grant_length_override[lane] = length_tq;
    send_burst10(b);
    grant_length_override[lane] = -1;
    close = real'(grant_close[lane]);

    while (tq_now() < close - 4.0)
      @(negedge pcs10_clk);
    if (dec_end_beats[lane] != ends_before)
      fail($sformatf("lane %0d burst %0d: end beat before its window end", lane, b.id));

    while (tq_now() < close + 10.0)
      @(negedge pcs10_clk);
    if (dec_end_beats[lane] != ends_before + 1)
      fail($sformatf("lane %0d burst %0d: %0d end beats within 10 TQ of its window end, expected 1", lane,
                     b.id, dec_end_beats[lane] - ends_before));
  endtask

  // bursts placed by the caller

  // Put a burst on the line at once, behind whatever the lane still has queued, with no grant.
  task automatic queue_burst10(brx_burst10g b);
    chunk_t c;
    int lane;
    lane = b.port;
    if (b.blocks.size() == 0)
      b.finish({$urandom(), 26'($urandom())}, $urandom());
    foreach (b.frames[i])
      model.classify(b.frames[i]);
    burst_is_1g[b.id] = 0;
    truth_pending[lane].push_back(b);
    c.n = 66;
    c.marker = -1;
    c.bits = SP_PATTERN;
    for (int i = 0; i < b.sp_count; i++)
      line_queue[lane].push_back(c);
    c.bits = BD_PATTERN;
    c.marker = b.id;
    line_queue[lane].push_back(c);
    c.marker = -1;
    foreach (b.blocks[i]) begin
      c.bits = b.blocks[i].line;
      line_queue[lane].push_back(c);
    end
    c.bits = EBD_PATTERN;
    line_queue[lane].push_back(c);
  endtask

  // Latched delimiter time less the predicted line time of the delimiter, per lane. Every placed
  // burst with a known receive time narrows the interval, so that a grant can be set a chosen
  // number of TQ from the time that the burst will latch.
  real placed_lo[4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  real placed_hi[4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real placed_line[int];

  function automatic real placed_latency(int lane);
    if (placed_hi[lane] - placed_lo[lane] > 1.5)
      return real'(LAT_NOM_TQ);
    return (placed_lo[lane] + placed_hi[lane]) / 2.0;
  endfunction

  function automatic void placed_learn(int burst);
    real lo;
    real hi;
    int lane;
    if (!burst_bd.exists(burst) || !placed_line.exists(burst))
      return;
    lane = burst_port[burst];
    lo = real'(burst_bd[burst]) - placed_line[burst];
    hi = lo + 1.0;
    // a jitter beyond the interval restarts it from this burst
    if (lo > placed_hi[lane] || hi < placed_lo[lane]) begin
      placed_lo[lane] = lo;
      placed_hi[lane] = hi;
    end else begin
      placed_lo[lane] = (lo > placed_lo[lane]) ? lo : placed_lo[lane];
      placed_hi[lane] = (hi < placed_hi[lane]) ? hi : placed_hi[lane];
    end
  endfunction

  function automatic string time_text(string base, int offset);
    if (offset == 0)
      return base;
    return $sformatf("%s%s%0d", base, (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
  endfunction

  function automatic real fraction(real x);
    return x - $floor(x);
  endfunction

  // wait for an idle line with a delimiter behind the given number of blocks at a phase of its TQ,
  // and after the given time
  task automatic placed_wait(int lane, int blocks, real after_tq, real phase, output real line_tq);
    real x;
    do begin
      @(posedge pcs10_clk);
      line_tq = predict_bd_tq(lane, 66 * (blocks + 1));
      x = fraction(line_tq + placed_latency(lane)) - phase;
    end while (!line_idle(lane) || line_tq < after_tq || x > 0.1 || x < -0.1);
  endtask

  // Short bursts with no grant, one REGISTER_ACK each, at four phases of the delimiter in its TQ.
  task automatic placed_calibration();
    active = 0;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int bound_lane = lane;
      active++;
      fork
        begin
          for (int k = 0; k < 4; k++) begin
            brx_burst10g b;
            real line_tq;
            b = burst_of(bound_lane, '{ctrl_frame(bound_lane, llid_of(bound_lane, 1), OPCODE_REGISTER_ACK)});
            placed_wait(bound_lane, b.sp_count, tq_now() + 20.0, 0.125 + 0.25 * k, line_tq);
            placed_line[b.id] = line_tq;
            void'(model.burst_event(bound_lane, longint'($floor(line_tq + placed_latency(bound_lane)))));
            queue_burst10(b);
            while (!line_idle(bound_lane))
              @(negedge pcs10_clk);
          end
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();
    foreach (placed_line[id])
      placed_learn(id);
    for (int lane = 0; lane < 4; lane++)
      note($sformatf("lane %0d latches the delimiter %0.2f to %0.2f TQ after its predicted line time", lane,
                     placed_lo[lane], placed_hi[lane]));
  endtask

  typedef int checker_counts_t[5];

  task automatic read_checker_counts(int port, output checker_counts_t counts);
    logic [31:0] v;
    for (int c = 0; c < 5; c++) begin
      ring_read(counter_addr(port, CNT_ON_TIME + c), v);
      counts[c] = v[15:0];
    end
  endtask

  function automatic string checker_deltas(checker_counts_t first, checker_counts_t last);
    return $sformatf("on_time +%0d early +%0d late +%0d missing +%0d unexpected +%0d", last[0] - first[0],
                     last[1] - first[1], last[2] - first[2], last[3] - first[3], last[4] - first[4]);
  endfunction

  function automatic bit checker_moved(checker_counts_t first, checker_counts_t last, int on_time, int late,
                                       int missing);
    return last[0] - first[0] == on_time && last[1] == first[1] && last[2] - first[2] == late &&
           last[3] - first[3] == missing && last[4] == first[4];
  endfunction

  // latest start of a second grant placed by next_burst_cases
  longint last_grant_two = 0;

  // WIN_MARGIN is changed with every lane disabled. The grants of the case before are past their
  // window under both margins, so the change moves no window end that is still to come.
  task automatic set_win_margin(int margin, int old_margin);
    while (last_grant_two > 0 &&
           tq_now() < real'(last_grant_two + 302 + ((margin > old_margin) ? margin : old_margin) + 2))
      @(negedge core_clk);
    configure(0, 0, 4'b0000);
    ring_write(REG_WIN_MARGIN, margin);
    configure(0, 0, 4'b1111);
  endtask

  // An unused grant G1 of 40 TQ, then the burst's own grant G2 of 400 TQ from S on, and a burst of
  // five 900-byte frames whose delimiter latches within the guard of S. The burst is on time
  // against G2, G1 is missing, and the window end of G1 (S + 64) does not cut the burst (interface
  // specification, Grants). A REGISTER_ACK opens the burst, so that its receive time gives the
  // latched delimiter time even when the rest is lost.
  localparam int UNUSED_GRANT_TQ = 40;
  localparam int OWN_GRANT_TQ = 400;

  int unused_offsets[$];

  // per lane, written by the lane's process of a round
  int placed_burst[4];
  longint placed_start[4];
  checker_counts_t placed_before[4];
  int placed_delivered[4];

  task automatic unused_grant_round(int aim[4], real phase[4]);
    active = 0;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int bound_lane = lane;
      active++;
      fork
        begin
          brx_burst10g b;
          brx_frame frames[$];
          real line_tq;
          longint t;
          frames.push_back(ctrl_frame(bound_lane, llid_of(bound_lane, 1), OPCODE_REGISTER_ACK));
          for (int i = 0; i < 5; i++)
            frames.push_back(any_frame(bound_lane, i % 2, 900));
          b = burst_of(bound_lane, frames);
          b.sp_count = 110;
          b.decoder_latency = 5;
          for (int i = 1; i < b.frames.size(); i++)
            b.frames[i].maybe = 1;
          read_checker_counts(bound_lane, placed_before[bound_lane]);
          placed_delivered[bound_lane] = north_delivered[bound_lane];
          placed_wait(bound_lane, b.sp_count, real'(grant_close[bound_lane]) + 3.0, phase[bound_lane], line_tq);
          t = longint'($floor(line_tq + placed_latency(bound_lane)));
          placed_start[bound_lane] = t + aim[bound_lane];
          send_grant(bound_lane, placed_start[bound_lane] - UNUSED_GRANT_TQ, UNUSED_GRANT_TQ, 0);
          send_grant(bound_lane, placed_start[bound_lane], OWN_GRANT_TQ, 0);
          void'(model.burst_event(bound_lane, t));
          placed_line[b.id] = line_tq;
          placed_burst[bound_lane] = b.id;
          queue_burst10(b);
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();

    for (int lane = 0; lane < 4; lane++) begin
      checker_counts_t after;
      int burst;
      int offset;
      int got;
      burst = placed_burst[lane];
      placed_learn(burst);
      if (!burst_bd.exists(burst)) begin
        fail($sformatf("port %0d burst %0d after an unused grant: no receive time", lane, burst));
        continue;
      end
      offset = int'(burst_bd[burst] - placed_start[lane]);
      unused_offsets.push_back(offset);
      note($sformatf("port %0d burst %0d latched at %s after an unused grant (aim %s)", lane, burst,
                     time_text("S", offset), time_text("S", -aim[lane])));
      if (offset < -GUARD_TQ || offset > GUARD_TQ) begin
        fail($sformatf("bench: port %0d burst %0d latched at %s, outside the guard of its grant", lane, burst,
                       time_text("S", offset)));
        continue;
      end
      read_checker_counts(lane, after);
      if (!checker_moved(placed_before[lane], after, 1, 0, 1))
        fail($sformatf("port %0d burst at %s after an unused grant: %s, expected on_time +1 missing +1", lane,
                       time_text("S", offset), checker_deltas(placed_before[lane], after)));
      got = north_delivered[lane] - placed_delivered[lane];
      if (got != 6)
        fail($sformatf("port %0d burst at %s after an unused grant: %0d of its 6 frames received", lane,
                       time_text("S", offset), got));
    end
  endtask

  task automatic unused_grant_cases();
    int hits_before;
    int hits_exact;
    unused_offsets.delete();
    unused_grant_round('{1, 2, 3, 0}, '{0.5, 0.5, 0.5, 0.5});
    unused_grant_round('{0, 0, 0, 1}, '{0.2, 0.45, 0.7, 0.85});
    hits_before = 0;
    hits_exact = 0;
    foreach (unused_offsets[i]) begin
      if (unused_offsets[i] >= -3 && unused_offsets[i] <= -1)
        hits_before++;
      if (unused_offsets[i] == 0)
        hits_exact++;
    end
    if (hits_before == 0 || hits_exact < 2)
      fail($sformatf("bench: %0d bursts latched at S-3 to S-1 and %0d at S after an unused grant", hits_before,
                     hits_exact));
  endtask

  // A burst late for G1 at S1 + 10, with the next grant G2 from the end of G1, 400 TQ on (far) or
  // just outside the guard at S2 - 5 (near). The burst does not pass over to G2 unless G2's guard
  // holds its start, so it is late against G1, and G2 is counted missing only when its own end
  // passes (interface specification, Grants).
  localparam int LATE_AIM_TQ = 10;
  localparam int NEXT_GRANT_TQ = 40;

  longint late_first[4];
  checker_counts_t late_middle[4];
  int late_near_hits;

  task automatic late_grant_round(bit near[4]);
    active = 0;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int bound_lane = lane;
      active++;
      fork
        begin
          brx_burst10g b;
          brx_frame frames[$];
          real line_tq;
          longint t;
          int length;
          frames.push_back(ctrl_frame(bound_lane, llid_of(bound_lane, 1), OPCODE_REGISTER_ACK));
          for (int i = 0; i < 2; i++)
            frames.push_back(any_frame(bound_lane, i % 2, 300));
          b = burst_of(bound_lane, frames);
          b.sp_count = 110;
          b.decoder_latency = 5;
          for (int i = 1; i < b.frames.size(); i++)
            b.frames[i].maybe = 1;
          read_checker_counts(bound_lane, placed_before[bound_lane]);
          placed_delivered[bound_lane] = north_delivered[bound_lane];
          placed_wait(bound_lane, b.sp_count, real'(grant_close[bound_lane]) + 3.0, 0.5, line_tq);
          t = longint'($floor(line_tq + placed_latency(bound_lane)));
          length = near[bound_lane] ? LATE_AIM_TQ + GUARD_TQ + 1 : OWN_GRANT_TQ;
          late_first[bound_lane] = t - LATE_AIM_TQ;
          placed_start[bound_lane] = late_first[bound_lane] + length;
          send_grant(bound_lane, late_first[bound_lane], length, 0);
          send_grant(bound_lane, placed_start[bound_lane], NEXT_GRANT_TQ, 0);
          placed_line[b.id] = line_tq;
          placed_burst[bound_lane] = b.id;
          queue_burst10(b);

          // far case: the burst is timed while G2 is still some 400 TQ from its end
          if (!near[bound_lane]) begin
            while (tq_now() < real'(t + 30))
              @(negedge core_clk);
            read_checker_counts(bound_lane, late_middle[bound_lane]);
          end
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();

    for (int lane = 0; lane < 4; lane++) begin
      checker_counts_t after;
      int burst;
      int first;
      int offset;
      int got;
      bit pass;
      string where;
      string expected;
      burst = placed_burst[lane];
      placed_learn(burst);
      if (!burst_bd.exists(burst)) begin
        fail($sformatf("port %0d burst %0d late for its grant: no receive time", lane, burst));
        void'(model.burst_event(lane, late_first[lane] + LATE_AIM_TQ));
        continue;
      end
      void'(model.burst_event(lane, burst_bd[burst]));
      first = int'(burst_bd[burst] - late_first[lane]);
      offset = int'(burst_bd[burst] - placed_start[lane]);
      where = $sformatf("%s (%s)", time_text("S1", first), time_text("S2", offset));
      if (near[lane] && offset == -GUARD_TQ - 1)
        late_near_hits++;
      if (first <= GUARD_TQ) begin
        fail($sformatf("bench: port %0d burst %0d latched at %s, not late for G1", lane, burst, where));
        continue;
      end
      pass = offset >= -GUARD_TQ && offset <= GUARD_TQ;
      expected = "late +1 missing +1";
      if (pass)
        expected = "on_time +1 missing +1";
      note($sformatf("port %0d burst %0d latched at %s", lane, burst, where));

      if (!near[lane] && !checker_moved(placed_before[lane], late_middle[lane], 0, 1, 0))
        fail($sformatf("port %0d burst late at %s, G2 not yet ended: %s, expected late +1", lane, where,
                       checker_deltas(placed_before[lane], late_middle[lane])));

      while (tq_now() < real'(placed_start[lane] + NEXT_GRANT_TQ + 4))
        @(negedge core_clk);
      read_checker_counts(lane, after);
      if (!checker_moved(placed_before[lane], after, pass ? 1 : 0, pass ? 0 : 1, 1))
        fail($sformatf("port %0d burst late at %s, after the end of G2: %s, expected %s", lane, where,
                       checker_deltas(placed_before[lane], after), expected));
      got = north_delivered[lane] - placed_delivered[lane];
      if (got != 3)
        fail($sformatf("port %0d burst late at %s: %0d of its 3 frames received", lane, where, got));
    end
  endtask

  task automatic late_grant_cases();
    late_near_hits = 0;
    late_grant_round('{0, 1, 0, 1});
    late_grant_round('{1, 0, 1, 0});
    if (late_near_hits < 2)
      fail($sformatf("bench: %0d of 4 bursts late for G1 latched at S2-%0d", late_near_hits, GUARD_TQ + 1));
  endtask

  // Two bursts back to back on one lane with a decoder latency of 60 lane cycles. Burst 1 is on time
  // in G1, which ends at E, and burst 2 follows with 25 SP repetitions, its delimiter latching at
  // E + WIN_MARGIN - 1 against G2 (from E, 302 TQ). G1's window end passes while burst 2's BURST
  // entry still waits for burst 1's drain, and must not end burst 2, which is timed against G2
  // (interface specification, Grants).
  task automatic next_burst_cases(int margin);
    active = 0;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int bound_lane = lane;
      active++;
      fork
        begin
          brx_burst10g b[2];
          real line_tq[2];
          longint t[2];
          int blocks;
          for (int k = 0; k < 2; k++) begin
            brx_frame f[2];
            b[k] = new_burst10(bound_lane);
            b[k].add_idle(2);
            for (int i = 0; i < 2; i++) begin
              f[i] = any_frame(bound_lane, (k + i) % 2, 300);
              f[i].start4 = $urandom_range(0, 1);
              b[k].add_frame(f[i]);
              b[k].add_idle(1);
            end
            b[k].decoder_latency = 60;
            b[k].finish({$urandom(), 26'($urandom())}, $urandom());
          end
          b[1].sp_count = 25;
          foreach (b[1].frames[i])
            b[1].frames[i].maybe = 1;
          read_checker_counts(bound_lane, placed_before[bound_lane]);
          placed_delivered[bound_lane] = north_delivered[bound_lane];
          // burst 2 latches late in its TQ, so that G1's window end comes early against the drain
          blocks = b[0].sp_count + 1 + b[0].blocks.size() + 1 + b[1].sp_count;
          placed_wait(bound_lane, blocks, real'(grant_close[bound_lane]) + 3.0, 0.8, line_tq[1]);
          line_tq[0] = predict_bd_tq(bound_lane, 66 * (b[0].sp_count + 1));
          for (int k = 0; k < 2; k++)
            t[k] = longint'($floor(line_tq[k] + placed_latency(bound_lane)));
          placed_start[bound_lane] = t[1] + 1 - margin;
          if (margin < 10 && line_tq[1] + placed_latency(bound_lane) - 26.0 * 66.0 * pcs10_period / 512.0 >
              real'(placed_start[bound_lane]))
            fail($sformatf("bench: lane %0d burst %0d does not end inside its grant", bound_lane, b[0].id));
          send_grant(bound_lane, t[0], int'(placed_start[bound_lane] - t[0]), 0);
          send_grant(bound_lane, placed_start[bound_lane], 302, 0);
          for (int k = 0; k < 2; k++)
            void'(model.burst_event(bound_lane, t[k]));
          queue_burst10(b[0]);
          queue_burst10(b[1]);
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();

    for (int lane = 0; lane < 4; lane++) begin
      checker_counts_t after;
      int got;
      read_checker_counts(lane, after);
      if (!checker_moved(placed_before[lane], after, (margin < 10) ? 2 : 1, (margin < 10) ? 0 : 1, 0))
        fail($sformatf("port %0d, WIN_MARGIN %0d, burst 2 latching at E+%0d: %s, expected on_time +%0d late +%0d",
                       lane, margin, margin - 1, checker_deltas(placed_before[lane], after), (margin < 10) ? 2 : 1,
                       (margin < 10) ? 0 : 1));
      got = north_delivered[lane] - placed_delivered[lane];
      if (got != 4)
        fail($sformatf("port %0d, WIN_MARGIN %0d, burst 2 latching at E+%0d: %0d of the 4 frames received",
                       lane, margin, margin - 1, got));
    end
    foreach (placed_start[lane])
      if (placed_start[lane] > last_grant_two)
        last_grant_two = placed_start[lane];
  endtask

  // A burst timed against no grant is not ended by any window end (interface specification,
  // Grants). G of 1300 TQ times burst 0 at its start S, bursts 1 to 7 follow 1.5 us apart with no
  // grant, and burst 8, 12 us after burst 0 and with no grant either, runs across G's window end
  // at S + 1364. In the second form a pair reset falls in burst 0, and the first burst after it
  // runs across that window end.
  localparam int LONG_GRANT_TQ = 1300;

  function automatic string ungranted_text(bit pair_reset, brx_burst10g b);
    if (pair_reset)
      return $sformatf("burst %0d (%0d blocks), the first after a pair reset in burst 0", b.id, b.blocks.size());
    return $sformatf("burst 8 (%0d blocks)", b.blocks.size());
  endfunction

  task automatic ungranted_burst_case(int lane, bit pair_reset);
    brx_burst10g b;
    brx_burst10g last;
    real line_tq;
    real first_ns;
    longint t;
    logic [31:0] v;
    int frames_ok;
    int count;

    // A pair reset first restarts the lane's burst tags, so that burst 0 and the first burst
    // after the second reset carry the same tag.
    if (pair_reset) begin
      lane_reset(lane / 2, 80.0);
      #300;
    end

    // burst 0, on time in G
    b = new_burst10(lane);
    b.add_idle(2);
    b.add_frame(any_frame(lane, 0, $urandom_range(64, 200)));
    b.add_idle(pair_reset ? 120 : 2);
    b.decoder_latency = 5;
    placed_wait(lane, b.sp_count, real'(grant_close[lane]) + 3.0, 0.5, line_tq);
    t = longint'($floor(line_tq + placed_latency(lane)));
    send_grant(lane, t, LONG_GRANT_TQ, 0);
    void'(model.burst_event(lane, t));
    placed_line[b.id] = line_tq;
    queue_burst10(b);
    while (!burst_line_tq.exists(b.id))
      @(negedge pcs10_clk);
    first_ns = $realtime;

    if (pair_reset) begin
      #450;
      lane_reset(lane / 2, 100.0);
    end else begin
      for (int k = 1; k <= 7; k++) begin
        b = new_burst10(lane);
        b.add_idle(2);
        b.add_frame(any_frame(lane, k % 2, $urandom_range(64, 120)));
        b.add_idle(2);
        b.decoder_latency = 5;
        while ($realtime < first_ns + 1500.0 * k - 6.4 * (b.sp_count + 1))
          @(negedge pcs10_clk);
        void'(model.burst_event(lane, mpcp_count));
        queue_burst10(b);
      end
      while (!line_idle(lane))
        @(negedge pcs10_clk);
      port_settle(lane);
    end

    // the long burst with no grant
    last = new_burst10(lane);
    last.add_idle(2);
    count = pair_reset ? 20 : 16;
    for (int i = 0; i < count; i++) begin
      brx_frame f;
      f = any_frame(lane, i % 2, $urandom_range(1400, 1500));
      f.start4 = $urandom_range(0, 1);
      last.add_frame(f);
      last.add_idle(1);
    end
    last.decoder_latency = 5;
    last.finish({$urandom(), 26'($urandom())}, $urandom());
    ring_read(counter_addr(lane, CNT_FRAMES_OK), v);
    frames_ok = v[15:0];
    if (!pair_reset)
      while ($realtime < first_ns + 12000.0 - 6.4 * (last.sp_count + 1))
        @(negedge pcs10_clk);
    void'(model.burst_event(lane, mpcp_count));
    queue_burst10(last);
    while (!line_idle(lane))
      @(negedge pcs10_clk);
    port_settle(lane);

    if (real'(grant_close[lane]) < burst_line_tq[last.id] + 8.0 ||
        real'(grant_close[lane]) > burst_line_tq[last.id] + real'(last.blocks.size()) * 0.4 - 8.0)
      fail($sformatf("bench: port %0d %s does not run across the window end of its lane's grant", lane,
                     ungranted_text(pair_reset, last)));
    note($sformatf("port %0d %s: delimiter at S+%0.1f, window end of G at S+%0d, end at S+%0.1f", lane,
                   ungranted_text(pair_reset, last), burst_line_tq[last.id] - real'(t), LONG_GRANT_TQ + WIN_MARGIN_TQ,
                   burst_line_tq[last.id] - real'(t) + real'(last.blocks.size()) * 0.4));
    ring_read(counter_addr(lane, CNT_FRAMES_OK), v);
    if (int'(v[15:0]) - frames_ok != count)
      fail($sformatf("port %0d %s across the window end of a grant it was not timed against: frames_ok +%0d, expected +%0d",
                     lane, ungranted_text(pair_reset, last), int'(v[15:0]) - frames_ok, count));
    for (int i = model.north[lane].size() - 1; i >= 0; i--)
      if (model.north[lane][i].burst == last.id) begin
        fail($sformatf("port %0d %s: frame %0d of %0d bytes, starting at block %0d, never reached the north port",
                       lane, ungranted_text(pair_reset, last), model.north[lane][i].id, model.north[lane][i].length(),
                       model.north[lane][i].first_block));
        model.north[lane].delete(i);
        north_lost++;
        north_lost_port[lane]++;
      end
  endtask

  task automatic test_checker();
    brx_burst10g b;
    configure(0, 0, 4'b1111);
    program_population(2);

    // grants placed against the latched delimiter time
    placed_calibration();
    set_win_margin(2, WIN_MARGIN_TQ);
    next_burst_cases(2);
    set_win_margin(30, 2);
    next_burst_cases(30);
    set_win_margin(WIN_MARGIN_TQ, 30);
    unused_grant_cases();
    late_grant_cases();

    // port 0: on time, early, late
    traffic10g(0, 1);
    b = burst_of(0, '{any_frame(0, 0, 200), report_frame(0, llid_of(0, 1), 8'h11)});
    send_burst10(b, GRANT_EARLY);
    b = burst_of(0, '{any_frame(0, 1, 300)});
    send_burst10(b, GRANT_LATE);
    traffic10g(0, 1);

    // port 1: a missing grant, then an unexpected burst
    send_grant(1, mpcp_count + 20, 30, 3);
    #1500;
    b = burst_of(1, '{any_frame(1, 0, 100)});
    send_burst10(b, GRANT_NONE);
    drain();

    // port 3: the grant window closes in the middle of a long burst
    begin
      real wend;
      brx_frame keep[$];
      b = new_burst10(3);
      b.add_idle(2);
      for (int i = 0; i < 16; i++) begin
        brx_frame f;
        f = any_frame(3, i % 2, 160);
        b.add_frame(f);
      end
      b.add_idle(2);
      b.send_ebd = 0;
      b.open_end = 1;
      b.finish({$urandom(), 26'($urandom())}, $urandom());
      wend = real'(LAT_NOM_TQ + 10 + WIN_MARGIN_TQ) * 16.0;
      foreach (b.frames[i]) begin
        brx_frame f;
        f = b.frames[i];
        if (brx_burst10g::block_time_ns(f.first_block) > wend + 60.0)
          continue;
        if (brx_burst10g::block_time_ns(f.last_block) > wend - 260.0)
          f.maybe = 1;
        keep.push_back(f);
      end
      b.frames = keep;
      port_loose[3] = 1;
      grant_length_override[3] = 10;
      send_burst10(b);
      grant_length_override[3] = -1;
      #500;
      traffic10g(3, 1);
    end
    drain();

    // Window ends on every lane. One TQ of grant length moves the window end by 2.5 blocks, so the
    // lengths of 10 to 21 TQ, with the random line gap, place it at every phase of the block period.
    // The drain then ends, and a normal burst follows.
    active = 0;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int bound_lane = lane;
      active++;
      fork
        begin
          for (int length = 10; length <= 21; length++)
            window_end_burst(bound_lane, length);
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();
    begin
      logic [31:0] v;
      ring_read(REG_LANE_STATUS, v);
      if (v[7:4] !== 4'b0000)
        fail($sformatf("lane status burst %b after the window-end bursts drained", v[7:4]));
    end
    for (int p = 0; p < 4; p++)
      traffic10g(p, 1);
    drain();

    // schedule slots read over the ring hold the grants written to them
    for (int p = 0; p < 4; p++)
      check_schedule(p, 0);

    // port 1's schedule full, port 2 must still take grants
    watch_ready = 1;
    for (int i = 0; i < 150; i++) begin
      grant_t g;
      g.port = 1;
      g.start = 32'(mpcp_count + 200000 + 10 * i);
      g.length = 16'd5;
      g.link = 8'd1;
      g.flags = '0;
      grant_queue[1].push_back(g);
    end
    #1500;
    traffic10g(2, 2);
    drain();
    watch_ready = 0;
    if (!ready1_fell)
      fail("alc_gnt_ready[1] never fell with 150 grants pending for port 1");
    grant_queue[1].delete();
    check_schedule(1, 16);
    check_counters();

    // last, because the pair reset leaves the counters of lanes 2 and 3 known only loosely
    note("window end of a grant against bursts timed against no grant");
    active = 0;
    for (int k = 0; k < 2; k++) begin
      automatic int bound_lane = 2 * k;
      active++;
      fork
        begin
          ungranted_burst_case(bound_lane, bound_lane == 2);
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();
    check_counters();
  endtask

  // reports: fcs position, back-to-back merges, allocator stalls
  task automatic report_position_burst(int lane, int position, bit start4);
    brx_burst10g b;
    brx_frame f;
    int offset;
    b = new_burst10(lane);
    offset = start4 ? 9 : 8;
    b.add_idle(27 + position - offset);
    f = report_frame(lane, llid_of(lane, 0), 8'($urandom()));
    f.start4 = start4;
    b.add_frame(f);
    if (f.fcs_block != 27 + position)
      fail($sformatf("bench: report fcs block %0d, wanted %0d", f.fcs_block, 27 + position));
    b.add_idle(3);
    b.decoder_latency = (position == 26) ? 90 : 3;
    send_burst10(b);
    drain();
    check_rtt_entry(lane, f.llid[7:0]);
  endtask

  task automatic test_report();
    configure(0, 0, 4'b1111);
    program_population(3);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        qstate_program(p, link_of(p, k), {$urandom(), $urandom(), $urandom(), $urandom()});

    // fcs block at codeword positions 1, 26 and 27, start in lane 0 and lane 4
    for (int lane = 0; lane < 4; lane++)
      for (int s4 = 0; s4 < 2; s4++)
        for (int i = 0; i < 3; i++) begin
          int position;
          position = (i == 0) ? 0 : ((i == 1) ? 25 : 26);
          report_position_burst(lane, position, s4[0]);
          #300;
        end
    drain();
    note($sformatf("worst uncontended report latency %0d core cycles over %0d reports",
                   report_cycles_max, report_cycles_count));
    if (report_cycles_max > 26)
      fail($sformatf("report latency %0d core cycles above 26", report_cycles_max));

    // back-to-back reports of one link on every lane, with allocator stalls
    rpt_stalls = 1;
    active = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          for (int n = 0; n < 3; n++) begin
            brx_burst10g b;
            b = new_burst10(port);
            b.add_idle(1);
            for (int i = 0; i < 10; i++) begin
              brx_frame f;
              f = report_frame(port, llid_of(port, (i < 7) ? 0 : i % 3), 8'($urandom()));
              f.start4 = $urandom_range(0, 1);
              b.add_frame(f);
            end
            b.add_frame(any_frame(port, 1, 64));
            b.add_idle(1);
            send_burst10(b);
          end
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();
    rpt_stalls = 0;

    // ready held low over eight reports of one link: the first four wait in the port's queue,
    // the rest are merged into the table, not sent, and counted as RPT_DROPS
    begin
      brx_burst10g b;
      brx_frame f;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      int lost_before;
      ring_read(counter_addr(1, 11), drops_before);
      lost_before = rpt_lost;
      rpt_hold = 1;
      rpt_drop_merged = 1;
      repeat (8) @(negedge core_clk);
      b = new_burst10(1);
      b.add_idle(1);
      for (int i = 0; i < 8; i++) begin
        f = report_frame(1, llid_of(1, 0), 8'($urandom()) | 8'h01);
        f.start4 = i[0];
        f.maybe = (i >= 4);
        b.add_frame(f);
      end
      b.add_idle(1);
      send_burst10(b);
      while (!line_idle(1) || dec_return[1].size() > 0)
        #100;
      #1000;
      rpt_hold = 0;
      // the next report carries the values of the dropped ones for the queues it leaves out
      b = burst_of(1, '{report_frame(1, llid_of(1, 0), 8'h80)});
      send_burst10(b);
      drain();
      rpt_drop_merged = 0;
      ring_read(counter_addr(1, 11), drops_after);
      if (rpt_lost - lost_before != 4)
        fail($sformatf("%0d of 8 reports sent while ready was held low, expected 4", 8 - (rpt_lost - lost_before)));
      if (drops_after[15:0] - drops_before[15:0] != 16'd4)
        fail($sformatf("port 1 rpt_drops went from %0d to %0d, expected 4 more", drops_before[15:0], drops_after[15:0]));
    end

    // REPORTs of 60 to 63 bytes with a good fcs, and one that starts in lane 4 and is cut by the
    // next start block after its byte 59, are errored and not merged. Every length is sent with
    // each start type. The REPORT after each one carries a single queue, so the allocator sees the
    // other seven as the table holds them.
    active = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          for (int k = 0; k < 3; k++) begin
            brx_burst10g b;
            brx_frame f;
            int length;
            length = (k < 2) ? 60 + (port + k) % 4 : 64;
            b = new_burst10(port);
            b.add_idle(1);
            f = report_frame(port, llid_of(port, 0), 8'hFF, length);
            if (k < 2) begin
              f.start4 = k[0];
              burst_what[b.id] = $sformatf("report of %0d bytes with a good fcs, start 0x%h", length,
                                           f.start4 ? 8'h33 : 8'h78);
              b.add_frame(f);
            end else begin
              f.start4 = 1;
              f.cut_at = 60;
              f.fault = FAULT_START_CUT;
              burst_what[b.id] = "report started by 0x33 and cut by a start block after its byte 59";
              b.add_frame(f);
              b.add_frame(any_frame(port, 1, 64 + 40 * port));
            end
            b.add_frame(report_frame(port, llid_of(port, 0), 8'(1 << (length - 60))));
            b.add_idle(1);
            counted_burst(b, null);
          end
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain();
    for (int p = 0; p < 4; p++)
      check_qstate(p, link_of(p, 0));

    // the same lengths at 1G on pair B
    configure(0, 1, 4'b1111);
    repeat (40) @(negedge ring_clk);
    active = 0;
    for (int p = 2; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          for (int length = 58 + port; length <= 63; length += 2) begin
            brx_burst1g b;
            b = burst1g_of(port, '{report_frame(port, llid_of(port, 1), 8'hFF, length),
                                   report_frame(port, llid_of(port, 1), 8'(1 << (length - 60)))});
            burst_what[b.id] = $sformatf("1G report of %0d bytes with a good fcs", length);
            counted_burst(null, b);
          end
          active--;
        end
      join_none
    end
    wait (active == 0);
    drain(60000);
    for (int p = 2; p < 4; p++)
      check_qstate(p, link_of(p, 1));
    check_counters();
    check_rtt();
  endtask

  // credit starvation with a small packet buffer
  // shared with the starvation process, so kept out of the task's automatic variables
  bit starve_stop = 0;
  bit starver_done = 0;

  task automatic test_credit();
    configure(0, 0, 4'b1111);
    program_population(2);
    pb_capacity = 256;
    pb_random = 1;
    lossy = 1;
    starve_stop = 0;
    starver_done = 0;
    fork
      begin
        while (!starve_stop) begin
          pb_starve = 1;
          #($urandom_range(1500, 4000));
          pb_starve = 0;
          #($urandom_range(500, 2000));
        end
        pb_starve = 0;
        starver_done = 1;
      end
    join_none
    active = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      active++;
      fork
        begin
          traffic10g(port, 4, 10);
          active--;
        end
      join_none
    end
    wait (active == 0);
    starve_stop = 1;
    drain(40000);

    // no credit while port 0 receives 1522, 1522, 1522 and 1040 bytes (191, 191, 191 and 130
    // words): with at most one 1522-byte frame sent on the credits left, the store fills to
    // exactly 512 words and the next frames find it full at their first word
    begin
      brx_burst10g b;
      brx_frame frames[$];
      while (!starver_done)
        #100;
      pb_starve = 1;
      for (int i = 0; i < 3; i++)
        frames.push_back(any_frame(0, i % 2, 1522));
      frames.push_back(any_frame(0, 0, 1040));
      frames.push_back(any_frame(0, 1, 200));
      frames.push_back(any_frame(0, 0, 64));
      b = burst_of(0, frames);
      send_burst10(b);
      while (!line_idle(0) || dec_return[0].size() > 0)
        #100;
      #2000;
      pb_starve = 0;
      drain(40000);
    end

    for (int p = 0; p < 4; p++) begin
      logic [31:0] ok;
      logic [31:0] drops;
      ring_read(counter_addr(p, CNT_FRAMES_OK), ok);
      ring_read(counter_addr(p, CNT_STORE_DROPS), drops);
      note($sformatf("port %0d delivered %0d, lost %0d, frames_ok %0d, store_drops %0d", p,
                     north_delivered[p], north_lost_port[p], ok[15:0], drops[15:0]));
      if (drops[15:0] != north_lost_port[p])
        fail($sformatf("port %0d store_drops %0d, frames lost north %0d", p, drops[15:0], north_lost_port[p]));
      if (ok[15:0] != north_delivered[p] && ok[15:0] != north_delivered[p] + drops[15:0])
        fail($sformatf("port %0d frames_ok %0d with %0d delivered and %0d dropped", p, ok[15:0],
                       north_delivered[p], drops[15:0]));
      model.counters[p][CNT_FRAMES_OK] = ok[15:0];
      model.counters[p][CNT_STORE_DROPS] = drops[15:0];
    end
    check_counters();
  endtask

  // ring writes meeting datapath read-modify-writes of one table entry
  task automatic ring_forward_check();
    logic [15:0] req[4];
    logic [15:0] resp[4];
    bit ok;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    req = '{{4'd2, 2'd0, 10'd77}, 16'h1234, 16'hABCD, 16'h5678};
    ring_rx.delete();
    ring_send(req);
    ring_wait(resp, ok, 50);
    if (!ok || resp[0] !== {4'd1, 2'd0, 10'd77} || resp[1] !== 16'h1234 || resp[2] !== 16'hABCD ||
        resp[3] !== 16'h5678)
      fail($sformatf("ring request with hop 2 forwarded as %h %h %h %h", resp[0], resp[1], resp[2], resp[3]));
    req = '{{4'd0, 2'd2, 10'd78}, 16'h0042, 16'h1111, 16'h2222};
    ring_send(req);
    ring_wait(resp, ok, 50);
    if (!ok || resp[0] !== req[0] || resp[1] !== req[1] || resp[2] !== req[2] || resp[3] !== req[3])
      fail($sformatf("ring response forwarded as %h %h %h %h", resp[0], resp[1], resp[2], resp[3]));
    ring_busy = 0;
  endtask

  task automatic test_ring_race();
    int orders[2];
    configure(0, 0, 4'b0001);
    program_population(2);
    ring_forward_check();
    orders = '{0, 0};

    // rtt update of an llid entry against a ring write of it
    for (int i = 0; i < 16; i++) begin
      brx_burst10g b;
      brx_frame r;
      logic [15:0] llid;
      logic [31:0] v;
      logic [127:0] e;
      bit dereg;
      llid = llid_of(0, 0);
      dereg = i[0];
      v = {~dereg, llid[14:8], 8'(link_of(0, 0)), 16'hBEEF ^ 16'(i)};
      ring_write(REG_TBL_DATA0, v);
      b = new_burst10(0);
      b.add_idle(2);
      r = report_frame(0, llid, 8'h01);
      r.start4 = 0;
      b.add_frame(r);
      b.add_idle(2);
      b.decoder_latency = 40;
      r.maybe = dereg;
      watch_frame = r.id;
      watch_time = -1.0;
      last_rpt_frame = -1;
      rpt_known[0][link_of(0, 0)] = 8'h00;
      send_burst10(b, GRANT_NONE);
      wait_watch();
      #(60.0 + 4.0 * i);
      ring_write(REG_TBL_CMD, table_cmd(1, TBL_LLID, 0, llid[7:0]));
      table_wait();
      drain();
      table_read(TBL_LLID, 0, llid[7:0], e);
      if (e[31:0] === v) begin
        orders[0]++;
      end else if (!dereg && e[31:16] === v[31:16]) begin
        orders[1]++;
        check_bd(r.burst, longint'(burst_line_tq[r.burst]) - (longint'(burst_line_tq[r.burst]) & 16'hFFFF) +
                 longint'(16'(e[15:0] + r.timestamp[15:0] - 16'(r.tq_offset))),
                 "rtt written after the ring write");
      end else begin
        fail($sformatf("llid entry after ring write %h and rtt update: %h", v, e[31:0]));
      end
      if (dereg && last_rpt_frame != r.id) begin
        model.counters[0][CNT_REPORTS]--;
        model.counters[0][CNT_LLID_MISSES]++;
      end
      if (!dereg && last_rpt_frame != r.id)
        fail("report of a valid llid lost around a ring write");
      model.llid_write(0, llid[7:0], e[31:0]);
      last_report[0][llid[7:0]] = null;
      if (dereg) begin
        b = burst_of(0, '{any_frame(0, 0, 80)});
        send_burst10(b, GRANT_NONE);
        drain();
        llid_program(0, llid, link_of(0, 0));
      end
    end
    note($sformatf("llid entry: ring write last %0d times, rtt update last %0d times", orders[0], orders[1]));

    // report merge of a queue-state entry against a ring write of it
    orders = '{0, 0};
    for (int i = 0; i < 16; i++) begin
      brx_burst10g b;
      brx_frame r;
      logic [127:0] w;
      logic [127:0] old;
      logic [127:0] e;
      int link;
      link = link_of(0, 1);
      w = {$urandom(), $urandom(), $urandom(), $urandom()};
      for (int k = 0; k < 4; k++)
        ring_write(REG_TBL_DATA0 + 16'(k), w[32*k +: 32]);
      old = model.qstate[0][link];
      b = new_burst10(0);
      b.add_idle(2);
      r = report_frame(0, llid_of(0, 1), 8'h0F);
      r.start4 = i[1];
      b.add_frame(r);
      b.add_idle(2);
      b.decoder_latency = 40;
      watch_frame = r.id;
      watch_time = -1.0;
      last_rpt_frame = -1;
      rpt_known[0][link] = 8'h00;
      send_burst10(b, GRANT_NONE);
      wait_watch();
      #(60.0 + 4.0 * i);
      ring_write(REG_TBL_CMD, table_cmd(1, TBL_QSTATE, 0, link));
      table_wait();
      drain();
      table_read(TBL_QSTATE, 0, link, e);
      if (last_rpt_frame != r.id) begin
        fail("report lost around a ring write of its queue-state entry");
      end else if (last_rpt_queue[127:64] === w[127:64] && e === last_rpt_queue) begin
        orders[0]++;
      end else if (last_rpt_queue[127:64] === old[127:64] && e === w) begin
        orders[1]++;
      end else begin
        fail($sformatf("queue-state entry: ring wrote %h, report gave %h, entry now %h (before %h)", w,
                       last_rpt_queue, e, old));
      end
      model.qstate[0][link] = e;
      rpt_known[0][link] = 8'hFF;
    end
    note($sformatf("queue-state entry: ring write first %0d times, report first %0d times", orders[0], orders[1]));
    table_alias_check();
    check_counters();
  endtask

  // Two unused entries of each port's LLID and queue-state tables that differ only in index bit
  // 7 keep their own contents, and TBL_CMD reads back the port and index of every command.
  task automatic table_alias_check();
    logic [127:0] e;
    logic [31:0] v;
    logic [31:0] cmd;
    logic [7:0] index[2] = '{8'h5A, 8'hDA};
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        logic [31:0] entry;
        entry = brx_ref::llid_entry(16'h0A00 | 16'(index[k]), 8'(90 + 10 * p + k), 16'(p * 256 + k));
        table_write(TBL_LLID, p, index[k], {96'd0, entry});
        model.llid_write(p, index[k], entry);
        qstate_program(p, index[k], {32'(p), 32'(k), 32'hC0DE_0000 | 32'(index[k]), 32'(p * 2 + k)});
      end
      for (int k = 0; k < 2; k++) begin
        cmd = table_cmd(0, TBL_QSTATE, p, index[k]);
        ring_write(REG_TBL_CMD, cmd);
        repeat (k * 3 + p) @(negedge ring_clk);
        ring_read(REG_TBL_CMD, v);
        if (v !== cmd)
          fail($sformatf("TBL_CMD reads %h after a command %h", v, cmd));
        table_wait();
        e = '0;
        for (int i = 0; i < 4; i++) begin
          ring_read(REG_TBL_DATA0 + 16'(i), v);
          e[32*i +: 32] = v;
        end
        if (e !== model.qstate[p][index[k]])
          fail($sformatf("port %0d queue-state entry %h reads %h, written %h", p, index[k], e,
                         model.qstate[p][index[k]]));
        table_read(TBL_LLID, p, index[k], e);
        if (e[31:0] !== model.llid_table[p][index[k]])
          fail($sformatf("port %0d llid entry %h reads %h, written %h", p, index[k], e[31:0],
                         model.llid_table[p][index[k]]));
      end
    end

    // a command naming table 3 is not started, and TBL_CMD keeps the last started one
    cmd = table_cmd(0, TBL_QSTATE, 2, index[0]);
    ring_write(REG_TBL_CMD, cmd);
    table_wait();
    ring_write(REG_TBL_CMD, table_cmd(0, 3, 0, index[1]));
    ring_read(REG_TBL_STATUS, v);
    if (v !== 32'd2)
      fail($sformatf("TBL_STATUS reads %h after a command naming table 3, expected error", v));
    repeat (3) @(negedge ring_clk);
    ring_read(REG_TBL_CMD, v);
    if (v !== cmd)
      fail($sformatf("TBL_CMD reads %h after a refused command, expected the last started %h", v, cmd));
  endtask

  // resets
  bit traffic_pause = 0;
  bit traffic_stop = 0;
  int traffic_running = 0;
  int traffic_sending = 0;

  task automatic start_traffic(logic [3:0] ports);
    traffic_pause = 0;
    traffic_stop = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      if (ports[p]) begin
        traffic_running++;
        fork
          begin
            while (!traffic_stop) begin
              if (traffic_pause || !lane_on[port]) begin
                #100;
              end else begin
                traffic_sending++;
                traffic10g(port, 1, 5);
                traffic_sending--;
                #($urandom_range(100, 400));
              end
            end
            traffic_running--;
          end
        join_none
      end
    end
  endtask

  // a burst that a traffic process is already waiting to send still goes out
  task automatic pause_traffic();
    bit busy;
    traffic_pause = 1;
    do begin
      #100;
      busy = traffic_sending != 0;
      for (int l = 0; l < 4; l++)
        if (!line_idle(l))
          busy = 1;
    end while (busy);
  endtask

  // everything not yet seen may be lost
  task automatic mark_in_flight(logic [3:0] ports);
    for (int p = 0; p < 4; p++) begin
      if (!ports[p])
        continue;
      foreach (model.north[p][i])
        model.north[p][i].maybe = 1;
      foreach (model.reports[p][i])
        frame_by_id[model.reports[p][i].frame].maybe = 1;
      port_loose[p] = 1;
    end
  endtask

  // take the counters as they stand once a disturbance has settled
  task automatic rebase_counters();
    logic [31:0] v;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CNT_NUM; c++) begin
        ring_read(counter_addr(p, c), v);
        model.counters[p][c] = v[15:0];
      end
      model.flex_errored[p] = 0;
      port_loose[p] = 0;
      model.advance(p, mpcp_count);
    end
  endtask

  task automatic lane_reset(int pair, real length_ns);
    mark_in_flight(pair == 0 ? 4'b0011 : 4'b1100);
    if (pair == 0)
      lane_a_rst_n = 0;
    else
      lane_b_rst_n = 0;
    dec_flush[pair] = 1;
    repeat (2) @(negedge pcs10_clk);
    if (!pair_1g[pair] && ((pair == 0 && cwa_out_valid !== 1'b0) || (pair == 1 && cwb_out_valid !== 1'b0)))
      fail($sformatf("codeword output of pair %0d valid during its reset", pair));
    #(length_ns - 2.0 * pcs10_period);
    if (pair == 0)
      lane_a_rst_n = 1;
    else
      lane_b_rst_n = 1;
    dec_flush[pair] = 1;
    // a burst whose sync pattern the reset cut may or may not be found
    for (int l = 2 * pair; l < 2 * pair + 2; l++) begin
      foreach (truth_pending[l][i])
        burst_lost(truth_pending[l][i].id);
      truth_pending[l].delete();
    end
  endtask

  task automatic core_reset(real length_ns);
    mark_in_flight(4'b1111);
    core_rst_n = 0;
    repeat (4) @(negedge core_clk);
    if (pb_rst !== 1'b1)
      fail("pb_rst low during a core reset");
    if (alc_rpt_valid !== 1'b0 || alc_gnt_ready !== 4'b0000)
      fail("allocator handshake active during a core reset");
    #(length_ns - 4.0 * core_period);
    @(negedge core_clk);
    core_rst_n = 1;
    model.reset_core();
    for (int p = 0; p < 4; p++) begin
      grant_queue[p].delete();
      grant_log[p].delete();
      grant_end[p] = 0;
      grant_close[p] = 0;
      north_delivered[p] = 0;
      for (int i = 0; i < 256; i++) begin
        rpt_known[p][i] = 8'h00;
        last_report[p][i] = null;
      end
    end
  endtask

  task automatic ring_reset(real length_ns, bit access_at_release);
    logic [31:0] v;
    ring_rst_n = 0;
    #(length_ns);
    @(negedge ring_clk);
    ring_rst_n = 1;
    if (access_at_release) begin
      ring_access(0, REG_CTRL, '0, v, 1);
      repeat (40) @(negedge ring_clk);
      if (ring_rx.size() != 0)
        fail("stale ring beats after the ring reset");
      ring_rx.delete();
    end
  endtask

  task automatic after_core_reset();
    repeat (320) @(negedge core_clk);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2; k++)
        llid_program(p, llid_of(p, k), link_of(p, k));
  endtask

  // ring accesses in the first cycles after a core reset, while the tables initialize: a table
  // write waits, TBL_DATA writes and a second TBL_CMD are refused, a counter read waits for the bridge
  task automatic table_busy_check(logic [31:0] entry);
    logic [31:0] v;
    logic [127:0] e;
    logic [15:0] llid;
    llid = llid_of(0, 0);
    ring_write(REG_TBL_CMD, table_cmd(1, TBL_LLID, 0, llid[7:0]));
    ring_write(REG_TBL_DATA0, ~entry);
    ring_write(REG_TBL_CMD, table_cmd(0, TBL_QSTATE, 1, 8'h20));
    ring_read(counter_addr(0, CNT_FRAMES_OK), v);
    if (v[15:0] !== 16'd0)
      fail($sformatf("frames_ok %0d right after a core reset", v[15:0]));
    ring_read(REG_TBL_STATUS, v);
    if (v !== 32'd2)
      fail($sformatf("TBL_STATUS %h after a TBL_CMD written while busy", v));
    ring_read(REG_TBL_DATA0, v);
    if (v !== entry)
      fail($sformatf("TBL_DATA0 %h after a write while busy, expected %h", v, entry));
    model.llid_write(0, llid[7:0], entry);
    ring_write(REG_TBL_CMD, table_cmd(0, 3, 0, 0));
    ring_read(REG_TBL_STATUS, v);
    if (v !== 32'd2)
      fail($sformatf("TBL_STATUS %h after a TBL_CMD naming table 3", v));
    ring_write(REG_TBL_CMD, table_cmd(1, TBL_SCHED, 0, 0));
    ring_read(REG_TBL_STATUS, v);
    if (v !== 32'd2)
      fail($sformatf("TBL_STATUS %h after a TBL_CMD writing the grant schedule", v));
    table_read(TBL_LLID, 0, llid[7:0], e);
    if (e !== {96'd0, entry})
      fail($sformatf("llid entry %h written while the tables initialized, expected %h", e, entry));
    ring_read(REG_TBL_STATUS, v);
    if (v !== 32'd0)
      fail($sformatf("TBL_STATUS %h after a started TBL_CMD", v));
  endtask

  task automatic test_reset_alone();
    logic [31:0] v;
    configure(0, 0, 4'b1111);
    program_population(2);
    start_traffic(4'b1111);
    #3000;

    note("ring reset alone");
    ring_reset(20.0, 1);
    ring_read(REG_CTRL, v);
    if (v[3:0] !== 4'b1111)
      fail($sformatf("lane enables %b after a ring reset", v[3:0]));
    #2000;

    for (int pair = 0; pair < 2; pair++) begin
      note($sformatf("lane reset alone, pair %0d", pair));
      lane_reset(pair, 80.0);
      #3000;
    end

    note("lane disable in mid-burst, pair reset, enable");
    begin
      brx_burst10g b;
      traffic_pause = 1;
      pause_traffic();
      drain();
      b = burst_of(3, '{any_frame(3, 0, 1500), any_frame(3, 1, 1500), any_frame(3, 0, 1500)});
      foreach (b.frames[i])
        b.frames[i].maybe = 1;
      port_loose[3] = 1;
      fork
        send_burst10(b);
      join_none
      #900;
      ring_write(REG_CTRL, ctrl_word(0, 0, 4'b0111));
      lane_on[3] = 0;
      #1500;
      lane_reset(1, 80.0);
      ring_write(REG_CTRL, ctrl_word(0, 0, 4'b1111));
      lane_on[3] = 1;
      #200;
      b = burst_of(3, '{any_frame(3, 1, 100), report_frame(3, llid_of(3, 0), 8'h01)});
      send_burst10(b);
      drain();
      traffic_pause = 0;
    end

    note("core reset alone");
    traffic_pause = 1;
    ring_write(REG_TBL_DATA0, brx_ref::llid_entry(llid_of(0, 0), 8'(link_of(0, 0)), 16'd0));
    core_reset(20.0);
    table_busy_check(brx_ref::llid_entry(llid_of(0, 0), 8'(link_of(0, 0)), 16'd0));
    pause_traffic();
    after_core_reset();
    drain();
    rebase_counters();
    lossy = 0;
    traffic_pause = 0;
    #4000;
    pause_traffic();
    drain();
    rebase_counters();
    traffic_pause = 0;
    #3000;

    note("lane resets again, then an exact check");
    lane_reset(0, 80.0);
    lane_reset(1, 80.0);
    #1500;
    pause_traffic();
    drain();
    rebase_counters();
    traffic_pause = 0;
    #4000;
    traffic_stop = 1;
    wait (traffic_running == 0);
    drain();
    check_counters();
    check_rtt();

    note("core reset in the middle of a 1G frame");
    core_reset_in_1g_frame();

    note("ring reset while a table access waits in the core");
    ring_reset_in_table_access(0);
    ring_reset_in_table_access(1);

    note("configuration reset while a table write waits in the core");
    config_reset_in_table_write(0);
    config_reset_in_table_write(1);
  endtask

  // After a core reset in the middle of a 1G frame the lane writes the rest of the frame, which
  // ingress sees without its START entry. The frame is lost with the core state (block
  // specification, Core reset alone), so its rest may fail a length or CRC check at most. It is
  // never counted as a good frame, an LLID miss or a REPORT, although every word of it reads as a
  // REPORT header with a good CRC behind it.
  task automatic core_reset_in_1g_frame();
    brx_frame f[4];
    brx_burst1g b[4];
    logic [31:0] v[CNT_NUM];
    int left[4];
    configure(1, 1, 4'b1111);

    // whole, the look-alike is an ordinary data frame
    for (int p = 0; p < 4; p++) begin
      f[p] = report_lookalike_frame(p, llid_of(p, 0), 60);
      b[p] = burst1g_of(p, '{f[p]});
    end
    for (int w = 3; w <= 60; w++)
      if (crc32(f[0].data, 8 * w - 4) != 32'h0300_0888)
        fail($sformatf("bench: word %0d of the report look-alike has no valid FCS", w - 1));
    for (int p = 0; p < 4; p++)
      send_burst1g(b[p], GRANT_NONE);
    drain();

    // the core reset falls once at least 12 words of the next one have left every line
    for (int p = 0; p < 4; p++) begin
      f[p] = report_lookalike_frame(p, llid_of(p, 3), 60);
      b[p] = burst1g_of(p, '{f[p]});
      send_burst1g(b[p], GRANT_NONE);
      left[p] = b[p].groups.size() + 8 - (f[p].first_block + 8 + 8 * 12);
    end
    for (int p = 0; p < 4; p++)
      while (line_queue[p].size() > left[p])
        @(negedge pcs1_clk);
    for (int p = 0; p < 4; p++)
      if (line_queue[p].size() < left[p] - 8 * 38)
        fail($sformatf("bench: less than 10 words of the frame on lane %0d left at the core reset", p));
    core_reset(20.0);
    drain();
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CNT_NUM; c++)
        ring_read(counter_addr(p, c), v[c]);
      note($sformatf("port %0d after the cut frame: frames_ok %0d crc_errors %0d llid_misses %0d errored %0d reports %0d",
                     p, v[CNT_FRAMES_OK][15:0], v[CNT_CRC_ERRORS][15:0], v[CNT_LLID_MISSES][15:0],
                     v[CNT_ERRORED][15:0], v[CNT_REPORTS][15:0]));
      if (v[CNT_FRAMES_OK][15:0] != 0 || v[CNT_LLID_MISSES][15:0] != 0 || v[CNT_REPORTS][15:0] != 0)
        fail($sformatf("port %0d frames_ok %0d llid_misses %0d reports %0d from a frame cut by a core reset",
                       p, v[CNT_FRAMES_OK][15:0], v[CNT_LLID_MISSES][15:0], v[CNT_REPORTS][15:0]));
      if (v[CNT_CRC_ERRORS][15:0] + v[CNT_ERRORED][15:0] > 1)
        fail($sformatf("port %0d crc_errors %0d and errored %0d from one frame cut by a core reset",
                       p, v[CNT_CRC_ERRORS][15:0], v[CNT_ERRORED][15:0]));
    end
  endtask

  // A ring reset while a table write waits in the core for the table initialization after a core
  // reset. The core completes the write, and TBL_STATUS.busy stays 1 until then, so a TBL_CMD in
  // that time is refused with TBL_STATUS.error (interface specification, Ordering and conflicts).
  // A read that was started must not return the entry of the first write, and the write case must
  // not lose the second write without the error flag.
  task automatic ring_reset_in_table_access(bit write_case);
    logic [31:0] status;
    logic [31:0] v;
    logic [31:0] first;
    logic [31:0] second;
    logic [127:0] e;
    logic [7:0] index_a;
    logic [7:0] index_b;
    int port;
    int polls;
    real released;
    real command_time;
    bit refused;
    string which;
    port = write_case ? 3 : 2;
    index_a = 8'h31;
    index_b = 8'h32;
    first = brx_ref::llid_entry(16'h0500 | 16'(index_a), 8'd77, 16'h1234);
    second = brx_ref::llid_entry(16'h0600 | 16'(index_b), 8'd78, 16'h5678);
    which = write_case ? "write case" : "read case";

    ring_write(REG_TBL_DATA0, first);
    core_reset(20.0);
    released = $realtime;
    ring_write(REG_TBL_CMD, table_cmd(1, TBL_LLID, port, index_a));
    ring_reset(20.0, 0);
    model.llid_write(port, index_a, first);

    // the node's reset synchronizer releases within a few ring cycles
    repeat (6) @(negedge ring_clk);
    if (!write_case) begin
      ring_read(REG_TBL_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("%s: TBL_STATUS %h after a ring reset, %0.0f core cycles after the core reset, %s %h",
                       which, status, ($realtime - released) / core_period,
                       "while the core still holds the write of LLID entry", index_a));
      ring_write(REG_TBL_CMD, table_cmd(0, TBL_LLID, port, index_b));
    end else begin
      ring_write(REG_TBL_DATA0, second);
      ring_write(REG_TBL_CMD, table_cmd(1, TBL_LLID, port, index_b));
    end
    command_time = ($realtime - released) / core_period;

    // The core takes no table access before the 256-cycle initialization has ended, so a TBL_CMD
    // acknowledged earlier was written while busy had to be 1.
    refused = 0;
    polls = 0;
    do begin
      ring_read(REG_TBL_STATUS, status);
      refused |= status[1];
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail($sformatf("%s: table access stays busy after a ring reset", which));
    if (command_time < 256.0 && !refused)
      fail($sformatf("%s: TBL_CMD %0.0f core cycles after the core reset was started, %s %h", which,
                     command_time, "while the core still held the write of LLID entry", index_a));
    if (!write_case && !refused) begin
      ring_read(REG_TBL_DATA0, v);
      if (v !== 32'd0)
        fail($sformatf("%s: read of LLID entry %h returns %h, the entry is 0 (%s)", which, index_b, v,
                       (v === first) ? "the value of the write in flight" : "unknown value"));
    end

    table_read(TBL_LLID, port, index_a, e);
    if (e[31:0] !== first)
      fail($sformatf("%s: LLID entry %h reads %h after its write across a ring reset, expected %h", which,
                     index_a, e[31:0], first));
    table_read(TBL_LLID, port, index_b, e);
    if (!write_case && e[31:0] !== 32'd0)
      fail($sformatf("%s: LLID entry %h reads %h, never written", which, index_b, e[31:0]));
    if (write_case && refused && e[31:0] !== 32'd0)
      fail($sformatf("%s: LLID entry %h reads %h after a refused write", which, index_b, e[31:0]));
    if (write_case && !refused && e[31:0] !== second)
      fail($sformatf("%s: LLID entry %h reads %h, written %h with TBL_STATUS.error 0", which, index_b, e[31:0],
                     second));
    if (write_case && !refused)
      model.llid_write(port, index_b, second);
    note($sformatf("%s: TBL_CMD %0.0f core cycles after the core reset, %s", which, command_time,
                   refused ? "refused" : "started"));
  endtask

  // ring_rst_n with both pair resets and core_rst_n held high, which returns CTRL to its default
  task automatic config_reset(real length_ns);
    ring_rst_n = 0;
    lane_a_rst_n = 0;
    lane_b_rst_n = 0;
    dec_flush[0] = 1;
    dec_flush[1] = 1;
    for (int l = 0; l < 4; l++)
      lane_on[l] = 0;
    #(length_ns);
    ring_rst_n = 1;
    lane_a_rst_n = 1;
    lane_b_rst_n = 1;
    dec_flush[0] = 1;
    dec_flush[1] = 1;
    pair_1g[0] = 0;
    pair_1g[1] = 0;
  endtask

  // The configuration reset while a table write waits in the core for the table initialization
  // after a core reset. The core completes the write, and a TBL_CMD written before it has done so
  // is refused with TBL_STATUS.error or reads its own entry, never the value of the write in
  // flight (interface specification, Ordering and conflicts).
  // The power-up reset clears the bridge request toggle (block specification, Minimum lengths),
  // and each counter read flips it, so a power-up reset and the given number of counter reads
  // set its value before the write.
  task automatic config_reset_in_table_write(int toggle);
    logic [31:0] status;
    logic [31:0] v;
    logic [31:0] entry;
    logic [127:0] e;
    logic [7:0] index_a;
    logic [7:0] index_b;
    int port;
    int polls;
    real released;
    real command_time;
    bit refused;
    string which;
    port = 1;
    index_a = 8'h41;
    index_b = 8'h42;
    entry = brx_ref::llid_entry(16'h0700 | 16'(index_a), 8'd79, 16'h9ABC);
    which = $sformatf("request toggle %0d", toggle);

    // toggle value
    core_rst_n = 0;
    config_reset(80.0);
    core_rst_n = 1;
    model.reset_core();
    repeat (40) @(negedge ring_clk);
    for (int i = 0; i < toggle; i++)
      ring_read(counter_addr(0, CNT_FRAMES_OK), v);

    // write of entry A in flight
    ring_write(REG_TBL_DATA0, entry);
    core_reset(20.0);
    released = $realtime;
    ring_write(REG_TBL_CMD, table_cmd(1, TBL_LLID, port, index_a));
    #($urandom_range(0, 50) / 10.0);
    config_reset(80.0);
    model.llid_write(port, index_a, entry);

    // read of entry B once the node has left its reset
    repeat (3) @(negedge ring_clk);
    while ($realtime - released < 150.0 * core_period)
      @(negedge ring_clk);
    command_time = ($realtime - released) / core_period;
    ring_write(REG_TBL_CMD, table_cmd(0, TBL_LLID, port, index_b));

    refused = 0;
    polls = 0;
    do begin
      ring_read(REG_TBL_STATUS, status);
      refused |= status[1];
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail($sformatf("%s: table access stays busy after a configuration reset", which));
    ring_read(REG_TBL_DATA0, v);
    if (!refused && v === entry)
      fail($sformatf("%s: read of LLID entry %h returns %h, the value of the write of entry %h in flight",
                     which, index_b, v, index_a));
    else if (!refused && v !== 32'd0)
      fail($sformatf("%s: read of LLID entry %h returns %h, the entry is 0", which, index_b, v));

    table_read(TBL_LLID, port, index_a, e);
    if (e[31:0] !== entry)
      fail($sformatf("%s: LLID entry %h reads %h after its write across a configuration reset, expected %h",
                     which, index_a, e[31:0], entry));
    note($sformatf("%s: read of LLID entry %h sent %0.0f core cycles after the core reset, %s, TBL_DATA0 %h",
                   which, index_b, command_time, refused ? "refused" : "started", v));
  endtask

  // The power-up reset with core_rst_n released 100 to 200 ns after the assertion and the other
  // three 1.2 to 2.0 us after it, in any order (integration notes, Reset sequence). With CTRL at
  // its default and a quiet line, every counter must read 0. The first power-up of the run starts
  // from the random register values, and each later one from the state the one before left.
  localparam int APART_POWER_UPS = 6;

  task automatic power_up_apart(int round, output bit clean);
    real core_ns;
    real rest_ns;
    real release_ns[3];
    real last_ns;
    logic [31:0] v;
    string counts;

    // all four together, with every clock running
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_a_rst_n = 0;
    lane_b_rst_n = 0;
    dec_flush[0] = 1;
    dec_flush[1] = 1;
    for (int l = 0; l < 4; l++)
      lane_on[l] = 0;
    pair_1g[0] = 0;
    pair_1g[1] = 0;
    core_ns = real'($urandom_range(1000, 2000)) / 10.0;
    rest_ns = real'($urandom_range(1200, 2000));
    #(core_ns);
    core_rst_n = 1;
    model.reset_core();
    for (int p = 0; p < 4; p++) begin
      grant_queue[p].delete();
      grant_log[p].delete();
      grant_end[p] = 0;
      grant_close[p] = 0;
      north_delivered[p] = 0;
      port_loose[p] = 0;
      for (int i = 0; i < 256; i++) begin
        rpt_known[p][i] = 8'hFF;
        last_report[p][i] = null;
      end
    end

    // ring and pair resets within 10 ns of one another
    for (int i = 0; i < 3; i++)
      release_ns[i] = rest_ns + real'($urandom_range(0, 100)) / 10.0;
    last_ns = 0.0;
    for (int i = 0; i < 3; i++)
      if (release_ns[i] > last_ns)
        last_ns = release_ns[i];
    fork
      #(release_ns[0]) ring_rst_n = 1;
      #(release_ns[1]) lane_a_rst_n = 1;
      #(release_ns[2]) lane_b_rst_n = 1;
    join
    dec_flush[0] = 1;
    dec_flush[1] = 1;

    // outputs are judged once the pair resets have acted, as after power_up
    repeat (4) @(negedge ring_clk);
    armed = 1;

    #1300;
    counts = "";
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 12; c++) begin
        ring_read(counter_addr(p, c), v);
        if (v[15:0] != 0)
          counts = {counts, $sformatf(" port %0d %s %0d", p, (c < CNT_NUM) ? counter_name(c) : "rpt_drops", v[15:0])};
      end
    ring_read(REG_GNT_OVERFLOW, v);
    if (v[15:0] != 0)
      counts = {counts, $sformatf(" gnt_overflow %0d", v[15:0])};
    clean = counts == "";
    if (!clean)
      fail($sformatf("power-up %0d, core reset released %0.1f ns after the assertion and the others %0.1f ns later:%s",
                     round, core_ns, last_ns, counts));
    else
      note($sformatf("power-up %0d, core reset released %0.1f ns after the assertion and the others %0.1f ns later: counters 0",
                     round, core_ns, last_ns));
  endtask

  task automatic test_reset_all();
    logic [31:0] v;
    int failed;
    bit clean;

    note("power-up reset with the core reset released first");
    failed = 0;
    for (int round = 0; round < APART_POWER_UPS; round++) begin
      power_up_apart(round, clean);
      failed += int'(!clean);
    end
    note($sformatf("%0d of %0d power-ups with the core reset released first left a counter set", failed,
                   APART_POWER_UPS));

    configure(0, 0, 4'b1111);
    program_population(2);
    start_traffic(4'b1111);
    #3000;

    note("all resets together at their minimum lengths");
    traffic_pause = 1;
    mark_in_flight(4'b1111);
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_a_rst_n = 0;
    lane_b_rst_n = 0;
    dec_flush[0] = 1;
    dec_flush[1] = 1;
    // the power-up reset returns CTRL to its default with every lane disabled (block
    // specification, Power-up reset), so a burst whose delimiter follows is never received
    for (int l = 0; l < 4; l++)
      lane_on[l] = 0;
    #20;
    core_rst_n = 1;
    ring_rst_n = 1;
    #60;
    lane_a_rst_n = 1;
    lane_b_rst_n = 1;
    dec_flush[0] = 1;
    dec_flush[1] = 1;
    model.reset_core();
    for (int p = 0; p < 4; p++) begin
      grant_queue[p].delete();
      grant_log[p].delete();
      grant_end[p] = 0;
      grant_close[p] = 0;
      north_delivered[p] = 0;
      for (int i = 0; i < 256; i++) begin
        rpt_known[p][i] = 8'h00;
        last_report[p][i] = null;
      end
    end
    ring_read(REG_CTRL, v);
    if (v[3:0] !== 4'b0000)
      fail($sformatf("lane enables %b after the power-up reset", v[3:0]));
    pause_traffic();
    for (int l = 0; l < 4; l++) begin
      foreach (truth_pending[l][i])
        burst_lost(truth_pending[l][i].id);
      truth_pending[l].delete();
      lane_on[l] = 0;
    end
    repeat (320) @(negedge core_clk);
    configure(0, 0, 4'b1111);
    after_core_reset();
    drain();
    rebase_counters();

    note("core reset across a ring access to the core");
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          ring_read(counter_addr(1, CNT_FRAMES_OK), v);
        end
        begin
          #(15.0 + 3.3 * k);
          core_reset(20.0);
        end
      join
      repeat (320) @(negedge core_clk);
      ring_read(counter_addr(1, CNT_FRAMES_OK), v);
      if (v[15:0] !== 16'd0)
        fail($sformatf("frames_ok %0d after a core reset", v[15:0]));
    end
    after_core_reset();

    note("ring reset across a ring access to the core");
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          ring_access(0, counter_addr(1, CNT_FRAMES_OK), '0, v, 1);
        end
        begin
          #(15.0 + 3.3 * k);
          ring_reset(20.0, 0);
        end
      join
      repeat (60) @(negedge ring_clk);
      if (ring_rx.size() != 0)
        fail("stale ring beats after the ring reset");
      ring_read(REG_CTRL, v);
      if (v[3:0] !== 4'b1111)
        fail($sformatf("lane enables %b after a ring reset", v[3:0]));
    end

    note("lane and core resets across the crossing of a frame");
    traffic_pause = 0;
    pause_traffic();
    for (int k = 0; k < 8; k++) begin
      brx_burst10g b;
      brx_frame f;
      b = new_burst10(0);
      b.add_idle(2);
      f = any_frame(0, 0, 200);
      b.add_frame(f);
      b.add_idle(2);
      b.decoder_latency = 10;
      f.maybe = 1;
      watch_frame = f.id;
      watch_time = -1.0;
      send_burst10(b, GRANT_NONE);
      wait_watch();
      #(10.0 * pcs10_period + 3.0 * k);
      if (k < 6) begin
        lane_reset(0, 80.0);
      end else begin
        core_reset(20.0);
        after_core_reset();
      end
      drain();
      b = burst_of(0, '{any_frame(0, 1, 300), report_frame(0, llid_of(0, 0), 8'h55)});
      send_burst10(b, GRANT_NONE);
      drain();
    end
    rebase_counters();
    traffic_pause = 0;
    #3000;
    traffic_stop = 1;
    wait (traffic_running == 0);
    drain();
    power_up_clocks_stopped();
    check_counters();
  endtask

  // codeword outputs held inactive while set
  bit cw_quiet = 0;

  always @(negedge core_clk) begin
    if (cw_quiet && (cwa_out_valid !== 1'b0 || cwa_out_end !== 1'b0 || cwb_out_valid !== 1'b0 ||
                     cwb_out_end !== 1'b0))
      fail($sformatf("codeword output active in a power-up reset with the lane clocks stopped: valid %b%b end %b%b",
                     cwa_out_valid, cwb_out_valid, cwa_out_end, cwb_out_end));
  end

  // The line clocks stop while both pairs forward blocks, and a power-up reset follows. No lane
  // clock edge comes until the line clocks restart after the release, and the codeword outputs
  // must stay inactive from the assertion until the lanes are enabled again (block
  // specification, Resets and Power-up reset).
  task automatic power_up_clocks_stopped();
    brx_frame f;
    brx_burst10g b;
    logic [31:0] v;
    note("power-up reset with the line clocks stopped");
    for (int l = 0; l < 4; l++) begin
      b = burst_of(l, '{any_frame(l, 0, 1522), any_frame(l, 1, 1522)});
      send_burst10(b, GRANT_NONE);
    end
    do
      @(negedge pcs10_clk);
    while (cwa_out_valid !== 1'b1 || cwb_out_valid !== 1'b1);
    line_clocks_stopped = 1;
    #(pcs10_period);

    mark_in_flight(4'b1111);
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_a_rst_n = 0;
    lane_b_rst_n = 0;
    dec_flush[0] = 1;
    dec_flush[1] = 1;
    for (int l = 0; l < 4; l++)
      lane_on[l] = 0;
    #0.1;
    cw_quiet = 1;
    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    lane_a_rst_n = 1;
    lane_b_rst_n = 1;
    #200;
    line_clocks_stopped = 0;
    for (int l = 0; l < 4; l++) begin
      line_queue[l].delete();
      line_marks[l].delete();
      foreach (truth_pending[l][i])
        burst_lost(truth_pending[l][i].id);
      truth_pending[l].delete();
      foreach (truth_armed[l][i])
        burst_lost(truth_armed[l][i].id);
    end
    dec_flush[0] = 1;
    dec_flush[1] = 1;
    model.reset_core();
    for (int p = 0; p < 4; p++) begin
      grant_queue[p].delete();
      grant_log[p].delete();
      grant_end[p] = 0;
      grant_close[p] = 0;
      north_delivered[p] = 0;
      for (int i = 0; i < 256; i++) begin
        rpt_known[p][i] = 8'h00;
        last_report[p][i] = null;
      end
    end
    repeat (320) @(negedge core_clk);
    ring_read(REG_CTRL, v);
    if (v[3:0] !== 4'b0000)
      fail($sformatf("lane enables %b after the power-up reset", v[3:0]));
    cw_quiet = 0;

    configure(0, 0, 4'b1111);
    after_core_reset();
    drain();
    rebase_counters();
    for (int l = 0; l < 4; l++) begin
      f = report_frame(l, llid_of(l, 0), 8'h5A);
      b = burst_of(l, '{any_frame(l, 1, 300), f});
      send_burst10(b, GRANT_NONE);
    end
    drain();
  endtask

  task automatic wait_watch();
    real t0;
    t0 = $realtime;
    while (watch_time < 0.0 && $realtime - t0 < 8000.0)
      #10;
    if (watch_time < 0.0) begin
      fail($sformatf("frame %0d never reached the decoder", watch_frame));
      watch_time = $realtime;
    end
  endtask

  task automatic finish_run();
    if (lat_max_seen > -1.0e8)
      note($sformatf("latched delimiter time %0.2f to %0.2f TQ after the delimiter at the pins",
                     lat_min_seen, lat_max_seen));
    for (int r = 0; r < 2; r++)
      if (rate_lat_max[r] > -1.0e8)
        note($sformatf("%s bursts: %0.2f to %0.2f TQ", r ? "1G" : "10G", rate_lat_min[r], rate_lat_max[r]));
    // The block specification (Receive time and RTT) allows less than 2.3 TQ over all bursts. The
    // 1G path latches about 1 TQ later than the 10G path, so each rate on its own is held to 2.0.
    if (lat_max_seen - lat_min_seen >= 2.3)
      fail($sformatf("latched delimiter time varies by %0.2f TQ", lat_max_seen - lat_min_seen));
    for (int r = 0; r < 2; r++)
      if (rate_lat_max[r] - rate_lat_min[r] > 2.0)
        fail($sformatf("latched delimiter time of %s bursts varies by %0.2f TQ", r ? "1G" : "10G",
                       rate_lat_max[r] - rate_lat_min[r]));
    note($sformatf("north frames %0d, words %0d, lost %0d, reports %0d, decoder blocks %0d",
                   north_frames, north_words, north_lost, rpt_seen, dec_blocks_in));
    if (test_name == "workload") begin
      real gbps;
      gbps = (wait_cycles > 0) ? real'(wait_bytes) * 8.0 / (real'(wait_cycles) * core_period) : 0.0;
      $display("FIGURE egress_gbps %0.2f", gbps);
      $display("FIGURE report_cycles %0d", report_cycles_max);
      if (gbps < 41.25)
        fail($sformatf("egress %0.2f Gb/s below 41.25", gbps));
      if (report_cycles_max > 26)
        fail($sformatf("report latency %0d core cycles above 26", report_cycles_max));
      if (report_cycles_count == 0)
        fail("no uncontended report measured");
    end
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int l = 0; l < 4; l++) begin
      lane_data[l] = '0;
      line_buf[l] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      cw_in_data[p] = '0;
      cw_in_valid[p] = 0;
      cw_in_lane[p] = 0;
      cw_in_start[p] = 0;
      cw_in_fail[p] = 0;
      cw_in_end[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "first_frame";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_line = $test$plusargs("trace");
    void'($urandom(seed));
    core_phase = $urandom_range(0, 999) / 1000.0;
    pcs10_phase = $urandom_range(0, 3000) / 1000.0;
    pcs1_phase = $urandom_range(0, 7000) / 1000.0;
    ring_phase = $urandom_range(0, 4000) / 1000.0;
    phases_drawn = 1;
    model = new();
    note($sformatf("test %s seed %0d", test_name, seed));
    // test=reset_all makes its own power-ups from the random start
    if (test_name != "reset_all")
      power_up();
    case (test_name)
      "first_frame": test_first_frame();
      "lanes10g": test_lanes10g();
      "burst_end": test_burst_end();
      "rates": test_rates();
      "errors": test_errors();
      "checker": test_checker();
      "report": test_report();
      "credit": test_credit();
      "ring_race": test_ring_race();
      "reset_alone": test_reset_alone();
      "reset_all": test_reset_all();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
