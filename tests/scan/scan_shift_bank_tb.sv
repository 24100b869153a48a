// ============================================================================
// scan_shift_bank_tb.sv : scan shift bench of the bank netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_bank_tb;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are held low, since shift ignores them.
  zrop_bank dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .req_depth      (128'd0),
    .req_stencil    (32'd0),
    .req_ctrl       (16'd0),
    .rsp_depth      (),
    .rsp_stencil    (),
    .rsp_side       (),
    .cfg_src_format (2'd0),
    .cfg_dst_format (2'd0),
    .cfg_resolve    (2'd0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_checker #(.CHAINS(CHAINS)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
