// ============================================================================
// range_beats_proof.sv : beat count with bit 2 of its increment set
// ============================================================================

module range_beats_proof (
  input logic        next_reset,
  input logic [15:0] next_side,
  input logic        next_message_taken
);

  localparam logic [2:0] FINAL = 3'(zrop_pkg::RANGE_BEATS - 1);

  // Bit 2 of the increment is held at 1, or bit 1 in the variant that must
  // fail.
`ifdef SET_BIT_1
  localparam logic [2:0] SET = 3'b010;
`else
  localparam logic [2:0] SET = 3'b100;
`endif

  // Clock and registered inputs
  // The counters sit behind clock gates, so the clock toggles in every step
  // of the proof and the inputs leave registers on its rising edge.
  (* gclk *) wire formal_clock;
  logic clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  logic        rst_n_sync;
  logic [15:0] side;
  logic        message_taken;

  always_ff @(posedge clk) begin
    rst_n_sync    <= !next_reset;
    side          <= next_side;
    message_taken <= next_message_taken;
  end

  logic       message_start;
  logic       message_pair;
  logic       message_valid;
  logic [4:0] message_slot;
  logic [31:0] message_minimum;
  logic [31:0] message_maximum;
  logic       message_empty;

  zrop_range_deserializer dut (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (1'b0),
    .side            (side),
    .message_start   (message_start),
    .message_pair    (message_pair),
    .message_valid   (message_valid),
    .message_slot    (message_slot),
    .message_minimum (message_minimum),
    .message_maximum (message_maximum),
    .message_empty   (message_empty),
    .message_taken   (message_taken)
  );

  // Counter of the changed increment
  logic       reset_seen = 1'b0;
  logic [2:0] changed_count;
  logic       beat_valid;
  logic       changed_final;

  assign beat_valid    = side[zrop_pkg::SIDE_RANGE_VALID];
  assign changed_final = beat_valid && (changed_count == FINAL);

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n_sync;
    if (!rst_n_sync) begin
      changed_count <= '0;
    end else if (changed_final) begin
      changed_count <= '0;
    end else if (beat_valid) begin
      changed_count <= (changed_count + 1'b1) | SET;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n_sync);
    end
  end

  // The beat count is read only by these two terms
  always_comb begin
    if (reset_seen) begin
      assert (message_start == (beat_valid && (changed_count == 3'd0)));
      assert (dut.final_beat == changed_final);
    end
  end

  // Steps 1 to 3 of the message map to 5 to 7
`ifndef SET_BIT_1
  always_comb begin
    if (reset_seen) begin
      assert (dut.beat_count <= FINAL);
      assert (changed_count == ((dut.beat_count == 3'd0 || dut.beat_count == FINAL) ? dut.beat_count
                                                                                    : dut.beat_count | 3'b100));
    end
  end
`endif

endmodule
