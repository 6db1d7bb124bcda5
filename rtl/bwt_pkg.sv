package bwt_pkg;

  // tree size
  localparam int LEAVES = 16;
  localparam int LEVELS = $clog2(LEAVES);
  localparam int NODES = LEAVES - 1;
  localparam int REQUESTERS = LEVELS + 1;

  // text store
  localparam int BANKS = 16;
  localparam int BANK_BITS = 4;
  localparam int ROW_BITS = 8;
  localparam int WORD_ADDR_BITS = BANK_BITS + ROW_BITS;
  localparam int MAX_LEN = 32768;
  localparam int LEN_BITS = 16;

  // leaf buffers
  localparam int LEAF_RAMS = 4;
  localparam int LEAVES_PER_RAM = LEAVES / LEAF_RAMS;
  localparam int LEAF_RECORDS = 512 / LEAVES;
  localparam int LEAF_RAM_ADDR_BITS = 7;

  // records
  localparam int INDEX_BITS = 16;
  localparam int KEY_BITS = 48;
  localparam int KEY_BYTES = 6;

  // fabric
  localparam int FAB_ADDR_BITS = 40;
  localparam int FAB_DATA_BITS = 256;
  localparam int FAB_STRB_BITS = FAB_DATA_BITS / 8;

endpackage
