// ============================================================================
// zrop_front_pkg.sv : copy plan and step types of the engine front
// ============================================================================

package zrop_front_pkg;

  // Depth tile layouts as the decoder walks them
  localparam logic [2:0] LAYOUT_NONE        = 3'd0;
  localparam logic [2:0] LAYOUT_RAW         = 3'd1;
  localparam logic [2:0] LAYOUT_RAW_RES     = 3'd2;
  localparam logic [2:0] LAYOUT_DELTA8      = 3'd3;
  localparam logic [2:0] LAYOUT_DELTA8_RES  = 3'd4;
  localparam logic [2:0] LAYOUT_DELTA16     = 3'd5;
  localparam logic [2:0] LAYOUT_DELTA16_RES = 3'd6;
  localparam logic [2:0] LAYOUT_S8_WORD     = 3'd7;

  // Separate S8 tile of a stream
  localparam logic [1:0] PLANES_NONE     = 2'd0;
  localparam logic [1:0] PLANES_FULL     = 2'd1;
  localparam logic [1:0] PLANES_RESOLVED = 2'd2;

  // Where the stencil bytes of a write come from
  localparam logic [1:0] STENCIL_NONE  = 2'd0;
  localparam logic [1:0] STENCIL_TILE  = 2'd1;
  localparam logic [1:0] STENCIL_DEPTH = 2'd2;

  // Streams
  localparam logic STREAM_FILL   = 1'b0;
  localparam logic STREAM_SOURCE = 1'b1;

  // Tile records: 32 copies in their slots and four descriptors more
  localparam int RECORD_ENTRIES = 36;

  typedef struct packed {
    logic       error;
    logic       s8_copy;
    logic       resolved;
    logic       fill_active;
    logic       source_active;
    logic       copy_depth;
    logic       copy_stencil;
    logic       dst_depth;
    logic       dst_stencil;
    logic       dst_d24s8;
    logic       fill_unorm;
    logic       source_unorm;
    logic [2:0] fill_layout;
    logic [1:0] fill_planes;
    logic [1:0] fill_stencil;
    logic [2:0] source_layout;
    logic [1:0] source_planes;
    logic [1:0] source_stencil;
  } plan_t;

  typedef struct packed {
    logic       error;
    logic       last;
    logic       stream;
    logic [3:0] index;
    logic [2:0] layout;
    logic [1:0] planes;
    logic       load_planes;
    logic       load_base;
    logic       load_low;
    logic       main_beat;
    logic [1:0] stencil;
    logic       lane0_only;
    logic       unorm;
    logic       s8_copy;
  } step_t;

endpackage
