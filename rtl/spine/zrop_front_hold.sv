// ============================================================================
// zrop_front_hold.sv : tile indices of the copies in flight
// ============================================================================

module zrop_front_hold #(
  parameter int SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  input  logic [23:0] query_tile,
  output logic        query_busy,

  input  logic        start_waiting,
  input  logic        start,
  input  logic [23:0] start_tile,

  input  logic        done,
  // Read only by the order assertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] done_tile
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int POINTER_BITS = $clog2(SLOTS);

  // One entry a slot, filled and released in slot order
  // Copies start and finish in slot order, so the entry that a done
  // releases is always the oldest, and the entry that a start fills is
  // free whenever a slot is.
  logic [23:0]             entry_tile [SLOTS];
  logic [SLOTS-1:0]        entry_valid;
  logic [SLOTS-1:0]        entry_match;
  logic [POINTER_BITS-1:0] fill_pointer;
  logic [POINTER_BITS-1:0] done_pointer;

  // Query
  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign entry_match[i] = entry_valid[i] & (entry_tile[i] == query_tile);
  end

  assign query_busy = |entry_match;

  // Tile registers
  // A start needs a request waiting in the reads' idle state, so each
  // entry's gate opens on that register term while the entry is free,
  // rather than on the start, which waits on the query.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic tile_clock;

    zrop_clock_gate u_tile_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (start_waiting & ~entry_valid[i] & fill_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (tile_clock)
    );

    logic [23:0] tile;

    always_ff @(posedge tile_clock) begin
      tile <= start_tile;
    end

    assign entry_tile[i] = tile;
  end

  // Valid flags and pointers
  logic flag_clock;

  zrop_clock_gate u_flag_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (start_waiting | done),
    .test_enable (scan_en),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (!rst_n_sync) begin
      entry_valid  <= '0;
      fill_pointer <= '0;
      done_pointer <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (start && fill_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (done && done_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      fill_pointer <= fill_pointer + POINTER_BITS'(start);
      done_pointer <= done_pointer + POINTER_BITS'(done);
    end
  end

  // Registers start at random in simulation, so the first edges, before
  // the reset has reached every register, are not judged.
  start_free : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || $realtime < 20ns)
    start |-> !entry_valid[fill_pointer])
    else $error("tile hold start into an entry in use");

  done_order : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || $realtime < 20ns)
    done |-> entry_valid[done_pointer] && entry_tile[done_pointer] == done_tile)
    else $error("tile hold done out of slot order");

endmodule
