// ============================================================================
// zrop_bank_tb.sv : directed unit bench of the bank partition
// ============================================================================

module zrop_bank_tb;

  import zrop_pkg::*;
  import zrop_bank_reference::*;

  // ==========================================================================
  // Bank under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] req_depth;
  logic [31:0]  req_stencil;
  logic [15:0]  req_ctrl;
  logic [127:0] rsp_depth;
  logic [31:0]  rsp_stencil;
  logic [15:0]  rsp_side;
  logic [1:0]   cfg_src_format;
  logic [1:0]   cfg_dst_format;
  logic [1:0]   cfg_resolve;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  always #5 clk = ~clk;

  zrop_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_depth      (req_depth),
    .req_stencil    (req_stencil),
    .req_ctrl       (req_ctrl),
    .rsp_depth      (rsp_depth),
    .rsp_stencil    (rsp_stencil),
    .rsp_side       (rsp_side),
    .cfg_src_format (cfg_src_format),
    .cfg_dst_format (cfg_dst_format),
    .cfg_resolve    (cfg_resolve),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Expected state
  // ==========================================================================

  logic [127:0] memory_depth   [32][16];
  logic [15:0]  memory_known   [32][16];
  logic [31:0]  memory_stencil [32][16];
  logic         stencil_known  [32][16];

  logic         range_empty;
  logic [31:0]  range_min;
  logic [31:0]  range_max;
  logic [69:0]  expected_messages [$];
  int           open_slot;
  int           drain_slot;
  int           drain_index;

  typedef struct {
    int           cycle;
    logic [127:0] depth;
    logic [15:0]  known;
    logic [31:0]  stencil;
    logic         stencil_valid;
  } drain_word_t;

  drain_word_t  expected_words [$];

  int           cycle;
  logic         checking;
  int           passed;
  int           failed;
  int           rmw_reads;
  int           full_cycles;
  logic [69:0]  message;
  int           beats;

  task automatic expect_true(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // ==========================================================================
  // Response checks, once a cycle
  // ==========================================================================

  task automatic check_outputs();
    if (expected_words.size() != 0 && expected_words[0].cycle == cycle) begin
      drain_word_t word;
      logic [127:0] mask;
      word = expected_words.pop_front();
      for (int b = 0; b < 16; b++) begin
        mask[8*b +: 8] = {8{word.known[b]}};
      end
      expect_true(rsp_side[SIDE_WORD_VALID] === 1'b1, "word valid at the fifth cycle");
      expect_true((rsp_depth & mask) === (word.depth & mask),
                  $sformatf("depth word %032h, expected %032h", rsp_depth, word.depth));
      if (word.stencil_valid) begin
        expect_true(rsp_stencil === word.stencil,
                    $sformatf("stencil word %08h, expected %08h", rsp_stencil, word.stencil));
      end
    end else begin
      expect_true(rsp_side[SIDE_WORD_VALID] === 1'b0, "word valid only with a drain word");
    end

    // Range beats
    if (rsp_side[SIDE_RANGE_VALID]) begin
      message[14*beats +: 14] = rsp_side[13:0];
      beats++;
      if (beats == RANGE_BEATS) begin
        beats = 0;
        if (expected_messages.size() == 0) begin
          expect_true(1'b0, "range message with none expected");
        end else begin
          logic [69:0] expected;
          expected = expected_messages.pop_front();
          expect_true(message === expected,
                      $sformatf("range message %018h, expected %018h", message, expected));
        end
      end
    end else begin
      expect_true(beats == 0, "range beats are consecutive");
    end
  endtask

  always @(posedge clk) begin
    if (|dut.u_merge.launch_read) begin
      rmw_reads++;
    end
    if (&dut.u_merge.busy) begin
      full_cycles++;
    end
  end

  // ==========================================================================
  // Request cycles
  // ==========================================================================

  // A drain read is answered in the fifth cycle, counting its own as the first.
  task automatic step(input logic [15:0] ctrl, input logic [127:0] depth, input logic [31:0] stencil);
    @(negedge clk);
    cycle++;
    if (checking) begin
      check_outputs();
    end
    if (ctrl[CTRL_RD]) begin
      drain_word_t word;
      word.cycle         = cycle + BANK_LATENCY - 1;
      word.depth         = memory_depth[drain_slot][drain_index];
      word.known         = memory_known[drain_slot][drain_index];
      word.stencil       = memory_stencil[drain_slot][drain_index];
      word.stencil_valid = stencil_known[drain_slot][drain_index];
      if (cfg_dst_format == FMT_D24S8 || cfg_dst_format == FMT_S8) begin
        word.stencil       = 32'd0;
        word.stencil_valid = 1'b1;
      end
      expected_words.push_back(word);
      drain_index++;
      if (ctrl[CTRL_RD_LAST]) begin
        drain_slot  = (drain_slot + 1) % 32;
        drain_index = 0;
      end
    end
    req_ctrl    = ctrl;
    req_depth   = depth;
    req_stencil = stencil;
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      step(16'd0, {4{$urandom}}, $urandom);
    end
  endtask

  // Expected stored words of one write
  task automatic reference_write(
    input  logic         fill,
    input  logic         depth_part,
    input  logic         stencil_part,
    input  logic [127:0] depth,
    input  logic [31:0]  stencil,
    output logic [127:0] word,
    output logic [15:0]  enable,
    output logic [31:0]  stencil_word,
    output logic         stencil_write
  );
    logic [3:0][31:0] lanes;
    logic [3:0][7:0]  bytes;
    logic             separate;
    lanes    = depth;
    bytes    = stencil;
    separate = cfg_dst_format == FMT_X8D24 || cfg_dst_format == FMT_D32F;

    if (cfg_dst_format == FMT_S8) begin
      word          = depth;
      enable        = stencil[15:0];
      stencil_word  = 32'd0;
      stencil_write = 1'b0;
      return;
    end

    if (!fill) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] value;
        if (cfg_src_format == FMT_D32F && cfg_dst_format == FMT_D32F) begin
          value = lanes[lane];
        end else if (cfg_dst_format == FMT_D32F) begin
          value = unorm_to_float(lanes[lane][23:0]);
        end else if (cfg_src_format == FMT_D32F) begin
          value = {8'd0, float_to_unorm(lanes[lane])};
        end else begin
          value = {8'd0, lanes[lane][23:0]};
        end
        if (cfg_dst_format == FMT_D24S8) begin
          value[31:24] = bytes[lane];
        end
        lanes[lane] = value;
      end

      if (cfg_resolve != RESOLVE_NONE) begin
        int          pick;
        logic [31:0] best;
        logic [31:0] key;
        pick = 0;
        for (int lane = 0; lane < 4; lane++) begin
          key = (cfg_dst_format == FMT_D32F) ? order_key(lanes[lane]) : {8'd0, lanes[lane][23:0]};
          if (lane == 0) begin
            best = key;
          end else if ((cfg_resolve == RESOLVE_MIN && key < best) || (cfg_resolve == RESOLVE_MAX && key > best)) begin
            best = key;
            pick = lane;
          end
        end
        if (cfg_resolve == RESOLVE_ZERO) begin
          pick = 0;
        end
        lanes[0] = (cfg_dst_format == FMT_D24S8) ? {bytes[0], lanes[pick][23:0]} : lanes[pick];
        lanes[1] = 32'd0;
        lanes[2] = 32'd0;
        lanes[3] = 32'd0;
        bytes    = {24'd0, bytes[0]};
      end
    end

    word          = lanes;
    stencil_word  = bytes;
    stencil_write = separate && stencil_part;
    if (cfg_dst_format == FMT_D24S8) begin
      enable = {4{stencil_part, {3{depth_part}}}};
    end else begin
      enable = {16{depth_part}};
    end

    // Range of the open slot
    if (depth_part) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] value;
        value = (cfg_dst_format == FMT_D32F) ? word[32*lane +: 32] : {8'd0, word[32*lane +: 24]};
        if (lane == 0 || cfg_resolve == RESOLVE_NONE) begin
          if (range_empty || value < range_min) begin
            range_min = value;
          end
          if (range_empty || value > range_max) begin
            range_max = value;
          end
          range_empty = 1'b0;
        end
      end
    end
  endtask

  function automatic logic [15:0] control(
    input logic write,
    input logic fill,
    input logic depth_part,
    input logic stencil_part,
    input int   slot,
    input int   index,
    input logic last
  );
    logic [15:0] value;
    value = '0;
    value[CTRL_WR]                = write;
    value[CTRL_FILL]              = fill;
    value[CTRL_DEPTH_PART]        = depth_part;
    value[CTRL_STENCIL_PART]      = stencil_part;
    value[CTRL_SLOT_LO +: 5]      = 5'(slot);
    value[CTRL_INDEX_LO +: 4]     = 4'(index);
    value[CTRL_LAST]              = last;
    return value;
  endfunction

  task automatic close_range();
    if (range_empty) begin
      expected_messages.push_back({5'd0, 1'b1, 64'd0});
    end else begin
      expected_messages.push_back({5'd0, 1'b0, range_max, range_min});
    end
    range_empty = 1'b1;
    open_slot   = (open_slot + 1) % 32;
  endtask

  task automatic write(
    input logic         fill,
    input logic         depth_part,
    input logic         stencil_part,
    input int           index,
    input logic [127:0] depth,
    input logic [31:0]  stencil,
    input logic         last,
    input logic [15:0]  extra = '0
  );
    logic [127:0] word;
    logic [15:0]  enable;
    logic [31:0]  stencil_word;
    logic         stencil_write;
    reference_write(fill, depth_part, stencil_part, depth, stencil, word, enable, stencil_word, stencil_write);
    for (int b = 0; b < 16; b++) begin
      if (enable[b]) begin
        memory_depth[open_slot][index][8*b +: 8] = word[8*b +: 8];
        memory_known[open_slot][index][b]        = 1'b1;
      end
    end
    if (stencil_write) begin
      memory_stencil[open_slot][index] = stencil_word;
      stencil_known[open_slot][index]  = 1'b1;
    end
    step(control(1'b1, fill, depth_part, stencil_part, open_slot, index, last) | extra, depth, stencil);
    if (last) begin
      close_range();
    end
  endtask

  task automatic close_without_write();
    step(control(1'b0, 1'b0, 1'b0, 1'b0, open_slot, 0, 1'b1), '0, '0);
    close_range();
  endtask

  task automatic wait_ranges();
    int waited;
    waited = 0;
    while ((expected_messages.size() != 0 || beats != 0) && waited < 200) begin
      idle(1);
      waited++;
    end
    expect_true(expected_messages.size() == 0, "range message sent after the close");
  endtask

  // Drain one slot, one word a cycle
  function automatic logic [15:0] drain_control(input int index, input int words);
    logic [15:0] ctrl;
    ctrl = '0;
    ctrl[CTRL_RD]      = 1'b1;
    ctrl[CTRL_RD_LAST] = index == words - 1;
    return ctrl;
  endfunction

  task automatic drain(input int words);
    for (int index = 0; index < words; index++) begin
      step(drain_control(index, words), {4{$urandom}}, $urandom);
    end
  endtask

  task automatic settle();
    idle(8);
    expect_true(expected_words.size() == 0, "every drain word returned");
  endtask

  task automatic forget_slot(input int slot);
    for (int index = 0; index < 16; index++) begin
      memory_known[slot][index]  = '0;
      stencil_known[slot][index] = 1'b0;
    end
  endtask

  task automatic configure(input logic [1:0] source, input logic [1:0] destination, input logic [1:0] resolve);
    cfg_src_format = source;
    cfg_dst_format = destination;
    cfg_resolve    = resolve;
    idle(2);
  endtask

  // ==========================================================================
  // Sample values
  // ==========================================================================

  localparam int FLOAT_COUNT = 16;
  localparam logic [31:0] FLOAT_ENDS [FLOAT_COUNT] = '{
    32'h3F800000, 32'h7FC00000, 32'hFFC00000, 32'hBF000000,
    32'h80000000, 32'h00000001, 32'h007FFFFF, 32'h40000000,
    32'h7F800000, 32'hFF800000, 32'h3F000000, 32'h3F7FFFFF,
    32'h00000000, 32'h3EAAAAAB, 32'h33000001, 32'h3F400000
  };

  localparam int UNORM_COUNT = 8;
  localparam logic [23:0] UNORM_ENDS [UNORM_COUNT] = '{
    24'h000000, 24'hFFFFFF, 24'h000001, 24'h800000,
    24'h7FFFFF, 24'h555555, 24'hFFFFFE, 24'h123456
  };

  function automatic logic [127:0] random_words();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A float in [0.5, 1) or its neighbourhood, as the workload uses
  function automatic logic [31:0] depth_float();
    return {1'b0, 8'd126 - 8'($urandom_range(0, 2)), 23'($urandom)};
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic full_tile(input int words, input logic stencil_part, input int drain_words = 0);
    for (int index = 0; index < words; index++) begin
      logic [127:0] depth;
      depth = random_words();
      if (cfg_src_format == FMT_D32F) begin
        for (int lane = 0; lane < 4; lane++) begin
          depth[32*lane +: 32] = (index < FLOAT_COUNT / 4) ? FLOAT_ENDS[4 * index + lane] : depth_float();
        end
      end else if (index < UNORM_COUNT / 4) begin
        for (int lane = 0; lane < 4; lane++) begin
          depth[32*lane +: 24] = UNORM_ENDS[4 * index + lane];
        end
      end
      write(1'b0, 1'b1, stencil_part, index, depth, $urandom, index == words - 1,
            (index < drain_words) ? drain_control(index, drain_words) : 16'd0);
    end
  endtask

  task automatic copy_and_drain(input int words);
    full_tile(words, 1'b1);
    wait_ranges();
    drain(words);
    settle();
  endtask

  // D24S8 halves meeting in the buffer
  task automatic interleaved_halves(input int group, input int gap);
    for (int first = 0; first < 16; first += group) begin
      for (int index = first; index < first + group && index < 16; index++) begin
        write(1'b0, 1'b1, 1'b0, index, random_words(), $urandom, 1'b0);
        idle(gap);
      end
      for (int index = first; index < first + group && index < 16; index++) begin
        write(1'b1, 1'b0, 1'b1, index, random_words(), $urandom, index == 15);
        idle(gap);
      end
    end
  endtask

  // Halves in random order with random gaps, and at most limit words
  // partly written at once
  task automatic random_halves(input int limit, input int gap_percent);
    logic [15:0] depth_done;
    logic [15:0] stencil_done;
    int          written;
    depth_done   = '0;
    stencil_done = '0;
    written      = 0;
    while (written < 32) begin
      int index;
      int open_words;
      logic depth_half;
      index      = $urandom_range(0, 15);
      depth_half = 1'($urandom);
      open_words = 0;
      for (int k = 0; k < 16; k++) begin
        open_words += int'(depth_done[k] ^ stencil_done[k]);
      end
      if (depth_half ? depth_done[index] : stencil_done[index]) begin
        continue;
      end
      if (!depth_done[index] && !stencil_done[index] && open_words >= limit) begin
        continue;
      end
      written++;
      if (depth_half) begin
        depth_done[index] = 1'b1;
        write(1'b0, 1'b1, 1'b0, index, random_words(), $urandom, written == 32);
      end else begin
        stencil_done[index] = 1'b1;
        write(1'b1, 1'b0, 1'b1, index, random_words(), $urandom, written == 32);
      end
      while ($urandom_range(0, 99) < gap_percent) begin
        idle(1);
      end
    end
    wait_ranges();
    drain(16);
    settle();
  endtask

  initial begin
    passed      = 0;
    failed      = 0;
    cycle       = 0;
    checking    = 1'b0;
    beats       = 0;
    rmw_reads   = 0;
    full_cycles = 0;
    open_slot   = 0;
    drain_slot  = 0;
    drain_index = 0;
    range_empty = 1'b1;
    range_min   = '0;
    range_max   = '0;
    for (int slot = 0; slot < 32; slot++) begin
      forget_slot(slot);
    end

    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    req_ctrl       = '0;
    req_depth      = '0;
    req_stencil    = '0;
    cfg_src_format = FMT_X8D24;
    cfg_dst_format = FMT_X8D24;
    cfg_resolve    = RESOLVE_NONE;
    idle(16);
    checking = 1'b1;
    rst_n    = 1'b1;
    idle(4);

    // Plain copy, then one with every conversion and resolve mode
    copy_and_drain(16);

    configure(FMT_X8D24, FMT_D32F, RESOLVE_NONE);
    copy_and_drain(16);

    configure(FMT_D32F, FMT_X8D24, RESOLVE_NONE);
    copy_and_drain(16);

    configure(FMT_D32F, FMT_D32F, RESOLVE_NONE);
    copy_and_drain(16);

    configure(FMT_D32F, FMT_D24S8, RESOLVE_NONE);
    copy_and_drain(16);

    for (int mode = 1; mode < 4; mode++) begin
      configure(FMT_D32F, FMT_D32F, 2'(mode));
      copy_and_drain(16);
      configure(FMT_X8D24, FMT_D24S8, 2'(mode));
      copy_and_drain(16);
      configure(FMT_D24S8, FMT_X8D24, 2'(mode));
      copy_and_drain(16);
    end

    // Fill writes keep the stored word
    configure(FMT_D32F, FMT_X8D24, RESOLVE_MIN);
    for (int index = 0; index < 16; index++) begin
      write(index[0], 1'b1, 1'b1, index, random_words(), $urandom, index == 15);
    end
    wait_ranges();
    drain(16);
    settle();

    // A slot without depth sends an empty range
    configure(FMT_X8D24, FMT_X8D24, RESOLVE_NONE);
    for (int index = 0; index < 16; index++) begin
      write(1'b0, 1'b0, 1'b1, index, random_words(), $urandom, 1'b0);
    end
    close_without_write();
    wait_ranges();
    forget_slot(drain_slot);
    drain(16);
    settle();

    // D24S8 halves merged in the buffer, in pairs and in groups
    configure(FMT_X8D24, FMT_D24S8, RESOLVE_NONE);
    interleaved_halves(1, 0);
    wait_ranges();
    drain(16);
    settle();

    // Groups of the largest size that the spine keeps partly written
    for (int gap = 0; gap < 3; gap++) begin
      interleaved_halves(MERGE_ENTRIES, gap);
      wait_ranges();
      drain(16);
      settle();
    end

    // Every entry busy, each completed word followed by a new one in the
    // next cycle, which takes the entry written at that edge
    for (int delay = 0; delay < 5; delay++) begin
      rmw_reads   = 0;
      full_cycles = 0;
      for (int index = 0; index < MERGE_ENTRIES; index++) begin
        write(1'b1, 1'b0, 1'b1, index, random_words(), $urandom, 1'b0);
      end
      idle(delay);
      for (int index = 0; index < 16; index++) begin
        if (index < 16 - MERGE_ENTRIES) begin
          write(1'b0, 1'b1, 1'b0, index, random_words(), $urandom, 1'b0);
          write(1'b1, 1'b0, 1'b1, index + MERGE_ENTRIES, random_words(), $urandom, 1'b0);
        end else begin
          write(1'b0, 1'b1, 1'b0, index, random_words(), $urandom, index == 15);
        end
      end
      wait_ranges();
      drain(16);
      settle();
      expect_true(full_cycles != 0, "every merge entry busy at once");
      expect_true(rmw_reads == 0, "no entry of an open slot read back");
    end

    // Random order and gaps
    for (int tile = 0; tile < 40; tile++) begin
      random_halves(MERGE_ENTRIES, (tile % 4) * 20);
    end

    // Entries of a closed slot leave by read-modify-write over known bytes
    // Each byte goes once in a copy of a slot, so the partly written words
    // get no full write beside them.
    rmw_reads = 0;
    for (int index = MERGE_ENTRIES - 1; index < 16; index++) begin
      write(1'b0, 1'b1, 1'b1, index, random_words(), $urandom, 1'b0);
    end
    for (int index = 0; index < MERGE_ENTRIES - 1; index++) begin
      write(1'b0, 1'b1, 1'b0, index, random_words(), $urandom, 1'b0);
    end
    close_without_write();
    wait_ranges();
    drain(16);
    settle();
    expect_true(rmw_reads == MERGE_ENTRIES - 1, "a closing slot reads its entries back");

    // A slot closed with every entry partly written
    rmw_reads   = 0;
    full_cycles = 0;
    for (int index = MERGE_ENTRIES; index < 16; index++) begin
      write(1'b0, 1'b1, 1'b1, index, random_words(), $urandom, 1'b0);
    end
    for (int index = 0; index < MERGE_ENTRIES; index++) begin
      write(index[0], 1'b0, 1'b1, index, random_words(), $urandom, index == MERGE_ENTRIES - 1);
    end
    wait_ranges();
    drain(16);
    settle();
    expect_true(full_cycles != 0, "every merge entry busy at the close");
    expect_true(rmw_reads == MERGE_ENTRIES, "a full buffer of a closed slot reads every entry back");

    // S8 words in two halves and whole
    configure(FMT_S8, FMT_S8, RESOLVE_NONE);
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < 4; index++) begin
        if (index == 3) begin
          write(1'b0, 1'b1, 1'b0, index, random_words(), 32'h0000FFFF, 1'b1);
        end else begin
          write(1'b0, 1'b1, 1'b0, index, random_words(), 32'h00000F0F, 1'b0);
          write(1'b1, 1'b1, 1'b0, index, random_words(), 32'h0000F0F0, 1'b0);
        end
      end
      wait_ranges();
      drain(4);
      settle();
    end

    // Filling one pair while the other drains
    configure(FMT_X8D24, FMT_D32F, RESOLVE_NONE);
    full_tile(16, 1'b1);
    wait_ranges();
    full_tile(16, 1'b1, 16);
    wait_ranges();
    drain(16);
    settle();

    $display("zrop_bank_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bank mismatches");
    end
    $finish;
  end

endmodule
