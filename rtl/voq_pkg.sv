// Sizes, field positions and codes shared by the partition and the top.
package voq_pkg;

  // SIZING
  localparam int NUM_CLASSES = 3;
  localparam int NUM_EGRESS  = 16;
  localparam int EGRESS_BITS = 4;
  localparam int NUM_QUEUES  = NUM_EGRESS * NUM_CLASSES;
  localparam int QUEUE_BITS  = $clog2(NUM_QUEUES);
  localparam int CLASS_BITS  = (NUM_CLASSES > 1) ? $clog2(NUM_CLASSES) : 1;
  localparam int NUM_PATHS   = 4;

  // VOQ STORE
  localparam int NUM_SLOTS     = 512;
  localparam int SLOT_BITS     = 9;
  localparam int NUM_STORAGE   = NUM_SLOTS - NUM_QUEUES;
  localparam int NUM_BANKS     = 8;
  localparam int BANK_BITS     = 3;
  localparam int WORD_BITS     = 6;
  localparam int BANK_WIDTH    = 64;
  localparam int FREE_BITS     = 10;
  localparam int COUNT_BITS    = 9;

  // DESCRIPTOR
  localparam int DESC_BITS  = 48;
  localparam int GROUP_LSB  = 4;
  localparam int GROUP_MSB  = 11;
  localparam int GROUP_BITS = 8;
  localparam int CLASS_LSB  = 12;
  localparam int CLASS_MSB  = 13;

  // VOQ SLOT WORD
  localparam int NEXT_LSB = 48;
  localparam int NEXT_MSB = 56;

  // ROUTE TABLE ENTRY, ONE BYTE PER CANDIDATE
  localparam int ROUTE_BITS      = 32;
  localparam int ROUTE_ADDR_BITS = 8;
  localparam int CANDIDATE_VALID = 7;

  // MAP ENTRY
  localparam int ENTRY_BITS     = 8;
  localparam int LEVEL_MSB      = 7;
  localparam int LEVEL_LSB      = 6;
  localparam int TIME_BITS      = 6;
  localparam int MAP_WORD_BITS  = 7;    // bit 6 selects the bank

  // LEVEL CODES
  localparam logic [1:0] LEVEL_LOW    = 2'b00;
  localparam logic [1:0] LEVEL_MEDIUM = 2'b01;
  localparam logic [1:0] LEVEL_HIGH   = 2'b10;
  localparam logic [1:0] THROTTLE_DROP = 2'b11;

  // COUNTERS
  localparam int PEND_BITS   = 9;
  localparam int CREDIT_BITS = 6;
  localparam int STAT_BITS   = 16;
  localparam int AGE_BITS    = 5;

  // PARTITION REGISTERS
  localparam int CFG_ADDR_BITS = 9;
  localparam int REG_CTRL         = 0;
  localparam int REG_PEND_LIMIT   = 1;
  localparam int REG_AGE_LIMIT    = 2;
  localparam int REG_CREDIT       = 16;
  localparam int REG_DROP_COUNT   = 32;
  localparam int REG_VOID_COUNT   = 33;
  localparam int REG_FREE         = 34;
  localparam int PEND_LIMIT_RESET = 32;
  localparam int AGE_LIMIT_RESET  = 16;

endpackage
