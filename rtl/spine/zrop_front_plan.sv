// ============================================================================
// zrop_front_plan.sv : descriptor checks and per-copy stream plan
// ============================================================================

module zrop_front_plan
  import zrop_pkg::*;
  import zrop_front_pkg::*;
(
  input  logic [1:0]  set_src_format,
  input  logic        set_src_stencil,
  input  logic [1:0]  set_dst_format,
  input  logic        set_dst_stencil,
  input  logic [1:0]  set_resolve,
  input  logic        mask_full,
  input  logic        mask_empty,
  input  logic [1:0]  src_encoding,
  input  logic [1:0]  dst_encoding,
  input  logic        want_depth,
  input  logic        want_stencil,
  input  logic [1:0]  reserved,
  output plan_t       plan
);

  logic        src_s8;
  logic        dst_s8;
  logic        src_separate;
  logic        dst_separate;
  logic        src_has_stencil;
  logic        dst_has_stencil;
  logic        resolved;
  logic        copy_depth;
  logic        copy_stencil;
  logic        source_depth_tile;
  logic        source_stencil_tile;
  logic        fill_depth_tile;
  logic        fill_stencil_tile;

  function automatic logic [2:0] layout_of(input logic [1:0] encoding, input logic tile_resolved);
    logic [2:0] layout;
    case (encoding)
      ENC_DELTA8:  layout = tile_resolved ? LAYOUT_DELTA8_RES : LAYOUT_DELTA8;
      ENC_DELTA16: layout = tile_resolved ? LAYOUT_DELTA16_RES : LAYOUT_DELTA16;
      default:     layout = tile_resolved ? LAYOUT_RAW_RES : LAYOUT_RAW;
    endcase
    return layout;
  endfunction

  // Surface planes
  assign src_s8          = set_src_format == FMT_S8;
  assign dst_s8          = set_dst_format == FMT_S8;
  assign src_separate    = set_src_stencil & (set_src_format == FMT_X8D24 | set_src_format == FMT_D32F);
  assign dst_separate    = set_dst_stencil & (set_dst_format == FMT_X8D24 | set_dst_format == FMT_D32F);
  assign src_has_stencil = src_s8 | src_separate | set_src_format == FMT_D24S8;
  assign dst_has_stencil = dst_s8 | dst_separate | set_dst_format == FMT_D24S8;
  assign resolved        = set_resolve != RESOLVE_NONE;
  assign copy_depth      = want_depth & ~src_s8 & ~dst_s8;
  assign copy_stencil    = want_stencil & src_has_stencil & dst_has_stencil;

  // Tiles each stream reads
  assign source_depth_tile   = ~src_s8 & ~mask_empty & (copy_depth | (copy_stencil & set_src_format == FMT_D24S8));
  assign source_stencil_tile = src_separate & copy_stencil & ~mask_empty;
  assign fill_stencil_tile   = dst_separate & (~mask_full | ~copy_stencil);

  always_comb begin
    if (set_dst_format == FMT_D24S8) begin
      fill_depth_tile = ~mask_full | ~copy_depth | ~copy_stencil;
    end else begin
      fill_depth_tile = ~dst_s8 & (~mask_full | ~copy_depth);
    end
  end

  // Plan
  always_comb begin
    plan.error         = reserved != 2'b00
                       | src_encoding == 2'd3
                       | dst_encoding == 2'd3
                       | src_s8 != dst_s8
                       | (src_s8 & resolved);
    plan.s8_copy       = src_s8 & dst_s8;
    plan.resolved      = resolved;
    plan.copy_depth    = copy_depth;
    plan.copy_stencil  = copy_stencil;
    plan.dst_depth     = ~dst_s8;
    plan.dst_stencil   = dst_has_stencil;
    plan.dst_d24s8     = set_dst_format == FMT_D24S8;
    plan.fill_unorm    = set_dst_format == FMT_X8D24;
    plan.source_unorm  = set_src_format == FMT_X8D24;

    if (plan.s8_copy) begin
      plan.source_active  = copy_stencil & ~mask_empty;
      plan.fill_active    = ~mask_full | ~copy_stencil;
      plan.source_layout  = plan.source_active ? LAYOUT_S8_WORD : LAYOUT_NONE;
      plan.fill_layout    = plan.fill_active ? LAYOUT_S8_WORD : LAYOUT_NONE;
      plan.source_planes  = PLANES_NONE;
      plan.fill_planes    = PLANES_NONE;
      plan.source_stencil = STENCIL_NONE;
      plan.fill_stencil   = STENCIL_NONE;
    end else begin
      plan.source_active  = source_depth_tile | source_stencil_tile;
      plan.fill_active    = fill_depth_tile | fill_stencil_tile;
      plan.source_layout  = source_depth_tile ? layout_of(src_encoding, 1'b0) : LAYOUT_NONE;
      plan.fill_layout    = fill_depth_tile ? layout_of(dst_encoding, resolved) : LAYOUT_NONE;
      plan.source_planes  = source_stencil_tile ? PLANES_FULL : PLANES_NONE;
      plan.fill_planes    = fill_stencil_tile ? (resolved ? PLANES_RESOLVED : PLANES_FULL) : PLANES_NONE;

      if (source_stencil_tile) begin
        plan.source_stencil = STENCIL_TILE;
      end else if (set_src_format == FMT_D24S8) begin
        plan.source_stencil = STENCIL_DEPTH;
      end else begin
        plan.source_stencil = STENCIL_NONE;
      end

      if (fill_stencil_tile) begin
        plan.fill_stencil = STENCIL_TILE;
      end else if (set_dst_format == FMT_D24S8) begin
        plan.fill_stencil = STENCIL_DEPTH;
      end else begin
        plan.fill_stencil = STENCIL_NONE;
      end
    end
  end

endmodule
