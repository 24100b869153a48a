// ============================================================================
// front_hold_proof.sv : assumptions and assertions of the tile hold model
// ============================================================================

module front_hold_proof (
  input wire        next_reset,
  input wire        next_start_waiting,
  input wire        next_start,
  input wire [23:0] next_start_tile,
  input wire        next_done,
  input wire [23:0] next_done_tile,
  input wire [23:0] query_tile
);

  (* gclk *) wire formal_clock;
  wire [4:0] environment;
  wire [5:0] checks;

  front_hold_model model (
    .formal_clock       (formal_clock),
    .environment        (environment),
    .checks             (checks),
    .next_reset         (next_reset),
    .next_start_waiting (next_start_waiting),
    .next_start         (next_start),
    .next_start_tile    (next_start_tile),
    .next_done          (next_done),
    .next_done_tile     (next_done_tile),
    .query_tile         (query_tile)
  );

  // Environment
  // The variant lets a copy start without a waiting request, which the
  // entries' clock gates do not see, and must fail.
  always @* begin
    assume (environment[0]);
`ifndef IDLE_START
    assume (environment[1]);
`endif
    assume (environment[2]);
    assume (environment[3]);
    assume (environment[4]);
  end

  // Query
  always @* begin
    assert (checks[0]);
  end

  // Entries and pointers
  // These are left out of the variant, so that it fails on the query.
`ifndef IDLE_START
  always @* begin
    assert (checks[1]);
    assert (checks[2]);
    assert (checks[3]);
    assert (checks[4]);
    assert (checks[5]);
  end
`endif

endmodule
