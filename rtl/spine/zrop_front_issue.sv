// ============================================================================
// zrop_front_issue.sv : bank write requests, SRAM edges and tile close
// ============================================================================

module zrop_front_issue
  import zrop_pkg::*;
  import zrop_front_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // The step and the plan travel whole. This stage reads only the fields
  // that shape a bank request.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         expand_valid,
  input  step_t        expand_step,
  input  logic [511:0] expand_operand,
  input  logic [31:0]  expand_base,
  input  logic         expand_delta,
  input  logic [127:0] expand_stencil,
  output logic         expand_ready,

  input  logic [63:0]  close_mask,
  input  logic [23:0]  close_tile,
  input  logic [1:0]   close_encoding,
  input  plan_t        close_plan,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   close_slot,
  output logic         close_advance,

  input  logic [1:0]   pair_busy,
  output logic [1:0]   drain_ok,

  output logic [511:0] write_depth,
  output logic [127:0] write_stencil,
  output logic [63:0]  write_ctrl,
  output logic         write_any,

  output logic         rec_valid,
  output logic [4:0]   rec_slot,
  output logic [23:0]  rec_tile,
  output logic [1:0]   rec_encoding,
  output logic         rec_s8,
  output logic         rec_error
);

  logic [15:0] base_high_next;

  logic        pair;
  logic        blocked;
  logic        spaced;
  logic        issue;
  logic        closing;
  logic [3:0]  bank_write;
  logic [3:0]  bank_partial;
  logic [3:0]  bank_depth_part;
  logic [3:0]  bank_stencil_part;
  logic [15:0] bank_enables [4];

  logic        issued_write;
  logic        issued_pair;
  logic        issued_partial;
  logic        older_write;
  logic        older_pair;
  logic        older_partial;
  logic        oldest_pair;
  logic        oldest_partial;
  logic [2:0]  last_age;

  assign pair = close_slot[0];

  // Issue rules: back's hold on the pair and five cycles between tile closes
  assign blocked       = pair_busy[pair];
  assign spaced        = ~expand_step.last | last_age >= 3'd4;
  assign issue         = expand_valid & (expand_step.error | (~blocked & spaced));
  assign expand_ready  = ~expand_valid | issue;
  assign closing       = issue & (expand_step.last | expand_step.error);
  assign close_advance = closing;

  // Write kind and parts per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       covered;
      logic [1:0] source_parts;
      logic [1:0] fill_parts;
      logic [1:0] parts;

      for (int m = 0; m < 16; m++) begin
        bank_enables[b][m] = close_mask[4*m + b];
      end

      covered      = close_mask[4*expand_step.index + b];
      source_parts = {close_plan.copy_stencil, close_plan.copy_depth};
      fill_parts   = {close_plan.dst_stencil, close_plan.dst_depth} & ~((covered & close_plan.source_active) ? source_parts : 2'b00);
      parts        = expand_step.stream == STREAM_SOURCE ? source_parts : fill_parts;

      if (expand_step.s8_copy) begin
        if (expand_step.stream == STREAM_FILL) begin
          bank_enables[b] = close_plan.source_active ? ~bank_enables[b] : 16'hffff;
        end
        bank_write[b]        = |bank_enables[b];
        bank_partial[b]      = ~&bank_enables[b];
        bank_depth_part[b]   = 1'b0;
        bank_stencil_part[b] = 1'b1;
      end else begin
        if (expand_step.stream == STREAM_SOURCE) begin
          bank_write[b] = covered;
        end else begin
          bank_write[b] = |fill_parts;
        end
        bank_partial[b]      = close_plan.dst_d24s8 & parts != 2'b11;
        bank_depth_part[b]   = parts[0];
        bank_stencil_part[b] = parts[1];
      end

      if (expand_step.error) begin
        bank_write[b] = 1'b0;
      end
    end
  end

  // Samples and stencil bytes
  // Deltas are at most 16 bits wide and raw samples come with a zero base,
  // so the upper half only needs the carry added. Each byte of the low half
  // is added with and without a carry, which keeps the sum one byte deep.
  assign base_high_next = expand_base[31:16] + 16'd1;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [31:0] sample;
      logic [8:0]  low_byte;
      logic [8:0]  high_byte;
      logic [8:0]  high_byte_carried;
      logic [16:0] low_half;

      low_byte          = {1'b0, expand_base[7:0]} + {1'b0, expand_operand[32*i +: 8]};
      high_byte         = {1'b0, expand_base[15:8]} + {1'b0, expand_operand[32*i + 8 +: 8]};
      high_byte_carried = {1'b0, expand_base[15:8]} + {1'b0, expand_operand[32*i + 8 +: 8]} + 9'd1;
      low_half          = {low_byte[8] ? high_byte_carried : high_byte, low_byte[7:0]};
      if (expand_delta) begin
        sample = {low_half[16] ? base_high_next : expand_base[31:16], low_half[15:0]};
      end else begin
        sample = {expand_operand[32*i + 16 +: 16], low_half[15:0]};
      end
      if (expand_step.unorm) begin
        sample[31:24] = 8'd0;
      end
      if (expand_step.lane0_only && i % 4 != 0) begin
        sample = 32'd0;
      end
      write_depth[32*i +: 32] = sample;

      if (expand_step.stencil == STENCIL_DEPTH) begin
        write_stencil[8*i +: 8] = sample[31:24];
      end else begin
        write_stencil[8*i +: 8] = expand_stencil[8*i +: 8];
      end
    end

    if (expand_step.s8_copy) begin
      for (int b = 0; b < 4; b++) begin
        write_stencil[32*b +: 32] = {16'd0, bank_enables[b]};
      end
    end
  end

  // Request control
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_ctrl[16*b +: 16]                  = 16'd0;
      write_ctrl[16*b + CTRL_WR]              = issue & bank_write[b];
      write_ctrl[16*b + CTRL_FILL]            = expand_step.stream == STREAM_FILL;
      write_ctrl[16*b + CTRL_DEPTH_PART]      = bank_depth_part[b];
      write_ctrl[16*b + CTRL_STENCIL_PART]    = bank_stencil_part[b];
      write_ctrl[16*b + CTRL_SLOT_LO +: 5]    = close_slot;
      write_ctrl[16*b + CTRL_INDEX_LO +: 4]   = expand_step.index;
      write_ctrl[16*b + CTRL_LAST]            = issue & expand_step.last;
    end
  end

  assign write_any = issue & |bank_write;

  // SRAM edges of the writes in the request register and the one before it
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issued_write   <= 1'b0;
      issued_partial <= 1'b0;
      older_write    <= 1'b0;
      older_partial  <= 1'b0;
      oldest_partial <= 1'b0;
      last_age       <= 3'd7;
    end else begin
      issued_write   <= write_any;
      issued_partial <= issue & |(bank_write & bank_partial);
      older_write    <= issued_write;
      older_partial  <= issued_partial;
      oldest_partial <= older_partial;
      if (issue && expand_step.last) begin
        last_age <= 3'd0;
      end else if (last_age != 3'd7) begin
        last_age <= last_age + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_pair <= pair;
    older_pair  <= issued_pair;
    oldest_pair <= older_pair;
  end

  // A drain read reaches its SRAM two cycles after it leaves the request
  // register and a write four, so the drain read that enters next cycle
  // meets the write of the cycle before this one and the reserved edge of a
  // partial write one cycle older still.
  assign drain_ok[0] = ~(older_write & ~older_pair) & ~(oldest_partial & ~oldest_pair);
  assign drain_ok[1] = ~(older_write & older_pair) & ~(oldest_partial & oldest_pair);

  // Tile records
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= closing;
    end
  end

  // The record closes on the last step's issue. The gate opens whenever that
  // step waits in the expand register, which keeps the pair check and the
  // queue's read mux out of its enable.
  logic record_clock;

  zrop_clock_gate u_record_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (expand_valid & (expand_step.last | expand_step.error)),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (closing) begin
      rec_slot     <= close_slot;
      rec_tile     <= close_tile;
      rec_encoding <= close_encoding;
      rec_s8       <= close_plan.s8_copy;
      rec_error    <= expand_step.error;
    end
  end

endmodule
