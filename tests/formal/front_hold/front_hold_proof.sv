// ============================================================================
// front_hold_proof.sv : tile hold proof on starts and dones
// ============================================================================

module front_hold_proof (
  input logic        clk,
  input logic        rst_n_sync,
  input logic        start,
  input logic [23:0] start_tile,
  input logic        done,
  input logic [23:0] done_tile
);

  logic query_busy;

  // The engine front queries and starts with the same request tile
  zrop_front_hold dut (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .query_tile (start_tile),
    .query_busy (query_busy),
    .start      (start),
    .start_tile (start_tile),
    .done       (done),
    .done_tile  (done_tile)
  );

  // Copies in flight by bucket
  logic        reset_seen = 1'b0;
  logic [31:0] flight;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n_sync;
    if (!rst_n_sync) begin
      flight <= '0;
    end else begin
      if (done) begin
        flight[dut.done_bucket] <= 1'b0;
      end
      if (start) begin
        flight[dut.start_bucket] <= 1'b1;
      end
    end
  end

  // Environment
  // The read setup allocates only while the hold is clear, and the back
  // reports each copy once, in a later cycle than its start. Power-up
  // begins in reset.
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n_sync);
    end
`ifndef OPEN_HOLD
    assume (!(start && query_busy));
`endif
    if (done) begin
      assume (flight[dut.done_bucket]);
    end
  end

  // Properties
  for (genvar i = 0; i < 32; i++) begin : g_bucket
    always_comb begin
      if (reset_seen) begin
        assert (dut.count[i] == 6'(flight[i]));
        assert (!(rst_n_sync && dut.g_bucket[i].increment && dut.g_bucket[i].decrement));
      end
    end
  end

endmodule
