module brx_test_clk_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_sel;

  INVx1_ASAP7_75t_R u_inv (
    .A (scan_mode),
    .Y (func_sel)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (func_sel),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
