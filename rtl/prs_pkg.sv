// Shared sizes, field positions and codes of the Elblag-PRS parser.
package prs_pkg;

  // SIZING
  // The tree depth is 4 unless a build defines PRS_TREE_LEVELS (the five-level derivative sets 5).
`ifndef PRS_TREE_LEVELS
`define PRS_TREE_LEVELS 4
`endif
  localparam int TREE_LEVELS = `PRS_TREE_LEVELS;  // 4 to 6; one 256x64 bank and two loop cycles each
  localparam int CONTEXTS = 32;
  localparam int LINK_CREDITS = 3;
  localparam int LOOP_CYCLES = 2 * TREE_LEVELS + 6;
  localparam int BUBBLE_SPACING = 256;     // clk cycles between table bubbles on a lane while parsing

  // WIDTHS
  localparam int BEAT_W = 256;
  localparam int VECTOR_W = 512;
  localparam int META_W = 64;
  localparam int LINK_W = VECTOR_W + META_W;
  localparam int TBL_DATA_W = 128;
  localparam int CFG_DATA_W = 64;

  // PARSE STATUS
  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_OFFSET = 3'd2;
  localparam logic [2:0] STATUS_LIMIT = 3'd3;
  localparam logic [2:0] STATUS_TRUNC = 3'd4;

  // TABLE ACCESS TARGETS
  localparam logic [3:0] TARGET_FIELD = 4'd0;
  localparam logic [3:0] TARGET_TENANT_BASE = 4'd8;
  localparam logic [3:0] TARGET_LANE_CTRL = 4'd9;
  localparam logic [3:0] TARGET_XBAR = 4'd10;
  localparam logic [3:0] TARGET_MERGE_CTRL = 4'd11;
  localparam logic [3:0] TARGET_CORE_CTRL = 4'd12;

  // REGISTER RESET VALUES
  localparam logic [3:0] LIMIT_RESET = 4'd8;
  localparam logic [7:0] CREDIT_INIT_RESET = 8'd8;
  localparam logic [31:0] ID_VALUE = 32'h5052_5301;

  // FIELD TABLE ENTRY
  localparam int FE_EXT_W = 9;             // per extractor: valid, slot[1:0], offset[5:0]
  localparam int FE_KEY_OFFSET = 36;
  localparam int FE_LEN_OFFSET = 42;
  localparam int FE_LEN_SHIFT = 48;
  localparam int FE_LEN_MASK = 51;
  localparam int FE_LEN_SCALE = 59;
  localparam int FE_LEN_ADD = 61;
  localparam int FE_MARK_L3 = 68;
  localparam int FE_MARK_L4 = 69;

  // TREE NODE AND LEAF
  localparam int NODE_BIT = 0;             // [6:0]
  localparam int NODE_CHILD0 = 8;          // [15:8]
  localparam int NODE_CHILD1 = 16;         // [23:16]
  localparam int LEAF_VALUE = 0;           // [15:0]
  localparam int LEAF_MASK = 16;           // [31:16]
  localparam int LEAF_SLICE = 32;          // [35:32]
  localparam int LEAF_MATCH_STATE = 36;    // [39:36]
  localparam int LEAF_MATCH_END = 40;
  localparam int LEAF_MISS_STATE = 41;     // [44:41]
  localparam int LEAF_MISS_END = 45;

  // METADATA
  localparam int META_TENANT = 0;          // [3:0]
  localparam int META_LANE = 4;            // [5:4]
  localparam int META_VALID = 6;           // [21:6]
  localparam int META_STATUS = 22;         // [24:22]
  localparam int META_STATE = 25;          // [28:25]
  localparam int META_END_OFFSET = 29;     // [36:29]
  localparam int META_RX_BYTES = 37;       // [44:37]
  localparam int META_TRANSITIONS = 45;    // [48:45]
  localparam int META_L3 = 49;             // [55:49]
  localparam int META_L4 = 56;             // [62:56]
  localparam int META_OVERRUN = 63;

  // CONTEXT WORD
  localparam int CTX_STATE = 0;            // [3:0]
  localparam int CTX_OFFSET = 4;           // [10:4]
  localparam int CTX_COUNT = 11;           // [14:11]
  localparam int CTX_L3 = 15;              // [21:15]
  localparam int CTX_L4 = 22;              // [28:22]
  localparam int CTX_OVERRUN = 29;
  localparam int CTX_VALID = 30;           // [45:30]

  // LANE PIPELINE CYCLES
  localparam int LEAF_CYCLE = 2 * TREE_LEVELS + 4;        // leaf compare
  localparam int WRITE_BACK_CYCLE = 2 * TREE_LEVELS + 5;  // context RAM write or end of the parse

  // PARSE RESULT KEPT PER CONTEXT
  localparam int RESULT_VALID = 0;         // [15:0]
  localparam int RESULT_STATUS = 16;       // [18:16]
  localparam int RESULT_STATE = 19;        // [22:19]
  localparam int RESULT_END_OFFSET = 23;   // [30:23]
  localparam int RESULT_TRANSITIONS = 31;  // [34:31]
  localparam int RESULT_L3 = 35;           // [41:35]
  localparam int RESULT_L4 = 42;           // [48:42]
  localparam int RESULT_OVERRUN = 49;
  localparam int RESULT_W = 50;

endpackage
