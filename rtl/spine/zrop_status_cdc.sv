// ============================================================================
// zrop_status_cdc.sv : status snapshots from clk into pclk
// ============================================================================

module zrop_status_cdc (
  // clk side
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        set_valid,
  input  logic [31:0] tiles_done,
  input  logic [31:0] tiles_error,

  // pclk side
  input  logic        pclk,
  input  logic        rst_n_pclk_sync,
  output logic        pclk_busy,
  output logic        pclk_set_valid,
  output logic [31:0] pclk_tiles_done,
  output logic [31:0] pclk_tiles_error
);

  localparam int STATUS_BITS = 66;

  logic                   request_toggle;
  logic                   acknowledge_synced;
  logic                   send;
  logic [STATUS_BITS-1:0] snapshot;
  logic                   request_synced;
  logic                   acknowledge_toggle;
  logic                   receive;
  logic [STATUS_BITS-1:0] received;

  // ------------------------------------------------------------------------
  // clk side: snapshot and request toggle
  // ------------------------------------------------------------------------
  zrop_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_synced)
  );

  assign send = acknowledge_synced == request_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= ~request_toggle;
    end
  end

  // The snapshot has no reset. A clk reset must not change it while pclk
  // may still be taking the snapshot sent before the reset.
  logic snapshot_clock;

  zrop_clock_gate u_snapshot_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (send) begin
      snapshot <= {busy, set_valid, tiles_done, tiles_error};
    end
  end

  // ------------------------------------------------------------------------
  // pclk side: take the snapshot once the toggle arrives
  // ------------------------------------------------------------------------
  // Only the clk reset resets this side, which then shows the cleared clk
  // domain at once. Both toggles restart from 0, so a snapshot sent before
  // the reset is never taken after it. A presetn reset leaves the handshake
  // running, because the clk side keeps its snapshot and its toggle through
  // that reset, and a cleared acknowledge would make the first snapshot
  // after the release as old as the reset.
  zrop_sync u_request_sync (
    .clk      (pclk),
    .rst_n    (rst_n_pclk_sync),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  assign receive = request_synced ^ acknowledge_toggle;

  logic receive_clock;

  zrop_clock_gate u_receive_gate (
    .clk         (pclk),
    .rst_n       (rst_n_pclk_sync),
    .enable      (receive),
    .test_enable (scan_en),
    .gated_clk   (receive_clock)
  );

  always_ff @(posedge receive_clock) begin
    if (!rst_n_pclk_sync) begin
      acknowledge_toggle <= 1'b0;
      received           <= '0;
    end else if (receive) begin
      acknowledge_toggle <= request_synced;
      received           <= snapshot;
    end
  end

  assign {pclk_busy, pclk_set_valid, pclk_tiles_done, pclk_tiles_error} = received;

endmodule
