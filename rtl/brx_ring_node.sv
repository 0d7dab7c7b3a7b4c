module brx_ring_node
  import brx_pkg::NUM_COUNTERS;
  import brx_pkg::PORT_COUNTERS;
  import brx_pkg::CNT_GNT_OVERFLOW;
  import brx_pkg::RING_ID;
  import brx_pkg::RING_VERSION;
  import brx_pkg::SP_DEFAULT;
  import brx_pkg::BD_DEFAULT;
  import brx_pkg::EBD_DEFAULT;
  import brx_pkg::SP_THRESH_DEFAULT;
  import brx_pkg::BD_THRESH_DEFAULT;
  import brx_pkg::EBD_THRESH_DEFAULT;
  import brx_pkg::LOCK_HITS_DEFAULT;
  import brx_pkg::IDLE_RUN_DEFAULT;
  import brx_pkg::GUARD_DEFAULT;
  import brx_pkg::WIN_MARGIN_DEFAULT;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       cfg_rst,

  input  logic                       ring_in_valid,
  input  logic [15:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic [15:0]                ring_out_data,

  output logic [1:0]                 cfg_rate_1g,
  output logic [3:0]                 cfg_lane_en,
  output logic [65:0]                cfg_sp,
  output logic [65:0]                cfg_bd,
  output logic [65:0]                cfg_ebd,
  output logic [6:0]                 cfg_sp_thresh,
  output logic [6:0]                 cfg_bd_thresh,
  output logic [6:0]                 cfg_ebd_thresh,
  output logic [3:0]                 cfg_lock_hits,
  output logic [7:0]                 cfg_idle_run,
  output logic [7:0]                 cfg_guard,
  output logic [15:0]                cfg_win_margin,

  input  logic [3:0]                 status_lock,
  input  logic [3:0]                 status_burst,

  input  logic                       core_clk,
  input  logic                       core_rst,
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

  // register addresses (32-bit registers, word addresses)
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_LANE_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_SP_THRESH   = 16'h0004;
  localparam logic [15:0] ADDR_BD_THRESH   = 16'h0005;
  localparam logic [15:0] ADDR_EBD_THRESH  = 16'h0006;
  localparam logic [15:0] ADDR_LOCK_HITS   = 16'h0007;
  localparam logic [15:0] ADDR_IDLE_RUN    = 16'h0008;
  localparam logic [15:0] ADDR_GUARD       = 16'h0009;
  localparam logic [15:0] ADDR_WIN_MARGIN  = 16'h000A;
  localparam logic [15:0] ADDR_SP0         = 16'h0010;
  localparam logic [15:0] ADDR_SP1         = 16'h0011;
  localparam logic [15:0] ADDR_SP2         = 16'h0012;
  localparam logic [15:0] ADDR_BD0         = 16'h0014;
  localparam logic [15:0] ADDR_BD1         = 16'h0015;
  localparam logic [15:0] ADDR_BD2         = 16'h0016;
  localparam logic [15:0] ADDR_EBD0        = 16'h0018;
  localparam logic [15:0] ADDR_EBD1        = 16'h0019;
  localparam logic [15:0] ADDR_EBD2        = 16'h001A;
  localparam logic [15:0] ADDR_TBL_DATA0   = 16'h0020;
  localparam logic [15:0] ADDR_TBL_DATA1   = 16'h0021;
  localparam logic [15:0] ADDR_TBL_DATA2   = 16'h0022;
  localparam logic [15:0] ADDR_TBL_DATA3   = 16'h0023;
  localparam logic [15:0] ADDR_TBL_CMD     = 16'h0024;
  localparam logic [15:0] ADDR_TBL_STATUS  = 16'h0025;
  localparam logic [15:0] ADDR_GNT_OVERFLOW = 16'h0080;

  localparam logic [1:0] OP_WRITE = 2'd1;

  typedef enum logic [2:0] {
    ST_RECEIVE,
    ST_EXECUTE,
    ST_COUNTER_LAUNCH,
    ST_COUNTER_WAIT,
    ST_RESPOND
  } state_t;

  typedef enum logic [1:0] {
    PEND_NONE,
    PEND_COUNTER,
    PEND_TABLE
  } pending_t;

  state_t   state;
  pending_t pending;

  // pin registers
  // No beat is taken in reset, but line_busy keeps sampling the pin so that the framing knows
  // whether the ring was idle in the last reset cycle.
  logic        in_valid;
  logic [15:0] in_data;
  logic        line_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    line_busy <= ring_in_valid;
  end

  // packet framing
  // A packet with a beat sampled in reset is dropped whole, so beats are counted only after an
  // idle cycle on the ring pin, reset cycles included. The cleared pin register is not taken as
  // idle because it would frame the rest of a cut packet.
  logic       aligned;
  logic [1:0] beat;
  logic       taking;
  logic       capturing;
  logic [3:0] in_hop;
  logic [1:0] in_op;
  logic       header;
  logic       own_request;
  logic       forward_valid;
  logic [15:0] forward_data;

  assign in_hop = in_data[15:12];
  assign in_op = in_data[11:10];
  assign header = in_valid && aligned && beat == 2'd0;
  assign own_request = header && !in_op[1] && in_hop == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      beat <= 2'd0;
      taking <= 1'b0;
      capturing <= 1'b0;
    end else begin
      if (!line_busy) begin
        aligned <= 1'b1;
      end

      if (!in_valid || !aligned) begin
        beat <= 2'd0;
      end else begin
        beat <= beat + 2'd1;
      end

      if (!in_valid || beat == 2'd3) begin
        taking <= 1'b0;
        capturing <= 1'b0;
      end else if (own_request) begin
        taking <= 1'b1;
        capturing <= state == ST_RECEIVE;
      end
    end
  end

  // forwarding
  assign forward_valid = in_valid && aligned && !own_request && !taking;

  always_comb begin
    forward_data = in_data;
    if (header && !in_op[1]) begin
      forward_data[15:12] = in_hop - 4'd1;
    end
  end

  // request capture
  logic [9:0]  req_tag;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        accept;

  assign accept = own_request && state == ST_RECEIVE;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_tag <= '0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      if (accept) begin
        req_tag <= in_data[9:0];
        req_write <= in_op == OP_WRITE;
      end
      if (capturing && beat == 2'd1) begin
        req_addr <= in_data;
      end
      if (capturing && beat == 2'd2) begin
        req_wdata[15:0] <= in_data;
      end
      if (capturing && beat == 2'd3) begin
        req_wdata[31:16] <= in_data;
      end
    end
  end

  // address decode
  logic       counter_addr;
  logic [1:0] counter_port;
  logic [5:0] counter_index;

  assign counter_port = req_addr[5:4];

  always_comb begin
    counter_addr = 1'b0;
    counter_index = '0;
    if (req_addr[15:6] == 10'h001 && req_addr[3:0] < 4'(PORT_COUNTERS)) begin
      counter_addr = 1'b1;
      counter_index = 6'({counter_port, 3'b000}) + 6'({counter_port, 2'b00}) + 6'(req_addr[3:0]);
    end else if (req_addr == ADDR_GNT_OVERFLOW) begin
      counter_addr = 1'b1;
      counter_index = 6'(CNT_GNT_OVERFLOW);
    end
  end

  // table access registers
  logic [31:0] tbl_data [4];
  logic [1:0]  tbl_table;
  logic [1:0]  tbl_port;
  logic [7:0]  tbl_index;
  logic        tbl_write;
  logic        tbl_error;
  logic        cmd_write;
  logic        cmd_valid;
  logic        data_write;

  // bridge, ring half
  logic         br_req;
  logic         br_table;
  logic         br_write;
  logic [1:0]   br_sel;
  logic [1:0]   br_port;
  logic [7:0]   br_index;
  logic         br_ack;
  logic         br_ack_core;
  logic [127:0] br_rdata;
  logic         bridge_free;
  logic         bridge_done;
  logic         core_rst_seen;
  logic         bridge_clear;

  assign bridge_free = pending == PEND_NONE && br_ack == br_req;
  assign bridge_done = pending != PEND_NONE && br_ack == br_req;

  // The request toggle and its fields are cleared only while the core is in reset too, because
  // the core's acknowledge then follows the request. Any other reset keeps them, so an access
  // in flight still completes in the core and keeps busy set on this side.
  brx_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (clk),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  assign bridge_clear = rst && core_rst_seen;

  assign cmd_write = state == ST_EXECUTE && req_write && req_addr == ADDR_TBL_CMD;
  assign cmd_valid = req_wdata[1:0] != 2'd3 && !(req_wdata[1:0] == 2'd2 && req_wdata[31]);
  assign data_write = state == ST_EXECUTE && req_write && req_addr[15:2] == ADDR_TBL_DATA0[15:2];

  brx_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (br_ack_core),
    .q   (br_ack)
  );

  // busy holds until the acknowledge of a kept request returns, and its result is dropped
  always_ff @(posedge clk) begin
    if (bridge_clear) begin
      br_req <= 1'b0;
      br_table <= 1'b0;
      br_write <= 1'b0;
      br_sel <= '0;
      br_port <= '0;
      br_index <= '0;
      pending <= PEND_NONE;
    end else if (rst) begin
      pending <= PEND_NONE;
    end else begin
      if (state == ST_COUNTER_LAUNCH && bridge_free) begin
        br_req <= !br_req;
        br_table <= 1'b0;
        br_write <= 1'b0;
        br_index <= {2'b00, counter_index};
        pending <= PEND_COUNTER;
      end else if (cmd_write && cmd_valid && bridge_free) begin
        br_req <= !br_req;
        br_table <= 1'b1;
        br_write <= req_wdata[31];
        br_sel <= req_wdata[1:0];
        br_port <= req_wdata[5:4];
        br_index <= req_wdata[15:8];
        pending <= PEND_TABLE;
      end else if (bridge_done) begin
        pending <= PEND_NONE;
      end
    end
  end

  // table registers
  // TBL_DATA carries the write data of a kept request, so it is cleared with the toggle
  always_ff @(posedge clk) begin
    if (bridge_clear) begin
      for (int i = 0; i < 4; i++) begin
        tbl_data[i] <= '0;
      end
      tbl_table <= '0;
      tbl_port <= '0;
      tbl_index <= '0;
      tbl_write <= 1'b0;
      tbl_error <= 1'b0;
    end else if (rst) begin
      tbl_table <= '0;
      tbl_port <= '0;
      tbl_index <= '0;
      tbl_write <= 1'b0;
      tbl_error <= 1'b0;
    end else begin
      if (bridge_done && pending == PEND_TABLE && !br_write) begin
        for (int i = 0; i < 4; i++) begin
          tbl_data[i] <= br_rdata[32*i +: 32];
        end
      end else if (data_write && bridge_free) begin
        tbl_data[req_addr[1:0]] <= req_wdata;
      end

      if (cmd_write) begin
        if (cmd_valid && bridge_free) begin
          tbl_table <= req_wdata[1:0];
          tbl_port <= req_wdata[5:4];
          tbl_index <= req_wdata[15:8];
          tbl_write <= req_wdata[31];
          tbl_error <= 1'b0;
        end else begin
          tbl_error <= 1'b1;
        end
      end
    end
  end

  // configuration registers
  // Every configuration output is reset only by the power-up reset, because lanes and checkers
  // treat it as static and a ring reset must not change it under traffic.
  logic cfg_write;

  assign cfg_write = state == ST_EXECUTE && req_write;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      cfg_rate_1g <= '0;
      cfg_lane_en <= '0;
      cfg_sp <= SP_DEFAULT;
      cfg_bd <= BD_DEFAULT;
      cfg_ebd <= EBD_DEFAULT;
      cfg_sp_thresh <= SP_THRESH_DEFAULT;
      cfg_bd_thresh <= BD_THRESH_DEFAULT;
      cfg_ebd_thresh <= EBD_THRESH_DEFAULT;
      cfg_lock_hits <= LOCK_HITS_DEFAULT;
      cfg_idle_run <= IDLE_RUN_DEFAULT;
      cfg_guard <= GUARD_DEFAULT;
      cfg_win_margin <= WIN_MARGIN_DEFAULT;
    end else if (cfg_write) begin
      case (req_addr)
        ADDR_CTRL: begin
          cfg_lane_en <= req_wdata[3:0];
          cfg_rate_1g <= req_wdata[5:4];
        end
        ADDR_SP_THRESH: cfg_sp_thresh <= req_wdata[6:0];
        ADDR_BD_THRESH: cfg_bd_thresh <= req_wdata[6:0];
        ADDR_EBD_THRESH: cfg_ebd_thresh <= req_wdata[6:0];
        ADDR_LOCK_HITS: cfg_lock_hits <= req_wdata[3:0];
        ADDR_IDLE_RUN: cfg_idle_run <= req_wdata[7:0];
        ADDR_GUARD: cfg_guard <= req_wdata[7:0];
        ADDR_WIN_MARGIN: cfg_win_margin <= req_wdata[15:0];
        ADDR_SP0: cfg_sp[31:0] <= req_wdata;
        ADDR_SP1: cfg_sp[63:32] <= req_wdata;
        ADDR_SP2: cfg_sp[65:64] <= req_wdata[1:0];
        ADDR_BD0: cfg_bd[31:0] <= req_wdata;
        ADDR_BD1: cfg_bd[63:32] <= req_wdata;
        ADDR_BD2: cfg_bd[65:64] <= req_wdata[1:0];
        ADDR_EBD0: cfg_ebd[31:0] <= req_wdata;
        ADDR_EBD1: cfg_ebd[63:32] <= req_wdata;
        ADDR_EBD2: cfg_ebd[65:64] <= req_wdata[1:0];
        default: ;
      endcase
    end
  end

  // lane status
  logic [3:0] lock_sync;
  logic [3:0] burst_sync;

  brx_sync #(.WIDTH(8)) u_status_sync (
    .clk (clk),
    .d   ({status_burst, status_lock}),
    .q   ({burst_sync, lock_sync})
  );

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (req_addr)
      ADDR_ID: read_data = {RING_ID, RING_VERSION};
      ADDR_CTRL: read_data = {26'd0, cfg_rate_1g, cfg_lane_en};
      ADDR_LANE_STATUS: read_data = {24'd0, burst_sync, lock_sync};
      ADDR_SP_THRESH: read_data = {25'd0, cfg_sp_thresh};
      ADDR_BD_THRESH: read_data = {25'd0, cfg_bd_thresh};
      ADDR_EBD_THRESH: read_data = {25'd0, cfg_ebd_thresh};
      ADDR_LOCK_HITS: read_data = {28'd0, cfg_lock_hits};
      ADDR_IDLE_RUN: read_data = {24'd0, cfg_idle_run};
      ADDR_GUARD: read_data = {24'd0, cfg_guard};
      ADDR_WIN_MARGIN: read_data = {16'd0, cfg_win_margin};
      ADDR_SP0: read_data = cfg_sp[31:0];
      ADDR_SP1: read_data = cfg_sp[63:32];
      ADDR_SP2: read_data = {30'd0, cfg_sp[65:64]};
      ADDR_BD0: read_data = cfg_bd[31:0];
      ADDR_BD1: read_data = cfg_bd[63:32];
      ADDR_BD2: read_data = {30'd0, cfg_bd[65:64]};
      ADDR_EBD0: read_data = cfg_ebd[31:0];
      ADDR_EBD1: read_data = cfg_ebd[63:32];
      ADDR_EBD2: read_data = {30'd0, cfg_ebd[65:64]};
      ADDR_TBL_DATA0: read_data = tbl_data[0];
      ADDR_TBL_DATA1: read_data = tbl_data[1];
      ADDR_TBL_DATA2: read_data = tbl_data[2];
      ADDR_TBL_DATA3: read_data = tbl_data[3];
      ADDR_TBL_CMD: read_data = {tbl_write, 15'd0, tbl_index, 2'd0, tbl_port, 2'd0, tbl_table};
      ADDR_TBL_STATUS: read_data = {30'd0, tbl_error, !bridge_free};
      default: read_data = '0;
    endcase
  end

  // request sequencing
  logic [31:0] resp_data;
  logic [1:0]  resp_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_RECEIVE;
      resp_data <= '0;
      resp_beat <= '0;
    end else begin
      case (state)
        ST_RECEIVE: begin
          if (capturing && beat == 2'd3) begin
            state <= ST_EXECUTE;
          end
        end
        ST_EXECUTE: begin
          resp_beat <= '0;
          if (req_write) begin
            resp_data <= req_wdata;
            state <= ST_RESPOND;
          end else if (counter_addr) begin
            state <= ST_COUNTER_LAUNCH;
          end else begin
            resp_data <= read_data;
            state <= ST_RESPOND;
          end
        end
        ST_COUNTER_LAUNCH: begin
          if (bridge_free) begin
            state <= ST_COUNTER_WAIT;
          end
        end
        ST_COUNTER_WAIT: begin
          if (bridge_done) begin
            resp_data <= {16'd0, br_rdata[15:0]};
            state <= ST_RESPOND;
          end
        end
        ST_RESPOND: begin
          resp_beat <= resp_beat + 2'd1;
          if (resp_beat == 2'd3) begin
            state <= ST_RECEIVE;
          end
        end
        default: state <= ST_RECEIVE;
      endcase
    end
  end

  // output registers
  logic [15:0] resp_word;

  always_comb begin
    case (resp_beat)
      2'd0: resp_word = {4'd0, 1'b1, req_write, req_tag};
      2'd1: resp_word = req_addr;
      2'd2: resp_word = resp_data[15:0];
      default: resp_word = resp_data[31:16];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (state == ST_RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= resp_word;
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_data <= forward_valid ? forward_data : 16'd0;
    end
  end

  // the master keeps one request outstanding, so no traffic passes while this node answers
  always_ff @(posedge clk) begin
    if (!rst && state == ST_RESPOND) begin
      assert (!forward_valid);
    end
  end

  // bridge, core half
  brx_ring_bridge u_bridge (
    .clk             (core_clk),
    .rst             (core_rst),
    .req             (br_req),
    .req_table       (br_table),
    .req_write       (br_write),
    .req_sel         (br_sel),
    .req_port        (br_port),
    .req_index       (br_index),
    .req_wdata       ({tbl_data[3], tbl_data[2], tbl_data[1], tbl_data[0]}),
    .ack             (br_ack_core),
    .rdata           (br_rdata),
    .counters        (counters),
    .mpcp_tbl_req    (mpcp_tbl_req),
    .mpcp_tbl_write  (mpcp_tbl_write),
    .mpcp_tbl_sel    (mpcp_tbl_sel),
    .mpcp_tbl_index  (mpcp_tbl_index),
    .mpcp_tbl_wdata  (mpcp_tbl_wdata),
    .mpcp_tbl_ack    (mpcp_tbl_ack),
    .mpcp_tbl_rdata  (mpcp_tbl_rdata),
    .sched_tbl_req   (sched_tbl_req),
    .sched_tbl_index (sched_tbl_index),
    .sched_tbl_ack   (sched_tbl_ack),
    .sched_tbl_rdata (sched_tbl_rdata)
  );

endmodule
