// FEA package

package fea_pkg;

  // sizing
  localparam int NUM_ORDERINGS = 4;
  localparam int ORDER_W = 4;

  // lanes and frame
  localparam int LANES_PER_QUAD = 4;
  localparam int PINS_PER_LANE = 80;
  localparam int WORD_BITS = 160;
  localparam int SLOTS = 4;
  localparam int SYMBOLS_PER_WORD = 4;
  localparam int SYMBOL_BITS = 10;
  localparam int FLAGS_PER_LANE = SLOTS * SYMBOLS_PER_WORD;
  localparam int FEC_LANES = 16;
  localparam int FLAGS_PER_QUAD = FEC_LANES * SYMBOLS_PER_WORD;
  localparam int PAIR_WORDS = 17;
  localparam int POS_W = 5;

  // flag FIFO word: {pos, lock, flags}
  localparam int FIFO_W = POS_W + LANES_PER_QUAD + FLAGS_PER_QUAD;
  localparam int FIFO_DEPTH = 8;

  // counts
  localparam int LANE_COUNT_W = 6;
  localparam int TOTAL_W = 10;
  localparam int LANE_BIN_MAX = 15;
  localparam int CW_BIN_MAX = 63;
  localparam int HIST_COUNT_W = 56;
  localparam int RAW_COUNT_W = 48;
  localparam int CW_COUNT_W = 48;

  // trace record fields
  localparam int REC_W = 128;
  localparam int REC_TOTAL_LSB = 96;
  localparam int REC_CW_BIT = 106;
  localparam int REC_FLOW_BIT = 107;
  localparam int REC_TALLIED_BIT = 108;
  localparam int REC_OVER_BIT = 109;
  localparam int REC_SEQ_LSB = 112;
  localparam int TRACE_DEPTH = 256;

  // PRBS checker
  localparam int LOCK_GOOD_WORDS = 3;
  localparam int BAD_WORD_ERRORS = 40;
  localparam int UNLOCK_BAD_WORDS = 64;

  // register channel operations
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_SWAP = 2'd2;

  // register addresses held in the ring domain
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_RING_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_RXA_CONFIG = 16'h0010;
  localparam logic [15:0] ADDR_RXB_CONFIG = 16'h0011;
  localparam logic [15:0] ADDR_CORE_CONFIG = 16'h0012;
  localparam logic [15:0] ADDR_SWAP = 16'h0020;

  // register addresses in the core domain
  localparam logic [15:0] ADDR_CORE_STATUS = 16'h0100;
  localparam logic [15:0] ADDR_TALLIED_0 = 16'h0101;
  localparam logic [15:0] ADDR_TALLIED_1 = 16'h0102;
  localparam logic [15:0] ADDR_UNLOCKED_0 = 16'h0103;
  localparam logic [15:0] ADDR_UNLOCKED_1 = 16'h0104;
  localparam logic [15:0] ADDR_OVER = 16'h0105;
  localparam logic [15:0] ADDR_DROPPED = 16'h0106;
  localparam logic [15:0] ADDR_LANE_HIST = 16'h1000;
  localparam logic [15:0] ADDR_CW_HIST = 16'h2000;

  // register addresses in the receive domains
  localparam logic [15:0] ADDR_RXA_BASE = 16'h0200;
  localparam logic [15:0] ADDR_RXB_BASE = 16'h0300;
  localparam int RX_STATUS_OFFSET = 4;

  localparam logic [63:0] ID_VALUE = 64'h0000_0000_FEA0_0100;

  // configuration reset values
  localparam logic [3:0] PRBS_SEL_RESET = 4'hF;
  localparam logic [9:0] THRESHOLD_RESET = 10'd15;

  // Bit slip of physical lane l under ordering o, in bits of the previous word.
  function automatic int slip(input int o, input int l);
    return (37 * o + 11 * l) % WORD_BITS;
  endfunction

  // FEC lane (0 to 15 within the flow) carried in slot s of physical lane l.
  function automatic int fec_lane(input int o, input int l, input int s);
    return 4 * ((l + o) % 4) + ((s + o / 4) % 4);
  endfunction

endpackage
