// ===========================================================================
// rpf_pkg.sv : shared widths and field layouts
// ===========================================================================

package rpf_pkg;

  // Sizes
  localparam int PC_WIDTH       = 48;
  localparam int REGION_WIDTH   = 40;   // PC[47:8]
  localparam int SLOT_COUNT     = 8;
  localparam int SLOT_WIDTH     = 3;
  localparam int LINE_SLOTS     = 16;
  localparam int TARGET_WIDTH   = 40;   // target[41:2]
  localparam int TAG_WIDTH      = 20;   // PC[31:12]
  localparam int SET_WIDTH      = 8;    // PC[11:4]
  localparam int BANK_COUNT     = 4;
  localparam int WAY_COUNT      = 4;
  localparam int RING_ROWS      = 64;
  localparam int RING_PTR_WIDTH = 9;    // 256 records, one wrap bit
  localparam int COUNTER_COUNT  = 16;

  // Branch types
  localparam logic [2:0] TYPE_NONE          = 3'd0;
  localparam logic [2:0] TYPE_CONDITIONAL   = 3'd1;
  localparam logic [2:0] TYPE_JUMP          = 3'd2;
  localparam logic [2:0] TYPE_CALL          = 3'd3;
  localparam logic [2:0] TYPE_INDIRECT      = 3'd4;
  localparam logic [2:0] TYPE_INDIRECT_CALL = 3'd5;
  localparam logic [2:0] TYPE_RETURN        = 3'd6;

  // Region-buffer word
  localparam int RB_SLOT_LSB   = 49;
  localparam int RB_OFFSET_LSB = 43;
  localparam int RB_TYPE_LSB   = 40;

  // Tier entry
  localparam int ENTRY_VALID   = 63;
  localparam int ENTRY_TYPE_LSB = 60;
  localparam int ENTRY_TAG_LSB = 40;

  // Counter indices
  localparam int CNT_CYCLES       = 0;
  localparam int CNT_MISSES       = 1;
  localparam int CNT_MISS_TRACKED = 2;
  localparam int CNT_MISS_OFF     = 3;
  localparam int CNT_REQUESTS     = 4;
  localparam int CNT_LINES        = 5;
  localparam int CNT_FILLS_DROP   = 6;
  localparam int CNT_RECORDS      = 7;
  localparam int CNT_REC_CAP      = 8;
  localparam int CNT_REC_RANGE    = 9;
  localparam int CNT_REC_OFF      = 10;
  localparam int CNT_INSTALLS     = 11;
  localparam int CNT_INST_STALL   = 12;
  localparam int CNT_LOOKUPS      = 13;
  localparam int CNT_HITS         = 14;
  localparam int CNT_MULTI_HITS   = 15;

endpackage
