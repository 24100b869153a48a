// ============================================================================
// zrop_encoder.sv : drained words to raw, delta8 and delta16 beats
// ============================================================================

module zrop_encoder (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic         resolved,

  input  logic         push,
  input  logic [1:0]   push_encoding,
  input  logic [31:0]  push_base,
  input  logic         push_s8,
  input  logic         push_separate,
  input  logic [39:0]  push_depth_address,
  input  logic [39:0]  push_stencil_address,
  input  logic [23:0]  push_tile,
  output logic         queue_room,

  input  logic         word_valid,
  input  logic [511:0] depth,
  input  logic [127:0] stencil,

  output logic         write_low,
  output logic         write_high,
  output logic [255:0] data_low,
  output logic [255:0] data_high,
  output logic [31:0]  enable_low,
  output logic [31:0]  enable_high,
  output logic [39:0]  address_low,
  output logic [39:0]  address_high,
  output logic         last_low,
  output logic         last_high,
  output logic [23:0]  tile,
  output logic [1:0]   completes,
  output logic         half_emitted
);

  localparam int INFO_BITS = 140;

  logic [INFO_BITS-1:0] queue_info [2];
  logic [1:0]           queue_valid;
  logic [INFO_BITS-1:0] push_info;
  logic                 queue_pop;

  logic [1:0]  encoding;
  logic [31:0] base;
  logic        s8_copy;
  logic        separate;
  logic [39:0] depth_address;
  logic [39:0] stencil_address;

  logic [3:0]  word;
  logic        emitting;
  logic [1:0]  emit_plane;
  logic        emit_half;
  logic        emit_last_plane;
  logic [4:0]  emit_beat;
  logic [255:0] plane_beat;

  logic        wide;
  logic        delta;
  logic [2:0]  beat_mask;
  logic [1:0]  beat_shift;
  logic [31:0] chunk_enable;
  logic [4:0]  chunk_offset;
  logic        last_word;
  logic        base_word;
  logic [4:0]  data_beat;
  logic [4:0]  low_beat;
  logic [511:0] wide_chunk;
  logic [255:0] narrow_beat;
  logic [255:0] base_beat;

  logic [7:0]  delta_byte [4][4];
  logic [15:0] delta_half [4][4];

  // Tiles between drain start and their last beat
  assign push_info  = {push_encoding, push_base, push_s8, push_separate, push_depth_address, push_stencil_address, push_tile};
  assign queue_room = !queue_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      queue_valid <= '0;
    end else begin
      case ({push, queue_pop})
        2'b10:   queue_valid <= queue_valid[0] ? 2'b11 : 2'b01;
        2'b01:   queue_valid <= {1'b0, queue_valid[1]};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  logic queue_clock;

  zrop_clock_gate u_queue_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (push | queue_pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (queue_pop) begin
      queue_info[0] <= queue_valid[1] ? queue_info[1] : push_info;
    end else if (push && !queue_valid[0]) begin
      queue_info[0] <= push_info;
    end
    if (push && (queue_valid[1] == queue_pop)) begin
      queue_info[1] <= push_info;
    end
  end

  assign {encoding, base, s8_copy, separate, depth_address, stencil_address, tile} = queue_info[0];

  // Packing of the current tile
  assign wide  = s8_copy || (!resolved && (encoding == zrop_pkg::ENC_RAW));
  assign delta = !s8_copy && (encoding != zrop_pkg::ENC_RAW);

  always_comb begin
    case ({resolved, encoding})
      {1'b0, zrop_pkg::ENC_DELTA8}: begin
        beat_mask    = 3'd1;
        beat_shift   = 2'd1;
        chunk_enable = 32'h0000_FFFF;
      end
      {1'b0, zrop_pkg::ENC_DELTA16}: begin
        beat_mask    = 3'd0;
        beat_shift   = 2'd0;
        chunk_enable = 32'hFFFF_FFFF;
      end
      {1'b1, zrop_pkg::ENC_DELTA8}: begin
        beat_mask    = 3'd7;
        beat_shift   = 2'd3;
        chunk_enable = 32'h0000_000F;
      end
      {1'b1, zrop_pkg::ENC_DELTA16}: begin
        beat_mask    = 3'd3;
        beat_shift   = 2'd2;
        chunk_enable = 32'h0000_00FF;
      end
      default: begin
        beat_mask    = 3'd1;
        beat_shift   = 2'd1;
        chunk_enable = 32'h0000_FFFF;
      end
    endcase
  end

  // Offset in bytes is the word's place in its beat times the chunk size
  always_comb begin
    case ({resolved, encoding})
      {1'b1, zrop_pkg::ENC_DELTA8}:  chunk_offset = {word[2:0], 2'b0};
      {1'b1, zrop_pkg::ENC_DELTA16}: chunk_offset = {word[1:0], 3'b0};
      {1'b0, zrop_pkg::ENC_DELTA16}: chunk_offset = 5'd0;
      default:                       chunk_offset = {word[0], 4'b0};
    endcase
  end

  assign last_word = s8_copy ? (word == 4'd3) : (word == 4'd15);
  assign base_word = delta && (word == 4'd0);
  assign data_beat = 5'(delta) + 5'(word >> beat_shift);
  assign low_beat  = wide ? {word, 1'b0} : (base_word ? 5'd0 : data_beat);

  // Deltas against the tile base; the range check keeps them in 16 bits
  // The high byte is taken with and without the borrow of the low byte, so
  // that the subtract is one byte deep ahead of the beat muxes.
  for (genvar b = 0; b < 4; b++) begin : g_delta_bank
    for (genvar s = 0; s < 4; s++) begin : g_delta_sample
      logic [8:0] low_difference;
      logic [7:0] high_difference;
      logic [7:0] high_borrowed;

      assign low_difference   = {1'b0, depth[128*b + 32*s +: 8]} - {1'b0, base[7:0]};
      assign high_difference  = depth[128*b + 32*s + 8 +: 8] - base[15:8];
      assign high_borrowed    = depth[128*b + 32*s + 8 +: 8] + ~base[15:8];
      assign delta_half[b][s] = {low_difference[8] ? high_borrowed : high_difference, low_difference[7:0]};
      assign delta_byte[b][s] = low_difference[7:0];
    end
  end

  // Chunks, repeated across the beat
  for (genvar m = 0; m < 64; m++) begin : g_s8_byte
    assign wide_chunk[8*m +: 8] = s8_copy ? depth[128*(m % 4) + 8*(m / 4) +: 8] : depth[8*m +: 8];
  end

  always_comb begin
    narrow_beat = '0;
    case ({resolved, encoding})
      {1'b0, zrop_pkg::ENC_DELTA8}: begin
        for (int i = 0; i < 16; i++) begin
          narrow_beat[8*i +: 8]       = delta_byte[i / 4][i % 4];
          narrow_beat[128 + 8*i +: 8] = delta_byte[i / 4][i % 4];
        end
      end
      {1'b0, zrop_pkg::ENC_DELTA16}: begin
        for (int i = 0; i < 16; i++) begin
          narrow_beat[16*i +: 16] = delta_half[i / 4][i % 4];
        end
      end
      {1'b1, zrop_pkg::ENC_DELTA8}: begin
        for (int i = 0; i < 32; i++) begin
          narrow_beat[8*i +: 8] = delta_byte[i % 4][0];
        end
      end
      {1'b1, zrop_pkg::ENC_DELTA16}: begin
        for (int i = 0; i < 16; i++) begin
          narrow_beat[16*i +: 16] = delta_half[i % 4][0];
        end
      end
      default: begin
        for (int i = 0; i < 8; i++) begin
          narrow_beat[32*i +: 32] = depth[128*(i % 4) +: 32];
        end
      end
    endcase
  end

  assign base_beat = {224'b0, base};

  // Separate S8 tile
  zrop_encoder_stencil u_stencil (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .write      (word_valid && separate),
    .group      (word[2:0]),
    .stencil    (stencil),
    .plane      (emit_plane),
    .plane_beat (plane_beat)
  );

  assign emit_last_plane = resolved || (emit_plane == 2'd3);
  assign emit_beat       = resolved ? {4'b0, emit_half} : {2'b0, emit_plane, emit_half};
  assign half_emitted    = emitting && emit_last_plane;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      word       <= '0;
      emitting   <= 1'b0;
      emit_plane <= '0;
      emit_half  <= 1'b0;
    end else begin
      if (word_valid) begin
        word <= last_word ? 4'd0 : word + 1'b1;
      end

      if (word_valid && separate && (word[2:0] == 3'd7)) begin
        emitting   <= 1'b1;
        emit_plane <= '0;
        emit_half  <= word[3];
      end else if (half_emitted) begin
        emitting <= 1'b0;
      end else if (emitting) begin
        emit_plane <= emit_plane + 1'b1;
      end
    end
  end

  assign queue_pop = (word_valid && last_word && !separate) || (half_emitted && emit_half);

  // Lines to the write queue
  always_comb begin
    write_low    = 1'b0;
    write_high   = 1'b0;
    data_low     = narrow_beat;
    data_high    = narrow_beat;
    enable_low   = chunk_enable << chunk_offset;
    enable_high  = chunk_enable;
    address_low  = depth_address + {30'b0, low_beat, 5'b0};
    address_high = depth_address + {30'b0, low_beat + 5'd1, 5'b0};
    last_low     = 1'b0;
    last_high    = 1'b0;
    completes    = 2'd0;

    if (emitting) begin
      write_low   = 1'b1;
      data_low    = plane_beat;
      enable_low  = '1;
      address_low = stencil_address + {30'b0, emit_beat, 5'b0};
      last_low    = emit_half && emit_last_plane;
      completes   = 2'd1;
    end else if (word_valid && wide) begin
      write_low   = 1'b1;
      write_high  = 1'b1;
      data_low    = wide_chunk[255:0];
      data_high   = wide_chunk[511:256];
      enable_low  = '1;
      enable_high = '1;
      last_high   = last_word && !separate;
      completes   = 2'd2;
    end else if (word_valid && base_word) begin
      write_low   = 1'b1;
      write_high  = 1'b1;
      data_low    = base_beat;
      enable_low  = '1;
      completes   = (beat_mask == 3'd0) ? 2'd2 : 2'd1;
    end else if (word_valid) begin
      write_low   = 1'b1;
      last_low    = last_word && !separate;
      completes   = 2'((word[2:0] & beat_mask) == beat_mask);
    end
  end

endmodule
