package lw_pkg;

  // image and strips
  localparam int LINE_PIXELS = 3072;
  localparam int LINE_BYTES = LINE_PIXELS / 8;
  localparam int LINE_WORDS = LINE_PIXELS / 32;
  localparam int COL_BITS = 12;

  // lanes and line buffer map
  // the chip is built with three lanes, and -DLW_LANES=4 gives the four-lane
  // variant to the bench
`ifdef LW_LANES
  localparam int LANES = `LW_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int STRIP_COLUMNS = LINE_PIXELS / LANES;
  localparam int STRIP_WORDS = STRIP_COLUMNS / 32;
  localparam int BUFFER_WORDS = (LANES == 3) ? 1024 : 512;
  localparam int RING_LINES = 5;
  localparam int RING_WORDS = RING_LINES * STRIP_WORDS;
  localparam int HALF_RUNS = (BUFFER_WORDS - RING_WORDS) / 2;
  localparam int HALF_A_BASE = RING_WORDS;
  localparam int HALF_B_BASE = RING_WORDS + HALF_RUNS;
  localparam int LABEL_QUEUE = 8;
  localparam int UNION_QUEUE = 16;
  localparam int POINT_TABLE = 16;
  localparam int DESC_QUEUE = 8;

  // labels
  localparam int LABEL_BITS = 11;
  localparam int LABELS = 2048;
  localparam int BANKS = 4;
  localparam int BANK_ADDR_BITS = 9;
  localparam int REQUESTERS = LANES + 1;
  localparam int ENGINE_ID = LANES;

  // bank operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_INIT = 3'd2;
  localparam logic [2:0] OP_ACC = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;

  // run payload of init and accumulate
  localparam int PAY_START = 0;
  localparam int PAY_END = 12;
  localparam int PAY_TAG = 24;
  localparam int PAY_LINE = 26;

  // component record, bits 63:0 of a bank entry
  localparam int REC_PARENT = 0;
  localparam int REC_STATE = 11;
  localparam int REC_COUNT = 13;
  localparam int REC_LEFT = 29;
  localparam int REC_RIGHT = 41;
  localparam int REC_TOP = 53;
  localparam int REC_TAG = 62;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_LIVE = 2'd1;
  localparam logic [1:0] STATE_CHILD = 2'd2;
  localparam logic [1:0] STATE_RETIRED = 2'd3;

  // edge-history word, bits 127:64 of a bank entry (offsets within the word)
  localparam int EDGE_STEPS = 0;
  localparam int EDGE_PREV_RIGHT = 32;
  localparam int EDGE_PREV_LEFT = 40;
  localparam int EDGE_CUR_RIGHT = 48;
  localparam int EDGE_CUR_LEFT = 56;

  localparam logic [1:0] STEP_NONE = 2'd0;
  localparam logic [1:0] STEP_FLAT = 2'd1;
  localparam logic [1:0] STEP_IN = 2'd2;
  localparam logic [1:0] STEP_OUT = 2'd3;

  // lane events, evt_type
  localparam logic [3:0] EVT_UNION = 4'd1;
  localparam logic [3:0] EVT_TOP = 4'd2;
  localparam logic [3:0] EVT_BOTTOM = 4'd3;
  localparam logic [3:0] EVT_CUR_LEFT = 4'd4;
  localparam logic [3:0] EVT_CUR_RIGHT = 4'd5;
  localparam logic [3:0] EVT_PREV_LEFT = 4'd6;
  localparam logic [3:0] EVT_PREV_RIGHT = 4'd7;
  localparam logic [3:0] EVT_CAND = 4'd8;

  // descriptor types
  localparam logic [7:0] DESC_OBJECT = 8'h01;
  localparam logic [7:0] DESC_NECK = 8'h02;
  localparam logic [7:0] DESC_JOIN = 8'h03;

endpackage
