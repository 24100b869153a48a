// ============================================================================
// zrop_bank_sram_pair.sv : depth and stencil SRAMs with address registers
// ============================================================================

module zrop_bank_sram_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         depth_enable,
  input  logic         depth_write,
  input  logic         stencil_enable,
  input  logic         stencil_write,
  input  logic [7:0]   address,
  input  logic [127:0] depth_data,
  input  logic [31:0]  stencil_data,
  output logic [127:0] depth_read_data,
  output logic [31:0]  stencil_read_data
);

  // Access registers
  logic       depth_enable_q;
  logic       depth_write_q;
  logic       stencil_enable_q;
  logic       stencil_write_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_enable_q   <= 1'b0;
      depth_write_q    <= 1'b0;
      stencil_enable_q <= 1'b0;
      stencil_write_q  <= 1'b0;
    end else begin
      depth_enable_q   <= depth_enable;
      depth_write_q    <= depth_write;
      stencil_enable_q <= stencil_enable;
      stencil_write_q  <= stencil_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  // Write data registers
  logic         data_clk;
  logic [127:0] depth_data_q;
  logic [31:0]  stencil_data_q;

  zrop_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (depth_write | stencil_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    depth_data_q   <= depth_data;
    stencil_data_q <= stencil_data;
  end

  // Macros
  zrop_sram_256x128 u_depth (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (depth_enable_q),
    .write       (depth_write_q),
    .address     (address_q),
    .write_data  (depth_data_q),
    .read_data   (depth_read_data)
  );

  zrop_sram_256x32 u_stencil (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (stencil_enable_q),
    .write       (stencil_write_q),
    .address     (address_q),
    .write_data  (stencil_data_q),
    .read_data   (stencil_read_data)
  );

endmodule
