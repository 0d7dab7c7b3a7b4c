module brx_alloc_if
  import brx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // reports from the four brx_mpcp
  input  logic [3:0]   rpt_in_valid,
  output logic [3:0]   rpt_in_ready,
  input  logic [31:0]  rpt_in_link,
  input  logic [511:0] rpt_in_queue,

  // allocator pins
  output logic         alc_rpt_valid,
  output logic [1:0]   alc_rpt_port,
  output logic [7:0]   alc_rpt_link,
  output logic [127:0] alc_rpt_queue,
  input  logic         alc_rpt_ready,
  input  logic         alc_gnt_valid,
  input  logic [1:0]   alc_gnt_port,
  input  logic [63:0]  alc_gnt_data,
  output logic [3:0]   alc_gnt_ready,

  // grants to the four checkers
  output logic [3:0]   gnt_valid,
  input  logic [3:0]   gnt_ready,
  output logic [255:0] gnt_data,

  output logic [15:0]  cnt_gnt_overflow
);

  localparam int unsigned PORTS = 4;

  // report pin copy of ready
  logic rpt_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_ready_q <= 1'b0;
    end else begin
      rpt_ready_q <= alc_rpt_ready;
    end
  end

  // report round-robin, launched only on the registered copy of ready
  logic [1:0] last_port_q;
  logic       launch;
  logic [1:0] pick;

  always_comb begin
    launch = 1'b0;
    pick = last_port_q;
    for (int unsigned i = 1; i <= PORTS; i++) begin
      if (!launch && rpt_in_valid[2'(last_port_q + 2'(i))]) begin
        launch = rpt_ready_q;
        pick = 2'(last_port_q + 2'(i));
      end
    end
  end

  always_comb begin
    rpt_in_ready = '0;
    rpt_in_ready[pick] = launch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alc_rpt_valid <= 1'b0;
      last_port_q <= 2'd3;
    end else begin
      alc_rpt_valid <= launch;
      if (launch) begin
        last_port_q <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      alc_rpt_port <= pick;
      alc_rpt_link <= rpt_in_link[8 * pick +: 8];
      alc_rpt_queue <= rpt_in_queue[128 * pick +: 128];
    end
  end

  // grant pin registers
  logic        pin_valid_q;
  logic [1:0]  pin_port_q;
  logic [63:0] pin_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= alc_gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_port_q <= alc_gnt_port;
    pin_data_q <= alc_gnt_data;
  end

  // grant receivers
  // Ready is registered from the registered occupancy, so up to four beats
  // arrive after it falls: ready stays high only while five or more entries
  // are free.
  logic [3:0] push;
  logic [3:0] overflow;

  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    logic [63:0] entry_q [RX_ENTRIES];
    logic [2:0]  wr_ptr_q;
    logic [2:0]  rd_ptr_q;
    logic [3:0]  count_q;
    logic        pop;
    logic        full;

    assign full = (count_q == 4'(RX_ENTRIES));
    assign push[p] = pin_valid_q & (pin_port_q == 2'(p)) & ~full;
    assign overflow[p] = pin_valid_q & (pin_port_q == 2'(p)) & full;
    assign pop = gnt_valid[p] & gnt_ready[p];
    assign gnt_valid[p] = (count_q != 4'd0);
    assign gnt_data[64 * p +: 64] = entry_q[rd_ptr_q];

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_ptr_q <= 3'd0;
        rd_ptr_q <= 3'd0;
        count_q <= 4'd0;
        alc_gnt_ready[p] <= 1'b0;
      end else begin
        if (push[p]) begin
          wr_ptr_q <= wr_ptr_q + 3'd1;
        end
        if (pop) begin
          rd_ptr_q <= rd_ptr_q + 3'd1;
        end
        count_q <= count_q + {3'd0, push[p]} - {3'd0, pop};
        alc_gnt_ready[p] <= (4'(RX_ENTRIES) - count_q) >= 4'(RX_READY_MIN);
      end
    end

    always_ff @(posedge clk) begin
      if (push[p]) begin
        entry_q[wr_ptr_q] <= pin_data_q;
      end
    end

    no_overflow: assert property (@(posedge clk) disable iff (rst) !overflow[p]);
  end

  // overflow count
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_gnt_overflow <= 16'd0;
    end else if ((overflow != 4'd0) && (cnt_gnt_overflow != 16'hFFFF)) begin
      cnt_gnt_overflow <= cnt_gnt_overflow + 16'd1;
    end
  end

endmodule
