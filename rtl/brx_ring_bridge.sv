module brx_ring_bridge
  import brx_pkg::NUM_COUNTERS;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       req,
  input  logic                       req_table,
  input  logic                       req_write,
  input  logic [1:0]                 req_sel,
  input  logic [1:0]                 req_port,
  input  logic [7:0]                 req_index,
  input  logic [127:0]               req_wdata,
  output logic                       ack,
  output logic [127:0]               rdata,

  input  logic [NUM_COUNTERS*16-1:0] counters,

  output logic [3:0]                 mpcp_tbl_req,
  output logic                       mpcp_tbl_write,
  output logic                       mpcp_tbl_sel,
  output logic [7:0]                 mpcp_tbl_index,
  output logic [127:0]               mpcp_tbl_wdata,
  input  logic [3:0]                 mpcp_tbl_ack,
  input  logic [4*128-1:0]           mpcp_tbl_rdata,

  output logic [3:0]                 sched_tbl_req,
  output logic [6:0]                 sched_tbl_index,
  input  logic [3:0]                 sched_tbl_ack,
  input  logic [4*64-1:0]            sched_tbl_rdata
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_COUNTER,
    ST_ISSUE,
    ST_WAIT
  } state_t;

  state_t state;

  logic                    req_sync;
  logic                    req_level;
  logic                    sched;
  logic [3:0]              port_select;
  logic [NUM_COUNTERS-1:0] counter_select;
  logic                    unit_ack;
  logic [127:0]            unit_rdata;
  logic [15:0]             counter_value;

  brx_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // counter select
  always_comb begin
    counter_value = '0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counter_value = counter_value | (counters[16*i +: 16] & {16{counter_select[i]}});
    end
  end

  // table response select
  always_comb begin
    unit_ack = 1'b0;
    unit_rdata = '0;
    for (int p = 0; p < 4; p++) begin
      if (sched) begin
        unit_ack = unit_ack | (sched_tbl_ack[p] & port_select[p]);
        unit_rdata = unit_rdata | {64'd0, sched_tbl_rdata[64*p +: 64] & {64{port_select[p]}}};
      end else begin
        unit_ack = unit_ack | (mpcp_tbl_ack[p] & port_select[p]);
        unit_rdata = unit_rdata | (mpcp_tbl_rdata[128*p +: 128] & {128{port_select[p]}});
      end
    end
  end

  assign sched_tbl_index = mpcp_tbl_index[6:0];

  // The request fields are held by the ring side from before the request toggle until the
  // acknowledge returns, so they are captured here without synchronizers.
  // During a core reset the acknowledge follows the request, so a transfer cut by the reset
  // completes on the ring side with zero data and no stale request runs after the release.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      ack <= req_sync;
      req_level <= 1'b0;
      rdata <= '0;
      sched <= 1'b0;
      port_select <= '0;
      counter_select <= '0;
      mpcp_tbl_req <= '0;
      mpcp_tbl_write <= 1'b0;
      mpcp_tbl_sel <= 1'b0;
      mpcp_tbl_index <= '0;
      mpcp_tbl_wdata <= '0;
      sched_tbl_req <= '0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (req_sync != ack) begin
            req_level <= req_sync;
            sched <= req_sel == 2'd2;
            for (int p = 0; p < 4; p++) begin
              port_select[p] <= req_port == 2'(p);
            end
            for (int i = 0; i < NUM_COUNTERS; i++) begin
              counter_select[i] <= req_index == 8'(i);
            end
            mpcp_tbl_write <= req_write;
            mpcp_tbl_sel <= req_sel[0];
            mpcp_tbl_index <= req_index;
            mpcp_tbl_wdata <= req_wdata;
            state <= req_table ? ST_ISSUE : ST_COUNTER;
          end
        end
        ST_COUNTER: begin
          rdata <= {112'd0, counter_value};
          ack <= req_level;
          state <= ST_IDLE;
        end
        ST_ISSUE: begin
          mpcp_tbl_req <= sched ? 4'd0 : port_select;
          sched_tbl_req <= sched ? port_select : 4'd0;
          state <= ST_WAIT;
        end
        ST_WAIT: begin
          mpcp_tbl_req <= '0;
          sched_tbl_req <= '0;
          if (unit_ack) begin
            rdata <= unit_rdata;
            ack <= req_level;
            state <= ST_IDLE;
          end
        end
        default: state <= ST_IDLE;
      endcase
    end
  end

endmodule
