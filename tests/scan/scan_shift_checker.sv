// ============================================================================
// scan_shift_checker.sv : drives and checks scan chains in shift mode
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam logic [63:0] MIXED_BITS = 64'hC3A5_0F96_5A3C_E187;

  int length [CHAINS];
  int inversions [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int walking_one_seen [CHAINS];

  // Pattern
  // A single one walks through the whole chain, then alternating bits fill
  // it, then 64 mixed bits follow.
  function automatic logic pattern(int chain, int cycle);
    int chain_length = length[chain];
    if (cycle < 0) begin
      return 1'bx;
    end else if (cycle < chain_length) begin
      return cycle == 0;
    end else if (cycle < 2 * chain_length) begin
      return (cycle - chain_length) % 2 == 0;
    end else if (cycle < 2 * chain_length + 64) begin
      return MIXED_BITS[cycle - 2 * chain_length];
    end
    return 1'b0;
  endfunction

  // Chain figures
  initial begin
    int   cycles;
    int   passed;
    logic expected;
    logic observed;

    cycles = 0;
    passed = 0;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", c), inversions[c])) begin
        $fatal(1, "scan chain %0d: no length or inversion count given", c);
      end
      if (length[c] < 1) begin
        $fatal(1, "scan chain %0d: length %0d", c, length[c]);
      end
      checked[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      walking_one_seen[c] = -1;
      cycles = cycles > 3 * length[c] + 64 ? cycles : 3 * length[c] + 64;
    end

    // Shift and compare
    // Bit n enters at the edge after cycle n, so it must stand at the scan
    // output in cycle n + length.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed = scan_out[c] ^ inversions[c][0];
        if (walking_one_seen[c] < 0 && n < 2 * length[c] && observed === 1'b1) begin
          walking_one_seen[c] = n;
        end
        if (n >= length[c] && n < 3 * length[c] + 64) begin
          expected = pattern(c, n - length[c]);
          checked[c]++;
          if (observed !== expected) begin
            if (mismatches[c] == 0) begin
              first_mismatch[c] = n;
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern(c, n);
      end
    end

    // Results
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chain %0d: length %0d, inversions %0d, walking one after %0d cycles, %0d bits checked, %0d wrong, first wrong in cycle %0d",
               c, length[c], inversions[c], walking_one_seen[c], checked[c], mismatches[c], first_mismatch[c]);
      if (mismatches[c] == 0) begin
        passed++;
      end else begin
        $error("scan chain %0d: %0d of %0d bits wrong", c, mismatches[c], checked[c]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
