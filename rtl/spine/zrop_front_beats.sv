// ============================================================================
// zrop_front_beats.sv : two-beat read data buffer with registered ready
// ============================================================================

module zrop_front_beats (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic         fab_rdat_valid,
  output logic         fab_rdat_ready,
  input  logic [255:0] fab_rdat_data,

  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         head_pop
);

  logic         valid0;
  logic         valid1;
  logic [255:0] data1;
  logic         push;
  logic         shift_valid0;
  logic         shift_valid1;
  logic         load0;
  logic         load1;
  logic         clock0;
  logic         clock1;

  // The ready output comes from a register, so two entries keep the
  // channel streaming while the head waits one cycle.
  assign push         = fab_rdat_valid & fab_rdat_ready;
  assign shift_valid0 = head_pop ? valid1 : valid0;
  assign shift_valid1 = head_pop ? 1'b0 : valid1;
  assign load0        = head_pop | (push & ~valid0);
  assign load1        = push & shift_valid0;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid0         <= 1'b0;
      valid1         <= 1'b0;
      fab_rdat_ready <= 1'b0;
    end else begin
      valid0         <= shift_valid0 | push;
      valid1         <= shift_valid1 | (push & shift_valid0);
      fab_rdat_ready <= ~(shift_valid0 & (shift_valid1 | push));
    end
  end

  zrop_clock_gate u_gate0 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (clock0)
  );

  zrop_clock_gate u_gate1 (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (clock1)
  );

  always_ff @(posedge clock0) begin
    head_data <= valid1 && head_pop ? data1 : fab_rdat_data;
  end

  always_ff @(posedge clock1) begin
    data1 <= fab_rdat_data;
  end

  assign head_valid = valid0;

endmodule
