// ============================================================================
// front_hold_proof.sv : tile hold proof on starts and dones
// ============================================================================

module front_hold_proof (
  input logic        next_reset,
  input logic        next_start_waiting,
  input logic        next_start,
  input logic [23:0] next_start_tile,
  input logic        next_done,
  input logic [23:0] next_done_tile
);

  // Clock and registered inputs
  // The counters sit behind a clock gate, so the clock toggles in every
  // step of the proof and the inputs leave registers on its rising edge.
  (* gclk *) wire formal_clock;
  logic clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  logic        rst_n_sync;
  logic        start_waiting;
  logic        start;
  logic [23:0] start_tile;
  logic        done;
  logic [23:0] done_tile;

  always_ff @(posedge clk) begin
    rst_n_sync    <= !next_reset;
    start_waiting <= next_start_waiting;
    start         <= next_start;
    start_tile    <= next_start_tile;
    done          <= next_done;
    done_tile     <= next_done_tile;
  end

  logic query_busy;

  // The engine front queries and starts with the same request tile
  zrop_front_hold dut (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (1'b0),
    .query_tile    (start_tile),
    .query_busy    (query_busy),
    .start_waiting (start_waiting),
    .start         (start),
    .start_tile    (start_tile),
    .done          (done),
    .done_tile     (done_tile)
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
  // The read setup allocates only while the hold is clear and a request
  // waits, and the back reports each copy once, in a later cycle than its
  // start. Power-up begins in reset.
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n_sync);
    end
    if (start) begin
      assume (start_waiting);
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
