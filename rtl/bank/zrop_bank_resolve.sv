// ============================================================================
// zrop_bank_resolve.sv : min, max or sample zero of one pixel
// ============================================================================

module zrop_bank_resolve
  import zrop_pkg::*;
(
  input  logic [1:0]       mode,
  input  logic             enable,
  input  logic [1:0]       destination_format,
  input  logic [3:0][31:0] depth_in,
  input  logic [3:0][7:0]  stencil_in,
  output logic [3:0][31:0] depth_out,
  output logic [3:0][7:0]  stencil_out
);

  // Compare keys
  // D32F keys follow the IEEE total order: a negative word is inverted and a
  // positive one gets its sign bit set, so that an unsigned compare sorts
  // negative NaN lowest and positive NaN highest.
  logic [3:0][31:0] key;
  logic [3:0]       smallest;
  logic [3:0]       largest;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (destination_format == FMT_D32F) begin
        key[lane] = depth_in[lane][31] ? ~depth_in[lane] : {1'b1, depth_in[lane][30:0]};
      end else begin
        key[lane] = {8'd0, depth_in[lane][23:0]};
      end
    end
  end

  zrop_bank_order u_order (
    .key      (key),
    .smallest (smallest),
    .largest  (largest)
  );

  // Sample select
  logic [3:0]  choice;
  logic [31:0] chosen;

  always_comb begin
    case (mode)
      RESOLVE_MIN: choice = smallest;
      RESOLVE_MAX: choice = largest;
      default:     choice = 4'b0001;
    endcase
  end

  always_comb begin
    chosen = '0;
    for (int lane = 0; lane < 4; lane++) begin
      chosen = chosen | (depth_in[lane] & {32{choice[lane]}});
    end
  end

  // Resolved word
  // A resolved D24S8 pixel keeps the stencil of sample 0 whichever depth won.
  always_comb begin
    depth_out   = depth_in;
    stencil_out = stencil_in;
    if (enable) begin
      depth_out   = '0;
      stencil_out = '0;
      stencil_out[0] = stencil_in[0];
      if (destination_format == FMT_D24S8) begin
        depth_out[0] = {depth_in[0][31:24], chosen[23:0]};
      end else begin
        depth_out[0] = chosen;
      end
    end
  end

endmodule
