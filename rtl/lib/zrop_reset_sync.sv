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

  // Scan mode hands the reset port straight to the registers.
  assign rst_n_sync = scan_mode ? async_rst_n : stage2;

endmodule
