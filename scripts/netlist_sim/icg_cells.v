// Yosys does not import the statetable of the ASAP7 clock gates (latch_posedge_precontrol),
// so they are written here from that table: the latch is open while CLK is low.
`define BRX_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg IQ; \
  always_latch begin \
    if (!CLK) IQ = ENA | SE; \
  end \
  assign GCLK = CLK & IQ; \
endmodule

`BRX_ICG(ICGx1_ASAP7_75t_R)
`BRX_ICG(ICGx1_ASAP7_75t_L)
`BRX_ICG(ICGx1_ASAP7_75t_SL)
