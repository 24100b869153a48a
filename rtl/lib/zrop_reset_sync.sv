// ============================================================================
// zrop_reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module zrop_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode hands the reset port straight to the registers. The bypass is
  // built from kit cells, so that a scan_mode of 0 cuts the raw port off by
  // a constant. Left to synthesis, the mux became a form with a redundant
  // term that kept the raw port joined to every register in functional mode.
  logic scan_mode_n;
  logic synchronized_term;

  INVx1_ASAP7_75t_R u_scan_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  OR2x2_ASAP7_75t_R u_synchronized_term (
    .A (stage2),
    .B (scan_mode),
    .Y (synchronized_term)
  );

  OA21x2_ASAP7_75t_R u_bypass (
    .A1 (async_rst_n),
    .A2 (scan_mode_n),
    .B  (synchronized_term),
    .Y  (rst_n_sync)
  );

endmodule
