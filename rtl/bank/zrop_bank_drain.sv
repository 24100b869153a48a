// ============================================================================
// zrop_bank_drain.sv : drain pointer over closed slots
// ============================================================================

module zrop_bank_drain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read,
  input  logic       read_last,
  output logic [4:0] slot,
  output logic [3:0] index
);

  // Slots drain in order and words in index order, so the next drain word
  // needs no address from the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot  <= 5'd0;
      index <= 4'd0;
    end else if (read) begin
      if (read_last) begin
        slot  <= slot + 5'd1;
        index <= 4'd0;
      end else begin
        index <= index + 4'd1;
      end
    end
  end

endmodule
