// ============================================================================
// zrop_reset_ctrl.sv : reset synchronizers of both clock domains
// ============================================================================

module zrop_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_mode,
  output logic rst_n_sync,
  output logic presetn_sync,
  output logic rst_n_pclk_sync
);

  // Synchronizers
  zrop_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (rst_n_sync)
  );

  zrop_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .rst_n_sync  (presetn_sync)
  );

  // The pclk side of both crossings also follows the clk reset, so that it
  // drops a capture cut by rst_n and its status view as soon as rst_n falls.
  zrop_reset_sync u_clk_reset_pclk_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (rst_n_pclk_sync)
  );

endmodule
