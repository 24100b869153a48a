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
  // built as two gated terms rather than a mux, so that a scan_mode of 0
  // cuts the raw port off by a constant and no synthesized form leaves it
  // joined to the registers in functional mode.
  logic synchronized_term;
  logic bypass_term;

  assign synchronized_term = stage2 | scan_mode;
  assign bypass_term       = async_rst_n | ~scan_mode;
  assign rst_n_sync        = synchronized_term & bypass_term;

endmodule
