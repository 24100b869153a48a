// ============================================================================
// zrop_back_address.sv : destination tile addresses, once a tile
// ============================================================================

module zrop_back_address (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  input  logic [39:0] set_dst_base,
  input  logic [11:0] set_dst_pitch,
  input  logic [39:0] set_dst_stencil_base,
  input  logic        resolved,

  input  logic        setup_valid,
  input  logic [23:0] setup_tile,
  input  logic        setup_s8,
  output logic        setup_take,

  output logic        tile_valid,
  output logic [23:0] tile_index,
  output logic        tile_s8,
  output logic [39:0] tile_depth_address,
  output logic [39:0] tile_stencil_address,
  input  logic        tile_take
);

  logic        fetch_valid;
  logic [23:0] fetch_tile;
  logic        fetch_s8;

  logic        product_valid;
  logic [15:0] product_low;
  logic [15:0] product_middle;
  logic [15:0] product_high;
  logic [11:0] product_column;
  logic [23:0] product_tile;
  logic        product_s8;

  logic        number_valid;
  logic [23:0] number;
  logic [23:0] number_tile;
  logic        number_s8;

  logic        busy;
  logic [39:0] depth_offset;
  logic [39:0] stencil_offset;

  assign busy       = fetch_valid || product_valid || number_valid || (tile_valid && !tile_take);
  assign setup_take = setup_valid && !busy;

  // Record fetch
  // The record is registered before the multiply, which keeps the record
  // queue's read mux out of the product's cycle.
  always_ff @(posedge clk) begin
    if (setup_take) begin
      fetch_tile <= setup_tile;
      fetch_s8   <= setup_s8;
    end
  end

  // Row times pitch in three partial products
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      fetch_valid   <= 1'b0;
      product_valid <= 1'b0;
      number_valid  <= 1'b0;
      tile_valid    <= 1'b0;
    end else begin
      fetch_valid   <= setup_take;
      product_valid <= fetch_valid;
      number_valid  <= product_valid;
      if (number_valid) begin
        tile_valid <= 1'b1;
      end else if (tile_take) begin
        tile_valid <= 1'b0;
      end
    end
  end

  // Each stage below loads once a tile, on the valid bit of the stage
  // before it.
  logic product_clock;
  logic number_clock;
  logic tile_clock;

  zrop_clock_gate u_product_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  zrop_clock_gate u_number_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (number_clock)
  );

  zrop_clock_gate u_tile_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (number_valid),
    .test_enable (scan_en),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge product_clock) begin
    product_low    <= fetch_tile[23:12] * set_dst_pitch[3:0];
    product_middle <= fetch_tile[23:12] * set_dst_pitch[7:4];
    product_high   <= fetch_tile[23:12] * set_dst_pitch[11:8];
    product_column <= fetch_tile[11:0];
    product_tile   <= fetch_tile;
    product_s8     <= fetch_s8;
  end

  // Tile number
  always_ff @(posedge number_clock) begin
    number      <= 24'(product_low) + {4'b0, product_middle, 4'b0} + {product_high, 8'b0} + 24'(product_column);
    number_tile <= product_tile;
    number_s8   <= product_s8;
  end

  // Byte addresses
  always_comb begin
    if (number_s8 || resolved) begin
      depth_offset = {8'b0, number, 8'b0};
    end else begin
      depth_offset = {6'b0, number, 10'b0};
    end
    if (resolved) begin
      stencil_offset = {10'b0, number, 6'b0};
    end else begin
      stencil_offset = {8'b0, number, 8'b0};
    end
  end

  always_ff @(posedge tile_clock) begin
    tile_index           <= number_tile;
    tile_s8              <= number_s8;
    tile_depth_address   <= set_dst_base + depth_offset;
    tile_stencil_address <= set_dst_stencil_base + stencil_offset;
  end

endmodule
