// ============================================================================
// front_hold_model.sv : tile hold with its copies in flight
// ============================================================================

// The hold contains concurrent assertions that the formal reader cannot
// take, so it is read without assertions, and this model hands its
// conditions to the proof as signals.
module front_hold_model #(
  parameter int SLOTS = 4
) (
  input  logic        formal_clock,
  output logic [4:0]  environment,
  output logic [5:0]  checks,
  input  logic        next_reset,
  input  logic        next_start_waiting,
  input  logic        next_start,
  input  logic [23:0] next_start_tile,
  input  logic        next_done,
  input  logic [23:0] next_done_tile,
  input  logic [23:0] query_tile
);

  // Four slots stand in for the engine's 32. Every entry has the same logic,
  // both sizes are powers of two, so the pointers wrap in the same way, and
  // four entries already reach an empty, a full and a wrapped hold.
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS   = $clog2(SLOTS + 1);

  // Clock and registered inputs
  // The entries sit behind clock gates, so the clock is a register of the
  // proof's global clock and the inputs leave registers on its rising edge.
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

  zrop_front_hold #(
    .SLOTS (SLOTS)
  ) dut (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (1'b0),
    .query_tile    (query_tile),
    .query_busy    (query_busy),
    .start_waiting (start_waiting),
    .start         (start),
    .start_tile    (start_tile),
    .done          (done),
    .done_tile     (done_tile)
  );

  // Copies in flight, oldest first
  logic                  reset_seen = 1'b0;
  logic [COUNT_BITS-1:0] flight;
  logic [COUNT_BITS-1:0] flight_kept;
  logic [23:0]           flight_tile      [SLOTS];
  logic [23:0]           flight_tile_next [SLOTS];

  assign flight_kept = flight - COUNT_BITS'(done);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      flight_tile_next[k] = flight_tile[k];
      if (done && k < SLOTS - 1) begin
        flight_tile_next[k] = flight_tile[k + 1];
      end
      if (start && COUNT_BITS'(k) == flight_kept) begin
        flight_tile_next[k] = start_tile;
      end
    end
  end

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n_sync;
    if (!rst_n_sync) begin
      flight <= '0;
    end else begin
      flight      <= flight_kept + COUNT_BITS'(start);
      flight_tile <= flight_tile_next;
    end
  end

  // Environment
  // Power-up begins in reset. A start needs a waiting request and a free
  // slot, and the back reports each copy once, oldest first and in a later
  // cycle than its start. The hold's own rule, no start while a copy of the
  // same tile is in flight, is not assumed, so the proof also covers a
  // second copy of a tile.
  assign environment[0] = reset_seen || !rst_n_sync;
  assign environment[1] = !start || start_waiting;
  assign environment[2] = !rst_n_sync || !start || flight < COUNT_BITS'(SLOTS);
  assign environment[3] = !rst_n_sync || !done || flight != '0;
  assign environment[4] = !rst_n_sync || !done || done_tile == flight_tile[0];

  // Query against the copies in flight
  logic flight_busy;

  always_comb begin
    flight_busy = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (COUNT_BITS'(k) < flight && flight_tile[k] == query_tile) begin
        flight_busy = 1'b1;
      end
    end
  end

  assign checks[0] = !reset_seen || query_busy == flight_busy;

  // Order assertions of the hold
  logic judged;

  assign judged    = reset_seen && rst_n_sync;
  assign checks[1] = !(judged && start) || !dut.entry_valid[dut.fill_pointer];
  assign checks[2] = !(judged && done)
                     || (dut.entry_valid[dut.done_pointer] && dut.entry_tile[dut.done_pointer] == done_tile);

  // Entries against the copies in flight
  logic [SLOTS-1:0] entry_valid_match;
  logic [SLOTS-1:0] entry_tile_match;

  for (genvar t = 0; t < SLOTS; t++) begin : g_entry
    logic [POINTER_BITS-1:0] age;

    assign age                  = POINTER_BITS'(t) - dut.done_pointer;
    assign entry_valid_match[t] = dut.entry_valid[t] == (COUNT_BITS'(age) < flight);
    assign entry_tile_match[t]  = !dut.entry_valid[t] || dut.entry_tile[t] == flight_tile[age];
  end

  assign checks[3] = !reset_seen || flight <= COUNT_BITS'(SLOTS);
  assign checks[4] = !reset_seen || dut.fill_pointer == POINTER_BITS'(dut.done_pointer + POINTER_BITS'(flight));
  assign checks[5] = !reset_seen || (&entry_valid_match && &entry_tile_match);

endmodule
