// ============================================================================
// zrop_bank_order.sv : smallest and largest of four keys
// ============================================================================

module zrop_bank_order (
  input  logic [3:0][31:0] key,
  output logic [3:0]       smallest,
  output logic [3:0]       largest
);

  // Pairwise compares
  logic [3:0][3:0] less;
  logic [3:0][3:0] equal;

  always_comb begin
    less  = '0;
    equal = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        less[i][j]  = key[i] < key[j];
        equal[i][j] = key[i] == key[j];
      end
    end
  end

  // Winners, ties to the lower lane
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      smallest[i] = 1'b1;
      largest[i]  = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          smallest[i] = smallest[i] & (less[i][j] | equal[i][j]);
          largest[i]  = largest[i] & ~less[i][j];
        end else if (j < i) begin
          smallest[i] = smallest[i] & ~(less[j][i] | equal[j][i]);
          largest[i]  = largest[i] & less[j][i];
        end
      end
    end
  end

endmodule
