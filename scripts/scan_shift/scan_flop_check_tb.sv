`timescale 1ns/10ps

module scan_flop_check_tb;

  logic       clk = 1'b0;
  logic       d;
  logic       se;
  logic       si;
  wire  [3:0] kit_qn;
  wire  [3:0] own_qn;
  int         errors = 0;

  kit_SDFHx1_ASAP7_75t_R u_kit1 (.QN(kit_qn[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  kit_SDFHx2_ASAP7_75t_R u_kit2 (.QN(kit_qn[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  kit_SDFHx3_ASAP7_75t_R u_kit3 (.QN(kit_qn[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  kit_SDFHx4_ASAP7_75t_R u_kit4 (.QN(kit_qn[3]), .D(d), .SE(se), .SI(si), .CLK(clk));

  SDFHx1_ASAP7_75t_R u_own1 (.QN(own_qn[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R u_own2 (.QN(own_qn[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R u_own3 (.QN(own_qn[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R u_own4 (.QN(own_qn[3]), .D(d), .SE(se), .SI(si), .CLK(clk));

  initial begin
    for (int cycle = 0; cycle < 4000; cycle++) begin
      {d, se, si} = 3'($urandom);
      #5 clk = 1'b1;
      #1;
      if (own_qn !== kit_qn) begin
        errors++;
        if (errors <= 5) begin
          $display("scan flop model differs from the kit: cycle %0d D=%b SE=%b SI=%b kit QN=%b own QN=%b",
                   cycle, d, se, si, kit_qn, own_qn);
        end
      end
      #4 clk = 1'b0;
    end

    if (errors != 0) begin
      $fatal(1, "scan flop models: %0d mismatches against the kit", errors);
    end
    $display("scan flop models: SDFHx1 to SDFHx4 match the kit over 4000 cycles");
    $finish;
  end

endmodule
