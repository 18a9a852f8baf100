// Engine constants
package ime_pkg;

  // link opcodes
  localparam logic [2:0] OP_READ_ADDR = 3'd1;
  localparam logic [2:0] OP_READ_DATA = 3'd2;
  localparam logic [2:0] OP_WRITE     = 3'd3;
  localparam logic [2:0] OP_META_DATA = 3'd4;
  localparam logic [2:0] OP_CONFIG    = 3'd5;

  // response status
  localparam logic [1:0] ST_OK        = 2'd0;
  localparam logic [1:0] ST_BYPASS    = 2'd1;
  localparam logic [1:0] ST_INTEGRITY = 2'd2;
  localparam logic [1:0] ST_PROTOCOL  = 2'd3;

  // link sizes
  localparam int IDS          = 64;
  localparam int REQ_CREDITS  = 8;
  localparam int CREDIT_START_CYCLES = 16;
  localparam int RESET_MIN_CYCLES    = 4;

  // configuration register numbers (request address bits 11:0)
  localparam logic [11:0] CFG_ROUND_KEY  = 12'h000;
  localparam logic [11:0] CFG_HASH_POWER = 12'h100;
  localparam logic [11:0] CFG_KEY_VALID  = 12'h140;
  localparam logic [11:0] CFG_ROOT       = 12'h141;
  localparam logic [11:0] CFG_REGION     = 12'h142;
  localparam logic [11:0] CFG_TREE       = 12'h143;
  localparam logic [11:0] CFG_LOCK       = 12'h144;
  localparam logic [11:0] CFG_IRQ_CLEAR  = 12'h145;

  // tree
  localparam int TREE_MAX_LEVELS = 4;

  // block types, bits 63:62 of an AES input block
  localparam logic [1:0] BLK_COUNTER  = 2'b00;
  localparam logic [1:0] BLK_DATA_MAC = 2'b01;
  localparam logic [1:0] BLK_META_MAC = 2'b10;

  // lane
  localparam int HASH_DIGIT_BITS   = 64;
  localparam int LANE_SCAN_CHAINS  = 12;
  localparam int TOP_SCAN_CHAINS   = 36;
  localparam int SCAN_CHAINS       = 4 * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int LANE_PASS_SHARED  = 20;
  localparam int LANE_PASS_SPLIT   = 22;
  localparam int LANE_PAD_LATENCY  = 22;
  localparam int LANE_JOB_STAGES   = 1;
  localparam int JOB_TAG_BITS      = 9;
  localparam int LANE_HASH_INTERVAL = 2 * 64 / HASH_DIGIT_BITS;
  localparam int LANE_HASH_LATENCY  = 2 + LANE_HASH_INTERVAL;

  // read timing seen at the pins, metadata cached and lanes free: last pad
  // pair written to the response, 11 at 64-bit digits
  localparam int PAD_TO_RESPONSE_CYCLES = 7 + LANE_HASH_LATENCY;

endpackage
