// Sizes, encodings and timing constants shared by every level of the slice array.
package slc_pkg;

  // SIZES
  localparam int PENDING_ENTRIES     = 8;
  localparam int ENTRY_BITS          = 4;
  localparam int RSP_QUEUE_DEPTH     = 13;
  localparam int NUM_PORTS           = 4;
  localparam int NUM_SLICES          = 4;
  localparam int NUM_CLASSES         = 8;
  localparam int SETS                = 64;
  localparam int WAYS                = 8;
  localparam int BEATS               = 4;
  localparam int ADDR_BITS           = 40;
  localparam int LINE_BITS           = 34;
  localparam int SET_BITS            = 6;
  localparam int WAY_BITS            = 3;
  localparam int ID_BITS             = 6;
  localparam int DATA_BITS           = 128;
  localparam int STRB_BITS           = 16;
  localparam int CHECK_BITS          = 16;
  localparam int BUF_LINES           = 32;
  localparam int BUF_LINES_PER_SLICE = 8;

  // PIPELINE
  localparam int SLICE_LATENCY       = 6;
  localparam int SWB_LATENCY         = 6;
  localparam int MAINT_PERIOD        = 8;

  // OPERATIONS
  localparam logic [2:0] OP_READ    = 3'd0;
  localparam logic [2:0] OP_WRITE   = 3'd1;
  localparam logic [2:0] OP_FILL    = 3'd2;
  localparam logic [2:0] OP_INSTALL = 3'd4;

  // RESPONSE STATUS
  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_MISS  = 2'd1;
  localparam logic [1:0] ST_RETRY = 2'd2;
  localparam logic [1:0] ST_ERROR = 2'd3;

  // SOURCES
  localparam logic [2:0] SRC_BUFFER = 3'd4;

  // WRITEBACK KINDS
  localparam logic [1:0] WB_WRITEBACK     = 2'd0;
  localparam logic [1:0] WB_MIGRATE_CLEAN = 2'd1;
  localparam logic [1:0] WB_MIGRATE_DIRTY = 2'd2;

  // CLASS TABLE
  localparam logic [7:0] RESET_BASE_STEP = 8'd32;
  localparam logic [3:0] RESET_LOG2      = 4'd5;
  localparam logic [3:0] MIN_LOG2        = 4'd2;
  localparam logic [3:0] MAX_LOG2        = 4'd8;

  // RESET LENGTHS
  localparam int CACHE_RESET_CYCLES  = 32;
  localparam int FABRIC_RESET_CYCLES = 8;

endpackage
