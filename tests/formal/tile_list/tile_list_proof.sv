// ============================================================================
// tile_list_proof.sv : assumptions and assertions of the tile list model
// ============================================================================

module tile_list_proof (
  input wire        next_reset,
  input wire [1:0]  next_completes,
  input wire        next_last_low,
  input wire        next_last_high,
  input wire [23:0] next_tile,
  input wire        next_ready
);

  (* gclk *) wire formal_clock;
  wire [4:0]  environment;
  wire [16:0] checks;

  tile_list_model model (
    .formal_clock   (formal_clock),
    .environment    (environment),
    .checks         (checks),
    .next_reset     (next_reset),
    .next_completes (next_completes),
    .next_last_low  (next_last_low),
    .next_last_high (next_last_high),
    .next_tile      (next_tile),
    .next_ready     (next_ready)
  );

  // Environment
  // The variant that lets a cycle carry the last beats of two tiles must
  // fail.
  always @* begin
    assume (environment[0]);
    assume (environment[1]);
    assume (environment[2]);
`ifndef TWO_LAST_BEATS
    assume (environment[3]);
`endif
    assume (environment[4]);
  end

  // Tiles reported
  always @* begin
    assert (checks[0]);
    assert (checks[1]);
  end

  // Queue state
  // These are left out of the variant, so that it fails on the tiles that
  // the queue reports.
`ifndef TWO_LAST_BEATS
  always @* begin
    assert (checks[2]);
    assert (checks[3]);
    assert (checks[4]);
    assert (checks[5]);
    assert (checks[6]);
    assert (checks[7]);
    assert (checks[8]);
    assert (checks[9]);
    assert (checks[10]);
    assert (checks[11]);
    assert (checks[12]);
    assert (checks[13]);
    assert (checks[14]);
    assert (checks[15]);
    assert (checks[16]);
  end
`endif

endmodule
