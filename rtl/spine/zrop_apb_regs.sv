// ============================================================================
// zrop_apb_regs.sv : APB register file in the pclk domain
// ============================================================================

module zrop_apb_regs (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // Control
  output logic        start,
  output logic        irq_enable,
  output logic        error_irq_enable,
  output logic        irq_stretch,

  // Status from the crossings
  input  logic        busy,
  input  logic        capture_pending,
  input  logic        settings_captured,
  input  logic [31:0] tiles_done,
  input  logic [31:0] tiles_error,

  // Surface registers
  output logic [1:0]  src_format,
  output logic        src_stencil,
  output logic [39:5] src_base,
  output logic [11:0] src_pitch,
  output logic [39:5] src_stencil_base,
  output logic [1:0]  dst_format,
  output logic        dst_stencil,
  output logic        dst_compress,
  output logic [39:5] dst_base,
  output logic [11:0] dst_pitch,
  output logic [39:5] dst_stencil_base,
  output logic [1:0]  resolve
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [11:0] ADDR_CTRL                = 12'h000;
  localparam logic [11:0] ADDR_STATUS              = 12'h004;
  localparam logic [11:0] ADDR_TILES_DONE          = 12'h008;
  localparam logic [11:0] ADDR_TILES_ERROR         = 12'h00C;
  localparam logic [11:0] ADDR_SRC_FORMAT          = 12'h010;
  localparam logic [11:0] ADDR_SRC_BASE_LO         = 12'h014;
  localparam logic [11:0] ADDR_SRC_BASE_HI         = 12'h018;
  localparam logic [11:0] ADDR_SRC_PITCH           = 12'h01C;
  localparam logic [11:0] ADDR_SRC_STENCIL_BASE_LO = 12'h020;
  localparam logic [11:0] ADDR_SRC_STENCIL_BASE_HI = 12'h024;
  localparam logic [11:0] ADDR_DST_FORMAT          = 12'h030;
  localparam logic [11:0] ADDR_DST_BASE_LO         = 12'h034;
  localparam logic [11:0] ADDR_DST_BASE_HI         = 12'h038;
  localparam logic [11:0] ADDR_DST_PITCH           = 12'h03C;
  localparam logic [11:0] ADDR_DST_STENCIL_BASE_LO = 12'h040;
  localparam logic [11:0] ADDR_DST_STENCIL_BASE_HI = 12'h044;
  localparam logic [11:0] ADDR_RESOLVE             = 12'h050;

  logic        access;
  logic        write_access;
  logic        address_listed;
  logic [31:0] read_data;

  assign access       = apb_psel & apb_penable;
  assign write_access = access & apb_pwrite;

  // ------------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------------
  logic write_clock;

  zrop_clock_gate u_write_gate (
    .clk         (pclk),
    .rst_n       (presetn_sync),
    .enable      (write_access),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!presetn_sync) begin
      irq_enable       <= 1'b0;
      error_irq_enable <= 1'b0;
      irq_stretch      <= 1'b0;
      src_format       <= 2'd0;
      src_stencil      <= 1'b0;
      src_base         <= '0;
      src_pitch        <= 12'd0;
      src_stencil_base <= '0;
      dst_format       <= 2'd0;
      dst_stencil      <= 1'b0;
      dst_compress     <= 1'b0;
      dst_base         <= '0;
      dst_pitch        <= 12'd0;
      dst_stencil_base <= '0;
      resolve          <= 2'd0;
    end else begin
      case (apb_paddr)
        ADDR_CTRL:                {irq_stretch, error_irq_enable, irq_enable} <= apb_pwdata[3:1];
        ADDR_SRC_FORMAT:          {src_stencil, src_format} <= apb_pwdata[2:0];
        ADDR_SRC_BASE_LO:         src_base[31:5]           <= apb_pwdata[31:5];
        ADDR_SRC_BASE_HI:         src_base[39:32]          <= apb_pwdata[7:0];
        ADDR_SRC_PITCH:           src_pitch                <= apb_pwdata[11:0];
        ADDR_SRC_STENCIL_BASE_LO: src_stencil_base[31:5]   <= apb_pwdata[31:5];
        ADDR_SRC_STENCIL_BASE_HI: src_stencil_base[39:32]  <= apb_pwdata[7:0];
        ADDR_DST_FORMAT:          {dst_compress, dst_stencil, dst_format} <= apb_pwdata[3:0];
        ADDR_DST_BASE_LO:         dst_base[31:5]           <= apb_pwdata[31:5];
        ADDR_DST_BASE_HI:         dst_base[39:32]          <= apb_pwdata[7:0];
        ADDR_DST_PITCH:           dst_pitch                <= apb_pwdata[11:0];
        ADDR_DST_STENCIL_BASE_LO: dst_stencil_base[31:5]   <= apb_pwdata[31:5];
        ADDR_DST_STENCIL_BASE_HI: dst_stencil_base[39:32]  <= apb_pwdata[7:0];
        ADDR_RESOLVE:             resolve                  <= apb_pwdata[1:0];
        default:                  ;
      endcase
    end
  end

  assign start = write_access & (apb_paddr == ADDR_CTRL) & apb_pwdata[0];

  // ------------------------------------------------------------------------
  // Reads and errors
  // ------------------------------------------------------------------------
  always_comb begin
    address_listed = 1'b1;
    read_data      = 32'd0;
    case (apb_paddr)
      ADDR_CTRL:                read_data = {28'd0, irq_stretch, error_irq_enable, irq_enable, 1'b0};
      ADDR_STATUS:              read_data = {29'd0, settings_captured, capture_pending, busy};
      ADDR_TILES_DONE:          read_data = tiles_done;
      ADDR_TILES_ERROR:         read_data = tiles_error;
      ADDR_SRC_FORMAT:          read_data = {29'd0, src_stencil, src_format};
      ADDR_SRC_BASE_LO:         read_data = {src_base[31:5], 5'd0};
      ADDR_SRC_BASE_HI:         read_data = {24'd0, src_base[39:32]};
      ADDR_SRC_PITCH:           read_data = {20'd0, src_pitch};
      ADDR_SRC_STENCIL_BASE_LO: read_data = {src_stencil_base[31:5], 5'd0};
      ADDR_SRC_STENCIL_BASE_HI: read_data = {24'd0, src_stencil_base[39:32]};
      ADDR_DST_FORMAT:          read_data = {28'd0, dst_compress, dst_stencil, dst_format};
      ADDR_DST_BASE_LO:         read_data = {dst_base[31:5], 5'd0};
      ADDR_DST_BASE_HI:         read_data = {24'd0, dst_base[39:32]};
      ADDR_DST_PITCH:           read_data = {20'd0, dst_pitch};
      ADDR_DST_STENCIL_BASE_LO: read_data = {dst_stencil_base[31:5], 5'd0};
      ADDR_DST_STENCIL_BASE_HI: read_data = {24'd0, dst_stencil_base[39:32]};
      ADDR_RESOLVE:             read_data = {30'd0, resolve};
      default:                  address_listed = 1'b0;
    endcase
  end

  assign apb_prdata  = (apb_psel & ~apb_pwrite) ? read_data : 32'd0;
  assign apb_pslverr = access & ~address_listed;

endmodule
