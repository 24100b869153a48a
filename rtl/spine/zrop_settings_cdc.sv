// ============================================================================
// zrop_settings_cdc.sv : surface settings capture from pclk into clk
// ============================================================================

module zrop_settings_cdc (
  // pclk side
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        start,
  input  logic        remote_capture_ready,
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
  input  logic        crossing_ready,
  input  logic        engine_idle_registered,
  output logic        capture_ready,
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

  logic                     capture_request;
  logic                     start_accepted;
  logic                     capture_acknowledged;
  logic [SETTINGS_BITS-1:0] surface_settings;
  logic [SETTINGS_BITS-1:0] settings_hold;
  logic [SETTINGS_BITS-1:0] captured_settings;
  logic                     request_synced;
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
  // pclk side: request and hold
  // ------------------------------------------------------------------------
  // The request is a level, raised when the clk side reports ready and
  // dropped when it reports not ready after a capture or a clk reset. The
  // report rides in the status snapshot beside set_valid, so STATUS shows
  // the end of a capture and its result together.
  assign start_accepted       = start & ~capture_pending;
  assign capture_acknowledged = capture_request & ~remote_capture_ready;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      capture_pending <= 1'b0;
    end else if (start_accepted) begin
      capture_pending <= 1'b1;
    end else if (capture_acknowledged) begin
      capture_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      capture_request <= 1'b0;
    end else if (capture_acknowledged) begin
      capture_request <= 1'b0;
    end else if (capture_pending & remote_capture_ready) begin
      capture_request <= 1'b1;
    end
  end

  // The hold register has no reset. A presetn reset must not change it,
  // because the clk side may be copying it in the same moment.
  always_ff @(posedge pclk) begin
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
    .async_in (capture_request),
    .sync_out (request_synced)
  );

  // Descriptors are refused while a capture waits, so the engine drains and
  // the capture cannot be starved. The armed stage lets the idle flag catch
  // up with a descriptor taken in the cycle the wait began.
  assign capture_waiting = request_synced & capture_ready;
  assign capture_fire    = capture_waiting & capture_armed & engine_idle_registered;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      capture_armed <= 1'b0;
    end else begin
      capture_armed <= capture_waiting;
    end
  end

  // Ready resets to 0, so a request that meets a clk reset is answered as
  // done and abandoned.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      capture_ready <= 1'b0;
    end else if (capture_fire) begin
      capture_ready <= 1'b0;
    end else if (crossing_ready & ~request_synced) begin
      capture_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      set_valid         <= 1'b0;
      captured_settings <= '0;
    end else if (capture_fire) begin
      set_valid         <= 1'b1;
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
