// ============================================================================
// zrop_decoder.sv : read beats to sixteen samples a cycle
// ============================================================================

module zrop_decoder
  import zrop_front_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic         head_valid,
  input  step_t        head,
  input  logic         next_valid,
  // Only the early-beat fields of the following step are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  step_t        next,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         step_pop,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_pop,

  output logic         expand_valid,
  output step_t        expand_step,
  output logic [511:0] expand_operand,
  output logic [31:0]  expand_base,
  output logic         expand_delta,
  output logic [127:0] expand_stencil,
  input  logic         expand_ready
);

  logic [255:0] hold [2];
  logic [31:0]  base [2];
  logic [255:0] plane [2][4];

  logic [2:0]   done_count;
  logic [2:0]   head_pre;
  logic [2:0]   next_pre;
  logic         pre_left;
  logic         take_pre;
  logic         expand;
  logic         look_ahead;
  logic         multi_quad;

  logic         pre_write;
  logic         pre_stream;
  logic         pre_load_base;
  logic         pre_load_planes;
  logic [1:0]   pre_kind;
  logic [2:0]   pre_index;
  logic [2:0]   pre_planes;
  logic         pre_is_plane;
  logic [1:0]   pre_plane;

  logic [255:0] current;
  logic [255:0] low;
  logic [511:0] operand;
  logic [31:0]  operand_base;
  logic         operand_delta;
  logic [127:0] stencil;
  logic         expand_clock;

  function automatic logic [2:0] plane_beats(input logic load_planes, input logic [1:0] planes);
    logic [2:0] beats;
    if (!load_planes) begin
      beats = 3'd0;
    end else if (planes == PLANES_FULL) begin
      beats = 3'd4;
    end else begin
      beats = 3'd1;
    end
    return beats;
  endfunction

  // Beats each step consumes ahead of its quad
  assign head_pre = plane_beats(head.load_planes, head.planes) + {2'b00, head.load_base} + {2'b00, head.load_low};
  assign next_pre = plane_beats(next.load_planes, next.planes) + {2'b00, next.load_base} + {2'b00, next.load_low};
  assign pre_left = done_count < head_pre;

  // A step whose quad needs no new beat lets the first early beat of the
  // following step in during the same cycle. Delta tiles rely on it, since
  // their base beat would otherwise cost a cycle per tile.
  assign take_pre   = head_valid & pre_left & beat_valid;
  assign expand     = head_valid & ~pre_left & (~head.main_beat | beat_valid) & expand_ready;
  assign look_ahead = expand & ~head.main_beat & next_valid & next_pre != 3'd0 & beat_valid;
  assign beat_pop   = take_pre | (expand & head.main_beat) | look_ahead;
  assign step_pop   = expand;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      done_count <= '0;
    end else if (take_pre) begin
      done_count <= done_count + 3'd1;
    end else if (expand) begin
      done_count <= {2'b00, look_ahead};
    end
  end

  // Destination of an early beat
  assign pre_write    = take_pre | look_ahead;
  assign pre_stream      = take_pre ? head.stream : next.stream;
  assign pre_load_base   = take_pre ? head.load_base : next.load_base;
  assign pre_load_planes = take_pre ? head.load_planes : next.load_planes;
  assign pre_kind        = take_pre ? head.planes : next.planes;
  assign pre_index       = take_pre ? done_count : 3'd0;
  assign pre_planes      = plane_beats(pre_load_planes, pre_kind);
  assign pre_is_plane    = pre_index < pre_planes;
  assign pre_plane       = pre_kind == PLANES_FULL ? pre_index[1:0] : 2'd0;

  always_comb begin
    case (head.layout)
      LAYOUT_RAW_RES, LAYOUT_DELTA8, LAYOUT_DELTA8_RES, LAYOUT_DELTA16_RES: multi_quad = 1'b1;
      default: multi_quad = 1'b0;
    endcase
  end

  // Per-stream storage
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic hold_load;
    logic base_load;
    logic hold_clock;
    logic base_clock;

    assign hold_load = (pre_write & pre_stream == 1'(s) & ~pre_is_plane & ~pre_load_base)
                     | (expand & head.main_beat & multi_quad & head.stream == 1'(s));
    assign base_load = pre_write & pre_stream == 1'(s) & ~pre_is_plane & pre_load_base;

    zrop_clock_gate u_hold_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (hold_load),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    zrop_clock_gate u_base_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (base_load),
      .test_enable (scan_en),
      .gated_clk   (base_clock)
    );

    logic [255:0] hold_q;
    logic [31:0]  base_q;

    always_ff @(posedge hold_clock) begin
      hold_q <= beat_data;
    end

    always_ff @(posedge base_clock) begin
      base_q <= beat_data[31:0];
    end

    assign hold[s] = hold_q;
    assign base[s] = base_q;

    for (genvar k = 0; k < 4; k++) begin : g_plane
      logic plane_load;
      logic plane_clock;

      assign plane_load = pre_write & pre_stream == 1'(s) & pre_is_plane & pre_plane == 2'(k);

      zrop_clock_gate u_plane_gate (
        .clk         (clk),
        .rst_n       (rst_n_sync),
        .enable      (plane_load),
        .test_enable (scan_en),
        .gated_clk   (plane_clock)
      );

      logic [255:0] plane_q;

      always_ff @(posedge plane_clock) begin
        plane_q <= beat_data;
      end

      assign plane[s][k] = plane_q;
    end
  end

  // Lane operands
  assign current = head.main_beat ? beat_data : hold[head.stream];
  assign low     = hold[head.stream];

  always_comb begin
    operand = '0;
    for (int i = 0; i < 16; i++) begin
      case (head.layout)
        LAYOUT_RAW: begin
          operand[32*i +: 32] = i < 8 ? low[32*i +: 32] : current[32*(i-8) +: 32];
        end
        LAYOUT_S8_WORD: begin
          for (int t = 0; t < 4; t++) begin
            operand[32*i + 8*t +: 8] = (4*(i%4) + t) < 8
                                     ? low[8*(4*(4*(i%4) + t) + i/4) +: 8]
                                     : current[8*(4*(4*(i%4) + t - 8) + i/4) +: 8];
          end
        end
        LAYOUT_RAW_RES: begin
          if (i % 4 == 0) begin
            operand[32*i +: 32] = current[32*(4*head.index[0] + i/4) +: 32];
          end
        end
        LAYOUT_DELTA8: begin
          operand[32*i +: 32] = {24'd0, current[8*(16*head.index[0] + i) +: 8]};
        end
        LAYOUT_DELTA8_RES: begin
          if (i % 4 == 0) begin
            operand[32*i +: 32] = {24'd0, current[8*(4*head.index[2:0] + i/4) +: 8]};
          end
        end
        LAYOUT_DELTA16: begin
          operand[32*i +: 32] = {16'd0, current[16*i +: 16]};
        end
        LAYOUT_DELTA16_RES: begin
          if (i % 4 == 0) begin
            operand[32*i +: 32] = {16'd0, current[16*(4*head.index[1:0] + i/4) +: 16]};
          end
        end
        default: begin
          operand[32*i +: 32] = 32'd0;
        end
      endcase
    end
  end

  always_comb begin
    case (head.layout)
      LAYOUT_DELTA8, LAYOUT_DELTA8_RES, LAYOUT_DELTA16, LAYOUT_DELTA16_RES: operand_delta = 1'b1;
      default: operand_delta = 1'b0;
    endcase
  end

  assign operand_base = operand_delta ? base[head.stream] : 32'd0;

  // Stencil bytes from the half-tile planes
  always_comb begin
    stencil = '0;
    if (head.stencil == STENCIL_TILE) begin
      for (int i = 0; i < 16; i++) begin
        if (head.planes == PLANES_FULL) begin
          stencil[8*i +: 8] = plane[head.stream][i%4][8*(4*head.index[2:0] + i/4) +: 8];
        end else if (i % 4 == 0) begin
          stencil[8*i +: 8] = plane[head.stream][0][8*(4*head.index[2:0] + i/4) +: 8];
        end
      end
    end
  end

  // Expand register
  zrop_clock_gate u_expand_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (expand),
    .test_enable (scan_en),
    .gated_clk   (expand_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      expand_valid <= 1'b0;
    end else if (expand) begin
      expand_valid <= 1'b1;
    end else if (expand_ready) begin
      expand_valid <= 1'b0;
    end
  end

  always_ff @(posedge expand_clock) begin
    expand_step    <= head;
    expand_operand <= operand;
    expand_base    <= operand_base;
    expand_delta   <= operand_delta;
    expand_stencil <= stencil;
  end

endmodule
