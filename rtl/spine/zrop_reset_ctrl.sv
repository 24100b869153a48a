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
  output logic crossing_ready
);

  logic [5:0] settle_count;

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

  // The clk side of both crossings waits 32 cycles after a clk reset. Its
  // synchronizers read 0 while they refill, and a toggle sent just before the
  // reset can still be on its way into pclk for three pclk cycles (33 clk).
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      settle_count <= 6'd0;
    end else if (!settle_count[5]) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign crossing_ready = settle_count[5];

endmodule
