// ============================================================================
// zrop_bank_convert.sv : four conversion lanes and depth word assembly
// ============================================================================

module zrop_bank_convert
  import zrop_pkg::*;
(
  input  logic [1:0]       source_format,
  input  logic [1:0]       destination_format,
  input  logic             pass,
  input  logic [3:0][31:0] depth_in,
  input  logic [3:0][7:0]  stencil_in,
  output logic [3:0][31:0] depth_out
);

  logic             source_float;
  logic             destination_float;
  logic             destination_interleaved;
  logic [3:0][31:0] converted;

  assign source_float            = source_format == FMT_D32F;
  assign destination_float       = destination_format == FMT_D32F;
  assign destination_interleaved = destination_format == FMT_D24S8;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    zrop_bank_lane u_lane (
      .source_float      (source_float),
      .destination_float (destination_float),
      .sample            (depth_in[lane]),
      .converted         (converted[lane])
    );

    // Stencil into the top byte of a D24S8 sample
    always_comb begin
      if (pass) begin
        depth_out[lane] = depth_in[lane];
      end else if (destination_interleaved) begin
        depth_out[lane] = {stencil_in[lane], converted[lane][23:0]};
      end else begin
        depth_out[lane] = converted[lane];
      end
    end
  end

endmodule
