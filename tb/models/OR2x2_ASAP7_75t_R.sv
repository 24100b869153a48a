// ============================================================================
// OR2x2_ASAP7_75t_R.sv : simulation model of the kit's two-input OR cell
// ============================================================================

module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule
