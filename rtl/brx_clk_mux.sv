module brx_clk_mux (
  input  logic clk10,
  input  logic clk1,
  input  logic sel_1g,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_clk,
  output logic clk_out
);

  logic rst10;
  logic rst1;
  logic req10;
  logic req1;
  logic en10_meta;
  logic en10;
  logic en1_meta;
  logic en1;
  logic gate_en10;
  logic gate_en1;
  logic gclk10;
  logic gclk1;

  // reset synchronizers on the source clocks
  brx_rst_sync u_rst10 (
    .clk      (clk10),
    .rst_n_in (rst_n),
    .rst      (rst10)
  );

  brx_rst_sync u_rst1 (
    .clk      (clk1),
    .rst_n_in (rst_n),
    .rst      (rst1)
  );

  // each side requests only after the other side's enable has fallen
  assign req10 = !sel_1g && !en1 && !scan_mode;
  assign req1 = sel_1g && !en10 && !scan_mode;

  // enable synchronizers
  always_ff @(posedge clk10) begin
    if (rst10) begin
      en10_meta <= 1'b0;
      en10 <= 1'b0;
    end else begin
      en10_meta <= req10;
      en10 <= en10_meta;
    end
  end

  always_ff @(posedge clk1) begin
    if (rst1) begin
      en1_meta <= 1'b0;
      en1 <= 1'b0;
    end else begin
      en1_meta <= req1;
      en1 <= en1_meta;
    end
  end

  // scan_mode closes both gates at once, whatever state the enables hold
  assign gate_en10 = en10 && !scan_mode;
  assign gate_en1 = en1 && !scan_mode;

  ICGx1_ASAP7_75t_R u_gate10 (
    .CLK  (clk10),
    .ENA  (gate_en10),
    .SE   (1'b0),
    .GCLK (gclk10)
  );

  ICGx1_ASAP7_75t_R u_gate1 (
    .CLK  (clk1),
    .ENA  (gate_en1),
    .SE   (1'b0),
    .GCLK (gclk1)
  );

  // output stage
  AO211x2_ASAP7_75t_R u_out (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B  (gclk10),
    .C  (gclk1),
    .Y  (clk_out)
  );

endmodule
