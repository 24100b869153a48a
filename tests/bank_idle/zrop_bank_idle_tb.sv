// ============================================================================
// zrop_bank_idle_tb.sv : bank reads after idle stretches and close writes
// ============================================================================

module zrop_bank_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Codes of the interface specification
  // ==========================================================================

  localparam logic [1:0] X8D24 = 2'd0;
  localparam logic [1:0] D24S8 = 2'd1;
  localparam logic [1:0] D32F  = 2'd2;
  localparam logic [1:0] S8    = 2'd3;

  localparam int WR           = 0;
  localparam int FILL         = 1;
  localparam int DEPTH_PART   = 2;
  localparam int STENCIL_PART = 3;
  localparam int SLOT         = 4;
  localparam int INDEX        = 9;
  localparam int LAST         = 13;
  localparam int RD           = 14;
  localparam int RD_LAST      = 15;

  localparam int WORD_VALID  = 15;
  localparam int RANGE_VALID = 14;

  // A drained word stands at the port four cycles after its read, one
  // cycle before the spine's capture register takes it
  localparam int     LATENCY      = 4;
  localparam int     ERROR_LIMIT  = 20;
  localparam int     WAIT_LIMIT   = 3000;
  localparam longint CYCLE_LIMIT  = 400000;

  // ==========================================================================
  // Clock, reset and the design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  real          period_ns   = 0.909;
  logic         clock_set   = 1'b0;

  logic [127:0] req_depth   = '0;
  logic [31:0]  req_stencil = '0;
  logic [15:0]  req_ctrl    = '0;
  logic [127:0] rsp_depth;
  logic [31:0]  rsp_stencil;
  logic [15:0]  rsp_side;
  logic [1:0]   cfg_src_format = X8D24;
  logic [1:0]   cfg_dst_format = X8D24;
  logic [1:0]   cfg_resolve    = 2'd0;
  logic [3:0]   scan_out;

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
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  initial begin
    wait (clock_set);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  longint cycle  = 0;
  longint errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog at %0d cycles", CYCLE_LIMIT));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Reference of the SRAM words
  // ==========================================================================

  logic [127:0] depth_memory   [2][256];
  logic [31:0]  stencil_memory [2][256];
  logic [15:0]  depth_known    [2][256];
  logic         stencil_known  [2][256];

  // Stencil plane mark of section 8.7 of the interface specification
  logic         marked     = 1'b0;

  // State of the open slot
  logic         open_depth = 1'b0;
  logic [31:0]  open_min   = '1;
  logic [31:0]  open_max   = '0;

  // Closed slots in close order
  typedef struct {
    int          slot;
    logic [1:0]  format;
    logic        depth_written;
    logic [31:0] minimum;
    logic [31:0] maximum;
  } closed_t;

  closed_t closed [$];
  closed_t ranged [$];
  longint  closes       = 0;
  longint  drained      = 0;
  int      drain_index  = 0;
  int      open_slot    = 0;

  function automatic int words_of(logic [1:0] format);
    return format == S8 ? 4 : 16;
  endfunction

  function automatic logic separate(logic [1:0] format);
    return format == X8D24 || format == D32F;
  endfunction

  // Store of one write, for a source format equal to the destination and no
  // resolve, so that the samples are stored as sent
  function automatic void store(int slot, int index, logic depth_part, logic stencil_part,
                                logic [127:0] depth, logic [31:0] stencil);
    int         pair;
    logic [7:0] address;
    logic [15:0] bytes;
    pair    = slot % 2;
    address = 8'((slot / 2) * 16 + index);
    case (cfg_dst_format)
      S8:      bytes = stencil[15:0];
      D24S8:   bytes = {4{stencil_part, {3{depth_part}}}};
      default: bytes = {16{depth_part}};
    endcase
    for (int b = 0; b < 16; b++) begin
      if (bytes[b]) begin
        depth_memory[pair][address][8*b +: 8] = depth[8*b +: 8];
        depth_known[pair][address][b] = 1'b1;
      end
    end
    if (separate(cfg_dst_format) && stencil_part) begin
      stencil_memory[pair][address] = stencil;
      stencil_known[pair][address]  = 1'b1;
    end
    if (stencil_part) begin
      marked = 1'b0;
    end
    if (separate(cfg_dst_format) && depth_part) begin
      open_depth = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (depth[32*s +: 32] < open_min) open_min = depth[32*s +: 32];
        if (depth[32*s +: 32] > open_max) open_max = depth[32*s +: 32];
      end
    end
  endfunction

  function automatic void close_slot();
    closed_t entry;
    entry.slot          = open_slot;
    entry.format        = cfg_dst_format;
    entry.depth_written = open_depth;
    entry.minimum       = open_depth ? open_min : 32'd0;
    entry.maximum       = open_depth ? open_max : 32'd0;
    closed.push_back(entry);
    ranged.push_back(entry);
    closes++;
    open_slot  = (open_slot + 1) % 32;
    open_depth = 1'b0;
    open_min   = '1;
    open_max   = '0;
  endfunction

  // ==========================================================================
  // Data
  // ==========================================================================

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic logic [127:0] random_word(logic [1:0] format);
    logic [127:0] word;
    for (int s = 0; s < 4; s++) begin
      word[32*s +: 32] = random32();
      if (format == X8D24) begin
        word[32*s + 24 +: 8] = 8'd0;
      end
    end
    return word;
  endfunction

  // Never zero, so that a stored stencil word differs from the 0 that a
  // marked bank drains
  function automatic logic [31:0] random_stencil();
    return random32() | 32'h0000_0001;
  endfunction

  // ==========================================================================
  // Request register
  // ==========================================================================

  typedef struct {
    logic         write;
    logic         fill;
    logic         depth_part;
    logic         stencil_part;
    int           index;
    logic         last;
    logic [127:0] depth;
    logic [31:0]  stencil;
  } write_t;

  typedef struct {
    longint       due;
    int           slot;
    int           index;
    logic [127:0] depth;
    logic [15:0]  depth_known;
    logic [31:0]  stencil;
  } expect_t;

  expect_t expected [$];

  // One request in the next cycle, with a write of the open slot, a drain
  // read of the oldest closed slot, or both
  // The request changes in the middle of its cycle, where the cycle count is
  // settled, and the bank takes it at the edge that ends the cycle.
  task automatic issue(write_t write, logic read);
    logic [15:0]  ctrl;
    longint       now;
    expect_t      word;
    closed_t      head;
    int           pair;
    logic [7:0]   address;

    @(negedge clk);
    now  = cycle;
    ctrl = '0;

    if (write.write || write.last) begin
      ctrl[WR]           = write.write;
      ctrl[FILL]         = write.fill;
      ctrl[DEPTH_PART]   = write.depth_part;
      ctrl[STENCIL_PART] = write.stencil_part;
      ctrl[SLOT +: 5]    = 5'(open_slot);
      ctrl[INDEX +: 4]   = 4'(write.index);
      ctrl[LAST]         = write.last;
      if (write.write) begin
        store(open_slot, write.index, write.depth_part, write.stencil_part, write.depth, write.stencil);
      end
      if (write.last) begin
        close_slot();
      end
    end

    if (read && closed.size() == 0) begin
      fail("drain read with no slot closed");
      read = 1'b0;
    end

    if (read) begin
      head    = closed[0];
      pair    = head.slot % 2;
      address = 8'((head.slot / 2) * 16 + drain_index);
      word.due         = now + LATENCY;
      word.slot        = head.slot;
      word.index       = drain_index;
      word.depth       = depth_memory[pair][address];
      word.depth_known = depth_known[pair][address];
      word.stencil     = separate(head.format) && !marked ? stencil_memory[pair][address] : 32'd0;
      if (separate(head.format) && !marked && !stencil_known[pair][address]) begin
        fail($sformatf("slot %0d index %0d has no known stencil word", head.slot, drain_index));
      end
      expected.push_back(word);
      ctrl[RD] = 1'b1;
      if (drain_index == words_of(head.format) - 1) begin
        ctrl[RD_LAST] = 1'b1;
        drain_index   = 0;
        drained++;
        void'(closed.pop_front());
      end else begin
        drain_index++;
      end
    end

    req_ctrl    = ctrl;
    req_depth   = write.write ? write.depth : 128'(random_word(D32F));
    req_stencil = write.stencil;
    if (!write.write) begin
      req_stencil = random32();
    end
  endtask

  write_t no_write = '{write: 1'b0, fill: 1'b0, depth_part: 1'b0, stencil_part: 1'b0, index: 0, last: 1'b0,
                       depth: '0, stencil: '0};

  task automatic idle(int cycles);
    repeat (cycles) issue(no_write, 1'b0);
  endtask

  function automatic write_t word_write(int index, logic depth_part, logic stencil_part, logic last);
    write_t write;
    write.write        = 1'b1;
    write.fill         = random32() % 2 == 0;
    write.depth_part   = depth_part;
    write.stencil_part = stencil_part;
    write.index        = index;
    write.last         = last;
    write.depth        = random_word(cfg_dst_format);
    write.stencil      = random_stencil();
    // A D24S8 sample carries its stencil byte in bits 31:24 as well
    if (cfg_dst_format == D24S8) begin
      for (int s = 0; s < 4; s++) begin
        write.depth[32*s + 24 +: 8] = write.stencil[8*s +: 8];
      end
    end
    return write;
  endfunction

  function automatic write_t s8_write(int index, logic [15:0] enable, logic last);
    write_t write;
    write         = word_write(index, 1'b0, 1'b1, last);
    write.fill    = 1'b0;
    write.stencil = {16'(random32()), enable};
    return write;
  endfunction

  // A write that covers neither part, sent in a cycle with no other write
  // or last
  task automatic send_mark();
    @(negedge clk);
    req_ctrl              = '0;
    req_ctrl[WR]          = 1'b1;
    req_ctrl[SLOT +: 5]   = 5'(open_slot);
    req_depth             = random_word(D32F);
    req_stencil           = random32();
    marked                = 1'b1;
  endtask

  function automatic write_t last_only();
    write_t write;
    write      = no_write;
    write.last = 1'b1;
    return write;
  endfunction

  // ==========================================================================
  // Responses and range messages
  // ==========================================================================
  // Each output is judged in the middle of the cycle in which it stands at
  // the port, the cycle before the spine's capture register takes it.

  longint       ranges_begun = 0;
  longint       ranges_done  = 0;
  int           beat         = 0;
  logic [69:0]  message;

  always @(negedge clk) begin
    if (rst_n && cycle > 30) begin
      if (expected.size() != 0 && expected[0].due < cycle) begin
        fail($sformatf("slot %0d index %0d never came out", expected[0].slot, expected[0].index));
        void'(expected.pop_front());
      end
      if (expected.size() != 0 && expected[0].due == cycle) begin
        expect_t word;
        word = expected.pop_front();
        if (rsp_side[WORD_VALID] !== 1'b1) begin
          fail($sformatf("no word valid for slot %0d index %0d, %0d cycles after its read", word.slot, word.index,
                         LATENCY));
        end
        for (int b = 0; b < 16; b++) begin
          if (word.depth_known[b] && rsp_depth[8*b +: 8] !== word.depth[8*b +: 8]) begin
            fail($sformatf("slot %0d index %0d depth %h, expected %h (known bytes %h)", word.slot, word.index,
                           rsp_depth, word.depth, word.depth_known));
            break;
          end
        end
        if (rsp_stencil !== word.stencil) begin
          fail($sformatf("slot %0d index %0d stencil %h, expected %h", word.slot, word.index, rsp_stencil,
                         word.stencil));
        end
      end else if (rsp_side[WORD_VALID] !== 1'b0) begin
        fail("word valid with no drain read due");
      end

      // Range messages, five consecutive beats
      if (rsp_side[RANGE_VALID] === 1'b1) begin
        if (beat == 0) begin
          ranges_begun++;
        end
        message[14*beat +: 14] = rsp_side[13:0];
        beat++;
        if (beat == 5) begin
          check_range(message);
          beat = 0;
          ranges_done++;
        end
      end else if (beat != 0) begin
        fail($sformatf("range message cut after %0d beats", beat));
        beat = 0;
      end
    end
  end

  // The values are judged for X8D24 and D32F slots, whose samples are the
  // words sent, and the empty flag for D24S8 slots
  function automatic void check_range(logic [69:0] bits);
    closed_t entry;
    if (ranged.size() == 0) begin
      fail("range message with no slot closed");
      return;
    end
    entry = ranged.pop_front();
    if (separate(entry.format)) begin
      if (bits[64] !== !entry.depth_written || bits[31:0] !== entry.minimum || bits[63:32] !== entry.maximum) begin
        fail($sformatf("range of slot %0d: empty %b min %h max %h, expected %b %h %h", entry.slot, bits[64],
                       bits[31:0], bits[63:32], !entry.depth_written, entry.minimum, entry.maximum));
      end
    end
  endfunction

  task automatic wait_ranges(longint count);
    longint start;
    start = cycle;
    while (ranges_done < count) begin
      issue(no_write, 1'b0);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("range message %0d did not come within %0d cycles", count, WAIT_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Slot plans
  // ==========================================================================

  // Every word of a slot in full, both parts, last on the final word
  task automatic plan_full(ref write_t plan [$], input logic depth_part, input logic stencil_part);
    plan.delete();
    for (int i = 0; i < 16; i++) begin
      plan.push_back(word_write(i, depth_part, stencil_part, i == 15));
    end
  endtask

  // Plans of a destination with a stencil surface, chosen by the slot
  // 0: depth only, so the stencil words drain as they were
  // 1: both parts
  // 2: depth only, and one stencil-only write, so the other words keep
  //    their stencil words
  // 3: closed with no write at all
  // Without a stencil surface only plans 0 and 3 are sent.
  task automatic plan_plane(ref write_t plan [$], input int slot, input logic surface);
    case (surface ? slot % 4 : 3 * (slot % 2))
      0: plan_full(plan, 1'b1, 1'b0);
      1: plan_full(plan, 1'b1, 1'b1);
      2: begin
        plan_full(plan, 1'b1, 1'b0);
        plan[15].last = 1'b0;
        plan.push_back(word_write(7, 1'b0, 1'b1, 1'b1));
      end
      default: begin
        plan.delete();
        plan.push_back(last_only());
      end
    endcase
  endtask

  // Write a slot with one request a cycle
  task automatic write_slot(write_t plan [$]);
    foreach (plan[k]) begin
      issue(plan[k], 1'b0);
    end
  endtask

  // Drain the oldest slot after a stretch, with gaps between its reads
  task automatic drain_slot(int first_gap, int word_gap);
    int words;
    words = words_of(closed[0].format);
    idle(first_gap);
    for (int i = 0; i < words; i++) begin
      if (i != 0) begin
        idle(word_gap);
      end
      issue(no_write, 1'b1);
    end
  endtask

  // Drain the oldest slot while the next slot of its pair is written: a
  // read whose edge follows a full write's edge on the same SRAMs. A write
  // in cycle t takes the edge ending t+4 and a read in t+1 the edge ending
  // t+3, so the two never meet. The closing request waits for the last
  // read, since a pair is not drained while a closed slot of it has no
  // range yet.
  task automatic drain_beside(int first_gap, write_t plan [$]);
    int words;
    int written;
    words   = words_of(closed[0].format);
    written = 0;
    idle(first_gap);
    issue(no_write, 1'b1);
    for (int i = 1; i < words || written < plan.size(); i++) begin
      if (written < plan.size() && (!plan[written].last || i >= words)) begin
        issue(plan[written], 1'b0);
        written++;
      end
      if (i < words) begin
        issue(no_write, 1'b1);
      end
    end
  endtask

  task automatic drain_all();
    while (closed.size() != 0) begin
      wait_ranges(drained + 1);
      drain_slot(0, 0);
    end
    idle(8);
  endtask

  task automatic configure(logic [1:0] format);
    drain_all();
    cfg_src_format <= format;
    cfg_dst_format <= format;
    idle(4);
  endtask

  // ==========================================================================
  // Rounds
  // ==========================================================================

  int idle_cycles = 500;

  // A round of all 32 slots of an X8D24 or D32F destination, written in
  // full (mode 0), with a stencil surface (1) or without one (2)
  // The first drain of each pair comes after a stretch with no access to
  // its SRAMs, and the words of slots 4 and 5 each after a shorter one. The
  // other slots drain beside the writes of the slot two ahead. Without a
  // stencil surface the banks are marked once after the settings change.
  task automatic round_separate(logic [1:0] format, int mode);
    write_t plan [$];
    configure(format);
    if (mode == 2) begin
      send_mark();
      idle(4);
    end
    for (int s = 0; s < 2; s++) begin
      if (mode != 0) plan_plane(plan, open_slot, mode == 1); else plan_full(plan, 1'b1, 1'b1);
      write_slot(plan);
    end
    for (int s = 0; s < 32; s++) begin
      wait_ranges(drained + 1);
      if (s + 2 < 32) begin
        if (mode != 0) plan_plane(plan, open_slot, mode == 1); else plan_full(plan, 1'b1, 1'b1);
      end else begin
        plan.delete();
      end
      if (s < 2) begin
        drain_beside(idle_cycles, plan);
      end else if (s == 4 || s == 5) begin
        drain_slot(idle_cycles / 8, idle_cycles / 8);
        write_slot(plan);
      end else begin
        drain_beside(0, plan);
      end
    end
    drain_all();
  endtask

  // S8 copies, whose stencil lies in the depth SRAMs
  // Each slot writes one word in full, one in two pieces on consecutive
  // cycles, and leaves one partly written at its close, either on the
  // closing request itself or on the request before it.
  task automatic round_s8();
    write_t plan [$];
    configure(S8);
    for (int s = 0; s < 32; s++) begin
      plan.delete();
      if (s % 2 == 0) begin
        plan.push_back(s8_write(0, 16'hFFFF, 1'b0));
        plan.push_back(s8_write(3, 16'hFFFF, 1'b0));
        plan.push_back(s8_write(1, 16'h00FF, 1'b0));
        plan.push_back(s8_write(1, 16'hFF00, 1'b0));
        plan.push_back(s8_write(2, 16'h0F0F, 1'b1));
      end else begin
        plan.push_back(s8_write(1, 16'hF00F, 1'b0));
        plan.push_back(s8_write(1, 16'h0FF0, 1'b0));
        plan.push_back(s8_write(2, 16'h3C3C, 1'b0));
        plan.push_back(s8_write(0, 16'hFFFF, 1'b1));
      end
      // The first slot of each pair opens after a stretch, so that its
      // first access is a write and its read-modify-write read follows
      if (s < 2) begin
        idle(idle_cycles);
      end
      write_slot(plan);
      wait_ranges(closes);
      drain_slot(s < 2 ? idle_cycles : 0, 0);
    end
    drain_all();
  endtask

  // D24S8 copies with words partly written at the close
  // Slots 0, 1, 4 and 5 hold one depth-only write with last, after a
  // stretch, so that the read-modify-write read is its pair's first access
  // for the whole stretch and comes at the first edge after the partial
  // write. The others complete word 14 from two parts on consecutive cycles
  // and close on a stencil-only write of word 15.
  task automatic round_d24s8(int slots);
    write_t plan [$];
    configure(D24S8);
    for (int s = 0; s < slots; s++) begin
      plan.delete();
      if ((s / 2) % 2 == 0) begin
        idle(idle_cycles);
        plan.push_back(word_write(s % 16, 1'b1, 1'b0, 1'b1));
      end else begin
        for (int i = 0; i < 14; i++) begin
          plan.push_back(word_write(i, 1'b1, 1'b1, 1'b0));
        end
        plan.push_back(word_write(14, 1'b1, 1'b0, 1'b0));
        plan.push_back(word_write(14, 1'b0, 1'b1, 1'b0));
        plan.push_back(word_write(15, 1'b0, 1'b1, 1'b1));
      end
      write_slot(plan);
      wait_ranges(closes);
      drain_slot(s < 2 ? idle_cycles : 0, 0);
    end
    drain_all();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int p = 0; p < 2; p++) begin
      for (int a = 0; a < 256; a++) begin
        depth_known[p][a]   = '0;
        stencil_known[p][a] = 1'b0;
      end
    end
    clock_set = 1'b1;

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Every word and stencil word written, then read after the stretches
    round_separate(X8D24, 0);

    // S8 copies leave the stencil SRAMs as they are
    round_s8();

    // X8D24 and D32F with and without a stencil surface. The first round
    // with a surface after the mark sends a stencil part before its first
    // drain, which clears the mark.
    round_separate(X8D24, 1);
    round_separate(X8D24, 2);
    round_separate(D32F, 2);
    round_separate(D32F, 1);

    // Partly written words left at the close
    round_d24s8(8);

    idle(20);
    if (expected.size() != 0) begin
      fail($sformatf("%0d drained words never came out", expected.size()));
    end
    $display("zrop_bank_idle_tb seed %0d idle %0d: %0d slots closed, %0d drained, %0d ranges, %0d cycles, %0d errors",
             seed, idle_cycles, closes, drained, ranges_done, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
