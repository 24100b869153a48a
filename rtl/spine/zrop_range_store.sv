// ============================================================================
// zrop_range_store.sv : base and encoding held for every slot
// ============================================================================

module zrop_range_store (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [4:0]  write_slot,
  input  logic [1:0]  write_encoding,
  input  logic [31:0] write_base,

  input  logic [4:0]  drain_slot,
  output logic        drain_ready,
  output logic [1:0]  drain_encoding,
  output logic [31:0] drain_base,
  input  logic        drain_take,

  input  logic [4:0]  status_slot,
  output logic [1:0]  status_encoding
);

  localparam int SLOTS = zrop_pkg::SLOTS;

  logic [SLOTS-1:0] ready;
  logic [1:0]       slot_encoding [SLOTS];
  logic [31:0]      slot_base     [SLOTS];

  // Per-slot entries
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic slot_write;

    assign slot_write = write_valid && (write_slot == 5'(s));

    zrop_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [1:0]  stored_encoding;
    logic [31:0] stored_base;

    always_ff @(posedge slot_clk) begin
      stored_encoding <= write_encoding;
      stored_base     <= write_base;
    end

    assign slot_encoding[s] = stored_encoding;
    assign slot_base[s]     = stored_base;
  end

  // Range received, not yet drained
  logic ready_clock;

  zrop_clock_gate u_ready_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (write_valid | drain_take),
    .test_enable (scan_en),
    .gated_clk   (ready_clock)
  );

  always_ff @(posedge ready_clock) begin
    if (!rst_n_sync) begin
      ready <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_valid && (write_slot == 5'(s))) begin
          ready[s] <= 1'b1;
        end else if (drain_take && (drain_slot == 5'(s))) begin
          ready[s] <= 1'b0;
        end
      end
    end
  end

  assign drain_ready     = ready[drain_slot];
  assign drain_encoding  = slot_encoding[drain_slot];
  assign drain_base      = slot_base[drain_slot];
  assign status_encoding = slot_encoding[status_slot];

endmodule
