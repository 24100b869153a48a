// ============================================================================
// zrop_front_reads.sv : copy setup, tile addresses and fabric read requests
// ============================================================================

module zrop_front_reads
  import zrop_pkg::*;
  import zrop_front_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  input  logic [1:0]  set_src_format,
  input  logic        set_src_stencil,
  input  logic [39:0] set_src_base,
  input  logic [11:0] set_src_pitch,
  input  logic [39:0] set_src_stencil_base,
  input  logic [1:0]  set_dst_format,
  input  logic        set_dst_stencil,
  input  logic [39:0] set_dst_base,
  input  logic [11:0] set_dst_pitch,
  input  logic [39:0] set_dst_stencil_base,
  input  logic [1:0]  set_resolve,

  input  logic        request_valid,
  input  logic [23:0] request_tile,
  input  logic        request_mask_full,
  input  logic        request_mask_empty,
  input  logic [7:0]  request_fields,
  output logic        request_advance,
  output logic        request_may_advance,
  output logic        request_waiting,
  output plan_t       request_plan,
  output logic [4:0]  request_slot,

  output logic        hold_start,
  input  logic        hold_busy,
  input  logic        slot_free,
  input  logic        record_free,

  output logic        fab_rreq_valid,
  input  logic        fab_rreq_ready,
  output logic [39:0] fab_rreq_addr,
  output logic [5:0]  fab_rreq_beats,

  output logic        idle
);

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_ERROR,
    SETUP_MULTIPLY_HIGH,
    SETUP_MULTIPLY_LOW,
    SETUP_ADDRESS_DEPTH,
    SETUP_ADDRESS_STENCIL,
    SETUP_WALK
  } setup_state_t;

  setup_state_t state;

  plan_t       plan;
  plan_t       plan_q;
  logic [4:0]  slot_q;
  logic [4:0]  next_slot;
  logic [5:0]  slots_in_use;
  logic [5:0]  records_in_use;
  logic        record_room;
  logic        allocate;
  logic        reject;
  logic [11:0] tile_row;
  logic [11:0] tile_column;

  logic        low_digit;
  logic [5:0]  row_digit;
  logic [17:0] src_partial;
  logic [17:0] dst_partial;
  logic [17:0] src_product_high;
  logic [17:0] dst_product_high;
  logic [18:0] src_product_low;
  logic [18:0] dst_product_low;
  logic [23:0] src_tile_number;
  logic [23:0] dst_tile_number;
  logic [39:0] src_address_base;
  logic [39:0] dst_address_base;
  logic [39:0] src_offset;
  logic [39:0] dst_offset;
  logic [39:0] src_address;
  logic [39:0] dst_address;
  logic [39:0] src_depth_address;
  logic [39:0] src_stencil_address;
  logic [39:0] dst_depth_address;
  logic [39:0] dst_stencil_address;

  logic        stream;
  logic [4:0]  unit;
  logic [4:0]  group_start;
  logic [4:0]  group_end;
  logic [2:0]  load_index;
  logic [4:0]  unit_count;
  logic [4:0]  group_size;
  logic [4:0]  sub_end;
  logic [2:0]  layout;
  logic [1:0]  planes;
  logic        needs_loads;
  logic [2:0]  load_count;
  logic [5:0]  depth_first;
  logic [5:0]  depth_end;
  logic        walk_step;
  logic        walk_load;
  logic        walk_depth;
  logic        walk_done;
  logic [4:0]  next_group_end;

  logic        segment_valid;
  logic [1:0]  segment_tile;
  logic [4:0]  segment_first;
  logic [5:0]  segment_beats;
  logic        segment_ready;
  logic        output_load;
  logic [39:0] segment_base;

  // Plan of the copy at the request pointer
  zrop_front_plan u_plan (
    .set_src_format  (set_src_format),
    .set_src_stencil (set_src_stencil),
    .set_dst_format  (set_dst_format),
    .set_dst_stencil (set_dst_stencil),
    .set_resolve     (set_resolve),
    .mask_full       (request_mask_full),
    .mask_empty      (request_mask_empty),
    .src_encoding    (request_fields[1:0]),
    .dst_encoding    (request_fields[3:2]),
    .want_depth      (request_fields[4]),
    .want_stencil    (request_fields[5]),
    .reserved        (request_fields[7:6]),
    .plan            (plan)
  );

  assign tile_column = request_tile[11:0];
  assign tile_row    = request_tile[23:12];

  // Slot and record allocation
  // A rejected descriptor takes no slot but does take a record until its
  // status is sent, so both kinds wait for record room.
  assign record_room = records_in_use != 6'(RECORD_ENTRIES);
  assign allocate    = state == SETUP_IDLE & request_valid & ~plan.error & ~hold_busy & slots_in_use != 6'd32 & record_room;
  assign reject      = state == SETUP_IDLE & request_valid & plan.error & record_room;
  assign hold_start  = allocate;

  // The counters change only on a waiting request or a release from the back.
  logic count_clock;

  zrop_clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (request_waiting | slot_free | record_free),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n_sync) begin
      next_slot      <= '0;
      slots_in_use   <= '0;
      records_in_use <= '0;
    end else begin
      next_slot      <= next_slot + {4'd0, allocate};
      slots_in_use   <= slots_in_use + {5'd0, allocate} - {5'd0, slot_free};
      records_in_use <= records_in_use + {5'd0, allocate | reject} - {5'd0, record_free};
    end
  end

  // Setup sequence
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state <= SETUP_IDLE;
    end else begin
      case (state)
        SETUP_IDLE: begin
          if (reject) begin
            state <= SETUP_ERROR;
          end else if (allocate) begin
            state <= SETUP_MULTIPLY_HIGH;
          end
        end
        SETUP_ERROR: begin
          state <= SETUP_IDLE;
        end
        SETUP_MULTIPLY_HIGH: begin
          state <= SETUP_MULTIPLY_LOW;
        end
        SETUP_MULTIPLY_LOW: begin
          state <= SETUP_ADDRESS_DEPTH;
        end
        SETUP_ADDRESS_DEPTH: begin
          if (!segment_valid) begin
            state <= SETUP_ADDRESS_STENCIL;
          end
        end
        SETUP_ADDRESS_STENCIL: begin
          state <= SETUP_WALK;
        end
        SETUP_WALK: begin
          if (walk_done) begin
            state <= SETUP_IDLE;
          end
        end
        default: begin
          state <= SETUP_IDLE;
        end
      endcase
    end
  end

  assign request_advance = state == SETUP_ERROR | walk_done;
  assign request_plan    = plan_q;
  assign request_slot    = slot_q;
  assign idle            = state == SETUP_IDLE & ~segment_valid & ~fab_rreq_valid;

  // Register terms that cover request_advance and hold_start, for the
  // enables of the queue's plan gates and the hold's counter gate
  assign request_may_advance = state == SETUP_ERROR | state == SETUP_WALK;
  assign request_waiting     = state == SETUP_IDLE & request_valid;

  // The idle gate serves the request's plan and the high digit, and the
  // setup gate the four setup steps that follow allocation.
  logic idle_clock;
  logic setup_clock;

  zrop_clock_gate u_idle_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (state == SETUP_IDLE),
    .test_enable (scan_en),
    .gated_clk   (idle_clock)
  );

  zrop_clock_gate u_setup_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (state == SETUP_MULTIPLY_HIGH | state == SETUP_MULTIPLY_LOW
                  | state == SETUP_ADDRESS_DEPTH | state == SETUP_ADDRESS_STENCIL),
    .test_enable (scan_en),
    .gated_clk   (setup_clock)
  );

  always_ff @(posedge idle_clock) begin
    plan_q <= plan;
    slot_q <= next_slot;
  end

  // Tile number, row * pitch + column, six row bits a cycle
  // The high digit is multiplied while the request waits, the low digit
  // with the column next, and the two are added in a third cycle, so that
  // no cycle holds both a multiply and a wide add.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      low_digit <= 1'b0;
    end else begin
      low_digit <= allocate;
    end
  end

  assign row_digit   = low_digit ? tile_row[5:0] : tile_row[11:6];
  assign src_partial = set_src_pitch * row_digit;
  assign dst_partial = set_dst_pitch * row_digit;

  always_ff @(posedge idle_clock) begin
    src_product_high <= src_partial;
    dst_product_high <= dst_partial;
  end

  always_ff @(posedge setup_clock) begin
    if (state == SETUP_MULTIPLY_HIGH) begin
      src_product_low <= 19'(src_partial) + 19'(tile_column);
      dst_product_low <= 19'(dst_partial) + 19'(tile_column);
    end
    if (state == SETUP_MULTIPLY_LOW) begin
      src_tile_number <= {src_product_high, 6'd0} + 24'(src_product_low);
      dst_tile_number <= {dst_product_high, 6'd0} + 24'(dst_product_low);
    end
  end

  // Tile addresses, depth tiles first and S8 tiles in the next cycle
  always_comb begin
    if (state == SETUP_ADDRESS_DEPTH) begin
      src_address_base = set_src_base;
      dst_address_base = set_dst_base;
      src_offset       = plan_q.s8_copy ? {8'd0, src_tile_number, 8'd0} : {6'd0, src_tile_number, 10'd0};
      if (plan_q.s8_copy || plan_q.resolved) begin
        dst_offset = {8'd0, dst_tile_number, 8'd0};
      end else begin
        dst_offset = {6'd0, dst_tile_number, 10'd0};
      end
    end else begin
      src_address_base = set_src_stencil_base;
      dst_address_base = set_dst_stencil_base;
      src_offset       = {8'd0, src_tile_number, 8'd0};
      if (plan_q.resolved) begin
        dst_offset = {10'd0, dst_tile_number, 6'd0};
      end else begin
        dst_offset = {8'd0, dst_tile_number, 8'd0};
      end
    end
  end

  assign src_address = src_address_base + src_offset;
  assign dst_address = dst_address_base + dst_offset;

  always_ff @(posedge setup_clock) begin
    if (state == SETUP_ADDRESS_DEPTH && !segment_valid) begin
      src_depth_address <= src_address;
      dst_depth_address <= dst_address;
    end
    if (state == SETUP_ADDRESS_STENCIL) begin
      src_stencil_address <= src_address;
      dst_stencil_address <= dst_address;
    end
  end

  // Walk bounds
  assign unit_count = plan_q.s8_copy ? 5'd4 : 5'd16;

  always_comb begin
    if (plan_q.fill_active && plan_q.source_active) begin
      group_size = 5'd1;
    end else begin
      group_size = unit_count;
    end
  end

  always_comb begin
    if (group_end + group_size > unit_count) begin
      next_group_end = unit_count;
    end else begin
      next_group_end = group_end + group_size;
    end
  end

  // A sub-phase ends at the half tile as well, where the S8 planes of the
  // second half are loaded.
  assign sub_end = (~plan_q.s8_copy & unit < 5'd8 & group_end > 5'd8) ? 5'd8 : group_end;
  assign layout  = stream == STREAM_SOURCE ? plan_q.source_layout : plan_q.fill_layout;
  assign planes  = stream == STREAM_SOURCE ? plan_q.source_planes : plan_q.fill_planes;

  assign needs_loads = planes != PLANES_NONE & (unit == 5'd0 | unit == 5'd8);
  assign load_count  = planes == PLANES_FULL ? 3'd4 : 3'd1;

  // Depth beats of the sub-phase that no earlier sub-phase read
  always_comb begin
    depth_first = 6'd0;
    depth_end   = 6'd0;
    case (layout)
      LAYOUT_RAW, LAYOUT_S8_WORD: begin
        depth_first = {unit, 1'b0};
        depth_end   = {sub_end, 1'b0};
      end
      LAYOUT_RAW_RES: begin
        depth_first = 6'((unit + 5'd1) >> 1);
        depth_end   = 6'((sub_end + 5'd1) >> 1);
      end
      LAYOUT_DELTA8: begin
        depth_first = unit == 5'd0 ? 6'd0 : 6'd1 + 6'((unit + 5'd1) >> 1);
        depth_end   = 6'd1 + 6'((sub_end + 5'd1) >> 1);
      end
      LAYOUT_DELTA8_RES: begin
        depth_first = unit == 5'd0 ? 6'd0 : 6'd1 + 6'((unit + 5'd7) >> 3);
        depth_end   = 6'd1 + 6'((sub_end + 5'd7) >> 3);
      end
      LAYOUT_DELTA16: begin
        depth_first = unit == 5'd0 ? 6'd0 : 6'd1 + 6'(unit);
        depth_end   = 6'd1 + 6'(sub_end);
      end
      LAYOUT_DELTA16_RES: begin
        depth_first = unit == 5'd0 ? 6'd0 : 6'd1 + 6'((unit + 5'd3) >> 2);
        depth_end   = 6'd1 + 6'((sub_end + 5'd3) >> 2);
      end
      default: begin
        depth_first = 6'd0;
        depth_end   = 6'd0;
      end
    endcase
  end

  // Walk over groups, streams and half tiles
  assign walk_step  = state == SETUP_WALK & segment_ready;
  assign walk_load  = walk_step & needs_loads & load_index < load_count;
  assign walk_depth = walk_step & ~walk_load;
  assign walk_done  = walk_depth & sub_end == group_end & ~(stream == STREAM_FILL & plan_q.source_active) & group_end == unit_count;

  // The walk position and the segment fields load only in the walk and the
  // step before it.
  logic walk_clock;

  zrop_clock_gate u_walk_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (state == SETUP_ADDRESS_STENCIL | state == SETUP_WALK),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (state == SETUP_ADDRESS_STENCIL) begin
      stream      <= plan_q.fill_active ? STREAM_FILL : STREAM_SOURCE;
      unit        <= 5'd0;
      group_start <= 5'd0;
      group_end   <= group_size;
      load_index  <= 3'd0;
    end else if (walk_load) begin
      load_index <= load_index + 3'd1;
    end else if (walk_depth) begin
      load_index <= 3'd0;
      if (sub_end != group_end) begin
        unit <= sub_end;
      end else if (stream == STREAM_FILL && plan_q.source_active) begin
        stream <= STREAM_SOURCE;
        unit   <= group_start;
      end else begin
        stream      <= plan_q.fill_active ? STREAM_FILL : STREAM_SOURCE;
        unit        <= group_end;
        group_start <= group_end;
        group_end   <= next_group_end;
      end
    end
  end

  // Segment register
  assign segment_ready = ~segment_valid | output_load;
  assign output_load   = segment_valid & (~fab_rreq_valid | fab_rreq_ready);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      segment_valid <= 1'b0;
    end else if (walk_load) begin
      segment_valid <= 1'b1;
    end else if (walk_depth) begin
      segment_valid <= depth_end > depth_first;
    end else if (output_load) begin
      segment_valid <= 1'b0;
    end
  end

  always_ff @(posedge walk_clock) begin
    if (walk_load) begin
      segment_tile  <= {stream, 1'b1};
      segment_first <= planes == PLANES_FULL ? {1'b0, load_index[1:0], 1'b0} + {4'd0, unit[3]} : {4'd0, unit[3]};
      segment_beats <= 6'd1;
    end else if (walk_depth) begin
      segment_tile  <= {stream, 1'b0};
      segment_first <= depth_first[4:0];
      segment_beats <= depth_end - depth_first;
    end
  end

  // Request register
  always_comb begin
    case (segment_tile)
      2'b00:   segment_base = dst_depth_address;
      2'b01:   segment_base = dst_stencil_address;
      2'b10:   segment_base = src_depth_address;
      default: segment_base = src_stencil_address;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      fab_rreq_valid <= 1'b0;
    end else if (output_load) begin
      fab_rreq_valid <= 1'b1;
    end else if (fab_rreq_ready) begin
      fab_rreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      fab_rreq_addr  <= segment_base + {30'd0, segment_first, 5'd0};
      fab_rreq_beats <= segment_beats;
    end
  end

endmodule
