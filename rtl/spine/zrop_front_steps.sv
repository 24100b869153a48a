// ============================================================================
// zrop_front_steps.sv : quad and word steps of each copy
// ============================================================================

module zrop_front_steps
  import zrop_pkg::*;
  import zrop_front_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n_sync,

  input  logic  copy_valid,
  // The destination fields of the plan are read at the bank request.
  /* verilator lint_off UNUSEDSIGNAL */
  input  plan_t copy_plan,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic  copy_advance,

  output logic  head_valid,
  output step_t head,
  output logic  next_valid,
  output step_t next,
  input  logic  head_pop
);

  logic        fresh;
  logic        stream_q;
  logic [4:0]  unit_q;
  logic [4:0]  group_start_q;
  logic [4:0]  group_end_q;
  logic        stream;
  logic [4:0]  unit;
  logic [4:0]  group_start;
  logic [4:0]  group_end;
  logic [4:0]  unit_count;
  logic [4:0]  group_size;
  logic [4:0]  next_group_end;
  logic [4:0]  unit_after;
  logic        group_over;
  logic        switch_stream;
  logic        copy_over;
  logic        produce;
  step_t       step;
  logic [2:0]  layout;
  logic [1:0]  planes;

  // Position in the copy, taken from the plan on its first step
  assign unit_count = copy_plan.s8_copy ? 5'd4 : 5'd16;

  always_comb begin
    if (copy_plan.fill_active && copy_plan.source_active) begin
      group_size = 5'd1;
    end else begin
      group_size = unit_count;
    end
  end

  always_comb begin
    if (fresh) begin
      stream      = copy_plan.fill_active ? STREAM_FILL : STREAM_SOURCE;
      unit        = 5'd0;
      group_start = 5'd0;
      group_end   = group_size;
    end else begin
      stream      = stream_q;
      unit        = unit_q;
      group_start = group_start_q;
      group_end   = group_end_q;
    end
  end

  always_comb begin
    if (group_end + group_size > unit_count) begin
      next_group_end = unit_count;
    end else begin
      next_group_end = group_end + group_size;
    end
  end

  assign unit_after    = unit + 5'd1;
  assign group_over    = unit_after == group_end;
  assign switch_stream = stream == STREAM_FILL & copy_plan.source_active;
  assign copy_over     = copy_plan.error | (group_over & ~switch_stream & group_end == unit_count);

  // Step fields
  assign layout = stream == STREAM_SOURCE ? copy_plan.source_layout : copy_plan.fill_layout;
  assign planes = stream == STREAM_SOURCE ? copy_plan.source_planes : copy_plan.fill_planes;

  always_comb begin
    step.error       = copy_plan.error;
    step.last        = ~copy_plan.error & copy_over;
    step.stream      = stream;
    step.index       = unit[3:0];
    step.layout      = copy_plan.error ? LAYOUT_NONE : layout;
    step.planes      = planes;
    step.load_planes = ~copy_plan.error & planes != PLANES_NONE & (unit == 5'd0 | unit == 5'd8);
    step.stencil     = stream == STREAM_SOURCE ? copy_plan.source_stencil : copy_plan.fill_stencil;
    step.lane0_only  = stream == STREAM_FILL & copy_plan.resolved & ~copy_plan.s8_copy;
    step.unorm       = stream == STREAM_SOURCE ? copy_plan.source_unorm : copy_plan.fill_unorm;
    step.s8_copy     = copy_plan.s8_copy;
    step.load_base   = 1'b0;
    step.load_low    = 1'b0;
    step.main_beat   = 1'b0;
    case (step.layout)
      LAYOUT_RAW, LAYOUT_S8_WORD: begin
        step.load_low  = 1'b1;
        step.main_beat = 1'b1;
      end
      LAYOUT_RAW_RES: begin
        step.main_beat = unit[0] == 1'b0;
      end
      LAYOUT_DELTA8: begin
        step.load_base = unit == 5'd0;
        step.main_beat = unit[0] == 1'b0;
      end
      LAYOUT_DELTA8_RES: begin
        step.load_base = unit == 5'd0;
        step.main_beat = unit[2:0] == 3'd0;
      end
      LAYOUT_DELTA16: begin
        step.load_base = unit == 5'd0;
        step.main_beat = 1'b1;
      end
      LAYOUT_DELTA16_RES: begin
        step.load_base = unit == 5'd0;
        step.main_beat = unit[1:0] == 2'd0;
      end
      default: begin
        step.main_beat = 1'b0;
      end
    endcase
  end

  // Step queue, two deep so that the decoder sees the step after its own
  logic  slot0_valid;
  logic  slot1_valid;
  step_t slot0;
  step_t slot1;
  logic  shift_valid0;
  logic  shift_valid1;

  assign shift_valid0 = head_pop ? slot1_valid : slot0_valid;
  assign shift_valid1 = head_pop ? 1'b0 : slot1_valid;
  assign produce      = copy_valid & ~shift_valid1;
  assign copy_advance = produce & copy_over;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      fresh       <= 1'b1;
    end else begin
      slot0_valid <= shift_valid0 | produce;
      slot1_valid <= shift_valid1 | (produce & shift_valid0);
      if (produce) begin
        fresh <= copy_over;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce && !shift_valid0) begin
      slot0 <= step;
    end else if (head_pop) begin
      slot0 <= slot1;
    end
    if (produce && shift_valid0) begin
      slot1 <= step;
    end
  end

  // Next position
  always_ff @(posedge clk) begin
    if (produce) begin
      if (!group_over) begin
        stream_q      <= stream;
        unit_q        <= unit_after;
        group_start_q <= group_start;
        group_end_q   <= group_end;
      end else if (switch_stream) begin
        stream_q      <= STREAM_SOURCE;
        unit_q        <= group_start;
        group_start_q <= group_start;
        group_end_q   <= group_end;
      end else begin
        stream_q      <= copy_plan.fill_active ? STREAM_FILL : STREAM_SOURCE;
        unit_q        <= group_end;
        group_start_q <= group_end;
        group_end_q   <= next_group_end;
      end
    end
  end

  assign head_valid = slot0_valid;
  assign head       = slot0;
  assign next_valid = slot1_valid;
  assign next       = slot1;

endmodule
