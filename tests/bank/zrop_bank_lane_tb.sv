// ============================================================================
// zrop_bank_lane_tb.sv : conversion lane against the exact reference
// ============================================================================

module zrop_bank_lane_tb;

  import zrop_bank_reference::*;

  logic        source_float;
  logic        destination_float;
  logic [31:0] sample;
  logic [31:0] converted;
  int          passed;
  int          failed;

  zrop_bank_lane dut (
    .source_float      (source_float),
    .destination_float (destination_float),
    .sample            (sample),
    .converted         (converted)
  );

  task automatic check(input logic [31:0] expected, input string what);
    #1;
    if (converted === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s: in %08h got %08h expected %08h", what, sample, converted, expected);
      end
    end
  endtask

  // Ends of both directions
  localparam int EDGE_COUNT = 14;
  localparam logic [31:0] FLOAT_EDGES [EDGE_COUNT] = '{
    32'h3F800000, 32'h7FC00000, 32'hFFC00000, 32'hBF000000, 32'h80000000,
    32'h00000001, 32'h007FFFFF, 32'h40000000, 32'h7F800000, 32'hFF800000,
    32'h3F000000, 32'h3F7FFFFF, 32'h33000000, 32'h33000001
  };

  initial begin
    passed = 0;
    failed = 0;

    // unorm24 to D32F, every value
    source_float      = 1'b0;
    destination_float = 1'b1;
    for (int u = 0; u < (1 << 24); u++) begin
      sample = {8'hA5, 24'(u)};
      check(unorm_to_float(24'(u)), "unorm to float");
    end

    // D32F to unorm24, the ends and every exponent
    source_float      = 1'b1;
    destination_float = 1'b0;
    for (int i = 0; i < EDGE_COUNT; i++) begin
      sample = FLOAT_EDGES[i];
      check({8'd0, float_to_unorm(FLOAT_EDGES[i])}, "float to unorm end");
    end
    for (int exponent = 0; exponent < 256; exponent++) begin
      for (int i = 0; i < 4096; i++) begin
        logic [31:0] value;
        value = {1'($urandom), 8'(exponent), 23'($urandom)};
        if (i < 4) begin
          value[22:0] = (i == 0) ? 23'd0 : (i == 1) ? 23'd1 : (i == 2) ? 23'h7FFFFF : 23'h400000;
          value[31]   = 1'b0;
        end
        sample = value;
        check({8'd0, float_to_unorm(value)}, "float to unorm");
      end
    end

    // Same format both ways
    for (int i = 0; i < 1000; i++) begin
      sample            = $urandom;
      source_float      = 1'b1;
      destination_float = 1'b1;
      check(sample, "float kept");
      source_float      = 1'b0;
      destination_float = 1'b0;
      check({8'd0, sample[23:0]}, "unorm kept");
    end

    $display("zrop_bank_lane_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane mismatches");
    end
    $finish;
  end

endmodule
