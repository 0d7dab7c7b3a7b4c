// port view of the FIFO storage, for mapping the FIFO to gates without its macro
(* blackbox *)
module brx_sram_fifo (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);
endmodule
