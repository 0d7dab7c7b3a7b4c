`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 8;
  localparam int PHASES = 5;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  brx dut (
    .core_clk      (1'b0),
    .pcs10_clk     (1'b0),
    .pcs1_clk      (1'b0),
    .ring_clk      (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .lane_a_rst_n  (1'b1),
    .lane_b_rst_n  (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane0_data    (32'd0),
    .lane1_data    (32'd0),
    .lane2_data    (32'd0),
    .lane3_data    (32'd0),
    .cwa_in_data   (66'd0),
    .cwa_in_valid  (1'b0),
    .cwa_in_lane   (1'b0),
    .cwa_in_start  (1'b0),
    .cwa_in_fail   (1'b0),
    .cwa_in_end    (1'b0),
    .cwb_in_data   (66'd0),
    .cwb_in_valid  (1'b0),
    .cwb_in_lane   (1'b0),
    .cwb_in_start  (1'b0),
    .cwb_in_fail   (1'b0),
    .cwb_in_end    (1'b0),
    .pb_credit     (1'b0),
    .alc_rpt_ready (1'b0),
    .alc_gnt_valid (1'b0),
    .alc_gnt_port  (2'd0),
    .alc_gnt_data  (64'd0),
    .mpcp_time     (32'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0)
  );

  // chain description
  string domain [CHAINS];
  int    length [CHAINS];
  int    inverted [CHAINS];
  int    longest = 0;
  int    phase_cycles;
  int    cycles;

  task automatic read_chains(input string path);
    int    file;
    int    count = 0;
    int    index;
    int    chain_length;
    int    chain_inverted;
    string line;
    string name;
    string first;
    string last;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain description %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %d %s %s", index, name, chain_length, chain_inverted,
                  first, last) != 6) begin
        $fatal(1, "unreadable line in %s: %s", path, line);
      end
      if (index < 0 || index >= CHAINS || chain_length <= 0 || length[index] != 0) begin
        $fatal(1, "bad chain entry in %s: %s", path, line);
      end
      domain[index] = name;
      length[index] = chain_length;
      inverted[index] = chain_inverted & 1;
      longest = (chain_length > longest) ? chain_length : longest;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s describes %0d chains, expected %0d", path, count, CHAINS);
    end
  endtask

  // The stimulus is given as the value that a chain holds, so the
  // checkerboard comes from a constant input through the inverting links.
  function automatic logic stimulus(int chain, int cycle);
    int unsigned hash;

    case (cycle / phase_cycles)
      0: return logic'((cycle >> 1) & 1);
      1: return 1'b0;
      2: return 1'b1;
      3: return logic'(cycle & 1);
      4: begin
        hash = (chain + 1) * 32'h9e3779b9 ^ cycle * 32'h85ebca6b;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2c1b3c6d;
        hash = hash ^ (hash >> 12);
        return hash[7];
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic string phase_name(int cycle);
    case (cycle / phase_cycles)
      0: return "flush 0011";
      1: return "checkerboard";
      2: return "inverse checkerboard";
      3: return "toggle 0101";
      4: return "chain pattern";
      default: return "tail";
    endcase
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int failing;

  initial begin
    string path;
    int    source;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain description given (+chains=FILE)");
    end
    read_chains(path);
    phase_cycles = longest + MARGIN;
    cycles = PHASES * phase_cycles + longest;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;

      // the bit that entered length - 1 edges ago is at scan_out now
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain] + 1;
        if (source < 0 || source >= PHASES * phase_cycles) begin
          continue;
        end
        expected = stimulus(chain, source) ^ logic'(inverted[chain]);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("chain %0d: cycle %0d, %s bit %0d: scan_out %b, expected %b", chain, cycle,
                     phase_name(source), source, scan_out[chain], expected);
          end
        end
      end
    end

    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d %-12s length %5d inverted %0d: %6d bits checked, %6d mismatches",
               chain, domain[chain], length[chain], inverted[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failing++;
      end
    end
    if (failing != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains fail", failing, CHAINS);
    end
    $display("scan shift: all %0d chains pass over %0d scan_clk cycles", CHAINS, cycles);
    $finish;
  end

endmodule
