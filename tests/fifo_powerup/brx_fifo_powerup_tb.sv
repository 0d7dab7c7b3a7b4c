`timescale 1ns/1ps

// Power-up of one lane FIFO: every flop starts unknown, the core side leaves
// reset first, and the lane clock starts only later, when the pair's clock mux
// has restarted, with the lane reset held for three of its edges. From 60 ns
// after the lane clock has started the FIFO must have known outputs and read
// nothing. From 8 lane cycles after the lane reset's release, the bound of the
// flush handshake at power-up, it must be idle and ready, and afterwards it
// must carry entries.
module brx_fifo_powerup_tb;

  logic rd_clk = 0;
  logic wr_clk = 0;
  logic rd_rst = 1;
  logic wr_rst;
  logic wr_valid = 0;
  logic [1:0] wr_tag = '0;
  logic [63:0] wr_data = '0;
  logic rd_pop = 0;
  wire wr_ready;
  wire rd_valid;
  wire [1:0] rd_tag;
  wire [63:0] rd_data;
  wire rd_writer_reset;

  real core_release_ns = 81.5;
  real wr_start_ns = 95.4;
  real wr_half_ns = 1.5515;
  real core_phase_ns = 0.3;

  initial begin
    void'($value$plusargs("core_release=%f", core_release_ns));
    void'($value$plusargs("wr_start=%f", wr_start_ns));
    void'($value$plusargs("core_phase=%f", core_phase_ns));
    if ($test$plusargs("1g")) wr_half_ns = 4.0;
  end

  initial begin
    #(core_phase_ns);
    forever #0.5 rd_clk = !rd_clk;
  end

  initial begin
    #(wr_start_ns);
    forever begin
      wr_clk = 1;
      #(wr_half_ns);
      wr_clk = 0;
      #(wr_half_ns);
    end
  end

  brx_cdc_fifo dut (.*);

  initial begin
    #(core_release_ns) rd_rst = 0;
  end

  // the pair reset is asserted as an edge, which sets the asynchronous flops
  initial begin
    #0.01 wr_rst = 1;
  end

  initial begin
    #(wr_start_ns);
    repeat (3) @(posedge wr_clk);
    #0.1 wr_rst = 0;
  end

  int bad = 0;
  int got = 0;
  bit known_check = 0;
  bit idle_check = 0;
  bit ready_bound = 0;

  initial begin
    wait (wr_rst === 1'b0);
    repeat (8) @(posedge wr_clk);
    #0.2 ready_bound = 1;
  end

  always @(negedge rd_clk) begin
    if (known_check && (rd_valid !== 1'b0 || $isunknown(wr_ready))) begin
      if (bad < 5) $display("%t: ERROR: rd_valid=%b wr_ready=%b", $realtime, rd_valid, wr_ready);
      bad++;
    end
    if (idle_check && (rd_valid !== 1'b0 || wr_ready !== 1'b1)) begin
      if (bad < 5) $display("%t: ERROR: rd_valid=%b wr_ready=%b", $realtime, rd_valid, wr_ready);
      bad++;
    end
  end

  // read everything from the moment the core would, and check each entry
  always @(posedge rd_clk) begin
    if (rd_pop && rd_valid === 1'b1) begin
      if (rd_tag !== 2'(got) || rd_data !== 64'(got) + 64'h5a00) begin
        if (bad < 5) $display("%t: ERROR: entry %0d read as %b %h", $realtime, got, rd_tag, rd_data);
        bad++;
      end
      got++;
    end else if (rd_pop && rd_valid !== 1'b0) begin
      if (bad < 5) $display("%t: ERROR: rd_valid=%b while read", $realtime, rd_valid);
      bad++;
    end
  end

  initial begin
    #2000;
    $display("FIFO_POWERUP FAIL (timeout, %0d entries read)", got);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(wr_start_ns + 60.0);
    known_check = 1;
    wait (ready_bound);
    known_check = 0;
    idle_check = 1;
    #40;
    idle_check = 0;
    #0.2 rd_pop = 1;
    @(negedge wr_clk);
    for (int i = 0; i < 8; i++) begin
      wr_valid = 1;
      wr_tag = 2'(i);
      wr_data = 64'(i) + 64'h5a00;
      @(posedge wr_clk);
      while (wr_ready !== 1'b1) @(posedge wr_clk);
      #0.1;
    end
    wr_valid = 0;
    #100;
    if (got != 8) begin
      $display("ERROR: %0d of 8 entries read", got);
      bad++;
    end
    if (bad == 0) $display("FIFO_POWERUP PASS");
    else $display("FIFO_POWERUP FAIL (%0d errors)", bad);
    $finish;
  end

endmodule
