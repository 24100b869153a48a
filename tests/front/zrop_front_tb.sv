// ============================================================================
// zrop_front_tb.sv : unit testbench of the engine front
// ============================================================================

`timescale 1ns / 1ps

module zrop_front_tb;

  import zrop_pkg::*;

  // ==========================================================================
  // Clock, reset and settings
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n_sync = 1'b0;
  logic scan_en = 1'b0;

  always #0.4545 clk = ~clk;

  logic        set_valid = 1'b0;
  logic [1:0]  set_src_format = FMT_X8D24;
  logic        set_src_stencil = 1'b0;
  logic [39:0] set_src_base = '0;
  logic [11:0] set_src_pitch = 12'd1;
  logic [39:0] set_src_stencil_base = '0;
  logic [1:0]  set_dst_format = FMT_X8D24;
  logic        set_dst_stencil = 1'b0;
  logic [39:0] set_dst_base = '0;
  logic [11:0] set_dst_pitch = 12'd1;
  logic [39:0] set_dst_stencil_base = '0;
  logic [1:0]  set_resolve = RESOLVE_NONE;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [95:0]  desc_data = '0;
  logic         fab_rreq_valid;
  logic         fab_rreq_ready = 1'b0;
  logic [39:0]  fab_rreq_addr;
  logic [5:0]   fab_rreq_beats;
  logic         fab_rdat_valid = 1'b0;
  logic         fab_rdat_ready;
  logic [255:0] fab_rdat_data = '0;
  logic [511:0] write_depth;
  logic [127:0] write_stencil;
  logic [63:0]  write_ctrl;
  logic         write_any;
  logic         rec_valid;
  logic [4:0]   rec_slot;
  logic [23:0]  rec_tile;
  logic [1:0]   rec_encoding;
  logic         rec_s8;
  logic         rec_error;
  logic [1:0]   drain_ok;
  logic [1:0]   pair_busy = 2'b00;
  logic         slot_free = 1'b0;
  logic         record_free = 1'b0;
  logic         tile_done = 1'b0;
  logic [23:0]  tile_done_index = '0;
  logic         front_idle;

  zrop_engine_front u_front (.*);

  // ==========================================================================
  // Request register and back model
  // ==========================================================================

  logic [511:0] req_depth;
  logic [127:0] req_stencil;
  logic [63:0]  req_ctrl;
  logic         rd_q = 1'b0;
  logic         rd_pair_q = 1'b0;
  int           drain_percent = 0;
  int           busy_percent = 0;
  longint       cycle = 0;
  int           errors = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (write_any) begin
      req_depth   <= write_depth;
      req_stencil <= write_stencil;
    end
    req_ctrl  <= write_ctrl;
  end

  // Drain reads on a random pair that drain_ok allows, straight into the
  // request register as back's rd_next would be
  always @(posedge clk) begin
    int pick;
    pick = $urandom_range(0, 1);
    if ($urandom_range(0, 99) < drain_percent && drain_ok[pick]) begin
      rd_q      <= 1'b1;
      rd_pair_q <= 1'(pick);
    end else begin
      rd_q <= 1'b0;
    end
    if ($urandom_range(0, 99) < busy_percent) begin
      pair_busy <= 2'($urandom_range(0, 3));
    end else begin
      pair_busy <= 2'b00;
    end
  end

  // Slot, record and tile release some time after each record
  longint slot_due [$];
  longint record_due [$];
  longint done_due [$];
  logic [23:0] done_tile [$];
  int     release_delay = 30;

  always @(posedge clk) begin
    slot_free   <= 1'b0;
    record_free <= 1'b0;
    tile_done   <= 1'b0;
    if (rec_valid) begin
      record_due.push_back(cycle + release_delay);
    end
    if (record_due.size() > 0 && record_due[0] <= cycle) begin
      void'(record_due.pop_front());
      record_free <= 1'b1;
    end
    if (rec_valid && !rec_error) begin
      slot_due.push_back(cycle + release_delay);
      done_due.push_back(cycle + release_delay + 10);
      done_tile.push_back(rec_tile);
    end
    if (slot_due.size() > 0 && slot_due[0] <= cycle) begin
      void'(slot_due.pop_front());
      slot_free <= 1'b1;
    end
    if (done_due.size() > 0 && done_due[0] <= cycle) begin
      void'(done_due.pop_front());
      tile_done       <= 1'b1;
      tile_done_index <= done_tile.pop_front();
    end
  end

  // ==========================================================================
  // Fabric read model
  // ==========================================================================

  logic [255:0] memory [longint];
  longint       beat_address [$];
  longint       beat_due [$];
  int           read_count [longint];
  int           latency = 12;
  int           request_percent = 100;
  int           data_percent = 100;
  longint       requested_beats = 0;

  always @(posedge clk) begin
    if (fab_rreq_valid && fab_rreq_ready) begin
      for (int i = 0; i < int'(fab_rreq_beats); i++) begin
        beat_address.push_back(longint'(fab_rreq_addr >> 5) + i);
        beat_due.push_back(cycle + latency);
      end
      requested_beats += fab_rreq_beats;
      if (fab_rreq_beats == 6'd0 || fab_rreq_beats > 6'd32) begin
        $display("ERROR: read request of %0d beats", fab_rreq_beats);
        errors++;
      end
    end
    fab_rreq_ready <= $urandom_range(0, 99) < request_percent;

    if (fab_rdat_valid && fab_rdat_ready) begin
      fab_rdat_valid <= 1'b0;
    end
    if (!fab_rdat_valid || fab_rdat_ready) begin
      if (beat_address.size() > 0 && beat_due[0] <= cycle && $urandom_range(0, 99) < data_percent) begin
        longint address;
        address = beat_address.pop_front();
        void'(beat_due.pop_front());
        if (!memory.exists(address)) begin
          $display("ERROR: read of unwritten beat 0x%0h", address << 5);
          errors++;
          fab_rdat_data <= '0;
        end else begin
          fab_rdat_data <= memory[address];
        end
        if (read_count.exists(address)) begin
          read_count[address]++;
        end else begin
          read_count[address] = 1;
        end
        fab_rdat_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Tile contents
  // ==========================================================================

  logic [31:0] source_depth [64][4];
  logic [7:0]  source_stencil [64][4];
  logic [31:0] target_depth [64][4];
  logic [7:0]  target_stencil [64][4];

  function automatic longint tile_number(logic [23:0] tile, logic [11:0] pitch);
    return longint'(tile[23:12]) * longint'(pitch) + longint'(tile[11:0]);
  endfunction

  function automatic logic [31:0] draw_sample(logic [1:0] format, logic [7:0] stencil, int encoding, logic [31:0] base);
    logic [31:0] value;
    case (encoding)
      ENC_DELTA8:  value = base + 32'($urandom_range(0, 255));
      ENC_DELTA16: value = base + 32'($urandom_range(0, 65535));
      default:     value = $urandom;
    endcase
    if (format == FMT_X8D24) begin
      value[31:24] = 8'd0;
    end else if (format == FMT_D24S8) begin
      value[31:24] = stencil;
    end
    return value;
  endfunction

  // Writes a depth tile of n samples (256 or 64) into memory
  task automatic store_depth(longint address, logic [31:0] samples [256], int count, int encoding, bit unorm);
    logic [255:0] beat;
    logic [31:0]  minimum;
    longint       first;
    first = address >> 5;
    minimum = samples[0];
    for (int i = 1; i < count; i++) begin
      if (samples[i] < minimum) begin
        minimum = samples[i];
      end
    end
    if (encoding == ENC_RAW) begin
      for (int b = 0; b < count / 8; b++) begin
        for (int i = 0; i < 8; i++) begin
          beat[32*i +: 32] = samples[8*b + i];
          if (unorm) begin
            beat[32*i + 24 +: 8] = 8'($urandom);
          end
        end
        memory[first + b] = beat;
      end
    end else begin
      int width;
      int per_beat;
      width = encoding == ENC_DELTA8 ? 8 : 16;
      per_beat = 256 / width;
      memory[first] = {{7{$urandom}}, minimum};
      for (int b = 0; b < count / per_beat; b++) begin
        beat = '0;
        for (int i = 0; i < per_beat; i++) begin
          logic [31:0] delta;
          delta = samples[per_beat*b + i] - minimum;
          if (width == 8) begin
            beat[8*i +: 8] = delta[7:0];
          end else begin
            beat[16*i +: 16] = delta[15:0];
          end
        end
        memory[first + 1 + b] = beat;
      end
    end
  endtask

  // Writes an S8 tile, four planes or one resolved plane
  task automatic store_stencil(longint address, logic [7:0] bytes [64][4], bit resolved_tile);
    logic [255:0] beat;
    longint       first;
    first = address >> 5;
    for (int b = 0; b < (resolved_tile ? 2 : 8); b++) begin
      for (int i = 0; i < 32; i++) begin
        int plane;
        int pixel;
        plane = resolved_tile ? 0 : b / 2;
        pixel = 32 * (b % 2) + i;
        beat[8*i +: 8] = bytes[pixel][plane];
      end
      memory[first + b] = beat;
    end
  endtask

  // Fills both tiles of a copy and stores them at their addresses
  task automatic prepare_tiles(logic [23:0] tile, int src_encoding, int dst_encoding);
    logic [31:0] samples [256];
    logic [31:0] base;
    bit          resolved;
    longint      src_number;
    longint      dst_number;
    resolved   = set_resolve != RESOLVE_NONE;
    src_number = tile_number(tile, set_src_pitch);
    dst_number = tile_number(tile, set_dst_pitch);

    base = set_src_format == FMT_X8D24 ? 32'h0080_0000 + 32'($urandom_range(0, 16'hffff)) : 32'h3f40_0000 + 32'($urandom_range(0, 16'hffff));
    for (int p = 0; p < 64; p++) begin
      for (int s = 0; s < 4; s++) begin
        source_stencil[p][s] = 8'($urandom);
        source_depth[p][s]   = draw_sample(set_src_format, source_stencil[p][s], src_encoding, base);
        samples[4*p + s]     = source_depth[p][s];
      end
    end
    if (set_src_format == FMT_S8) begin
      store_stencil(set_src_base + (src_number << 8), source_stencil, 1'b0);
    end else begin
      store_depth(set_src_base + (src_number << 10), samples, 256, src_encoding, set_src_format == FMT_X8D24);
      if (set_src_stencil && set_src_format != FMT_D24S8) begin
        store_stencil(set_src_stencil_base + (src_number << 8), source_stencil, 1'b0);
      end
    end

    base = set_dst_format == FMT_X8D24 ? 32'h0090_0000 + 32'($urandom_range(0, 16'hffff)) : 32'h3f50_0000 + 32'($urandom_range(0, 16'hffff));
    for (int p = 0; p < 64; p++) begin
      for (int s = 0; s < 4; s++) begin
        target_stencil[p][s] = (resolved && s != 0) ? 8'd0 : 8'($urandom);
        target_depth[p][s]   = (resolved && s != 0) ? 32'd0 : draw_sample(set_dst_format, target_stencil[p][s], dst_encoding, base);
        if (resolved) begin
          samples[p] = target_depth[p][0];
        end else begin
          samples[4*p + s] = target_depth[p][s];
        end
      end
    end
    if (set_dst_format == FMT_S8) begin
      store_stencil(set_dst_base + (dst_number << 8), target_stencil, 1'b0);
    end else begin
      store_depth(set_dst_base + (dst_number << (resolved ? 8 : 10)), samples, resolved ? 64 : 256, dst_encoding,
                  set_dst_format == FMT_X8D24);
      if (set_dst_stencil && set_dst_format != FMT_D24S8) begin
        store_stencil(set_dst_stencil_base + (dst_number << (resolved ? 6 : 8)), target_stencil, resolved);
      end
    end
  endtask

  // ==========================================================================
  // Expected bank requests and records
  // ==========================================================================

  typedef struct {
    bit           last;
    bit           fill;
    bit [3:0]     index;
    bit [4:0]     slot;
    bit [3:0]     wr;
    bit [3:0]     depth_part;
    bit [3:0]     stencil_part;
    bit [3:0]     partial;
    bit [511:0]   depth;
    bit [127:0]   stencil;
  } request_t;

  typedef struct {
    bit [4:0]  slot;
    bit [23:0] tile;
    bit [1:0]  encoding;
    bit        s8;
    bit        error;
  } record_t;

  request_t expected [$];
  record_t  expected_records [$];
  int       next_slot = 0;
  int       fill_then_source = 0;

  function automatic bit has_stencil(logic [1:0] format, logic separate);
    return format == FMT_D24S8 || format == FMT_S8 || separate;
  endfunction

  // Builds the bank requests of one copy from the interleave rule
  task automatic expect_copy(logic [95:0] descriptor);
    logic [63:0] mask;
    bit          src_separate;
    bit          dst_separate;
    bit          s8_copy;
    bit          copy_depth;
    bit          copy_stencil;
    bit          resolved;
    bit          error;
    bit          source_active;
    bit          fill_active;
    bit          fill_depth_tile;
    bit          fill_stencil_tile;
    bit          source_stencil_tile;
    bit [1:0]    dst_parts;
    bit [1:0]    source_parts;
    int          units;
    int          group;
    request_t    step;
    request_t    steps [$];
    record_t     record;

    mask         = descriptor[63:0];
    src_separate = set_src_stencil && (set_src_format == FMT_X8D24 || set_src_format == FMT_D32F);
    dst_separate = set_dst_stencil && (set_dst_format == FMT_X8D24 || set_dst_format == FMT_D32F);
    s8_copy      = set_src_format == FMT_S8 && set_dst_format == FMT_S8;
    resolved     = set_resolve != RESOLVE_NONE;
    copy_depth   = descriptor[92] && set_src_format != FMT_S8 && set_dst_format != FMT_S8;
    copy_stencil = descriptor[93] && has_stencil(set_src_format, src_separate) && has_stencil(set_dst_format, dst_separate);
    error        = descriptor[95:94] != 0 || descriptor[89:88] == 3 || descriptor[91:90] == 3
                || (set_src_format == FMT_S8) != (set_dst_format == FMT_S8) || (s8_copy && resolved);

    record.tile     = descriptor[87:64];
    record.encoding = descriptor[91:90];
    record.s8    = s8_copy;
    record.error = error;
    record.slot  = 5'(next_slot);
    if (error) begin
      expected_records.push_back(record);
      return;
    end
    next_slot++;
    expected_records.push_back(record);

    dst_parts    = {has_stencil(set_dst_format, dst_separate), set_dst_format != FMT_S8};
    source_parts = {copy_stencil, copy_depth};
    source_stencil_tile = src_separate && copy_stencil && mask != 0;
    fill_stencil_tile   = dst_separate && (mask != '1 || !copy_stencil);
    if (set_dst_format == FMT_D24S8) begin
      fill_depth_tile = mask != '1 || !copy_depth || !copy_stencil;
    end else begin
      fill_depth_tile = set_dst_format != FMT_S8 && (mask != '1 || !copy_depth);
    end
    if (s8_copy) begin
      source_active = copy_stencil && mask != 0;
      fill_active   = mask != '1 || !copy_stencil;
    end else begin
      source_active = (mask != 0 && (copy_depth || (copy_stencil && set_src_format == FMT_D24S8))) || source_stencil_tile;
      fill_active   = fill_depth_tile || fill_stencil_tile;
    end

    units = s8_copy ? 4 : 16;
    group = (fill_active && source_active) ? 1 : units;
    if (fill_active && source_active) begin
      fill_then_source++;
    end

    for (int start = 0; start < units; start += group) begin
      for (int pass = 0; pass < 2; pass++) begin
        bit fill;
        fill = pass == 0;
        if ((fill && !fill_active) || (!fill && !source_active)) begin
          continue;
        end
        for (int u = start; u < start + group && u < units; u++) begin
          step = '{default: '0};
          step.fill  = fill;
          step.index = 4'(u);
          step.slot  = record.slot;
          for (int b = 0; b < 4; b++) begin
            if (s8_copy) begin
              bit [15:0] enables;
              for (int j = 0; j < 16; j++) begin
                enables[j] = mask[4*j + b];
                step.depth[128*b + 8*j +: 8] = fill ? target_stencil[4*j + b][u] : source_stencil[4*j + b][u];
              end
              if (fill) begin
                enables = source_active ? ~enables : 16'hffff;
              end
              step.wr[b]           = enables != 0;
              step.partial[b]      = enables != 16'hffff;
              step.stencil_part[b] = 1'b1;
              step.stencil[32*b +: 32] = {16'd0, enables};
            end else begin
              int p;
              bit [1:0] parts;
              p = 4*u + b;
              if (fill) begin
                parts = dst_parts & ~((mask[p] && source_active) ? source_parts : 2'b00);
                step.wr[b] = parts != 0;
              end else begin
                parts = source_parts;
                step.wr[b] = mask[p];
              end
              step.depth_part[b]   = parts[0];
              step.stencil_part[b] = parts[1];
              step.partial[b]      = set_dst_format == FMT_D24S8 && parts != 2'b11;
              for (int s = 0; s < 4; s++) begin
                logic [31:0] sample;
                logic [7:0]  stencil;
                if (fill) begin
                  sample = fill_depth_tile ? target_depth[p][s] : 32'd0;
                  if (fill_stencil_tile) begin
                    stencil = target_stencil[p][s];
                  end else if (set_dst_format == FMT_D24S8) begin
                    stencil = sample[31:24];
                  end else begin
                    stencil = 8'd0;
                  end
                end else begin
                  sample = (mask != 0 && (copy_depth || (copy_stencil && set_src_format == FMT_D24S8))) ? source_depth[p][s] : 32'd0;
                  if (source_stencil_tile) begin
                    stencil = source_stencil[p][s];
                  end else if (set_src_format == FMT_D24S8) begin
                    stencil = sample[31:24];
                  end else begin
                    stencil = 8'd0;
                  end
                end
                step.depth[128*b + 32*s +: 32] = sample;
                step.stencil[32*b + 8*s +: 8]  = stencil;
              end
            end
          end
          steps.push_back(step);
        end
      end
    end

    steps[steps.size() - 1].last = 1'b1;
    foreach (steps[i]) begin
      if (steps[i].wr != 0 || steps[i].last) begin
        expected.push_back(steps[i]);
      end
    end
  endtask

  // ==========================================================================
  // Checks on the request register
  // ==========================================================================

  bit        write_edge [2][longint];
  bit        reserved_edge [2][longint];
  bit [15:0] written [4][int];
  bit [15:0] sent [4][int];
  int        written_peak = 0;
  int        writes_after_partial = 0;
  longint    last_close = -100;
  longint    close_times [$];
  logic      d24s8_target;

  always @(posedge clk) begin
    if (rst_n_sync) begin
      bit [3:0] wr;
      bit       last;
      bit [4:0] slot;
      for (int b = 0; b < 4; b++) begin
        wr[b] = req_ctrl[16*b + CTRL_WR];
      end
      last = req_ctrl[CTRL_LAST];
      slot = req_ctrl[CTRL_SLOT_LO +: 5];

      // Pair rules
      // Every write whose edge a drain read can meet is already in the
      // request register's past, so the check is made at the drain read. A
      // write may take a partial write's reserved edge, and these are counted.
      if (rd_q) begin
        if (write_edge[rd_pair_q].exists(cycle + 2) || reserved_edge[rd_pair_q].exists(cycle + 2)) begin
          $display("ERROR: cycle %0d: drain read meets a write's own or reserved edge on pair %0d at edge %0d", cycle, rd_pair_q,
                   cycle + 2);
          errors++;
        end
      end
      if (wr != 0) begin
        bit partial;
        partial = 1'b0;
        for (int b = 0; b < 4; b++) begin
          bit [1:0] parts;
          parts = {req_ctrl[16*b + CTRL_STENCIL_PART], req_ctrl[16*b + CTRL_DEPTH_PART]};
          if (wr[b] && ((d24s8_target && parts != 2'b11) || (set_src_format == FMT_S8 && req_stencil[32*b +: 16] != 16'hffff))) begin
            partial = 1'b1;
          end
        end
        if (reserved_edge[slot[0]].exists(cycle + 4)) begin
          writes_after_partial++;
        end
        write_edge[slot[0]][cycle + 4] = 1'b1;
        if (partial) begin
          reserved_edge[slot[0]][cycle + 5] = 1'b1;
        end
      end

      // Words of a bank left partly written, and bytes sent twice in a slot
      for (int b = 0; b < 4; b++) begin
        if (wr[b]) begin
          bit [15:0] covered;
          int        word;
          word = 16 * slot + req_ctrl[16*b + CTRL_INDEX_LO +: 4];
          if (set_src_format == FMT_S8) begin
            covered = req_stencil[32*b +: 16];
          end else begin
            covered = {14'd0, req_ctrl[16*b + CTRL_STENCIL_PART], req_ctrl[16*b + CTRL_DEPTH_PART]};
          end
          if (sent[b].exists(word)) begin
            if ((sent[b][word] & covered) != 0) begin
              $display("ERROR: cycle %0d bank %0d: bytes %h of slot %0d index %0d sent again", cycle, b, sent[b][word] & covered,
                       slot, word % 16);
              errors++;
            end
            sent[b][word] |= covered;
          end else begin
            sent[b][word] = covered;
          end

          if (d24s8_target || set_src_format == FMT_S8) begin
            if (written[b].exists(word)) begin
              covered |= written[b][word];
            end
            if (covered == (d24s8_target ? 16'h0003 : 16'hffff)) begin
              written[b].delete(word);
            end else begin
              written[b][word] = covered;
            end
            if (written[b].num() > written_peak) begin
              written_peak = written[b].num();
            end
            if (written[b].num() > MERGE_ENTRIES) begin
              $display("ERROR: cycle %0d: bank %0d has %0d words partly written, over the limit of %0d", cycle, b,
                       written[b].num(), MERGE_ENTRIES);
              errors++;
            end else if (written[b].num() > 1) begin
              $display("ERROR: cycle %0d: bank %0d has %0d words partly written, where the walk keeps one", cycle, b,
                       written[b].num());
              errors++;
            end
          end
        end
      end
      if (last) begin
        for (int b = 0; b < 4; b++) begin
          for (int i = 0; i < 16; i++) begin
            sent[b].delete(16 * slot + i);
          end
        end
      end

      // Request contents
      if (wr != 0 || last) begin
        request_t want;
        if (expected.size() == 0) begin
          $display("ERROR: cycle %0d: unexpected bank request", cycle);
          errors++;
        end else begin
          want = expected.pop_front();
          if (want.last != last || want.wr != wr) begin
            $display("ERROR: cycle %0d: wr %b last %0d, expected wr %b last %0d (index %0d fill %0d)",
                     cycle, wr, last, want.wr, want.last, want.index, want.fill);
            errors++;
          end
          for (int b = 0; b < 4; b++) begin
            if (wr[b] && want.wr[b]) begin
              if (req_ctrl[16*b + CTRL_FILL] != want.fill
                  || req_ctrl[16*b + CTRL_INDEX_LO +: 4] != want.index
                  || req_ctrl[16*b + CTRL_SLOT_LO +: 5] != want.slot
                  || req_ctrl[16*b + CTRL_DEPTH_PART] != want.depth_part[b]
                  || req_ctrl[16*b + CTRL_STENCIL_PART] != want.stencil_part[b]) begin
                $display("ERROR: cycle %0d bank %0d: ctrl %h, expected fill %0d index %0d slot %0d parts %0d%0d",
                         cycle, b, req_ctrl[16*b +: 16], want.fill, want.index, want.slot, want.stencil_part[b], want.depth_part[b]);
                errors++;
              end
              if (req_depth[128*b +: 128] != want.depth[128*b +: 128] || req_stencil[32*b +: 32] != want.stencil[32*b +: 32]) begin
                $display("ERROR: cycle %0d bank %0d index %0d fill %0d: data %h/%h, expected %h/%h", cycle, b, want.index, want.fill,
                         req_depth[128*b +: 128], req_stencil[32*b +: 32], want.depth[128*b +: 128], want.stencil[32*b +: 32]);
                errors++;
              end
            end
          end
        end
      end

      // Tile close spacing
      if (last) begin
        if (cycle - last_close < 5) begin
          $display("ERROR: cycle %0d: tile closes %0d cycles after the previous one", cycle, cycle - last_close);
          errors++;
        end
        last_close = cycle;
        close_times.push_back(cycle);
      end
    end
  end

  // Writes while back holds the pair
  always @(posedge clk) begin
    if (rst_n_sync && write_any && pair_busy[write_ctrl[CTRL_SLOT_LO]]) begin
      $display("ERROR: cycle %0d: write to pair %0d while it is busy", cycle, write_ctrl[CTRL_SLOT_LO]);
      errors++;
    end
  end

  // Records
  always @(posedge clk) begin
    if (rst_n_sync && rec_valid) begin
      record_t want;
      if (expected_records.size() == 0) begin
        $display("ERROR: cycle %0d: unexpected record", cycle);
        errors++;
      end else begin
        want = expected_records.pop_front();
        if (rec_tile != want.tile || rec_error != want.error || (!want.error && (rec_slot != want.slot || rec_s8 != want.s8))
            || (want.error && rec_encoding != want.encoding)) begin
          $display("ERROR: cycle %0d: record slot %0d tile %h s8 %0d error %0d encoding %0d, expected slot %0d tile %h s8 %0d error %0d encoding %0d",
                   cycle, rec_slot, rec_tile, rec_s8, rec_error, rec_encoding, want.slot, want.tile, want.s8, want.error, want.encoding);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [95:0] descriptors [$];

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc_valid <= 1'b0;
    end
    if ((!desc_valid || desc_ready) && descriptors.size() > 0) begin
      desc_data  <= descriptors.pop_front();
      desc_valid <= 1'b1;
    end
  end

  function automatic logic [95:0] descriptor_of(logic [63:0] mask, logic [23:0] tile, int src_encoding, int dst_encoding,
                                                bit copy_depth, bit copy_stencil);
    return {2'b00, copy_stencil, copy_depth, 2'(dst_encoding), 2'(src_encoding), tile, mask};
  endfunction

  // Queues one copy with fresh tiles
  task automatic copy(logic [63:0] mask, logic [23:0] tile, int src_encoding, int dst_encoding, bit copy_depth, bit copy_stencil,
                      bit same_tiles = 1'b0);
    logic [95:0] descriptor;
    if (set_src_format == FMT_D24S8) begin
      src_encoding = ENC_RAW;
    end
    if (set_dst_format == FMT_D24S8) begin
      dst_encoding = ENC_RAW;
    end
    descriptor = descriptor_of(mask, tile, src_encoding, dst_encoding, copy_depth, copy_stencil);
    if (!same_tiles) begin
      prepare_tiles(tile, src_encoding, dst_encoding);
    end
    expect_copy(descriptor);
    descriptors.push_back(descriptor);
  endtask

  task automatic settle(string name, int rereads = 1);
    int waited;
    waited = 0;
    while ((descriptors.size() > 0 || desc_valid || !front_idle || expected.size() > 0 || expected_records.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (60) @(posedge clk);
    if (waited >= 20000) begin
      $display("ERROR: %s did not finish (%0d requests and %0d records left)", name, expected.size(), expected_records.size());
      errors++;
    end
    foreach (read_count[address]) begin
      if (read_count[address] > rereads) begin
        $display("ERROR: %s: beat 0x%0h read %0d times", name, address << 5, read_count[address]);
        errors++;
      end
    end
    read_count.delete();
    $display("%s: done at cycle %0d, errors so far %0d", name, cycle, errors);
  endtask

  task automatic configure(logic [1:0] src_format, bit src_stencil, logic [1:0] dst_format, bit dst_stencil, logic [1:0] resolve);
    set_src_format       = src_format;
    set_src_stencil      = src_stencil;
    set_dst_format       = dst_format;
    set_dst_stencil      = dst_stencil;
    set_resolve          = resolve;
    set_src_base         = 40'h10_0000_0000 + 40'($urandom_range(0, 255)) * 32;
    set_src_stencil_base = 40'h20_0000_0000 + 40'($urandom_range(0, 255)) * 32;
    set_dst_base         = 40'h30_0000_0000 + 40'($urandom_range(0, 255)) * 32;
    set_dst_stencil_base = 40'h40_0000_0000 + 40'($urandom_range(0, 255)) * 32;
    set_src_pitch        = 12'd37;
    set_dst_pitch        = 12'd45;
    d24s8_target         = dst_format == FMT_D24S8;
    memory.delete();
  endtask

  function automatic logic [63:0] random_mask();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [23:0] tile_at(int row, int column);
    return {12'(row), 12'(column)};
  endfunction

  // Cycles a tile over the last 30 of a stream of 40 tiles
  task automatic check_rate(string figure, int first, real bound);
    real rate;
    if (close_times.size() < first + 40) begin
      $display("ERROR: %s: %0d of 40 tiles closed", figure, close_times.size() - first);
      errors++;
      return;
    end
    rate = real'(close_times[first + 39] - close_times[first + 9]) / 30.0;
    $display("FIGURE %s %0.2f", figure, rate);
    if (rate > bound) begin
      $display("ERROR: %s %0.2f is above %0.2f", figure, rate, bound);
      errors++;
    end
  endtask

  int tiles_before;

  initial begin
    repeat (4) @(posedge clk);
    rst_n_sync = 1'b1;
    repeat (8) @(posedge clk);

    // Descriptors wait for captured settings
    descriptors.push_back(descriptor_of('1, tile_at(0, 0), ENC_RAW, ENC_RAW, 1, 0));
    repeat (20) @(posedge clk);
    if (u_front.u_queue.push || fab_rreq_valid) begin
      $display("ERROR: descriptor taken before the settings were captured");
      errors++;
    end
    descriptors.delete();
    desc_valid = 1'b0;
    set_valid = 1'b1;

    // Raw, delta8 and delta16 source tiles
    configure(FMT_X8D24, 0, FMT_X8D24, 0, RESOLVE_NONE);
    copy('1, tile_at(3, 7), ENC_RAW, ENC_RAW, 1, 0);
    settle("raw X8D24 copy");
    configure(FMT_D32F, 0, FMT_D32F, 0, RESOLVE_NONE);
    copy('1, tile_at(9, 2), ENC_DELTA8, ENC_RAW, 1, 0);
    settle("delta8 D32F copy");
    configure(FMT_X8D24, 0, FMT_D32F, 0, RESOLVE_NONE);
    copy('1, tile_at(11, 30), ENC_DELTA16, ENC_DELTA8, 1, 0);
    settle("delta16 X8D24 copy");

    // Partial copies, fill then source quad by quad
    configure(FMT_D24S8, 0, FMT_D24S8, 0, RESOLVE_NONE);
    copy(random_mask(), tile_at(1, 1), ENC_RAW, ENC_DELTA16, 1, 0);
    copy(random_mask(), tile_at(1, 2), ENC_RAW, ENC_DELTA8, 1, 1);
    copy(64'h00ff_00ff_00ff_00ff, tile_at(1, 3), ENC_RAW, ENC_RAW, 0, 1);
    settle("partial D24S8 copies");
    configure(FMT_X8D24, 1, FMT_D32F, 1, RESOLVE_NONE);
    copy(random_mask(), tile_at(2, 5), ENC_DELTA8, ENC_DELTA16, 1, 1);
    copy('1, tile_at(2, 6), ENC_RAW, ENC_RAW, 1, 0);
    copy(random_mask(), tile_at(2, 7), ENC_RAW, ENC_DELTA8, 0, 1);
    settle("partial copies with S8 planes");

    // Resolved fills
    configure(FMT_X8D24, 1, FMT_X8D24, 1, RESOLVE_MIN);
    copy(random_mask(), tile_at(4, 1), ENC_RAW, ENC_DELTA8, 1, 1);
    copy(random_mask(), tile_at(4, 2), ENC_DELTA8, ENC_DELTA16, 1, 1);
    copy(random_mask(), tile_at(4, 3), ENC_RAW, ENC_RAW, 1, 0);
    settle("resolved fills");
    configure(FMT_D32F, 0, FMT_D24S8, 0, RESOLVE_MAX);
    copy(random_mask(), tile_at(5, 1), ENC_DELTA16, ENC_RAW, 1, 0);
    copy(64'h0, tile_at(5, 2), ENC_RAW, ENC_DELTA16, 1, 0);
    settle("resolved D24S8 fills");

    // S8 copies and an error between them
    configure(FMT_S8, 0, FMT_S8, 0, RESOLVE_NONE);
    copy('1, tile_at(6, 1), ENC_RAW, ENC_RAW, 0, 1);
    copy(random_mask(), tile_at(6, 2), ENC_RAW, ENC_RAW, 0, 1);
    copy(random_mask(), tile_at(6, 3), ENC_RAW, ENC_RAW, 0, 0);
    copy('1, tile_at(6, 4), 3, ENC_RAW, 0, 1);
    copy(random_mask(), tile_at(6, 5), ENC_RAW, ENC_RAW, 0, 1);
    settle("S8 copies");

    // Errors by format and reserved bits
    configure(FMT_S8, 0, FMT_X8D24, 0, RESOLVE_NONE);
    copy('1, tile_at(7, 1), ENC_RAW, ENC_DELTA16, 1, 1);
    settle("format error");
    configure(FMT_X8D24, 0, FMT_X8D24, 0, RESOLVE_NONE);
    copy('1, tile_at(7, 2), ENC_RAW, ENC_RAW, 1, 0);
    descriptors.push_back(descriptor_of('1, tile_at(7, 3), ENC_RAW, ENC_DELTA8, 1, 0) | (96'd1 << 94));
    expected_records.push_back('{slot: 0, tile: tile_at(7, 3), encoding: ENC_DELTA8, s8: 0, error: 1});
    copy('1, tile_at(7, 4), ENC_RAW, ENC_RAW, 1, 0);
    copy('1, tile_at(7, 5), ENC_RAW, 3, 1, 0);
    settle("reserved bit error");

    // Tile hold: the second copy of a tile reads only after the first is done
    configure(FMT_D32F, 0, FMT_D32F, 0, RESOLVE_NONE);
    release_delay = 200;
    copy(random_mask(), tile_at(8, 8), ENC_RAW, ENC_DELTA8, 1, 0);
    tiles_before = close_times.size();
    copy(random_mask(), tile_at(8, 8), ENC_RAW, ENC_DELTA8, 1, 0, 1'b1);
    settle("tile hold", 2);
    if (close_times[tiles_before + 1] - close_times[tiles_before] < 200) begin
      $display("ERROR: the held copy closed %0d cycles after the first", close_times[tiles_before + 1] - close_times[tiles_before]);
      errors++;
    end
    release_delay = 30;

    // Drains, busy pairs and stalls around partial D24S8 writes
    configure(FMT_D24S8, 0, FMT_D24S8, 0, RESOLVE_NONE);
    drain_percent   = 60;
    busy_percent    = 20;
    data_percent    = 70;
    request_percent = 60;
    for (int i = 0; i < 12; i++) begin
      copy(random_mask(), tile_at(10, i), ENC_RAW, 1 + i % 2, i % 3 != 0, i % 3 != 1);
    end
    settle("drains and stalls");
    configure(FMT_S8, 0, FMT_S8, 0, RESOLVE_NONE);
    for (int i = 0; i < 8; i++) begin
      copy(random_mask(), tile_at(11, i), ENC_RAW, ENC_RAW, 0, 1);
    end
    settle("S8 drains and stalls");
    drain_percent   = 0;
    busy_percent    = 0;
    data_percent    = 100;
    request_percent = 100;

    // Sustained delta8 X8D24 to D32F
    configure(FMT_X8D24, 0, FMT_D32F, 0, RESOLVE_NONE);
    latency = 30;
    tiles_before = close_times.size();
    for (int i = 0; i < 40; i++) begin
      copy('1, tile_at(12, i), ENC_DELTA8, ENC_RAW, 1, 0);
    end
    settle("sustained delta8");
    check_rate("delta8_cycles_per_tile", tiles_before, 16.0);

    // Sustained S8
    configure(FMT_S8, 0, FMT_S8, 0, RESOLVE_NONE);
    latency = 12;
    tiles_before = close_times.size();
    for (int i = 0; i < 40; i++) begin
      copy('1, tile_at(13, i), ENC_RAW, ENC_RAW, 0, 1);
    end
    settle("sustained S8");
    check_rate("s8_cycles_per_tile", tiles_before, 8.0);

    // Sustained depth-only delta8 X8D24 into D24S8
    // Banks 0 and 2 are masked, so they take every word in two parts. The
    // read port's 9 source and 32 fill beats hold the rate to 41 cycles a
    // tile, and the run fails half a cycle above that.
    configure(FMT_X8D24, 0, FMT_D24S8, 0, RESOLVE_NONE);
    latency = 10;
    tiles_before = close_times.size();
    for (int i = 0; i < 40; i++) begin
      copy(64'h5555_5555_5555_5555, tile_at(14, i), ENC_DELTA8, ENC_RAW, 1, 0);
    end
    settle("sustained partial");
    check_rate("partial_cycles_per_tile", tiles_before, 41.5);

    if (fill_then_source == 0) begin
      $display("ERROR: no copy had both fill and source");
      errors++;
    end
    if (writes_after_partial == 0) begin
      $display("ERROR: no write followed a partial write to its pair in the next cycle");
      errors++;
    end
    if (written_peak != 1) begin
      $display("ERROR: the peak of partly written words of a bank is %0d, where the walk keeps one", written_peak);
      errors++;
    end
    $display("FIGURE writes_after_partial %0d", writes_after_partial);
    if (errors == 0) begin
      $display("PASS zrop_front_tb");
    end else begin
      $display("FAIL zrop_front_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL zrop_front_tb: time-out");
    $finish;
  end

endmodule
