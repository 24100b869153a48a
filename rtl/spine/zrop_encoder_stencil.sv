// ============================================================================
// zrop_encoder_stencil.sv : half-tile buffer for a separate S8 tile
// ============================================================================

module zrop_encoder_stencil (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic         write,
  input  logic [2:0]   group,
  input  logic [127:0] stencil,

  input  logic [1:0]   plane,
  output logic [255:0] plane_beat
);

  logic [31:0] bytes [8][4];

  // Four pixels of every sample plane per word
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic group_clk;

    zrop_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (write && (group == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar s = 0; s < 4; s++) begin : g_plane
      logic [31:0] stored;

      always_ff @(posedge group_clk) begin
        stored <= {stencil[96 + 8*s +: 8], stencil[64 + 8*s +: 8], stencil[32 + 8*s +: 8], stencil[8*s +: 8]};
      end

      assign bytes[g][s] = stored;
    end
  end

  // One sample plane of 32 pixels
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      plane_beat[32*g +: 32] = bytes[g][plane];
    end
  end

endmodule
