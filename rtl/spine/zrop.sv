// ============================================================================
// zrop.sv : top level with spine and four bank partitions
// ============================================================================

module zrop (
  input  logic         clk,
  input  logic         rst_n,

  // Fabric
  output logic         fab_rreq_valid,
  input  logic         fab_rreq_ready,
  output logic [39:0]  fab_rreq_addr,
  output logic [5:0]   fab_rreq_beats,
  input  logic         fab_rdat_valid,
  output logic         fab_rdat_ready,
  input  logic [255:0] fab_rdat_data,
  output logic         fab_wr_valid,
  input  logic         fab_wr_ready,
  output logic [39:0]  fab_wr_addr,
  output logic [255:0] fab_wr_data,

  // Descriptors and status
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [95:0]  desc_data,
  output logic         stat_valid,
  input  logic         stat_ready,
  output logic [23:0]  stat_tile,
  output logic [1:0]   stat_encoding,
  output logic         stat_error,
  output logic         stat_irq,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched in the layout, which connects scan_in and scan_out.
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int BANKS = 4;

  logic                   rst_n_sync;
  logic                   engine_idle;
  logic                   engine_desc_ready;
  logic                   engine_stat_valid;
  logic                   engine_fab_rreq_valid;
  logic                   engine_fab_rdat_ready;
  logic                   engine_fab_wr_valid;

  logic                   set_valid;
  logic [1:0]             set_src_format;
  logic                   set_src_stencil;
  logic [39:0]            set_src_base;
  logic [11:0]            set_src_pitch;
  logic [39:0]            set_src_stencil_base;
  logic [1:0]             set_dst_format;
  logic                   set_dst_stencil;
  logic                   set_dst_compress;
  logic [39:0]            set_dst_base;
  logic [11:0]            set_dst_pitch;
  logic [39:0]            set_dst_stencil_base;
  logic [1:0]             set_resolve;

  logic [BANKS*128-1:0]   req_depth;
  logic [BANKS*32-1:0]    req_stencil;
  logic [BANKS*16-1:0]    req_ctrl;
  logic [BANKS*128-1:0]   rsp_depth;
  logic [BANKS*32-1:0]    rsp_stencil;
  logic [BANKS*16-1:0]    rsp_side;

  assign scan_out = 9'd0;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------
  zrop_control u_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .rst_n_sync            (rst_n_sync),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .engine_idle           (engine_idle),
    .engine_desc_ready     (engine_desc_ready),
    .engine_stat_valid     (engine_stat_valid),
    .engine_fab_rreq_valid (engine_fab_rreq_valid),
    .engine_fab_rdat_ready (engine_fab_rdat_ready),
    .engine_fab_wr_valid   (engine_fab_wr_valid),
    .stat_ready            (stat_ready),
    .stat_error            (stat_error),
    .desc_ready            (desc_ready),
    .stat_valid            (stat_valid),
    .fab_rreq_valid        (fab_rreq_valid),
    .fab_rdat_ready        (fab_rdat_ready),
    .fab_wr_valid          (fab_wr_valid),
    .stat_irq              (stat_irq),
    .set_valid             (set_valid),
    .set_src_format        (set_src_format),
    .set_src_stencil       (set_src_stencil),
    .set_src_base          (set_src_base),
    .set_src_pitch         (set_src_pitch),
    .set_src_stencil_base  (set_src_stencil_base),
    .set_dst_format        (set_dst_format),
    .set_dst_stencil       (set_dst_stencil),
    .set_dst_compress      (set_dst_compress),
    .set_dst_base          (set_dst_base),
    .set_dst_pitch         (set_dst_pitch),
    .set_dst_stencil_base  (set_dst_stencil_base),
    .set_resolve           (set_resolve)
  );

  // ------------------------------------------------------------------------
  // Copy engine
  // ------------------------------------------------------------------------
  // The engine takes a descriptor only on the port's own handshake, whose
  // ready the control holds low while a capture waits for the engine.
  zrop_engine u_engine (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .set_valid            (set_valid),
    .set_src_format       (set_src_format),
    .set_src_stencil      (set_src_stencil),
    .set_src_base         (set_src_base),
    .set_src_pitch        (set_src_pitch),
    .set_src_stencil_base (set_src_stencil_base),
    .set_dst_format       (set_dst_format),
    .set_dst_stencil      (set_dst_stencil),
    .set_dst_compress     (set_dst_compress),
    .set_dst_base         (set_dst_base),
    .set_dst_pitch        (set_dst_pitch),
    .set_dst_stencil_base (set_dst_stencil_base),
    .set_resolve          (set_resolve),
    .engine_idle          (engine_idle),
    .desc_valid           (desc_valid & desc_ready),
    .desc_ready           (engine_desc_ready),
    .desc_data            (desc_data),
    .stat_valid           (engine_stat_valid),
    .stat_ready           (stat_ready),
    .stat_tile            (stat_tile),
    .stat_encoding        (stat_encoding),
    .stat_error           (stat_error),
    .fab_rreq_valid       (engine_fab_rreq_valid),
    .fab_rreq_ready       (fab_rreq_ready),
    .fab_rreq_addr        (fab_rreq_addr),
    .fab_rreq_beats       (fab_rreq_beats),
    .fab_rdat_valid       (fab_rdat_valid),
    .fab_rdat_ready       (engine_fab_rdat_ready),
    .fab_rdat_data        (fab_rdat_data),
    .fab_wr_valid         (engine_fab_wr_valid),
    .fab_wr_ready         (fab_wr_ready),
    .fab_wr_addr          (fab_wr_addr),
    .fab_wr_data          (fab_wr_data),
    .req_depth            (req_depth),
    .req_stencil          (req_stencil),
    .req_ctrl             (req_ctrl),
    .rsp_depth            (rsp_depth),
    .rsp_stencil          (rsp_stencil),
    .rsp_side             (rsp_side),
    .scan_en              (scan_en)
  );

  // ------------------------------------------------------------------------
  // Bank partitions
  // ------------------------------------------------------------------------
  // Bank scan outputs stay open here. The layout stitches them into the top
  // chains, so the empty pins are intended.
  /* verilator lint_off PINCONNECTEMPTY */
  zrop_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .req_depth      (req_depth[0*128 +: 128]),
    .req_stencil    (req_stencil[0*32 +: 32]),
    .req_ctrl       (req_ctrl[0*16 +: 16]),
    .rsp_depth      (rsp_depth[0*128 +: 128]),
    .rsp_stencil    (rsp_stencil[0*32 +: 32]),
    .rsp_side       (rsp_side[0*16 +: 16]),
    .cfg_src_format (set_src_format),
    .cfg_dst_format (set_dst_format),
    .cfg_resolve    (set_resolve),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  zrop_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .req_depth      (req_depth[1*128 +: 128]),
    .req_stencil    (req_stencil[1*32 +: 32]),
    .req_ctrl       (req_ctrl[1*16 +: 16]),
    .rsp_depth      (rsp_depth[1*128 +: 128]),
    .rsp_stencil    (rsp_stencil[1*32 +: 32]),
    .rsp_side       (rsp_side[1*16 +: 16]),
    .cfg_src_format (set_src_format),
    .cfg_dst_format (set_dst_format),
    .cfg_resolve    (set_resolve),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  zrop_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .req_depth      (req_depth[2*128 +: 128]),
    .req_stencil    (req_stencil[2*32 +: 32]),
    .req_ctrl       (req_ctrl[2*16 +: 16]),
    .rsp_depth      (rsp_depth[2*128 +: 128]),
    .rsp_stencil    (rsp_stencil[2*32 +: 32]),
    .rsp_side       (rsp_side[2*16 +: 16]),
    .cfg_src_format (set_src_format),
    .cfg_dst_format (set_dst_format),
    .cfg_resolve    (set_resolve),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  zrop_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .req_depth      (req_depth[3*128 +: 128]),
    .req_stencil    (req_stencil[3*32 +: 32]),
    .req_ctrl       (req_ctrl[3*16 +: 16]),
    .rsp_depth      (rsp_depth[3*128 +: 128]),
    .rsp_stencil    (rsp_stencil[3*32 +: 32]),
    .rsp_side       (rsp_side[3*16 +: 16]),
    .cfg_src_format (set_src_format),
    .cfg_dst_format (set_dst_format),
    .cfg_resolve    (set_resolve),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
