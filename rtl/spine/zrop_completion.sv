// ============================================================================
// zrop_completion.sv : completed copy counters and idle interrupt
// ============================================================================

module zrop_completion (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        stat_transfer,
  input  logic        stat_error,
  input  logic        engine_idle_registered,
  input  logic        irq_enable,
  input  logic        error_irq_enable,
  input  logic        irq_stretch,
  output logic [31:0] tiles_done,
  output logic [31:0] tiles_error,
  output logic        stat_irq
);

  logic done_event;
  logic error_event;
  logic idle_previous;
  logic idle_rise;
  logic copy_completed;
  logic irq_enable_synced;
  logic error_irq_enable_synced;
  logic irq_stretch_synced;
  logic irq_pulse;
  logic irq_pulse_previous;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      done_event  <= 1'b0;
      error_event <= 1'b0;
    end else begin
      done_event  <= stat_transfer & ~stat_error;
      error_event <= stat_transfer & stat_error;
    end
  end

  logic counter_clock;

  zrop_clock_gate u_counter_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (done_event | error_event),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (!rst_n_sync) begin
      tiles_done  <= 32'd0;
      tiles_error <= 32'd0;
    end else begin
      tiles_done  <= tiles_done + {31'd0, done_event};
      tiles_error <= tiles_error + {31'd0, error_event};
    end
  end

  // Idle interrupt
  zrop_sync u_irq_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .async_in (irq_enable),
    .sync_out (irq_enable_synced)
  );

  assign idle_rise = engine_idle_registered & ~idle_previous;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      idle_previous <= 1'b1;
    end else begin
      idle_previous <= engine_idle_registered;
    end
  end

  // A status sent in the cycle of an idle rise belongs to the next busy
  // period, so setting the flag wins over clearing it.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      copy_completed <= 1'b0;
    end else if (stat_transfer) begin
      copy_completed <= 1'b1;
    end else if (idle_rise) begin
      copy_completed <= 1'b0;
    end
  end

  // Error interrupt
  zrop_sync u_error_irq_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .async_in (error_irq_enable),
    .sync_out (error_irq_enable_synced)
  );

  // An idle pulse and an error pulse in one cycle give one high cycle.
  assign irq_pulse = (idle_rise & copy_completed & irq_enable_synced)
                   | (stat_transfer & stat_error & error_irq_enable_synced);

  // Stretched interrupt
  zrop_sync u_irq_stretch_sync (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .async_in (irq_stretch),
    .sync_out (irq_stretch_synced)
  );

  // irq_pulse_previous holds the pulse of the cycle before, so that each
  // pulse is followed by one more high cycle while the stretch is on.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      irq_pulse_previous <= 1'b0;
      stat_irq           <= 1'b0;
    end else begin
      irq_pulse_previous <= irq_pulse;
      stat_irq           <= irq_pulse | (irq_stretch_synced & irq_pulse_previous);
    end
  end

endmodule
