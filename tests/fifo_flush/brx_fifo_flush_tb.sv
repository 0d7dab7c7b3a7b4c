`timescale 1ns/1ps

module brx_fifo_flush_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real PCS10_PERIOD = 3.103;
  localparam real PCS1_PERIOD = 8.0;

  // minimum reset lengths of the specification
  localparam real PAIR_RESET_NS = 80.0;
  localparam real CORE_RESET_NS = 20.0;

  localparam int SKEW_MAX = 4;
  localparam int SYNC_BITS = 8;
  localparam int RESUME_LIMIT = 200;
  localparam int ROUNDS = 24;

  int skew = 2;
  int seed = 1;
  string rate = "10g";
  bit rate_1g = 0;
  real lane_period;

  logic rd_clk = 0;
  logic wr_clk = 0;
  logic wr_rst = 1;
  logic rd_rst = 1;
  logic wr_valid = 0;
  logic [1:0] wr_tag = '0;
  logic [63:0] wr_data = '0;
  logic rd_pop = 0;
  wire wr_ready;
  wire rd_valid;
  wire [1:0] rd_tag;
  wire [63:0] rd_data;

  initial begin
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("rate=%s", rate)) begin
      rate_1g = rate == "1g";
    end
    lane_period = rate_1g ? PCS1_PERIOD : PCS10_PERIOD;
  end

  initial begin
    #0.37;
    forever #(CORE_PERIOD / 2.0) rd_clk = !rd_clk;
  end

  initial begin
    #1.13;
    forever #(lane_period / 2.0) wr_clk = !wr_clk;
  end

  brx_cdc_fifo dut (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_valid (wr_valid),
    .wr_tag   (wr_tag),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_valid (rd_valid),
    .rd_tag   (rd_tag),
    .rd_data  (rd_data),
    .rd_pop   (rd_pop)
  );

  // flush synchronizer skew
  // Both flush synchronizers are rebuilt here as two flops plus skew more
  // cycles of their own clock, and their outputs are forced. Only the
  // instance names and the d and q ports are used, so the skew holds for any
  // order of request, acknowledge and pointer inside the FIFO.
  logic [SYNC_BITS*(SKEW_MAX+2)-1:0] lane_flush_chain = '0;
  logic [SYNC_BITS*(SKEW_MAX+2)-1:0] core_flush_chain = '0;
  logic [SYNC_BITS-1:0] lane_flush_late;
  logic [SYNC_BITS-1:0] core_flush_late;

  always @(posedge rd_clk) begin
    lane_flush_chain <= {lane_flush_chain, SYNC_BITS'(dut.u_sync_wr_flush.d)};
  end

  always @(posedge wr_clk) begin
    core_flush_chain <= {core_flush_chain, SYNC_BITS'(dut.u_sync_rd_flush.d)};
  end

  always @* begin
    lane_flush_late = lane_flush_chain[SYNC_BITS*(skew+1) +: SYNC_BITS];
    core_flush_late = core_flush_chain[SYNC_BITS*(skew+1) +: SYNC_BITS];
  end

  initial begin
    force dut.u_sync_wr_flush.q = lane_flush_late;
    force dut.u_sync_rd_flush.q = core_flush_late;
  end

  // write and read drivers
  typedef logic [65:0] entry_t;

  int write_percent = 0;
  int pop_percent = 0;
  int round = 0;
  int written = 0;
  int poisoned = 0;
  int pointer = 0;
  entry_t expected[$];
  entry_t history[$];
  int errors = 0;
  int random_state = 1;

  function automatic int pick(input int range);
    return $unsigned($random(random_state)) % range;
  endfunction

  // a reset or flush window in which no entry may be presented
  bit quiet = 0;
  string quiet_what = "";

  function automatic entry_t make_entry(input int count, input bit poison);
    return {2'(count), poison ? 16'hdead : 16'ha5a5, 8'(round), 8'h00, 32'(count)};
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t: ERROR: round %0d skew %0d: %s", $realtime, round, skew, message);
    end
  endtask

  always @(posedge wr_clk) begin
    entry_t entry;

    if (wr_valid && wr_ready) begin
      if (wr_rst) begin
        report($sformatf("write accepted in reset (data %h)", wr_data));
      end
      if (wr_data[63:48] == 16'hdead) begin
        report($sformatf("poison write accepted (data %h)", wr_data));
      end
      // the first word after a reset ends the window in which nothing may be
      // presented, at the edge that writes it
      quiet = 0;
      expected.push_back({wr_tag, wr_data});
      history.push_back({wr_tag, wr_data});
      written++;
      pointer++;
    end
    if (wr_rst && wr_ready) begin
      report("wr_ready high in reset");
    end

    wr_valid <= 1'b0;
    if (wr_rst) begin
      entry = make_entry(poisoned, 1);
      wr_valid <= pick(100) < 50;
      {wr_tag, wr_data} <= entry;
      poisoned++;
    end else if (pick(100) < write_percent) begin
      entry = make_entry(written, 0);
      wr_valid <= 1'b1;
      {wr_tag, wr_data} <= entry;
    end
  end

  function automatic string describe(input entry_t entry);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i] == entry) begin
        return $sformatf("tag %b data %h, written %0d entries before the next write",
                         entry[65:64], entry[63:0], history.size() - i);
      end
    end
    return $sformatf("tag %b data %h, not written in this round", entry[65:64], entry[63:0]);
  endfunction

  always @(posedge rd_clk) begin
    if (rd_valid) begin
      if (rd_rst) begin
        report($sformatf("entry presented in core reset: %s", describe({rd_tag, rd_data})));
      end else if (quiet) begin
        report($sformatf("entry %0s while %0s%0s: %0s", rd_pop ? "popped" : "presented",
                         quiet_what, wr_rst ? " (wr_rst high)" : "", describe({rd_tag, rd_data})));
      end else if (expected.size() == 0) begin
        report($sformatf("entry presented while empty: %s", describe({rd_tag, rd_data})));
      end else if ({rd_tag, rd_data} !== expected[0]) begin
        report($sformatf("stale word at the output: %s, expected %s",
                         describe({rd_tag, rd_data}), describe(expected[0])));
      end
      if (rd_pop && expected.size() > 0) begin
        void'(expected.pop_front());
      end
    end
    rd_pop <= quiet || rd_rst || (pick(100) < pop_percent);
  end

  // scenario steps
  task automatic lane_cycles(input int count);
    repeat (count) @(posedge wr_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge rd_clk);
  endtask

  task automatic drain;
    int waited = 0;
    pop_percent = 100;
    while (expected.size() > 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (expected.size() > 0) begin
      report($sformatf("%0d entries not drained", expected.size()));
      expected.delete();
    end
    core_cycles(20);
  endtask

  task automatic fill;
    int idle = 0;
    int start = written;
    pop_percent = 0;
    write_percent = 100;
    while (idle < 20) begin
      lane_cycles(1);
      idle = wr_ready ? 0 : idle + 1;
    end
    write_percent = 0;
    lane_cycles(2);
    if (written - start < 64) begin
      report($sformatf("wr_ready low after %0d entries", written - start));
    end
  endtask

  task automatic traffic(input int count);
    int target = written + count;
    write_percent = 60;
    pop_percent = 70;
    while (written < target) begin
      lane_cycles(1);
    end
    write_percent = 0;
    lane_cycles(2);
  endtask

  // The FIFO is empty until the first word after the release has been
  // accepted, so nothing may be presented before it.
  task automatic resume(input string what);
    int waited = 0;
    int target = written + 1;
    pointer = 0;
    write_percent = 100;
    pop_percent = 100;
    while (written < target && waited < RESUME_LIMIT) begin
      lane_cycles(1);
      waited++;
    end
    if (written < target) begin
      report($sformatf("no write accepted within %0d lane cycles after %s", RESUME_LIMIT, what));
    end
    traffic(20);
    drain();
  endtask

  // a core reset must block the write side before it writes again, because
  // entries accepted until then may be flushed
  task automatic write_block;
    int waited = 0;
    while (wr_ready && waited < RESUME_LIMIT) begin
      lane_cycles(1);
      waited++;
    end
    if (wr_ready) begin
      report("write side not blocked by the core reset");
    end
    while (!wr_ready && waited < 2 * RESUME_LIMIT) begin
      lane_cycles(1);
      waited++;
    end
  endtask

  task automatic pair_reset(input int length);
    quiet_what = "the write side is in reset or flushing";
    quiet = 1;
    @(posedge wr_clk);
    wr_rst <= 1'b1;
    lane_cycles(length);
    wr_rst <= 1'b0;
    resume("the pair reset");
  endtask

  task automatic core_reset(input int length);
    quiet_what = "the read side is in reset or flushing";
    quiet = 1;
    @(posedge rd_clk);
    rd_rst <= 1'b1;
    fork
      begin
        core_cycles(length);
        rd_rst <= 1'b0;
      end
      write_block();
    join
    resume("the core reset");
  endtask

  task automatic both_reset(input int lane_length, input int core_length);
    quiet_what = "both sides are in reset or flushing";
    quiet = 1;
    fork
      begin
        @(posedge wr_clk);
        wr_rst <= 1'b1;
        lane_cycles(lane_length);
        wr_rst <= 1'b0;
      end
      begin
        @(posedge rd_clk);
        rd_rst <= 1'b1;
        core_cycles(core_length);
        rd_rst <= 1'b0;
      end
    join
    resume("the pair and core resets");
  endtask

  initial begin
    int pair_min;
    int core_min;

    #0;
    random_state = seed;
    pair_min = $rtoi(PAIR_RESET_NS / lane_period) + 1;
    core_min = $rtoi(CORE_RESET_NS / CORE_PERIOD);
    if (skew < 0 || skew > SKEW_MAX) begin
      $display("FIFO_FLUSH FAIL: skew %0d outside 0 to %0d", skew, SKEW_MAX);
      $finish;
    end
    $display("skew %0d cycles on both flush synchronizers, lane period %0.3f ns, seed %0d",
             skew, lane_period, seed);

    // power-up
    #(PAIR_RESET_NS);
    @(posedge wr_clk);
    wr_rst <= 1'b0;
    @(posedge rd_clk);
    rd_rst <= 1'b0;
    quiet = 1;
    resume("power-up");

    // every round leaves the FIFO empty with its pointers away from zero
    for (round = 1; round <= ROUNDS; round++) begin
      history.delete();
      fill();
      drain();
      traffic(1 + pick(120));
      if (pointer % 128 == 0) begin
        traffic(1);
      end
      drain();
      case (round % 6)
        0: pair_reset(pair_min);
        1: pair_reset(2);
        2: core_reset(core_min);
        3: core_reset(2);
        4: both_reset(pair_min, core_min);
        default: pair_reset(2 + pick(pair_min - 1));
      endcase
    end

    if (errors == 0) begin
      $display("FIFO_FLUSH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FIFO_FLUSH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FIFO_FLUSH FAIL: timeout");
    $finish;
  end

endmodule
