// ============================================================================
// scan_shift_top_tb.sv : scan shift bench of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 9;

  // Both clocks shift at 10 ns from the tester's one clock.
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  zrop dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .fab_rreq_valid (),
    .fab_rreq_ready (1'b0),
    .fab_rreq_addr  (),
    .fab_rreq_beats (),
    .fab_rdat_valid (1'b0),
    .fab_rdat_ready (),
    .fab_rdat_data  (256'd0),
    .fab_wr_valid   (),
    .fab_wr_ready   (1'b0),
    .fab_wr_addr    (),
    .fab_wr_data    (),
    .desc_valid     (1'b0),
    .desc_ready     (),
    .desc_data      (96'd0),
    .stat_valid     (),
    .stat_ready     (1'b0),
    .stat_tile      (),
    .stat_encoding  (),
    .stat_error     (),
    .stat_irq       (),
    .pclk           (clk),
    .presetn        (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_checker #(.CHAINS(CHAINS)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
