package brx_pkg;

  // fifo entry tags
  localparam logic [1:0] TAG_DATA  = 2'b00;
  localparam logic [1:0] TAG_START = 2'b01;
  localparam logic [1:0] TAG_END   = 2'b10;

  // reset defaults of the line patterns, bit 0 first on the line
  localparam logic [65:0] SP_DEFAULT  = 66'h3_6B5B_7E23_1C0F_91A5;
  localparam logic [65:0] BD_DEFAULT  = 66'h2_B3C6_5F07_D21E_68A9;
  localparam logic [65:0] EBD_DEFAULT = 66'h1_4E95_C38B_70DA_26F1;

  localparam logic [6:0] SP_THRESH_DEFAULT  = 7'd6;
  localparam logic [6:0] BD_THRESH_DEFAULT  = 7'd8;
  localparam logic [6:0] EBD_THRESH_DEFAULT = 7'd8;
  localparam logic [3:0] LOCK_HITS_DEFAULT  = 4'd3;
  localparam logic [7:0] IDLE_RUN_DEFAULT   = 8'd32;
  localparam logic [7:0] GUARD_DEFAULT      = 8'd4;
  localparam logic [15:0] WIN_MARGIN_DEFAULT = 16'd64;

  // 64b/66b block types
  localparam logic [7:0] BT_IDLE    = 8'h1E;
  localparam logic [7:0] BT_START0  = 8'h78;
  localparam logic [7:0] BT_START4  = 8'h33;
  localparam logic [7:0] BT_TERM0   = 8'h87;
  localparam logic [7:0] BT_TERM1   = 8'h99;
  localparam logic [7:0] BT_TERM2   = 8'hAA;
  localparam logic [7:0] BT_TERM3   = 8'hB4;
  localparam logic [7:0] BT_TERM4   = 8'hCC;
  localparam logic [7:0] BT_TERM5   = 8'hD2;
  localparam logic [7:0] BT_TERM6   = 8'hE1;
  localparam logic [7:0] BT_TERM7   = 8'hFF;

  // frame fields
  localparam logic [15:0] ETHERTYPE_MPCP = 16'h8808;
  localparam logic [15:0] OPCODE_REPORT  = 16'h0003;
  localparam int unsigned FRAME_MIN_BYTES = 64;
  localparam int unsigned FRAME_MAX_BYTES = 1522;

  // allocator handshake receivers
  localparam int unsigned RX_ENTRIES   = 8;
  localparam int unsigned RX_READY_MIN = 5;

  // register ring identity
  localparam logic [15:0] RING_ID      = 16'hB58E;
  localparam logic [15:0] RING_VERSION = 16'h0001;

  // core counters read over the ring, port p counter k at index PORT_COUNTERS * p + k
  localparam int unsigned PORT_COUNTERS = 12;
  localparam int unsigned NUM_COUNTERS  = 4 * PORT_COUNTERS + 1;
  localparam int unsigned CNT_FRAMES_OK    = 0;
  localparam int unsigned CNT_CRC_ERRORS   = 1;
  localparam int unsigned CNT_LLID_MISSES  = 2;
  localparam int unsigned CNT_ERRORED      = 3;
  localparam int unsigned CNT_STORE_DROPS  = 4;
  localparam int unsigned CNT_REPORTS      = 5;
  localparam int unsigned CNT_ON_TIME      = 6;
  localparam int unsigned CNT_EARLY        = 7;
  localparam int unsigned CNT_LATE         = 8;
  localparam int unsigned CNT_MISSING      = 9;
  localparam int unsigned CNT_UNEXPECTED   = 10;
  localparam int unsigned CNT_RPT_DROPS    = 11;
  localparam int unsigned CNT_GNT_OVERFLOW = 4 * PORT_COUNTERS;

  // frame store and crc-32
  localparam logic [1:0]  TAG_BURST         = 2'b11;
  localparam int unsigned STORE_WORDS       = 512;
  localparam int unsigned STORE_DESCRIPTORS = 16;
  localparam logic [31:0] CRC32_POLY        = 32'hEDB88320;
  localparam logic [31:0] CRC32_RESIDUE     = 32'hDEBB20E3;

  // burst tag carried in BURST entry bits [3:1] and returned with the window end
  localparam int unsigned BURST_TAG_BITS = 3;

endpackage
