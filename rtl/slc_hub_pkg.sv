// Bundles and encodings used between the hub units of the top level.
package slc_hub_pkg;

  import slc_pkg::*;

  // SOURCES
  localparam int NUM_SOURCES = NUM_PORTS + 1;

  // REQUEST TO A SLICE
  typedef struct packed {
    logic [2:0]           op;
    logic [2:0]           src;
    logic [ID_BITS-1:0]   id;
    logic [2:0]           class_index;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           beat;
    logic [SET_BITS-1:0]  set;
    logic [SET_BITS-1:0]  old_set;
    logic [DATA_BITS-1:0] wdata;
    logic [STRB_BITS-1:0] wstrb;
  } slice_request_t;

  // RESPONSE FROM A SLICE
  typedef struct packed {
    logic [2:0]           dst;
    logic [ID_BITS-1:0]   id;
    logic [1:0]           status;
    logic [DATA_BITS-1:0] data;
  } slice_response_t;

  // RESPONSE TO A PORT
  typedef struct packed {
    logic [ID_BITS-1:0]   id;
    logic [1:0]           status;
    logic [DATA_BITS-1:0] data;
  } port_response_t;

  // WRITEBACK AND MIGRATION BEAT
  typedef struct packed {
    logic [1:0]            slice;
    logic [1:0]            kind;
    logic [ENTRY_BITS-1:0] entry;
    logic [LINE_BITS-1:0]  line;
    logic [2:0]            class_index;
    logic [1:0]            beat;
    logic [DATA_BITS-1:0]  data;
    logic [CHECK_BITS-1:0] check;
  } writeback_beat_t;

  // REMAP VIEW OF THE CLASS TABLE
  // Set base and mask cover global set bits [7:2], the set inside the slice.
  typedef struct packed {
    logic [NUM_CLASSES-1:0][SET_BITS-1:0] set_base;
    logic [NUM_CLASSES-1:0][SET_BITS-1:0] set_mask;
    logic                                 migrating;
    logic [2:0]                           migrating_class;
    logic [SET_BITS-1:0]                  old_set_base;
    logic [SET_BITS-1:0]                  old_set_mask;
  } remap_table_t;

  // MIGRATION CONFIGURATION TO THE SLICES
  typedef struct packed {
    logic       mig_start;
    logic [2:0] mig_class;
    logic [7:0] old_base;
    logic [3:0] old_log2;
    logic [7:0] new_base;
    logic [3:0] new_log2;
  } slice_config_t;

  // ERROR EVENTS OF ONE SLICE
  typedef struct packed {
    logic data_corrected;
    logic data_uncorrected;
    logic tag_corrected;
    logic tag_broken;
    logic broken_request;
    logic walk_skip;
  } slice_errors_t;

  // TABLE TRANSFER KINDS
  localparam logic [1:0] XFER_READ   = 2'd0;
  localparam logic [1:0] XFER_WRITE  = 2'd1;
  localparam logic [1:0] XFER_COMMIT = 2'd2;
  localparam logic [1:0] XFER_COPY   = 2'd3;

  // CACHE-DOMAIN REGISTER WORD INDEXES (byte address / 4, counters in between in map order)
  localparam logic [4:0] REG_COMMIT           = 5'h08;
  localparam logic [4:0] REG_STATUS           = 5'h09;
  localparam logic [4:0] REG_CLEAR_BROKEN     = 5'h0A;
  localparam logic [4:0] REG_INJECT           = 5'h0B;
  localparam logic [4:0] REG_DATA_CORRECTED   = 5'h10;
  localparam logic [4:0] REG_AXI_ERRORS       = 5'h16;
  localparam logic [4:0] REG_ACTIVE_FIRST     = 5'h18;

  localparam int NUM_COUNTERS = 7;

  // Set-field mask of a log2 size: bit i covers global set bit i + 2.
  function automatic logic [SET_BITS-1:0] set_mask_of(input logic [3:0] log2);
    logic [SET_BITS-1:0] mask;
    for (int i = 0; i < SET_BITS; i++) begin
      mask[i] = log2 > 4'(i + 2);
    end
    return mask;
  endfunction

  // A table entry is valid when its size is 4 to 256 sets and the base is aligned to it.
  function automatic logic entry_valid(input logic [7:0] base, input logic [3:0] log2);
    logic [7:0] size_mask;
    size_mask = ~(8'hFF << log2);
    return (log2 >= MIN_LOG2) && (log2 <= MAX_LOG2) && ((base & size_mask) == 8'd0);
  endfunction

endpackage
