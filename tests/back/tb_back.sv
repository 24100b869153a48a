// ============================================================================
// tb_back.sv : unit testbench of the engine back half
// ============================================================================

module tb_back;

  import zrop_pkg::*;

  // ----------------------------------------------------------------------------
  // Clock, reset and ports
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n_sync = 1'b0;

  always #1 clk = ~clk;

  logic [1:0]   set_dst_format = FMT_X8D24;
  logic         set_dst_stencil = 1'b0;
  logic         set_dst_compress = 1'b1;
  logic [39:0]  set_dst_base = 40'h12_3456_7800;
  logic [11:0]  set_dst_pitch = 12'd97;
  logic [39:0]  set_dst_stencil_base = 40'h40_0000_0020;
  logic [1:0]   set_resolve = RESOLVE_NONE;

  logic         rec_valid = 1'b0;
  logic [4:0]   rec_slot = '0;
  logic [23:0]  rec_tile = '0;
  logic [1:0]   rec_encoding = '0;
  logic         rec_s8 = 1'b0;
  logic         rec_error = 1'b0;

  logic [1:0]   drain_ok = 2'b11;
  logic [1:0]   pair_busy;
  logic         slot_free;
  logic         tile_done;
  logic [23:0]  tile_done_index;
  logic         rd_next;
  logic         rd_last_next;

  logic [511:0] rsp_depth = '0;
  logic [127:0] rsp_stencil = '0;
  logic [63:0]  rsp_side = '0;

  logic         stat_valid;
  logic [23:0]  stat_tile;
  logic [1:0]   stat_encoding;
  logic         stat_error;
  logic         stat_ready = 1'b1;

  logic         fab_wr_valid;
  logic [39:0]  fab_wr_addr;
  logic [255:0] fab_wr_data;
  logic         fab_wr_ready = 1'b1;

  logic         engine_idle_back;

  zrop_engine_back dut (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .scan_en              (1'b0),
    .set_dst_format       (set_dst_format),
    .set_dst_stencil      (set_dst_stencil),
    .set_dst_compress     (set_dst_compress),
    .set_dst_base         (set_dst_base),
    .set_dst_pitch        (set_dst_pitch),
    .set_dst_stencil_base (set_dst_stencil_base),
    .set_resolve          (set_resolve),
    .rec_valid            (rec_valid),
    .rec_slot             (rec_slot),
    .rec_tile             (rec_tile),
    .rec_encoding         (rec_encoding),
    .rec_s8               (rec_s8),
    .rec_error            (rec_error),
    .drain_ok             (drain_ok),
    .front_idle           (1'b1),
    .pair_busy            (pair_busy),
    .slot_free            (slot_free),
    .tile_done            (tile_done),
    .tile_done_index      (tile_done_index),
    .rd_next              (rd_next),
    .rd_last_next         (rd_last_next),
    .rsp_depth            (rsp_depth),
    .rsp_stencil          (rsp_stencil),
    .rsp_side             (rsp_side),
    .stat_valid           (stat_valid),
    .stat_tile            (stat_tile),
    .stat_encoding        (stat_encoding),
    .stat_error           (stat_error),
    .stat_ready           (stat_ready),
    .fab_wr_valid         (fab_wr_valid),
    .fab_wr_addr          (fab_wr_addr),
    .fab_wr_data          (fab_wr_data),
    .fab_wr_ready         (fab_wr_ready),
    .engine_idle_back     (engine_idle_back)
  );

  // ----------------------------------------------------------------------------
  // Scoreboard state
  // ----------------------------------------------------------------------------

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checks = 0;

  logic [127:0] bank_depth   [32][4][16];
  logic [31:0]  bank_stencil [32][4][16];
  logic         slot_s8      [32];

  logic [255:0] expected_data  [logic [39:0]];
  int           expected_owner [logic [39:0]];
  int           outstanding    [int];

  typedef struct {
    int          copy;
    logic [23:0] tile;
    logic [1:0]  encoding;
    logic        error;
  } status_t;

  status_t     status_queue [$];
  int          done_queue   [$];
  logic [23:0] done_tiles   [$];

  int          copies_pushed = 0;
  int          slots_freed = 0;
  int          next_slot = 0;
  int          last_record_cycle = 0;
  int          drained_slots = 0;
  int          drain_word = 0;
  int          tiles_done_total = 0;
  int          done_cycles [$];
  logic [23:0] next_tile = 24'h00_1_005;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction


  // ----------------------------------------------------------------------------
  // Bank model: drain reads and range messages
  // ----------------------------------------------------------------------------

  // Inputs change on the falling edge and outputs are sampled on the rising
  // edge, so no input races the design's own registers.
  logic [511:0] line_depth   [5];
  logic [127:0] line_stencil [5];
  logic         line_valid   [5];

  typedef struct {
    int           ready;
    logic [69:0]  message;
  } range_t;

  range_t range_queue [4][$];
  int     range_beat  [4];
  int     range_last  [4];
  logic [69:0] range_sending [4];

  initial begin
    for (int b = 0; b < 4; b++) begin
      range_beat[b] = -1;
      range_last[b] = 0;
    end
    for (int i = 0; i < 5; i++) line_valid[i] = 1'b0;
  end

  // Drain reads enter the request register on this edge
  always @(posedge clk) begin
    logic [511:0] word_depth;
    logic [127:0] word_stencil;
    int           slot;
    int           last;

    cycle++;
    word_depth   = 'x;
    word_stencil = 'x;

    if (rst_n_sync && rd_next) begin
      slot = drained_slots % 32;
      last = slot_s8[slot] ? 3 : 15;
      checks++;
      if (!drain_ok[slot % 2]) begin
        fail($sformatf("drain read of slot %0d without drain_ok", slot));
      end
      if (rd_last_next != (drain_word == last)) begin
        fail($sformatf("rd_last %0d at word %0d of slot %0d", rd_last_next, drain_word, slot));
      end
      for (int b = 0; b < 4; b++) begin
        word_depth[128*b +: 128]  = bank_depth[slot][b][drain_word];
        word_stencil[32*b +: 32] = bank_stencil[slot][b][drain_word];
      end
      if (drain_word == last) begin
        drain_word = 0;
        drained_slots++;
      end else begin
        drain_word++;
      end
    end

    for (int i = 4; i > 0; i--) begin
      line_valid[i]   = line_valid[i-1];
      line_depth[i]   = line_depth[i-1];
      line_stencil[i] = line_stencil[i-1];
    end
    line_valid[0]   = rst_n_sync && rd_next;
    line_depth[0]   = word_depth;
    line_stencil[0] = word_stencil;
  end

  // Bank output registers, five edges after the request register
  always @(negedge clk) begin
    logic [63:0] side;

    side = '0;
    for (int b = 0; b < 4; b++) begin
      side[16*b + SIDE_WORD_VALID] = line_valid[4];
      if (range_beat[b] < 0 && range_queue[b].size() != 0 && range_queue[b][0].ready <= int'(cycle)) begin
        range_sending[b] = range_queue[b].pop_front().message;
        range_beat[b] = 0;
      end
      if (range_beat[b] >= 0) begin
        side[16*b + SIDE_RANGE_VALID] = 1'b1;
        side[16*b +: 14] = range_sending[b][14*range_beat[b] +: 14];
        range_beat[b] = (range_beat[b] == RANGE_BEATS - 1) ? -1 : range_beat[b] + 1;
      end
    end
    rsp_side    = side;
    rsp_depth   = line_valid[4] ? line_depth[4] : 'x;
    rsp_stencil = line_valid[4] ? line_stencil[4] : 'x;
  end

  // Pair hold: a pair is busy from its slot's record until every bank has
  // begun that slot's range message, and free in the second cycle after the
  // last first beat.
  int closed_on_pair [2] = '{0, 0};
  int begun_on_pair  [2][4];
  int messages_begun [4] = '{0, 0, 0, 0};
  int message_beat   [4] = '{0, 0, 0, 0};
  int messages_ended [4] = '{0, 0, 0, 0};
  int out_of_step = 0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        begun_on_pair[p][b] = 0;
      end
    end
  end

  logic [1:0] pair_held = 2'b00;

  always @(posedge clk) begin
    if (rst_n_sync) begin
      if (rec_valid && !rec_error) begin
        closed_on_pair[rec_slot[0]]++;
      end
      for (int p = 0; p < 2; p++) begin
        pair_held[p] = 1'b0;
        for (int b = 0; b < 4; b++) begin
          pair_held[p] = pair_held[p] | (begun_on_pair[p][b] < closed_on_pair[p]);
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (rsp_side[16*b + SIDE_RANGE_VALID]) begin
          if (message_beat[b] == 0) begin
            begun_on_pair[messages_begun[b] % 2][b]++;
            messages_begun[b]++;
          end
          message_beat[b] = (message_beat[b] + 1) % RANGE_BEATS;
          if (message_beat[b] == 0) messages_ended[b]++;
        end
      end

      // Messages that an odd bank ends while its even neighbour has ended
      // a slot of the other pair
      for (int b = 1; b < 4; b += 2) begin
        if (rsp_side[16*b + SIDE_RANGE_VALID] && message_beat[b] == 0
            && (messages_ended[b] - messages_ended[b-1]) % 2 != 0) begin
          out_of_step++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n_sync) begin
      for (int p = 0; p < 2; p++) begin
        checks++;
        if (pair_busy[p] !== pair_held[p]) begin
          fail($sformatf("pair_busy[%0d] is %b, the range messages begun give %b", p, pair_busy[p], pair_held[p]));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Reference encoder
  // ----------------------------------------------------------------------------

  function automatic logic [39:0] tile_number(logic [23:0] tile);
    return 40'(tile[23:12]) * 40'(set_dst_pitch) + 40'(tile[11:0]);
  endfunction

  function automatic void expect_beat(int copy, logic [39:0] address, logic [255:0] data);
    if (expected_data.exists(address)) begin
      fail($sformatf("two beats in flight at address %h", address));
    end
    expected_data[address]  = data;
    expected_owner[address] = copy;
    outstanding[copy]       = outstanding[copy] + 1;
  endfunction

  // samples[p][s] and stencil[p][s] are in the destination format
  function automatic logic [1:0] expect_depth(int copy, logic [23:0] tile, logic [31:0] samples [64][4]);
    logic        resolved;
    int          count;
    logic [31:0] values [256];
    logic [31:0] minimum;
    logic [31:0] maximum;
    logic [1:0]  encoding;
    logic [7:0]  bytes [1024];
    int          size;
    logic [39:0] address;
    logic [255:0] beat;

    resolved = set_resolve != RESOLVE_NONE;
    count    = resolved ? 64 : 256;
    for (int i = 0; i < count; i++) begin
      values[i] = resolved ? samples[i][0] : samples[i / 4][i % 4];
    end
    minimum = values[0];
    maximum = values[0];
    for (int i = 1; i < count; i++) begin
      if (values[i] < minimum) minimum = values[i];
      if (values[i] > maximum) maximum = values[i];
    end

    encoding = ENC_RAW;
    if (set_dst_compress && (set_dst_format == FMT_X8D24 || (set_dst_format == FMT_D32F && !maximum[31]))) begin
      if (maximum - minimum < 256) begin
        encoding = ENC_DELTA8;
      end else if (maximum - minimum < 65536) begin
        encoding = ENC_DELTA16;
      end
    end

    for (int i = 0; i < 1024; i++) bytes[i] = 8'h00;
    case (encoding)
      ENC_RAW: begin
        for (int i = 0; i < count; i++) begin
          for (int k = 0; k < 4; k++) bytes[4*i + k] = values[i][8*k +: 8];
        end
        size = 4 * count;
      end
      ENC_DELTA8: begin
        for (int k = 0; k < 4; k++) bytes[k] = minimum[8*k +: 8];
        for (int i = 0; i < count; i++) bytes[32 + i] = 8'(values[i] - minimum);
        size = 32 + count;
      end
      default: begin
        for (int k = 0; k < 4; k++) bytes[k] = minimum[8*k +: 8];
        for (int i = 0; i < count; i++) begin
          logic [15:0] difference;
          difference = 16'(values[i] - minimum);
          bytes[32 + 2*i]     = difference[7:0];
          bytes[32 + 2*i + 1] = difference[15:8];
        end
        size = 32 + 2*count;
      end
    endcase

    address = set_dst_base + tile_number(tile) * (resolved ? 256 : 1024);
    for (int b = 0; b < (size + 31) / 32; b++) begin
      for (int k = 0; k < 32; k++) beat[8*k +: 8] = bytes[32*b + k];
      expect_beat(copy, address + 40'(32*b), beat);
    end
    return encoding;
  endfunction

  function automatic void expect_stencil(int copy, logic [23:0] tile, logic [7:0] stencil [64][4], logic s8_copy);
    logic        resolved;
    logic [7:0]  bytes [256];
    int          size;
    logic [39:0] address;
    logic [255:0] beat;

    resolved = !s8_copy && (set_resolve != RESOLVE_NONE);
    size     = resolved ? 64 : 256;
    for (int p = 0; p < 64; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (resolved) begin
          if (s == 0) bytes[p] = stencil[p][0];
        end else begin
          bytes[64*s + p] = stencil[p][s];
        end
      end
    end
    if (s8_copy) begin
      address = set_dst_base + tile_number(tile) * 256;
    end else begin
      address = set_dst_stencil_base + tile_number(tile) * 40'(size);
    end
    for (int b = 0; b < size / 32; b++) begin
      for (int k = 0; k < 32; k++) beat[8*k +: 8] = bytes[32*b + k];
      expect_beat(copy, address + 40'(32*b), beat);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Front model: records, slot contents and range messages
  // ----------------------------------------------------------------------------

  int range_delay_minimum = 3;
  int range_delay_maximum = 30;
  int record_gap = 5;
  int fill_pair = -1;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_record(logic [23:0] tile, logic [1:0] encoding, logic s8, logic error);
    rec_valid    = 1'b1;
    rec_slot     = error ? 5'd0 : 5'(next_slot);
    rec_tile     = tile;
    rec_encoding = encoding;
    rec_s8       = s8;
    rec_error    = error;
    last_record_cycle = cycle;
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  // A rejected descriptor reports its own dst_encoding, code 3 included
  task automatic push_error(logic [23:0] tile);
    status_t status;
    while (int'(cycle) < last_record_cycle + 1) @(negedge clk);
    status.copy     = -1;
    status.tile     = tile;
    status.encoding = tile[1:0];
    status.error    = 1'b1;
    status_queue.push_back(status);
    push_record(tile, tile[1:0], tile[2], 1'b1);
  endtask

  // span 0..2^32-1 above base; negative puts a sign bit into one sample
  task automatic push_copy(logic [31:0] base, logic [31:0] span, logic s8_copy = 1'b0);
    logic [31:0] samples [64][4];
    logic [7:0]  stencil [64][4];
    logic        resolved;
    logic        separate;
    status_t     status;
    int          slot;
    int          copy;
    logic [23:0] tile;
    logic [31:0] minimum [4];
    logic [31:0] maximum [4];
    logic        written [4];

    while (copies_pushed - slots_freed >= 32) @(negedge clk);
    slot = next_slot;
    while (pair_busy[slot % 2]) @(negedge clk);

    // The tile's writes fill every SRAM edge of its pair for up to 16
    // cycles before the record
    while (int'(cycle) < last_record_cycle + record_gap - 16) @(negedge clk);
    fill_pair = slot % 2;
    while (int'(cycle) < last_record_cycle + record_gap) @(negedge clk);
    fill_pair = -1;

    resolved = set_resolve != RESOLVE_NONE;
    separate = set_dst_stencil && (set_dst_format == FMT_X8D24 || set_dst_format == FMT_D32F);
    copy     = copies_pushed;
    tile     = next_tile;
    next_tile = {next_tile[23:12] + 12'd1, next_tile[11:0] + 12'd3};
    outstanding[copy] = 0;

    // Tile contents in the destination format
    for (int p = 0; p < 64; p++) begin
      for (int s = 0; s < 4; s++) begin
        logic [31:0] value;
        if (span == 32'hFFFF_FFFF) value = $urandom();
        else value = base + ($urandom() % (span + 1));
        if (set_dst_format == FMT_X8D24) value[31:24] = 8'h00;
        stencil[p][s] = 8'($urandom());
        if (set_dst_format == FMT_D24S8) value[31:24] = stencil[p][s];
        if (resolved && s != 0) begin
          value = 32'h0;
          stencil[p][s] = 8'h00;
        end
        samples[p][s] = value;
      end
    end
    if (!s8_copy) begin
      int p_low;
      int p_high;
      p_low  = $urandom() % 64;
      p_high = (p_low + 1 + $urandom() % 63) % 64;
      samples[p_low][0]  = base;
      samples[p_high][0] = base + span;
    end

    // Bank words
    slot_s8[slot] = s8_copy;
    for (int b = 0; b < 4; b++) begin
      written[b] = 1'b0;
      for (int q = 0; q < 16; q++) begin
        int p;
        p = 4*q + b;
        bank_depth[slot][b][q]   = '0;
        bank_stencil[slot][b][q] = '0;
        if (s8_copy) begin
          if (q < 4) begin
            for (int j = 0; j < 16; j++) bank_depth[slot][b][q][8*j +: 8] = stencil[4*j + b][q];
          end
        end else begin
          for (int s = 0; s < 4; s++) begin
            bank_depth[slot][b][q][32*s +: 32] = samples[p][s];
            bank_stencil[slot][b][q][8*s +: 8] = stencil[p][s];
            if (!resolved || s == 0) begin
              if (!written[b] || samples[p][s] < minimum[b]) minimum[b] = samples[p][s];
              if (!written[b] || samples[p][s] > maximum[b]) maximum[b] = samples[p][s];
              written[b] = 1'b1;
            end
          end
        end
      end
    end

    // Expected beats and status
    status.copy  = copy;
    status.tile  = tile;
    status.error = 1'b0;
    if (s8_copy) begin
      expect_stencil(copy, tile, stencil, 1'b1);
      status.encoding = ENC_RAW;
    end else begin
      status.encoding = expect_depth(copy, tile, samples);
      if (separate) expect_stencil(copy, tile, stencil, 1'b0);
    end
    status_queue.push_back(status);
    done_queue.push_back(copy);
    done_tiles.push_back(tile);

    push_record(tile, 2'(copies_pushed), s8_copy, 1'b0);

    // Range messages, each bank at its own time
    for (int b = 0; b < 4; b++) begin
      range_t range;
      int     delay;
      delay = range_delay_minimum + $urandom() % (range_delay_maximum - range_delay_minimum + 1);
      range.ready = int'(cycle) + delay;
      if (range.ready <= range_last[b] + RANGE_BEATS) range.ready = range_last[b] + RANGE_BEATS + 1;
      range_last[b] = range.ready;
      if (written[b]) range.message = {6'b0, 1'b0, maximum[b], minimum[b]};
      else range.message = {6'b0, 1'b1, 64'b0};
      range_queue[b].push_back(range);
    end

    copies_pushed++;
    next_slot = (next_slot + 1) % 32;
  endtask

  // ----------------------------------------------------------------------------
  // Fabric, status and done checks
  // ----------------------------------------------------------------------------

  int stall_cycles = 0;
  bit random_ready = 1'b1;
  bit random_drain = 1'b1;
  bit fill_blocks_drain = 1'b0;

  always @(posedge clk) begin
    if (rst_n_sync) begin
      if (fab_wr_valid && fab_wr_ready) begin
        checks++;
        if (!expected_data.exists(fab_wr_addr)) begin
          fail($sformatf("unexpected write beat at %h", fab_wr_addr));
        end else begin
          if (expected_data[fab_wr_addr] !== fab_wr_data) begin
            fail($sformatf("beat at %h is %h, expected %h", fab_wr_addr, fab_wr_data, expected_data[fab_wr_addr]));
          end
          outstanding[expected_owner[fab_wr_addr]]--;
          expected_data.delete(fab_wr_addr);
          expected_owner.delete(fab_wr_addr);
        end
      end

      if (stat_valid && stat_ready) begin
        checks++;
        if (status_queue.size() == 0) begin
          fail("status without a record");
        end else begin
          status_t status;
          status = status_queue.pop_front();
          if (stat_tile !== status.tile || stat_error !== status.error || stat_encoding !== status.encoding) begin
            fail($sformatf("status tile %h error %0d encoding %0d, expected tile %h error %0d encoding %0d",
                           stat_tile, stat_error, stat_encoding, status.tile, status.error, status.encoding));
          end
          if (!status.error && outstanding[status.copy] != 0) begin
            fail($sformatf("status of tile %h before its last beat", status.tile));
          end
        end
      end

      if (tile_done) begin
        checks++;
        tiles_done_total++;
        done_cycles.push_back(int'(cycle));
        if (done_queue.size() == 0) begin
          fail("tile_done without a copy");
        end else begin
          int copy;
          logic [23:0] tile;
          copy = done_queue.pop_front();
          tile = done_tiles.pop_front();
          if (tile_done_index !== tile) fail($sformatf("tile_done index %h, expected %h", tile_done_index, tile));
          if (outstanding[copy] != 0) fail($sformatf("tile_done of %h with %0d beats unsent", tile, outstanding[copy]));
        end
      end

      if (slot_free) slots_freed++;
    end
  end

  // Handshake inputs for the next edge
  always @(negedge clk) begin
    if (stall_cycles > 0) begin
      fab_wr_ready = 1'b0;
      stall_cycles--;
    end else begin
      fab_wr_ready = random_ready ? ($urandom() % 4 != 0) : 1'b1;
    end
    stat_ready = random_ready ? ($urandom() % 3 != 0) : 1'b1;
    if (random_drain) begin
      drain_ok = {($urandom() % 5 != 0), ($urandom() % 5 != 0)};
    end else if (fill_blocks_drain) begin
      drain_ok = 2'b11;
      if (fill_pair >= 0) drain_ok[fill_pair] = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------------

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (!(engine_idle_back && status_queue.size() == 0 && expected_data.size() == 0) && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    if (limit >= 20000) begin
      fail($sformatf("not idle: %0d statuses and %0d beats pending", status_queue.size(), expected_data.size()));
    end
    wait_cycles(4);
  endtask

  task automatic boundary_tiles();
    push_copy(32'h0010_0000, 32'd0);
    push_copy(32'h0020_0000, 32'd255);
    push_error(24'h0AB_0CD);
    push_copy(32'h0030_0000, 32'd256);
    push_copy(32'h0040_0000, 32'd65535);
    push_error(24'h0AB_0CE);
    push_error(24'h0AB_0CF);
    push_copy(32'h0050_0000, 32'd65536);
    push_copy(32'h0000_0000, 32'h00FF_FFFF);
  endtask

  task automatic measure(string name, int first);
    int count;
    real per_tile;
    count = done_cycles.size() - first;
    if (count < 8) begin
      fail($sformatf("%s: too few tiles to measure", name));
    end else begin
      per_tile = real'(done_cycles[done_cycles.size() - 1] - done_cycles[first + 4]) / real'(count - 5);
      $display("FIGURE %s_cycles_per_tile %0.2f", name, per_tile);
    end
  endtask

  initial begin
    int first;

    wait_cycles(16);
    rst_n_sync = 1'b1;
    wait_cycles(4);

    // X8D24 with compression: encoding bounds and error records
    $display("phase: X8D24 encodings");
    boundary_tiles();
    wait_idle();

    // D32F with compression and negative samples
    $display("phase: D32F encodings");
    set_dst_format = FMT_D32F;
    boundary_tiles();
    push_copy(32'hBF00_0000, 32'd10);
    push_copy(32'h7FFF_FF80, 32'd255);
    push_copy(32'h3F00_0000, 32'd100);
    wait_idle();

    // Resolved D32F tiles
    $display("phase: resolved");
    set_resolve = RESOLVE_MIN;
    boundary_tiles();
    wait_idle();

    // Separate S8 destination, full and resolved
    $display("phase: separate S8 destination");
    set_dst_stencil = 1'b1;
    set_dst_format  = FMT_X8D24;
    set_resolve     = RESOLVE_NONE;
    boundary_tiles();
    wait_idle();
    set_dst_pitch = 12'd4095;
    set_resolve   = RESOLVE_ZERO;
    boundary_tiles();
    wait_idle();

    // D24S8 is always raw
    $display("phase: D24S8");
    set_dst_stencil = 1'b0;
    set_resolve     = RESOLVE_NONE;
    set_dst_format  = FMT_D24S8;
    boundary_tiles();
    wait_idle();

    // S8 copies
    $display("phase: S8 copies");
    set_dst_format = FMT_S8;
    for (int i = 0; i < 10; i++) begin
      push_copy(32'h0, 32'h0, 1'b1);
      if (i % 4 == 1) push_error(24'h0EE_000 + 24'(i));
    end
    wait_idle();

    // Write port stalled while twelve tiles close
    $display("phase: write port stall");
    set_dst_format = FMT_X8D24;
    set_dst_pitch  = 12'd97;
    range_delay_maximum = 8;
    stall_cycles = 200;
    for (int i = 0; i < 12; i++) begin
      push_copy(32'h0001_0000 * i, (i % 3 == 0) ? 32'd200 : (i % 3 == 1) ? 32'd3000 : 32'h00FF_FFFF);
    end
    if (stall_cycles == 0) fail("stall ended before the twelve tiles closed");
    wait_idle();
    range_delay_maximum = 30;

    // Drain waits for drain_ok
    $display("phase: drain_ok held low");
    random_drain = 1'b0;
    drain_ok = 2'b00;
    for (int i = 0; i < 4; i++) push_copy(32'h0002_0000, 32'd40);
    wait_cycles(60);
    if (tiles_done_total != copies_pushed - 4) fail("a tile completed without drain_ok");
    drain_ok = 2'b10;
    wait_cycles(100);
    drain_ok = 2'b11;
    random_drain = 1'b1;
    wait_idle();

    // Sustained rates with the ports always ready
    random_ready = 1'b0;
    random_drain = 1'b0;
    drain_ok = 2'b11;
    range_delay_minimum = 6;
    range_delay_maximum = 6;
    fill_blocks_drain = 1'b1;
    set_dst_format = FMT_X8D24;

    $display("phase: sustained delta8");
    first = done_cycles.size();
    record_gap = 16;
    for (int i = 0; i < 48; i++) push_copy(32'h0000_1000 + i, 32'd200);
    wait_idle();
    measure("delta8", first);

    $display("phase: sustained S8");
    set_dst_format = FMT_S8;
    first = done_cycles.size();
    record_gap = 8;
    for (int i = 0; i < 48; i++) push_copy(32'h0, 32'h0, 1'b1);
    wait_idle();
    measure("s8", first);

    $display("phase: sustained raw");
    set_dst_format = FMT_X8D24;
    first = done_cycles.size();
    record_gap = 32;
    for (int i = 0; i < 24; i++) push_copy(32'h0, 32'h00FF_FFFF);
    wait_idle();
    measure("raw", first);

    if (copies_pushed != slots_freed) fail($sformatf("%0d copies, %0d slots freed", copies_pushed, slots_freed));
    $display("%0d range messages ended out of step", out_of_step);
    if (out_of_step < 20) fail("fewer than 20 range messages ended out of step");
    if (checks == 0) fail("nothing was checked");
    $display("%0d copies, %0d checks", copies_pushed, checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("ERROR: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
