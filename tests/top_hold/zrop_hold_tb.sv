// ============================================================================
// zrop_hold_tb.sv : top-level testbench of the tile hold
// ============================================================================

module zrop_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zrop_tb_pkg::*;

  localparam int     ERROR_LIMIT = 20;
  localparam int     STALL_LIMIT = 4000;
  localparam longint CYCLE_LIMIT = 60000;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic          clk            = 1'b0;
  logic          pclk           = 1'b0;
  logic          rst_n          = 1'b1;
  logic          presetn        = 1'b1;
  real           period_ns      = 0.909;
  real           pclk_period_ns = 10.0;
  realtime       clk_high       = 0.454;
  realtime       clk_low        = 0.455;
  realtime       pclk_phase     = 3.137;
  logic          clocks_set     = 1'b0;

  logic          fab_rreq_valid;
  logic          fab_rreq_ready;
  logic [39:0]   fab_rreq_addr;
  logic [5:0]    fab_rreq_beats;
  logic          fab_rdat_valid;
  logic          fab_rdat_ready;
  logic [255:0]  fab_rdat_data;
  logic          fab_wr_valid;
  logic          fab_wr_ready;
  logic [39:0]   fab_wr_addr;
  logic [255:0]  fab_wr_data;
  logic          desc_valid     = 1'b0;
  logic          desc_ready;
  logic [95:0]   desc_data      = '0;
  logic          stat_valid;
  logic          stat_ready     = 1'b0;
  logic [23:0]   stat_tile;
  logic [1:0]    stat_encoding;
  logic          stat_error;
  logic          stat_irq;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [8:0]    scan_out;

  zrop dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_rreq_valid (fab_rreq_valid),
    .fab_rreq_ready (fab_rreq_ready),
    .fab_rreq_addr  (fab_rreq_addr),
    .fab_rreq_beats (fab_rreq_beats),
    .fab_rdat_valid (fab_rdat_valid),
    .fab_rdat_ready (fab_rdat_ready),
    .fab_rdat_data  (fab_rdat_data),
    .fab_wr_valid   (fab_wr_valid),
    .fab_wr_ready   (fab_wr_ready),
    .fab_wr_addr    (fab_wr_addr),
    .fab_wr_data    (fab_wr_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .stat_valid     (stat_valid),
    .stat_ready     (stat_ready),
    .stat_tile      (stat_tile),
    .stat_encoding  (stat_encoding),
    .stat_error     (stat_error),
    .stat_irq       (stat_irq),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  zrop_tb_fabric fabric (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_rreq_valid (fab_rreq_valid),
    .fab_rreq_ready (fab_rreq_ready),
    .fab_rreq_addr  (fab_rreq_addr),
    .fab_rreq_beats (fab_rreq_beats),
    .fab_rdat_valid (fab_rdat_valid),
    .fab_rdat_ready (fab_rdat_ready),
    .fab_rdat_data  (fab_rdat_data),
    .fab_wr_valid   (fab_wr_valid),
    .fab_wr_ready   (fab_wr_ready),
    .fab_wr_addr    (fab_wr_addr),
    .fab_wr_data    (fab_wr_data)
  );

  zrop_tb_apb apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  initial begin
    wait (clocks_set);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    wait (clocks_set);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string         test         = "rows";
  int unsigned   seed         = 1;
  int unsigned   latency      = 1;
  logic [63:0]   random_state = 64'h3C6E_F372_FE94_F82B;
  longint        errors       = 0;
  longint        cycle        = 0;
  logic          armed        = 1'b0;
  logic          verbose      = 1'b0;

  function automatic void finish_run();
    longint total;
    total = errors + fabric.violations + apb.violations;
    $display("%s seed %0d: %0d copies, %0d cycles, %0d errors", test, seed, finished, cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors + fabric.violations + apb.violations >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = xorshift(random_state);
    return random_state[31:0];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random32() % limit;
  endfunction

  function automatic logic chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog at %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // Copies are kept in descriptor order and never removed. Those from
  // finished up to taken are in flight. A copy's outcome is computed when it
  // is queued, from the fabric memory as the copies queued before it leave
  // it, so later copies of one tile see the writes of the earlier ones.

  localparam int REGION_SRC         = 0;
  localparam int REGION_SRC_STENCIL = 1;
  localparam int REGION_DST         = 2;

  typedef struct packed {
    descriptor_t     desc;
    plan_t           plan;
    logic [1:0]      encoding;
    logic [5:0]      main_beats;
    logic [5:0]      main_span;
    logic [5:0]      separate_beats;
    logic [31:0]     main_written;
    logic [31:0]     separate_written;
    logic [3:0][31:0] beats_read;
    logic            read_seen;
    logic [63:0]     taken_at;
    logic [63:0]     read_at;
    logic [63:0]     written_at;
    logic [63:0]     last_offered_at;
    region_t         main_expected;
    region_t         separate_expected;
  } copy_t;

  settings_t     current        = '0;
  copy_t         copies [$];
  int            taken          = 0;
  int            finished       = 0;
  logic [255:0]  expected_memory [logic [34:0]];

  longint        done_count     = 0;
  longint        beats_checked  = 0;
  longint        last_progress  = 0;
  longint        status_cycles [$];

  function automatic logic [255:0] memory_beat(logic [39:0] address);
    if (expected_memory.exists(address[39:5])) begin
      return expected_memory[address[39:5]];
    end
    return fabric.peek(address);
  endfunction

  function automatic region_t memory_region(logic [39:0] address, int beats);
    region_t region;
    region = '0;
    for (int b = 0; b < beats; b++) begin
      region[b] = memory_beat(address + 40'(32 * b));
    end
    return region;
  endfunction

  function automatic void queue_copy(logic [23:0] tile, logic [63:0] mask, logic copy_depth,
                                     logic copy_stencil, logic [1:0] src_encoding,
                                     logic [1:0] dst_encoding);
    copy_t copy;
    region_t out_main;
    region_t out_separate;
    logic [1:0] encoding;

    copy = '0;
    copy.desc.mask = mask;
    copy.desc.tile = tile;
    copy.desc.copy_depth = copy_depth;
    copy.desc.copy_stencil = copy_stencil;
    copy.desc.src_encoding = src_encoding;
    copy.desc.dst_encoding = dst_encoding;
    copy.plan = plan_copy(copy.desc, current);
    copy_tile(copy.desc, current,
              memory_region(copy.plan.src_address, 32),
              memory_region(copy.plan.src_stencil_address, 8),
              memory_region(copy.plan.dst_address, 32),
              memory_region(copy.plan.dst_stencil_address, 8),
              out_main, out_separate, encoding);
    copy.encoding = encoding;
    copy.main_expected = out_main;
    copy.separate_expected = out_separate;
    copy.main_beats = copy.plan.s8 ? 6'd8 : 6'(encoded_beats(encoding, copy.plan.resolved));
    copy.main_span = (copy.plan.s8 || copy.plan.resolved) ? 6'd8 : 6'd32;
    copy.separate_beats = copy.plan.dst_stencil_used ? copy.plan.dst_stencil_beats : 6'd0;
    for (int b = 0; b < int'(copy.main_beats); b++) begin
      expected_memory[copy.plan.dst_address[39:5] + 35'(b)] = out_main[b];
    end
    for (int b = 0; b < int'(copy.separate_beats); b++) begin
      expected_memory[copy.plan.dst_stencil_address[39:5] + 35'(b)] = out_separate[b];
    end
    if (verbose) begin
      $display("copy %0d: tile %h mask %h planes %b%b encodings %0d/%0d -> %0d", copies.size(), tile, mask,
               copy_depth, copy_stencil, src_encoding, dst_encoding, encoding);
    end
    copies.push_back(copy);
  endfunction

  // Byte range of one region that a copy may read, the last being the
  // destination's stencil tile
  function automatic logic region_of(int index, int region, output logic [39:0] start, output int beats);
    plan_t plan;
    plan = copies[index].plan;
    case (region)
      REGION_SRC: begin
        start = plan.src_address;
        beats = plan.s8 ? 8 : 32;
        return 1'b1;
      end
      REGION_SRC_STENCIL: begin
        start = plan.src_stencil_address;
        beats = 8;
        return plan.src_stencil_used;
      end
      REGION_DST: begin
        start = plan.dst_address;
        beats = int'(copies[index].main_span);
        return 1'b1;
      end
      default: begin
        start = plan.dst_stencil_address;
        beats = int'(plan.dst_stencil_beats);
        return plan.dst_stencil_used;
      end
    endcase
  endfunction

  // Earlier copies of the same tile must have had every write beat taken
  // by the first read of a copy
  function automatic void check_hold(int index);
    for (int earlier = index - 1; earlier >= 0; earlier--) begin
      if (copies[earlier].desc.tile == copies[index].desc.tile) begin
        if (earlier >= finished &&
            (copies[earlier].main_written != beat_mask(copies[earlier].main_beats) ||
             copies[earlier].separate_written != beat_mask(copies[earlier].separate_beats))) begin
          fail($sformatf("read for copy %0d of tile %h issued before the last write beat of copy %0d",
                         index, copies[index].desc.tile, earlier));
        end
        return;
      end
    end
  endfunction

  function automatic logic [31:0] beat_mask(logic [5:0] beats);
    return beats >= 6'd32 ? '1 : (32'd1 << beats) - 32'd1;
  endfunction

  // A read request goes to the oldest copy in flight that has not yet read
  // those beats. Two copies of one tile read the same addresses.
  function automatic void check_read(logic [39:0] address, logic [5:0] beats);
    logic [39:0] start;
    logic [31:0] wanted;
    int size;
    int first;

    for (int index = finished; index < taken; index++) begin
      for (int region = 0; region < 4; region++) begin
        if (region_of(index, region, start, size) && address >= start &&
            address < start + 40'(32 * size)) begin
          first = int'((address - start) >> 5);
          if (first + int'(beats) > size) begin
            fail($sformatf("read of %0d beats at %h runs past its tile", beats, address));
            return;
          end
          wanted = beat_mask(beats) << first;
          if ((copies[index].beats_read[region] & wanted) == '0) begin
            copies[index].beats_read[region] |= wanted;
            if (!copies[index].read_seen) begin
              copies[index].read_seen = 1'b1;
              copies[index].read_at = 64'(cycle);
              if (verbose) begin
                $display("cycle %0d: first read of copy %0d, tile %h", cycle, index, copies[index].desc.tile);
              end
              check_hold(index);
            end
            return;
          end
        end
      end
    end
    fail($sformatf("read of %0d beats at %h belongs to no copy in flight", beats, address));
  endfunction

  // Write beats go to the oldest copy in flight that has not yet written them
  function automatic void check_write(logic [39:0] address, logic [255:0] data);
    logic [39:0] start;
    int beat;

    for (int index = finished; index < taken; index++) begin
      start = copies[index].plan.dst_address;
      if (address >= start && address < start + 40'(32 * copies[index].main_span)) begin
        beat = int'((address - start) >> 5);
        if (beat >= int'(copies[index].main_beats)) begin
          fail($sformatf("tile %h: write to %h lies past its %0d encoded beats", copies[index].desc.tile,
                         address, copies[index].main_beats));
          return;
        end
        if (!copies[index].main_written[beat]) begin
          if (data !== copies[index].main_expected[beat]) begin
            fail($sformatf("copy %0d of tile %h beat %0d at %h: wrote %h, expected %h", index,
                           copies[index].desc.tile, beat, address, data, copies[index].main_expected[beat]));
          end
          copies[index].main_written[beat] = 1'b1;
          copies[index].written_at = 64'(cycle);
          beats_checked++;
          return;
        end
      end
      start = copies[index].plan.dst_stencil_address;
      if (copies[index].separate_beats != 0 && address >= start &&
          address < start + 40'(32 * copies[index].separate_beats)) begin
        beat = int'((address - start) >> 5);
        if (!copies[index].separate_written[beat]) begin
          if (data !== copies[index].separate_expected[beat]) begin
            fail($sformatf("copy %0d of tile %h stencil beat %0d at %h: wrote %h, expected %h", index,
                           copies[index].desc.tile, beat, address, data,
                           copies[index].separate_expected[beat]));
          end
          copies[index].separate_written[beat] = 1'b1;
          copies[index].written_at = 64'(cycle);
          beats_checked++;
          return;
        end
      end
    end
    fail($sformatf("write to %h belongs to no copy in flight", address));
  endfunction

  // The copy that check_write would give a beat to, without marking it
  function automatic int write_owner(logic [39:0] address);
    logic [39:0] start;
    int beat;

    for (int index = finished; index < taken; index++) begin
      start = copies[index].plan.dst_address;
      if (address >= start && address < start + 40'(32 * copies[index].main_span)) begin
        beat = int'((address - start) >> 5);
        if (beat >= int'(copies[index].main_beats) || !copies[index].main_written[beat]) begin
          return index;
        end
      end
      start = copies[index].plan.dst_stencil_address;
      if (copies[index].separate_beats != 0 && address >= start &&
          address < start + 40'(32 * copies[index].separate_beats)) begin
        beat = int'((address - start) >> 5);
        if (!copies[index].separate_written[beat]) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  function automatic int beats_left(int index);
    return $countones(beat_mask(copies[index].main_beats) & ~copies[index].main_written) +
           $countones(beat_mask(copies[index].separate_beats) & ~copies[index].separate_written);
  endfunction

  function automatic logic later_copy_queued(int index);
    for (int later = index + 1; later < copies.size(); later++) begin
      if (copies[later].desc.tile == copies[index].desc.tile) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic later_copy_taken(int index);
    for (int later = index + 1; later < taken; later++) begin
      if (copies[later].desc.tile == copies[index].desc.tile) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Status against the oldest copy in flight
  function automatic void check_status(logic [23:0] tile, logic [1:0] encoding, logic error);
    int index;

    if (finished == taken) begin
      fail($sformatf("status for tile %h with no copy in flight", tile));
      return;
    end
    index = finished;
    finished++;
    status_cycles.push_back(cycle);
    if (!error) begin
      done_count++;
    end
    if (tile !== copies[index].desc.tile || error !== 1'b0) begin
      fail($sformatf("status tile %h error %b, expected tile %h error 0", tile, error,
                     copies[index].desc.tile));
      return;
    end
    if (encoding !== copies[index].encoding) begin
      fail($sformatf("status of tile %h gives encoding %0d, expected %0d", tile, encoding,
                     copies[index].encoding));
    end
    if (copies[index].main_written != beat_mask(copies[index].main_beats) ||
        copies[index].separate_written != beat_mask(copies[index].separate_beats)) begin
      fail($sformatf("status of copy %0d, tile %h, before its last write beat", index, tile));
      return;
    end

    // A later copy of the tile may already have written it
    if (later_copy_taken(index)) begin
      return;
    end
    for (int b = 0; b < int'(copies[index].main_beats); b++) begin
      if (fabric.peek(copies[index].plan.dst_address + 40'(32 * b)) !== copies[index].main_expected[b]) begin
        fail($sformatf("tile %h beat %0d differs after its status", tile, b));
        break;
      end
    end
    for (int b = 0; b < int'(copies[index].separate_beats); b++) begin
      if (fabric.peek(copies[index].plan.dst_stencil_address + 40'(32 * b)) !==
          copies[index].separate_expected[b]) begin
        fail($sformatf("stencil of tile %h beat %0d differs after its status", tile, b));
        break;
      end
    end
  endfunction

  // ==========================================================================
  // Port monitors and drivers
  // ==========================================================================

  logic          stat_held = 1'b0;
  logic [26:0]   stat_last = '0;
  logic          write_waiting = 1'b0;
  longint        write_offered_at = 0;

  always @(posedge clk) begin
    logic taken_now;
    int owner;

    taken_now = 1'b0;
    if (armed && rst_n) begin

      // Status held until taken
      if (stat_held && (!stat_valid || {stat_tile, stat_encoding, stat_error} != stat_last)) begin
        fail("status changed before it was taken");
      end
      stat_held <= stat_valid && !stat_ready;
      stat_last <= {stat_tile, stat_encoding, stat_error};

      if (fab_rreq_valid && fab_rreq_ready) begin
        if (verbose) begin
          $display("cycle %0d: read of %0d beats at %h", cycle, fab_rreq_beats, fab_rreq_addr);
        end
        check_read(fab_rreq_addr, fab_rreq_beats);
        last_progress = cycle;
      end

      // First cycle of each write beat's offer, kept for a copy's last beat
      if (fab_wr_valid && !write_waiting) begin
        write_offered_at = cycle;
      end
      write_waiting <= fab_wr_valid && !fab_wr_ready;
      if (fab_wr_valid && fab_wr_ready) begin
        owner = write_owner(fab_wr_addr);
        if (owner >= 0 && beats_left(owner) == 1) begin
          copies[owner].last_offered_at = 64'(write_offered_at);
        end
      end

      if (fab_wr_valid && fab_wr_ready) begin
        check_write(fab_wr_addr, fab_wr_data);
        last_progress = cycle;
      end
      if (stat_valid && stat_ready) begin
        if (verbose) begin
          $display("cycle %0d: status of tile %h", cycle, stat_tile);
        end
        check_status(stat_tile, stat_encoding, stat_error);
        last_progress = cycle;
      end
      if (desc_valid && desc_ready) begin
        taken_now = 1'b1;
        copies[taken].taken_at = 64'(cycle);
        if (verbose) begin
          $display("cycle %0d: copy %0d, tile %h, taken", cycle, taken, copies[taken].desc.tile);
        end
        taken++;
        last_progress = cycle;
      end

      if (taken < copies.size() && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d copies waiting, %0d in flight", STALL_LIMIT,
                       copies.size() - taken, taken - finished));
        finish_run();
      end
    end

    // Descriptors back to back, each held until taken
    if (desc_valid && !taken_now) begin
      desc_valid <= 1'b1;
    end else if (armed && taken < copies.size()) begin
      desc_valid <= 1'b1;
      desc_data <= copies[taken].desc;
    end else begin
      desc_valid <= 1'b0;
    end

    stat_ready <= 1'b1;
  end

  // Fabric port levels of the stall run
  // The levels are set on the falling edge, so that the fabric model
  // registers them on the next rising edge without a race. Port 0 is write
  // ready and port 1 read data valid.
  logic          stall_ports      = 1'b0;
  logic          stall_reads      = 1'b0;
  int            stretch_left [2] = '{0, 0};
  int            stretch_kind [2] = '{0, 0};
  int            write_hold       = 0;

  function automatic logic stretch_level(int port, int closed_max, int open_max);
    if (stretch_left[port] == 0) begin
      stretch_kind[port] = int'(below(3));
      stretch_left[port] = 1 + int'(below(stretch_kind[port] == 0 ? closed_max : open_max));
    end
    stretch_left[port]--;
    case (stretch_kind[port])
      0:       return 1'b0;
      1:       return 1'b1;
      default: return chance(50);
    endcase
  endfunction

  always @(negedge clk) begin
    int owner;
    logic level;

    if (stall_ports && armed && rst_n) begin

      // Close the port ahead of the last beat of a copy whose tile is copied again
      owner = fab_wr_valid ? write_owner(fab_wr_addr) : -1;
      if (owner >= 0 && fab_wr_ready && beats_left(owner) == 2 && later_copy_queued(owner)) begin
        write_hold = 40 + int'(below(160));
      end
      if (write_hold > 0) begin
        write_hold--;
        level = 1'b0;
      end else begin
        level = stretch_level(0, 120, 24);
      end
      fabric.write_mode = level ? PORT_OPEN : PORT_CLOSED;

      if (stall_reads) begin
        fabric.data_mode = stretch_level(1, 40, 24) ? PORT_OPEN : PORT_CLOSED;
      end
    end
  end

  // ==========================================================================
  // APB helpers
  // ==========================================================================

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic slverr;
    logic done;
    apb.transfer(1'b1, address, data, unused, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("APB write to %h failed", address));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic slverr;
    logic done;
    apb.transfer(1'b0, address, 32'd0, data, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("APB read of %h failed", address));
    end
  endtask

  // Registers, start, and the wait for the capture with the engine idle
  task automatic capture(settings_t settings);
    logic [31:0] status;
    int polls;

    apb_write(REG_SRC_FORMAT, {29'd0, settings.src.separate_stencil, settings.src.format});
    apb_write(REG_SRC_BASE_LO, settings.src.base[31:0]);
    apb_write(REG_SRC_BASE_HI, {24'd0, settings.src.base[39:32]});
    apb_write(REG_SRC_PITCH, {20'd0, settings.src.pitch});
    apb_write(REG_SRC_STENCIL_BASE_LO, settings.src.stencil_base[31:0]);
    apb_write(REG_SRC_STENCIL_BASE_HI, {24'd0, settings.src.stencil_base[39:32]});
    apb_write(REG_DST_FORMAT, {28'd0, settings.dst.compress, settings.dst.separate_stencil, settings.dst.format});
    apb_write(REG_DST_BASE_LO, settings.dst.base[31:0]);
    apb_write(REG_DST_BASE_HI, {24'd0, settings.dst.base[39:32]});
    apb_write(REG_DST_PITCH, {20'd0, settings.dst.pitch});
    apb_write(REG_DST_STENCIL_BASE_LO, settings.dst.stencil_base[31:0]);
    apb_write(REG_DST_STENCIL_BASE_HI, {24'd0, settings.dst.stencil_base[39:32]});
    apb_write(REG_RESOLVE, {30'd0, settings.resolve});
    apb_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_PENDING] && polls < 200);
    if (status[STATUS_PENDING] || !status[STATUS_CAPTURED]) begin
      fail($sformatf("capture not done: STATUS %h", status));
    end
    current = settings;
  endtask

  task automatic wait_drained();
    wait (finished == copies.size() && !desc_valid);
  endtask

  // Counters and busy once the engine has gone idle
  task automatic check_quiet();
    logic [31:0] value;
    repeat (8) @(posedge pclk);
    apb_read(REG_TILES_DONE, value);
    if (value != 32'(done_count)) begin
      fail($sformatf("TILES_DONE reads %0d, expected %0d", value, done_count));
    end
    apb_read(REG_STATUS, value);
    if (value[STATUS_BUSY]) begin
      fail("STATUS.busy is 1 with the engine idle");
    end
  endtask

  // ==========================================================================
  // Tiles
  // ==========================================================================

  function automatic stencil_t random_stencil();
    stencil_t stencil;
    for (int i = 0; i < 256; i++) begin
      stencil[i] = random32()[7:0];
    end
    return stencil;
  endfunction

  function automatic samples_t random_depth(logic [1:0] format);
    samples_t samples;
    for (int i = 0; i < 256; i++) begin
      samples[i] = format == FMT_D32F ? {1'b0, 8'(100 + below(27)), random32()[22:0]}
                                      : 32'(random32()[23:0]);
    end
    return samples;
  endfunction

  // Unorm depths in [0.5, 1) within 200 of each other, as a delta8 tile holds them
  function automatic samples_t upper_depth();
    samples_t samples;
    logic [31:0] low;
    int unsigned spread;
    low = 32'h80_0000 + 32'(below(32'h7F_FFFF - 200));
    spread = below(201);
    for (int i = 0; i < 256; i++) begin
      samples[i] = low + 32'(below(spread + 1));
    end
    return samples;
  endfunction

  // Writes a tile as stored, with the encoding asked for where it fits
  function automatic logic [1:0] put_tile(surface_t surface, logic [23:0] tile, samples_t depth,
                                          stencil_t stencil, logic [1:0] wanted);
    samples_t words;
    region_t region;
    logic [1:0] natural;
    logic [1:0] encoding;
    logic [39:0] address;

    if (surface.format == FMT_S8) begin
      address = tile_address(surface.base, surface.pitch, tile, 256);
      region = encode_stencil(stencil, 1'b0);
      for (int b = 0; b < 8; b++) begin
        fabric.poke(address + 40'(32 * b), region[b]);
      end
      return ENC_RAW;
    end

    words = '0;
    for (int i = 0; i < 256; i++) begin
      case (surface.format)
        FMT_D24S8: words[i] = {stencil[i], depth[i][23:0]};
        FMT_X8D24: words[i] = {8'd0, depth[i][23:0]};
        default:   words[i] = depth[i];
      endcase
    end
    natural = choose_encoding(words, 256, '{format: surface.format, separate_stencil: 1'b0,
                                            compress: 1'b1, base: '0, pitch: '0, stencil_base: '0});
    encoding = (surface.format != FMT_D24S8 && wanted != ENC_RAW) ? natural : ENC_RAW;
    region = encode_depth(words, 256, encoding);
    address = tile_address(surface.base, surface.pitch, tile, 1024);
    for (int b = 0; b < encoded_beats(encoding, 1'b0); b++) begin
      fabric.poke(address + 40'(32 * b), region[b]);
    end

    if (surface.separate_stencil && surface.format != FMT_D24S8) begin
      address = tile_address(surface.stencil_base, surface.pitch, tile, 256);
      region = encode_stencil(stencil, 1'b0);
      for (int b = 0; b < 8; b++) begin
        fabric.poke(address + 40'(32 * b), region[b]);
      end
    end
    return encoding;
  endfunction

  function automatic surface_t make_surface(logic [1:0] format, logic separate, logic compress,
                                            logic [39:0] base, logic [11:0] pitch);
    surface_t surface;
    surface.format = format;
    surface.separate_stencil = separate;
    surface.compress = compress;
    surface.base = base;
    surface.pitch = pitch;
    surface.stencil_base = base + 40'h0_8000_0000;
    return surface;
  endfunction

  function automatic settings_t pair(surface_t src, surface_t dst);
    settings_t settings;
    settings.src = src;
    settings.dst = dst;
    settings.resolve = RESOLVE_NONE;
    return settings;
  endfunction

  // Cycles a tile between the statuses that open and close the middle three quarters
  function automatic real steady_rate();
    int count;
    int window;
    count = status_cycles.size();
    window = count / 8;
    return real'(status_cycles[count - 1 - window] - status_cycles[window]) / real'(count - 1 - 2 * window);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Whole S8 tiles along eight rows, every fifth column, and the same 64
  // tiles again. Tiles of different rows share the low bits of column and
  // row that a hashed tile compare would fold together.
  task automatic run_rows();
    logic [23:0] tile;
    real rate;
    longint gap;
    longint worst_gap;
    int worst_at;

    capture(pair(make_surface(FMT_S8, 1'b0, 1'b0, 40'h03_0000_0000, 12'd81),
                 make_surface(FMT_S8, 1'b0, 1'b0, 40'h04_0000_0000, 12'd4095)));
    for (int pass = 0; pass < 2; pass++) begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 8; column++) begin
          tile = {12'(row), 12'(5 * column)};
          if (pass == 0) begin
            void'(put_tile(current.src, tile, '0, random_stencil(), ENC_RAW));
          end
          queue_copy(tile, '1, 1'b0, 1'b1, ENC_RAW, ENC_RAW);
        end
      end
    end
    status_cycles.delete();
    wait_drained();

    rate = steady_rate();
    $display("FIGURE rows_cycles_per_tile %0.2f", rate);
    if (rate > 8.0) begin
      fail($sformatf("S8 copies take %0.2f cycles a tile, the port allows 8", rate));
    end

    // Each copy's first read follows the previous copy's by the eight beats
    // of the read port at most
    worst_gap = 0;
    worst_at = 0;
    for (int index = 1; index < copies.size(); index++) begin
      gap = longint'(copies[index].read_at) - longint'(copies[index - 1].read_at);
      if (gap > worst_gap) begin
        worst_gap = gap;
        worst_at = index;
      end
      if (gap > 8) begin
        report_wait(index, gap);
      end
    end
    $display("FIGURE rows_worst_read_gap %0d (copy %0d, tile %h)", worst_gap, worst_at,
             copies[worst_at].desc.tile);
    check_quiet();
  endtask

  // Names the copy of another tile whose last write beat came last before a
  // late read
  function automatic void report_wait(int index, longint gap);
    longint read_at;
    longint latest;
    int other_at;
    read_at = longint'(copies[index].read_at);
    latest = -1;
    other_at = 0;
    for (int other = 0; other < index; other++) begin
      if (copies[other].desc.tile != copies[index].desc.tile &&
          longint'(copies[other].written_at) < read_at && longint'(copies[other].written_at) > latest) begin
        latest = longint'(copies[other].written_at);
        other_at = other;
      end
    end
    fail($sformatf("read for tile %h came %0d cycles after the previous tile's read, past the port's 8, and %0d cycles after the last write beat of tile %h",
                   copies[index].desc.tile, gap, read_at - latest, copies[other_at].desc.tile));
  endfunction

  // Distinct tiles of a 64 x 64 area in random order, delta8 X8D24 into
  // compressed D32F, depth only
  task automatic run_scatter();
    logic [23:0] tile;
    logic [1:0] encoding;
    logic used [logic [23:0]];
    int tiles;
    real rate;

    tiles = 256;
    void'($value$plusargs("tiles=%d", tiles));
    capture(pair(make_surface(FMT_X8D24, 1'b0, 1'b0, 40'h01_0000_0000, 12'd64),
                 make_surface(FMT_D32F, 1'b0, 1'b1, 40'h02_0000_0000, 12'd64)));
    for (int n = 0; n < tiles; n++) begin
      do begin
        tile = {12'(below(64)), 12'(below(64))};
      end while (used.exists(tile));
      used[tile] = 1'b1;
      encoding = put_tile(current.src, tile, upper_depth(), random_stencil(), ENC_DELTA8);
      queue_copy(tile, '1, 1'b1, 1'b0, encoding, ENC_RAW);
    end
    status_cycles.delete();
    wait_drained();

    rate = steady_rate();
    $display("FIGURE scatter_cycles_per_tile %0.2f", rate);
    if (rate > 16.0) begin
      fail($sformatf("delta8 copies take %0.2f cycles a tile at a read latency of %0d, the goal is 16",
                     rate, latency));
    end
    check_quiet();
  endtask

  // Two or three copies of one tile, one plane each, into an interleaved
  // destination. Each copy keeps the plane that the other writes, so a copy
  // that read the tile before the earlier copy's last write would write back
  // the old plane. Between the first two goes a copy of a neighbour tile
  // whose index differs in one bit, a different bit for each of the 24
  // tiles, and that copy must not wait.
  task automatic run_same();
    logic [23:0] tile;
    logic [23:0] neighbour;
    logic [1:0] tile_encoding;
    logic [1:0] neighbour_encoding;
    logic depth_first;
    int copies_of_tile;
    int held;
    int first [$];
    int between [$];

    capture(pair(make_surface(FMT_X8D24, 1'b1, 1'b0, 40'h05_0000_0000, 12'd128),
                 make_surface(FMT_D24S8, 1'b0, 1'b0, 40'h06_0000_0000, 12'd128)));
    for (int n = 0; n < 24; n++) begin
      tile = {12'(n), 12'(2 * n)};
      neighbour = tile ^ (24'd1 << n);
      tile_encoding = put_tile(current.src, tile, random_depth(FMT_X8D24), random_stencil(),
                               chance(50) ? ENC_DELTA8 : ENC_RAW);
      void'(put_tile(current.dst, tile, random_depth(FMT_D24S8), random_stencil(), ENC_RAW));
      neighbour_encoding = put_tile(current.src, neighbour, random_depth(FMT_X8D24), random_stencil(), ENC_RAW);
      void'(put_tile(current.dst, neighbour, random_depth(FMT_D24S8), random_stencil(), ENC_RAW));
      depth_first = chance(50);
      copies_of_tile = chance(25) ? 3 : 2;
      for (int k = 0; k < copies_of_tile; k++) begin
        if (k == 0) begin
          first.push_back(copies.size());
        end
        if (k == 1) begin
          between.push_back(copies.size());
          queue_copy(neighbour, '1, 1'b1, 1'b1, neighbour_encoding, ENC_RAW);
        end
        queue_copy(tile, chance(50) ? '1 : random64(), depth_first ^ k[0], !(depth_first ^ k[0]),
                   tile_encoding, ENC_RAW);
      end
    end
    wait_drained();

    // The neighbour's read goes out while the first copy still writes
    foreach (between[i]) begin
      if (copies[between[i]].read_at > copies[first[i]].written_at) begin
        fail($sformatf("read for tile %h came %0d cycles after the last write beat of tile %h",
                       copies[between[i]].desc.tile, copies[between[i]].read_at - copies[first[i]].written_at,
                       copies[first[i]].desc.tile));
      end
    end

    // Count the later copies that the engine took while an earlier copy of
    // their tile still had write beats to send, so the hold was exercised
    held = 0;
    for (int index = 1; index < copies.size(); index++) begin
      for (int earlier = index - 1; earlier >= 0; earlier--) begin
        if (copies[earlier].desc.tile == copies[index].desc.tile) begin
          if (copies[index].taken_at < copies[earlier].written_at) begin
            held++;
          end
          break;
        end
      end
    end
    $display("FIGURE same_tile_copies_held %0d", held);
    if (held == 0) begin
      fail("no later copy of a tile was taken before the earlier copy's last write");
    end
    check_quiet();
  endtask

  // Differences between a tile index and its neighbours in the stall run.
  // Patterns 0 to 18 repeat one random field in two nibbles, two bytes or
  // the two halves, which a compare that folds those fields by XOR takes
  // as equal. Patterns 19 to 29 leave the low or the high bits equal, as a
  // truncated or bucketed compare would see them, 30 to 34 invert whole
  // fields and 35 to 37 are random. Each has two bits or more.
  localparam int          PATTERNS     = 38;
  localparam int          JUDGE_CYCLES = 32;
  localparam int          HIGH_FROM [8] = '{5, 8, 10, 12, 16, 18, 20, 22};
  localparam int          LOW_BELOW [3] = '{4, 8, 12};
  localparam logic [23:0] WHOLE [5]     = '{24'hFF_FFFF, 24'hFF_F000, 24'h00_0FFF, 24'hAA_AAAA, 24'h55_5555};

  function automatic logic [23:0] pattern_mask(int pattern);
    logic [23:0] mask;
    logic [11:0] field;
    int first;
    int second;

    mask = '0;
    if (pattern < 15) begin
      first = 0;
      second = pattern;
      while (second >= 5 - first) begin
        second -= 5 - first;
        first++;
      end
      second += first + 1;
      field = 12'(1 + below(15));
      mask = (24'(field) << (4 * first)) | (24'(field) << (4 * second));
    end else if (pattern < 18) begin
      first = pattern == 17 ? 1 : 0;
      second = pattern == 15 ? 1 : 2;
      field = 12'(1 + below(255));
      mask = (24'(field) << (8 * first)) | (24'(field) << (8 * second));
    end else if (pattern == 18) begin
      field = 12'(1 + below(4095));
      mask = {field, field};
    end else begin
      while ($countones(mask) < 2) begin
        mask = random32()[23:0];
        if (pattern < 27) begin
          mask = (mask >> HIGH_FROM[pattern - 19]) << HIGH_FROM[pattern - 19];
        end else if (pattern < 30) begin
          mask &= (24'd1 << LOW_BELOW[pattern - 27]) - 24'd1;
        end else if (pattern < 35) begin
          mask = WHOLE[pattern - 30];
        end
      end
    end
    return mask;
  endfunction

  // Surfaces of the stall run hold a tile at (row * 4095 + column), which
  // is the same place for (r, 4095) and (r + 1, 0)
  function automatic int tile_place(logic [23:0] tile);
    return int'(tile[23:12]) * 4095 + int'(tile[11:0]);
  endfunction

  // Copies of one tile, one plane each, around three copies of tiles that
  // differ from it in several bits, with the write port closed in long
  // stretches and ahead of the last beat of a copy whose tile is copied
  // again. The neighbours must read while that beat waits, and the later
  // copy of the tile must not.
  task automatic run_stall();
    surface_t source;
    surface_t destination;
    logic [23:0] tile;
    logic [23:0] group_tiles [4];
    logic [1:0] tile_encoding;
    logic [1:0] encoding;
    logic depth_first;
    logic clash;
    int order [PATTERNS];
    int groups;
    int size;
    int swap;
    int place;
    int tries;
    int copies_of_tile;
    int first [$];
    int second [$];
    int neighbour [$];
    int neighbour_first [$];
    logic [23:0] neighbour_mask [$];
    logic [23:0] placed [int];
    longint hold_cycles;
    longint longest;
    longint margin;
    longint least_margin;
    int judged;
    int held;

    source = make_surface(FMT_X8D24, 1'b1, 1'b0, 40'h01_0000_0000, 12'd4095);
    source.stencil_base = 40'h08_0000_0000;
    destination = make_surface(FMT_D24S8, 1'b0, 1'b0, 40'h10_0000_0000, 12'd4095);
    capture(pair(source, destination));
    stall_reads = $test$plusargs("reads");
    stall_ports = 1'b1;

    // Patterns in random order, three to a group
    for (int i = 0; i < PATTERNS; i++) begin
      order[i] = i;
    end
    for (int i = PATTERNS - 1; i > 0; i--) begin
      swap = int'(below(i + 1));
      {order[i], order[swap]} = {order[swap], order[i]};
    end
    groups = (PATTERNS + 2) / 3;

    for (int g = 0; g < groups; g++) begin
      size = g == groups - 1 ? PATTERNS - 3 * g + 1 : 4;

      // A tile and its neighbours, none of them at another tile's place
      tries = 0;
      do begin
        clash = 1'b0;
        group_tiles[0] = random32()[23:0];
        if (tries == 0 && g < 2) begin
          group_tiles[0] = g == 0 ? 24'hFF_FFFF : 24'h00_0000;
        end
        for (int k = 1; k < size; k++) begin
          group_tiles[k] = group_tiles[0] ^ pattern_mask(order[3 * g + k - 1]);
        end
        for (int k = 0; k < size; k++) begin
          place = tile_place(group_tiles[k]);
          for (int other = 0; other < k; other++) begin
            clash |= tile_place(group_tiles[other]) == place;
          end
          clash |= placed.exists(place);
        end
        tries++;
      end while (clash && tries < 100);
      if (clash) begin
        fail($sformatf("no free tiles for group %0d", g));
        return;
      end
      for (int k = 0; k < size; k++) begin
        placed[tile_place(group_tiles[k])] = group_tiles[k];
      end

      tile = group_tiles[0];
      tile_encoding = put_tile(current.src, tile, random_depth(FMT_X8D24), random_stencil(),
                               chance(50) ? ENC_DELTA8 : ENC_RAW);
      void'(put_tile(current.dst, tile, random_depth(FMT_D24S8), random_stencil(), ENC_RAW));
      depth_first = chance(50);
      copies_of_tile = chance(25) ? 3 : 2;
      first.push_back(copies.size());
      queue_copy(tile, chance(50) ? '1 : random64(), depth_first, !depth_first, tile_encoding, ENC_RAW);

      for (int k = 1; k < size; k++) begin
        encoding = put_tile(current.src, group_tiles[k], random_depth(FMT_X8D24), random_stencil(),
                            chance(50) ? ENC_DELTA8 : ENC_RAW);
        void'(put_tile(current.dst, group_tiles[k], random_depth(FMT_D24S8), random_stencil(), ENC_RAW));
        neighbour.push_back(copies.size());
        neighbour_first.push_back(first[g]);
        neighbour_mask.push_back(group_tiles[k] ^ tile);
        queue_copy(group_tiles[k], '1, 1'b1, 1'b1, encoding, ENC_RAW);
      end

      second.push_back(copies.size());
      for (int k = 1; k < copies_of_tile; k++) begin
        queue_copy(tile, chance(50) ? '1 : random64(), depth_first ^ k[0], !(depth_first ^ k[0]),
                   tile_encoding, ENC_RAW);
      end
    end
    wait_drained();
    stall_ports = 1'b0;
    fabric.write_mode = PORT_OPEN;
    fabric.data_mode = PORT_OPEN;

    // Neighbours read while the last beat of the first copy waited
    judged = 0;
    least_margin = CYCLE_LIMIT;
    foreach (neighbour[i]) begin
      hold_cycles = longint'(copies[neighbour_first[i]].written_at) -
                    longint'(copies[neighbour_first[i]].last_offered_at);
      if (hold_cycles >= JUDGE_CYCLES) begin
        judged++;
        margin = longint'(copies[neighbour_first[i]].written_at) - longint'(copies[neighbour[i]].read_at);
        if (margin < least_margin) begin
          least_margin = margin;
        end
        if (margin <= 0) begin
          fail($sformatf("read for tile %h (difference %h) came %0d cycles after the last write beat of tile %h, which waited %0d cycles",
                         copies[neighbour[i]].desc.tile, neighbour_mask[i],
                         copies[neighbour[i]].read_at - copies[neighbour_first[i]].written_at,
                         copies[neighbour_first[i]].desc.tile, hold_cycles));
        end
      end
    end

    // Count the first copies whose last beat waited while the later copy
    // of their tile was already taken
    held = 0;
    longest = 0;
    foreach (first[g]) begin
      hold_cycles = longint'(copies[first[g]].written_at) - longint'(copies[first[g]].last_offered_at);
      if (hold_cycles > longest) begin
        longest = hold_cycles;
      end
      if (hold_cycles >= JUDGE_CYCLES && copies[second[g]].taken_at < copies[first[g]].last_offered_at) begin
        held++;
      end
    end
    $display("FIGURE stall_last_beats_held %0d of %0d", held, groups);
    $display("FIGURE stall_neighbours_judged %0d of %0d", judged, neighbour.size());
    $display("FIGURE stall_longest_hold %0d", longest);
    $display("FIGURE stall_least_read_margin %0d", least_margin);
    if (held < groups / 2 || judged < neighbour.size() / 2) begin
      fail($sformatf("only %0d last beats held with the tile's later copy taken, and %0d neighbours judged",
                     held, judged));
    end
    check_quiet();
  endtask

  // ==========================================================================
  // Start and finish
  // ==========================================================================

  initial begin
    wait (armed);
    repeat (RST_N_CYCLES + 4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  end

  initial begin
    wait (armed);
    repeat (PRESETN_CYCLES + 2) @(posedge pclk);
    #(pclk_period_ns * 0.3);
    presetn = 1'b1;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    random_state = xorshift(random_state ^ (64'(seed) << 21) ^ 64'(seed));
    repeat (20) begin
      void'(random32());
    end
    fabric.random_state = xorshift(random_state ^ 64'hBB67_AE85_84CA_A73B);
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    pclk_phase = 1.0 + real'(below(8000)) / 1000.0;

    // Every ready held at 1, and the stall run drives its own
    fabric.request_mode = PORT_OPEN;
    fabric.data_mode = PORT_OPEN;
    fabric.write_mode = PORT_OPEN;
    fabric.latency_min = latency;
    fabric.latency_max = latency;
    $display("%s seed %0d: read latency %0d", test, seed, latency);
    clocks_set = 1'b1;

    rst_n = 1'b0;
    presetn = 1'b0;
    #(0.3);
    armed = 1'b1;
    fabric.armed = 1'b1;
    apb.armed = 1'b1;
    wait (rst_n && presetn);
    repeat (4) @(posedge pclk);

    case (test)
      "rows":    run_rows();
      "scatter": run_scatter();
      "same":    run_same();
      "stall":   run_stall();
      default:   fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d beats checked", beats_checked);
    finish_run();
  end

endmodule
