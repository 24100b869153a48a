// ============================================================================
// zrop_clock_gate.sv : integrated clock gate with reset and test opening
// ============================================================================

module zrop_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_gate;

  // The gate is held open while the domain is in reset, so that gated
  // registers see the reset edges.
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
