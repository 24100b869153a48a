// ============================================================================
// zrop_front_hold.sv : in-flight tile counts for the tile hold
// ============================================================================

module zrop_front_hold (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // Only the bucket bits of the tile indices are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] query_tile,
  output logic        query_busy,

  input  logic        start_waiting,
  input  logic        start,
  input  logic [23:0] start_tile,

  input  logic        done,
  input  logic [23:0] done_tile
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Copies in flight are counted per bucket of the tile index rather than
  // compared one by one. A bucket shared by two tiles only holds a copy
  // longer than needed, and never releases it early. With one bucket a slot,
  // a run of neighbouring tiles shares none until more than 32 are in flight.
  localparam int BUCKETS = 32;

  logic [5:0] count [BUCKETS];
  logic [4:0] query_bucket;
  logic [4:0] start_bucket;
  logic [4:0] done_bucket;

  // Low column bits folded with low row bits
  assign query_bucket = query_tile[4:0] ^ query_tile[16:12];
  assign start_bucket = start_tile[4:0] ^ start_tile[16:12];
  assign done_bucket  = done_tile[4:0] ^ done_tile[16:12];
  assign query_busy   = count[query_bucket] != 6'd0;

  // A start needs a request waiting in the reads' idle state, so the
  // counters' gate opens on that register term rather than on the start,
  // which waits on the counters themselves.
  logic count_clock;

  zrop_clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (start_waiting | done),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  for (genvar i = 0; i < BUCKETS; i++) begin : g_bucket
    logic increment;
    logic decrement;

    assign increment = start & start_bucket == 5'(i);
    assign decrement = done & done_bucket == 5'(i);

    always_ff @(posedge count_clock) begin
      if (!rst_n_sync) begin
        count[i] <= '0;
      end else if (increment && !decrement) begin
        count[i] <= count[i] + 6'd1;
      end else if (decrement && !increment) begin
        count[i] <= count[i] - 6'd1;
      end
    end
  end

endmodule
