// ============================================================================
// zrop_control.sv : spine control, resets, registers and crossings
// ============================================================================

module zrop_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  output logic        rst_n_sync,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Engine handshakes
  input  logic        engine_idle,
  input  logic        engine_desc_ready,
  input  logic        engine_stat_valid,
  input  logic        engine_fab_rreq_valid,
  input  logic        engine_fab_rdat_ready,
  input  logic        engine_fab_wr_valid,
  input  logic        stat_ready,
  input  logic        stat_error,

  // Gated handshake ports
  output logic        desc_ready,
  output logic        stat_valid,
  output logic        fab_rreq_valid,
  output logic        fab_rdat_ready,
  output logic        fab_wr_valid,
  output logic        stat_irq,

  // Captured settings
  output logic        set_valid,
  output logic [1:0]  set_src_format,
  output logic        set_src_stencil,
  output logic [39:0] set_src_base,
  output logic [11:0] set_src_pitch,
  output logic [39:0] set_src_stencil_base,
  output logic [1:0]  set_dst_format,
  output logic        set_dst_stencil,
  output logic        set_dst_compress,
  output logic [39:0] set_dst_base,
  output logic [11:0] set_dst_pitch,
  output logic [39:0] set_dst_stencil_base,
  output logic [1:0]  set_resolve
);

  logic        presetn_sync;
  logic        rst_n_pclk_sync;
  logic        engine_idle_registered;
  logic        capture_waiting;
  logic        capture_pending;
  logic        stat_transfer;
  logic [31:0] tiles_done;
  logic [31:0] tiles_error;

  logic        start;
  logic        irq_enable;
  logic        error_irq_enable;
  logic        irq_stretch;
  logic        pclk_busy;
  logic        pclk_set_valid;
  logic [31:0] pclk_tiles_done;
  logic [31:0] pclk_tiles_error;

  logic [1:0]  src_format;
  logic        src_stencil;
  logic [39:5] src_base;
  logic [11:0] src_pitch;
  logic [39:5] src_stencil_base;
  logic [1:0]  dst_format;
  logic        dst_stencil;
  logic        dst_compress;
  logic [39:5] dst_base;
  logic [11:0] dst_pitch;
  logic [39:5] dst_stencil_base;
  logic [1:0]  resolve;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  zrop_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_mode       (scan_mode),
    .rst_n_sync      (rst_n_sync),
    .presetn_sync    (presetn_sync),
    .rst_n_pclk_sync (rst_n_pclk_sync)
  );

  // ------------------------------------------------------------------------
  // Handshake gating at the ports
  // ------------------------------------------------------------------------
  // The synchronizer outputs fall asynchronously with their reset ports, so
  // no transfer completes on an edge while a reset is asserted.
  assign desc_ready     = engine_desc_ready & set_valid & ~capture_waiting & rst_n_sync;
  assign stat_valid     = engine_stat_valid & rst_n_sync;
  assign fab_rreq_valid = engine_fab_rreq_valid & rst_n_sync;
  assign fab_rdat_ready = engine_fab_rdat_ready & rst_n_sync;
  assign fab_wr_valid   = engine_fab_wr_valid & rst_n_sync;
  assign apb_pready     = presetn_sync;

  // ------------------------------------------------------------------------
  // APB registers
  // ------------------------------------------------------------------------
  zrop_apb_regs u_apb_regs (
    .pclk              (pclk),
    .presetn_sync      (presetn_sync),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pslverr       (apb_pslverr),
    .start             (start),
    .irq_enable        (irq_enable),
    .error_irq_enable  (error_irq_enable),
    .irq_stretch       (irq_stretch),
    .busy              (pclk_busy),
    .capture_pending   (capture_pending),
    .settings_captured (pclk_set_valid),
    .tiles_done        (pclk_tiles_done),
    .tiles_error       (pclk_tiles_error),
    .src_format        (src_format),
    .src_stencil       (src_stencil),
    .src_base          (src_base),
    .src_pitch         (src_pitch),
    .src_stencil_base  (src_stencil_base),
    .dst_format        (dst_format),
    .dst_stencil       (dst_stencil),
    .dst_compress      (dst_compress),
    .dst_base          (dst_base),
    .dst_pitch         (dst_pitch),
    .dst_stencil_base  (dst_stencil_base),
    .resolve           (resolve)
  );

  // ------------------------------------------------------------------------
  // Settings capture
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      engine_idle_registered <= 1'b1;
    end else begin
      engine_idle_registered <= engine_idle;
    end
  end

  zrop_settings_cdc u_settings_cdc (
    .pclk                   (pclk),
    .presetn_sync           (presetn_sync),
    .rst_n_pclk_sync        (rst_n_pclk_sync),
    .start                  (start),
    .pclk_set_valid         (pclk_set_valid),
    .src_format             (src_format),
    .src_stencil            (src_stencil),
    .src_base               (src_base),
    .src_pitch              (src_pitch),
    .src_stencil_base       (src_stencil_base),
    .dst_format             (dst_format),
    .dst_stencil            (dst_stencil),
    .dst_compress           (dst_compress),
    .dst_base               (dst_base),
    .dst_pitch              (dst_pitch),
    .dst_stencil_base       (dst_stencil_base),
    .resolve                (resolve),
    .capture_pending        (capture_pending),
    .clk                    (clk),
    .rst_n_sync             (rst_n_sync),
    .engine_idle_registered (engine_idle_registered),
    .scan_en                (scan_en),
    .capture_waiting        (capture_waiting),
    .set_valid              (set_valid),
    .set_src_format         (set_src_format),
    .set_src_stencil        (set_src_stencil),
    .set_src_base           (set_src_base),
    .set_src_pitch          (set_src_pitch),
    .set_src_stencil_base   (set_src_stencil_base),
    .set_dst_format         (set_dst_format),
    .set_dst_stencil        (set_dst_stencil),
    .set_dst_compress       (set_dst_compress),
    .set_dst_base           (set_dst_base),
    .set_dst_pitch          (set_dst_pitch),
    .set_dst_stencil_base   (set_dst_stencil_base),
    .set_resolve            (set_resolve)
  );

  // ------------------------------------------------------------------------
  // Counters and interrupt
  // ------------------------------------------------------------------------
  assign stat_transfer = stat_valid & stat_ready;

  zrop_completion u_completion (
    .clk                    (clk),
    .rst_n_sync             (rst_n_sync),
    .scan_en                (scan_en),
    .stat_transfer          (stat_transfer),
    .stat_error             (stat_error),
    .engine_idle_registered (engine_idle_registered),
    .irq_enable             (irq_enable),
    .error_irq_enable       (error_irq_enable),
    .irq_stretch            (irq_stretch),
    .tiles_done             (tiles_done),
    .tiles_error            (tiles_error),
    .stat_irq               (stat_irq)
  );

  // ------------------------------------------------------------------------
  // Status back into pclk
  // ------------------------------------------------------------------------
  zrop_status_cdc u_status_cdc (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .scan_en            (scan_en),
    .busy               (~engine_idle_registered),
    .set_valid          (set_valid),
    .tiles_done         (tiles_done),
    .tiles_error        (tiles_error),
    .pclk               (pclk),
    .rst_n_pclk_sync    (rst_n_pclk_sync),
    .pclk_busy          (pclk_busy),
    .pclk_set_valid     (pclk_set_valid),
    .pclk_tiles_done    (pclk_tiles_done),
    .pclk_tiles_error   (pclk_tiles_error)
  );

endmodule
