// ============================================================================
// zrop_settings_cdc.sv : surface settings capture from pclk into clk
// ============================================================================

module zrop_settings_cdc (
  // pclk side
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        rst_n_pclk_sync,
  input  logic        start,
  input  logic        pclk_set_valid,
  input  logic [1:0]  src_format,
  input  logic        src_stencil,
  input  logic [39:5] src_base,
  input  logic [11:0] src_pitch,
  input  logic [39:5] src_stencil_base,
  input  logic [1:0]  dst_format,
  input  logic        dst_stencil,
  input  logic        dst_compress,
  input  logic [39:5] dst_base,
  input  logic [11:0] dst_pitch,
  input  logic [39:5] dst_stencil_base,
  input  logic [1:0]  resolve,
  output logic        capture_pending,

  // clk side
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        engine_idle_registered,
  input  logic        scan_en,
  output logic        capture_waiting,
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

  localparam int SETTINGS_BITS = 173;

  logic                     pclk_side_rst_n;
  logic                     capture_deferred;
  logic                     capture_cut;
  logic                     capture_request_n;
  logic                     start_accepted;
  logic                     capture_done;
  logic                     remote_capture_idle;
  logic [SETTINGS_BITS-1:0] surface_settings;
  logic [SETTINGS_BITS-1:0] settings_hold;
  logic [SETTINGS_BITS-1:0] captured_settings;
  logic                     request_n_synced;
  logic                     request_synced;
  logic                     capture_idle;
  logic                     capture_armed;
  logic                     capture_fire;
  logic [39:5]              captured_src_base;
  logic [39:5]              captured_src_stencil_base;
  logic [39:5]              captured_dst_base;
  logic [39:5]              captured_dst_stencil_base;

  assign surface_settings = {src_format, src_stencil, src_base, src_pitch, src_stencil_base,
                             dst_format, dst_stencil, dst_compress, dst_base, dst_pitch,
                             dst_stencil_base, resolve};

  // ------------------------------------------------------------------------
  // pclk side: start, request and hold
  // ------------------------------------------------------------------------
  // The request rises only while the clk side is seen idle, and ends once
  // that side is seen busy with it and set_valid has reached the status
  // view, so STATUS never shows a finished capture without its result. It
  // is held active low, so that the clk side's synchronizer reads it as
  // raised until it has refilled after a clk reset.
  assign pclk_side_rst_n = presetn_sync & rst_n_pclk_sync;

  // A start pending when rst_n falls is abandoned on the level of the
  // synchronized reset, not on its falling edge. That output falls with
  // rst_n, between pclk edges, so an edge detector would let one register
  // see the fall a cycle before another. A late sample is taken again at
  // the next edge. A start written while the level is low is marked as
  // deferred, is kept, and waits for the clk side to leave its reset.
  assign capture_cut    = ~rst_n_pclk_sync & ~capture_deferred;
  assign start_accepted = start & ~capture_pending;
  assign capture_done   = ~capture_request_n & ~remote_capture_idle & pclk_set_valid;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      capture_pending <= 1'b0;
    end else if (start_accepted) begin
      capture_pending <= 1'b1;
    end else if (capture_cut | capture_done) begin
      capture_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      capture_deferred <= 1'b0;
    end else if (start_accepted) begin
      capture_deferred <= ~rst_n_pclk_sync;
    end else begin
      capture_deferred <= capture_deferred & ~rst_n_pclk_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_side_rst_n) begin
      capture_request_n <= 1'b1;
    end else if (capture_done) begin
      capture_request_n <= 1'b1;
    end else if (capture_pending & remote_capture_idle) begin
      capture_request_n <= 1'b0;
    end
  end

  // The idle level reads 0 until it has refilled after either reset, so a
  // request never rises on a level left over from before the reset.
  zrop_sync u_idle_sync (
    .clk      (pclk),
    .rst_n    (pclk_side_rst_n),
    .async_in (capture_idle),
    .sync_out (remote_capture_idle)
  );

  // The hold register has no reset. A presetn reset must not change it,
  // because the clk side may be copying it in the same moment. Its gate
  // opens during that reset, and the load condition below still holds it.
  logic hold_clock;

  zrop_clock_gate u_hold_gate (
    .clk         (pclk),
    .rst_n       (presetn_sync),
    .enable      (start_accepted),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (start_accepted) begin
      settings_hold <= surface_settings;
    end
  end

  // ------------------------------------------------------------------------
  // clk side: capture
  // ------------------------------------------------------------------------
  zrop_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .async_in (capture_request_n),
    .sync_out (request_n_synced)
  );

  assign request_synced = ~request_n_synced;

  // Descriptors are refused while a capture waits, so the engine drains and
  // the capture cannot be starved. The armed stage lets the idle flag catch
  // up with a descriptor taken in the cycle the wait began.
  assign capture_waiting = request_synced & capture_idle;
  assign capture_fire    = capture_waiting & capture_armed & engine_idle_registered;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      capture_armed <= 1'b0;
    end else begin
      capture_armed <= capture_waiting;
    end
  end

  // Idle rises only once the request is seen low after a clk reset, so a
  // request raised before the reset is never captured after it.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      capture_idle <= 1'b0;
    end else if (capture_fire) begin
      capture_idle <= 1'b0;
    end else if (!request_synced) begin
      capture_idle <= 1'b1;
    end
  end

  logic capture_clock;

  zrop_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (capture_fire),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      set_valid <= 1'b0;
    end else if (capture_fire) begin
      set_valid <= 1'b1;
    end
  end

  always_ff @(posedge capture_clock) begin
    if (!rst_n_sync) begin
      captured_settings <= '0;
    end else if (capture_fire) begin
      captured_settings <= settings_hold;
    end
  end

  // ------------------------------------------------------------------------
  // Captured fields
  // ------------------------------------------------------------------------
  assign {set_src_format, set_src_stencil, captured_src_base, set_src_pitch,
          captured_src_stencil_base, set_dst_format, set_dst_stencil, set_dst_compress,
          captured_dst_base, set_dst_pitch, captured_dst_stencil_base,
          set_resolve} = captured_settings;

  assign set_src_base         = {captured_src_base, 5'd0};
  assign set_src_stencil_base = {captured_src_stencil_base, 5'd0};
  assign set_dst_base         = {captured_dst_base, 5'd0};
  assign set_dst_stencil_base = {captured_dst_stencil_base, 5'd0};

endmodule
