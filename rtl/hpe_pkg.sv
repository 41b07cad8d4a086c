package hpe_pkg;

  // command beat
  localparam int CMD_W = 272;
  localparam int CMD_BATCH_LSB = 256;
  localparam int CMD_MASK_LSB = 264;
  localparam int CMD_LAST_BIT = 268;
  localparam int CMD_OP_BIT = 269;

  // bucket line
  localparam int LINE_W = 512;
  localparam int BUCKET_KEYS = 7;
  localparam int LINE_VALID_LSB = 448;
  localparam int LINE_NEXT_VALID_BIT = 455;
  localparam int LINE_NEXT_LSB = 456;

  // bank interface
  localparam int INDEX_W = 14;
  localparam int TAG_W = 8;
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int EPOCH_W = 2;

  // batches
  localparam int OPEN_BATCHES = 4;
  localparam int BSLOT_W = 2;
  localparam int BATCH_BEATS = 256;
  localparam int POS_W = 10;
  localparam int KEYCOUNT_W = 11;

  // match record
  localparam int REC_W = 64;
  localparam int REC_TYPE_LSB = 62;
  localparam int REC_OP_BIT = 61;
  localparam int REC_HIT_BIT = 60;
  localparam int REC_LIMIT_BIT = 59;
  localparam int REC_BATCH_LSB = 51;
  localparam int REC_POS_LSB = 41;
  localparam int REC_MASK_LSB = 34;
  localparam int REC_BANK_LSB = 32;
  localparam int REC_INDEX_LSB = 18;
  localparam int REC_DEPTH_LSB = 11;
  localparam int REC_KEYS_LSB = 40;
  localparam int REC_ERRORS_LSB = 29;

  localparam logic [1:0] REC_EMPTY = 2'd0;
  localparam logic [1:0] REC_PROBE = 2'd1;
  localparam logic [1:0] REC_BATCH_END = 2'd2;

  localparam logic OP_LOOKUP = 1'b0;
  localparam logic OP_JOIN = 1'b1;

  // result buffer
  localparam int RESULT_LINES = 128;
  localparam int RECS_PER_LINE = 8;

  // configuration words: 16 hash columns, then the table word
  localparam int HASH_W = 16;
  localparam int CFG_WORDS = 17;
  localparam int CFG_WORD_W = 5;
  localparam int DEPTH_W = 7;

  // status counters read over the ring
  localparam int STATUS_COUNTERS = 8;
  localparam int STATUS_SEL_W = 3;

  // memory BIST control, broadcast to every memory wrapper
  localparam int BIST_EN = 0;
  localparam int BIST_WE = 1;
  localparam int BIST_RE = 2;
  localparam int BIST_ADDR_LSB = 3;
  localparam int BIST_ADDR_W = 8;
  localparam int BIST_DATA = 11;
  localparam int BIST_EXPECT = 12;
  localparam int BIST_CLEAR = 13;
  localparam int BIST_W = 14;

endpackage
