// ============================================================================
// zrop_pkg.sv : shared sizes, codes and bank request fields
// ============================================================================

package zrop_pkg;

  // Sizing
  localparam int MERGE_ENTRIES = 4;
  localparam int BANK_LATENCY  = 5;
  localparam int SLOTS         = 32;

  // Surface formats
  localparam logic [1:0] FMT_X8D24 = 2'd0;
  localparam logic [1:0] FMT_D24S8 = 2'd1;
  localparam logic [1:0] FMT_D32F  = 2'd2;
  localparam logic [1:0] FMT_S8    = 2'd3;

  // Tile encodings
  localparam logic [1:0] ENC_RAW     = 2'd0;
  localparam logic [1:0] ENC_DELTA8  = 2'd1;
  localparam logic [1:0] ENC_DELTA16 = 2'd2;

  // Resolve modes
  localparam logic [1:0] RESOLVE_NONE = 2'd0;
  localparam logic [1:0] RESOLVE_MIN  = 2'd1;
  localparam logic [1:0] RESOLVE_MAX  = 2'd2;
  localparam logic [1:0] RESOLVE_ZERO = 2'd3;

  // Bank request control fields
  localparam int CTRL_WR           = 0;
  localparam int CTRL_FILL         = 1;
  localparam int CTRL_DEPTH_PART   = 2;
  localparam int CTRL_STENCIL_PART = 3;
  localparam int CTRL_SLOT_LO      = 4;
  localparam int CTRL_INDEX_LO     = 9;
  localparam int CTRL_LAST         = 13;
  localparam int CTRL_RD           = 14;
  localparam int CTRL_RD_LAST      = 15;

  // Bank response side band
  localparam int SIDE_WORD_VALID  = 15;
  localparam int SIDE_RANGE_VALID = 14;
  localparam int RANGE_BEATS      = 5;
  localparam int RANGE_BITS       = 70;

endpackage
