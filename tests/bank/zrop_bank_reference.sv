// ============================================================================
// zrop_bank_reference.sv : exact conversion reference for the bank benches
// ============================================================================

package zrop_bank_reference;

  localparam logic [127:0] UNORM_ONE = 128'hFFFFFF;

  // Round num / den to nearest even
  function automatic logic [127:0] divide_even(input logic [127:0] num, input logic [127:0] den);
    logic [127:0] quotient;
    logic [127:0] remainder;
    quotient  = num / den;
    remainder = num % den;
    if (2 * remainder > den || (2 * remainder == den && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // unorm24 to IEEE single by long division
  function automatic logic [31:0] unorm_to_float(input logic [23:0] unorm);
    int           exponent;
    logic [127:0] significand;
    if (unorm == 0) begin
      return 32'd0;
    end
    exponent = 0;
    while ((128'(unorm) << -exponent) < UNORM_ONE) begin
      exponent = exponent - 1;
    end
    significand = divide_even(128'(unorm) << (23 - exponent), UNORM_ONE);
    if (significand == 128'h1000000) begin
      significand = 128'h800000;
      exponent    = exponent + 1;
    end
    return {1'b0, 8'(exponent + 127), significand[22:0]};
  endfunction

  // IEEE single to unorm24 with the clamp
  function automatic logic [23:0] float_to_unorm(input logic [31:0] value);
    logic [7:0]   exponent;
    logic [127:0] product;
    int           shift;
    exponent = value[30:23];
    if (value[31] || exponent == 0) begin
      return 24'd0;
    end
    if (exponent == 8'hFF) begin
      return (value[22:0] == 0) ? 24'hFFFFFF : 24'd0;
    end
    if (exponent >= 127) begin
      return 24'hFFFFFF;
    end
    product = 128'({1'b1, value[22:0]}) * UNORM_ONE;
    shift   = 150 - int'(exponent);
    if (shift > 100) begin
      return 24'd0;
    end
    return 24'(divide_even(product, 128'd1 << shift));
  endfunction

  // IEEE total order as an unsigned key
  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

endpackage
