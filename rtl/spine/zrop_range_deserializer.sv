// ============================================================================
// zrop_range_deserializer.sv : one bank's range message from the side band
// ============================================================================

module zrop_range_deserializer (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  input  logic [15:0] side,

  output logic        message_start,
  output logic        message_pair,
  output logic        message_valid,
  output logic [4:0]  message_slot,
  output logic [31:0] message_minimum,
  output logic [31:0] message_maximum,
  output logic        message_empty,
  input  logic        message_taken
);

  logic [2:0]  beat_count;
  logic [55:0] partial;
  logic        beat_valid;
  logic        final_beat;
  logic [4:0]  next_slot;

  assign beat_valid = side[zrop_pkg::SIDE_RANGE_VALID];
  assign final_beat = beat_valid && (beat_count == 3'(zrop_pkg::RANGE_BEATS - 1));

  // The first beat shows that the bank's merge entries of the slot have left,
  // so it frees the pair while the rest of the message still arrives.
  assign message_start = beat_valid && (beat_count == 3'd0);
  assign message_pair  = next_slot[0];

  // Clock gates
  logic beat_clock;
  logic message_clock;

  zrop_clock_gate u_beat_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  zrop_clock_gate u_message_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (final_beat),
    .test_enable (scan_en),
    .gated_clk   (message_clock)
  );

  // Beat count and slot order
  always_ff @(posedge beat_clock) begin
    if (!rst_n_sync) begin
      beat_count <= '0;
    end else if (final_beat) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + 1'b1;
    end
  end

  always_ff @(posedge message_clock) begin
    if (!rst_n_sync) begin
      next_slot <= '0;
    end else begin
      next_slot <= next_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      message_valid <= 1'b0;
    end else if (final_beat) begin
      message_valid <= 1'b1;
    end else if (message_taken) begin
      message_valid <= 1'b0;
    end
  end

  // Low bits arrive first
  always_ff @(posedge beat_clock) begin
    if (!final_beat) begin
      partial <= {side[13:0], partial[55:14]};
    end
  end

  always_ff @(posedge message_clock) begin
    message_slot    <= next_slot;
    message_minimum <= partial[31:0];
    message_maximum <= {side[7:0], partial[55:32]};
    message_empty   <= side[8];
  end

endmodule
