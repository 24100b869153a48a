// ============================================================================
// zrop_bank_lane.sv : one depth sample between unorm24 and D32F
// ============================================================================

module zrop_bank_lane (
  input  logic        source_float,
  input  logic        destination_float,
  input  logic [31:0] sample,
  output logic [31:0] converted
);

  // --------------------------------------------------------------------------
  // unorm24 to D32F
  // --------------------------------------------------------------------------
  // u / (2^24 - 1) is 0.uuu... in binary, so the significand is u shifted to
  // its leading one and the bits below it repeat the significand. Those bits
  // are always more than half an ulp, so the result is rounded up. Below the
  // top bit the shifted word ends in a zero and the round-up is a plain OR.

  logic [23:0] unorm;
  logic [4:0]  leading_zeros;
  logic [22:0] normalized;
  logic [23:0] incremented;
  logic [7:0]  unorm_exponent;
  logic [31:0] from_unorm;

  assign unorm = sample[23:0];

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (unorm[i]) begin
        leading_zeros = 5'(23 - i);
      end
    end
  end

  assign normalized     = unorm[22:0] << leading_zeros;
  assign incremented    = {1'b0, unorm[22:0]} + 24'd1;
  assign unorm_exponent = 8'd126 - {3'd0, leading_zeros};

  always_comb begin
    if (unorm == 24'd0) begin
      from_unorm = 32'd0;
    end else if (unorm[23]) begin
      from_unorm = {1'b0, 8'd126 + {7'd0, incremented[23]}, incremented[22:0]};
    end else begin
      from_unorm = {1'b0, unorm_exponent, normalized | 23'd1};
    end
  end

  // --------------------------------------------------------------------------
  // D32F to unorm24
  // --------------------------------------------------------------------------
  // For 0.5 <= f < 1 the product is M - M / 2^24 with M the 24-bit
  // significand, which rounds to M - 1, or to M on the single tie at f = 0.5.
  // Below 0.5 the product is M / 2^s less a part of an ulp that breaks every
  // tie downwards, so M / 2^s is rounded half down.

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [23:0] significand;
  logic [4:0]  shift;
  logic [48:0] shifted;
  logic        round_bit;
  logic        sticky;
  logic [23:0] from_float;

  assign sign        = sample[31];
  assign exponent    = sample[30:23];
  assign fraction    = sample[22:0];
  assign significand = {1'b1, fraction};
  assign shift       = 5'(8'd126 - exponent);
  assign shifted     = {significand, 25'd0} >> shift;
  assign round_bit   = shifted[24];
  assign sticky      = |shifted[23:0];

  always_comb begin
    if (sign || exponent == 8'd0) begin
      from_float = 24'd0;
    end else if (exponent == 8'hFF) begin
      from_float = (fraction == 23'd0) ? 24'hFFFFFF : 24'd0;
    end else if (exponent >= 8'd127) begin
      from_float = 24'hFFFFFF;
    end else if (exponent == 8'd126) begin
      from_float = (fraction == 23'd0) ? 24'h800000 : {1'b1, fraction - 23'd1};
    end else if (exponent >= 8'd102) begin
      from_float = shifted[48:25] + {23'd0, round_bit & sticky};
    end else begin
      from_float = 24'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Output select
  // --------------------------------------------------------------------------

  always_comb begin
    if (destination_float) begin
      converted = source_float ? sample : from_unorm;
    end else begin
      converted = {8'd0, source_float ? from_float : unorm};
    end
  end

endmodule
