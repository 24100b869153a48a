// ============================================================================
// zrop_mark_tb.sv : top-level testbench of the stencil mark and tile ranges
// ============================================================================

module zrop_mark_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zrop_tb_pkg::*;

  localparam int     ERROR_LIMIT = 20;
  localparam int     STALL_LIMIT = 4000;
  localparam longint CYCLE_LIMIT = 150000;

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

  int unsigned   seed         = 1;
  int unsigned   idle_cycles  = 300;
  logic [63:0]   random_state = 64'h6A09_E667_F3BC_C908;
  longint        errors       = 0;
  longint        cycle        = 0;
  logic          armed        = 1'b0;
  logic          verbose      = 1'b0;
  logic          early        = 1'b0;

  function automatic void finish_run();
    longint total;
    total = errors + fabric.violations + apb.violations;
    $display("seed %0d: %0d copies, %0d cycles, %0d errors", seed, statuses, cycle, total);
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
  // Every copy reads and writes tiles that no other copy of the run touches,
  // so its outcome is computed from the fabric memory when it is queued.

  typedef struct packed {
    logic [31:0] phase;
    descriptor_t desc;
    plan_t       plan;
    logic [1:0]  encoding;
    logic [5:0]  main_beats;
    logic [5:0]  main_span;
    logic [5:0]  separate_beats;
    logic [31:0] main_written;
    logic [31:0] separate_written;
    region_t     main_expected;
    region_t     separate_expected;
  } copy_t;

  settings_t     current        = '0;
  int            phase          = 0;
  copy_t         waiting [$];
  copy_t         inflight [$];
  logic [23:0]   next_tile      = 24'd0;

  longint        statuses       = 0;
  longint        done_count     = 0;
  longint        error_count    = 0;
  longint        beats_checked  = 0;
  longint        stencil_beats  = 0;
  longint        last_progress  = 0;
  longint        last_status    = -1;
  longint        last_irq       = -1;
  logic          irq_before     = 1'b0;

  int unsigned   desc_gap_percent   = 0;
  int unsigned   stat_ready_percent = 100;
  logic          stat_hold          = 1'b0;

  function automatic logic [23:0] fresh_tile();
    logic [23:0] tile;
    tile = next_tile;
    next_tile = next_tile[11:0] == 12'd63 ? {next_tile[23:12] + 12'd1, 12'd0} : next_tile + 24'd1;
    return tile;
  endfunction

  function automatic region_t fabric_region(logic [39:0] address, int beats);
    region_t region;
    region = '0;
    for (int b = 0; b < beats; b++) begin
      region[b] = fabric.peek(address + 40'(32 * b));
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
    copy.phase = 32'(phase);
    copy.desc.mask = mask;
    copy.desc.tile = tile;
    copy.desc.copy_depth = copy_depth;
    copy.desc.copy_stencil = copy_stencil;
    copy.desc.src_encoding = src_encoding;
    copy.desc.dst_encoding = dst_encoding;
    copy.plan = plan_copy(copy.desc, current);
    if (!copy.plan.error) begin
      copy_tile(copy.desc, current,
                fabric_region(copy.plan.src_address, 32),
                fabric_region(copy.plan.src_stencil_address, 8),
                fabric_region(copy.plan.dst_address, 32),
                fabric_region(copy.plan.dst_stencil_address, 8),
                out_main, out_separate, encoding);
      copy.encoding = encoding;
      copy.main_expected = out_main;
      copy.separate_expected = out_separate;
      copy.main_beats = copy.plan.s8 ? 6'd8 : 6'(encoded_beats(encoding, copy.plan.resolved));
      copy.main_span = (copy.plan.s8 || copy.plan.resolved) ? 6'd8 : 6'd32;
      copy.separate_beats = copy.plan.dst_stencil_used ? copy.plan.dst_stencil_beats : 6'd0;
    end
    if (verbose) begin
      $display("phase %0d tile %h mask %h planes %b%b encodings %0d/%0d -> encoding %0d", phase, tile, mask,
               copy_depth, copy_stencil, src_encoding, dst_encoding, copy.encoding);
    end
    waiting.push_back(copy);
  endfunction

  // Write beats against the copies in flight
  function automatic void check_write(logic [39:0] address, logic [255:0] data);
    logic [39:0] start;
    int beat;

    foreach (inflight[i]) begin
      if (!inflight[i].plan.error) begin
        start = inflight[i].plan.dst_address;
        if (address >= start && address < start + 40'(32 * inflight[i].main_span)) begin
          beat = int'((address - start) >> 5);
          if (beat >= int'(inflight[i].main_beats)) begin
            fail($sformatf("tile %h: write to %h lies past its %0d encoded beats", inflight[i].desc.tile,
                           address, inflight[i].main_beats));
          end else if (data !== inflight[i].main_expected[beat]) begin
            fail($sformatf("tile %h beat %0d at %h: wrote %h, expected %h", inflight[i].desc.tile, beat,
                           address, data, inflight[i].main_expected[beat]));
          end
          if (beat < 32) begin
            inflight[i].main_written[beat] = 1'b1;
          end
          beats_checked++;
          return;
        end
        start = inflight[i].plan.dst_stencil_address;
        if (inflight[i].separate_beats != 0 && address >= start &&
            address < start + 40'(32 * inflight[i].separate_beats)) begin
          beat = int'((address - start) >> 5);
          if (data !== inflight[i].separate_expected[beat]) begin
            fail($sformatf("tile %h stencil beat %0d at %h: wrote %h, expected %h", inflight[i].desc.tile,
                           beat, address, data, inflight[i].separate_expected[beat]));
          end
          inflight[i].separate_written[beat] = 1'b1;
          beats_checked++;
          stencil_beats++;
          return;
        end
      end
    end
    foreach (waiting[i]) begin
      if ((address >= waiting[i].plan.dst_address &&
           address < waiting[i].plan.dst_address + 40'(32 * waiting[i].main_span)) ||
          (address >= waiting[i].plan.dst_stencil_address &&
           address < waiting[i].plan.dst_stencil_address + 40'(32 * waiting[i].plan.dst_stencil_beats))) begin
        fail($sformatf("write to %h of tile %h, whose descriptor desc_ready has not taken", address,
                       waiting[i].desc.tile));
        return;
      end
    end
    fail($sformatf("write to %h belongs to no copy in flight", address));
  endfunction

  // Status against the oldest copy
  function automatic void check_status(logic [23:0] tile, logic [1:0] encoding, logic error);
    copy_t copy;

    if (inflight.size() == 0) begin
      fail($sformatf("status for tile %h with no copy in flight", tile));
      return;
    end
    copy = inflight.pop_front();
    statuses++;
    if (error) begin
      error_count++;
    end else begin
      done_count++;
    end
    if (tile !== copy.desc.tile || error !== copy.plan.error) begin
      fail($sformatf("status tile %h error %b, expected tile %h error %b", tile, error, copy.desc.tile,
                     copy.plan.error));
      return;
    end
    if (copy.plan.error) begin
      if (encoding !== copy.desc.dst_encoding) begin
        fail($sformatf("rejected tile %h reports encoding %0d, expected %0d", tile, encoding,
                       copy.desc.dst_encoding));
      end
      return;
    end
    if (encoding !== copy.encoding) begin
      fail($sformatf("status of tile %h gives encoding %0d, expected %0d", tile, encoding, copy.encoding));
    end
    for (int b = 0; b < int'(copy.main_beats); b++) begin
      if (!copy.main_written[b]) begin
        fail($sformatf("status of tile %h before its beat %0d was written", tile, b));
        break;
      end
      if (fabric.peek(copy.plan.dst_address + 40'(32 * b)) !== copy.main_expected[b]) begin
        fail($sformatf("tile %h beat %0d differs after its status", tile, b));
        break;
      end
    end
    for (int b = 0; b < int'(copy.separate_beats); b++) begin
      if (!copy.separate_written[b]) begin
        fail($sformatf("status of tile %h before its stencil beat %0d was written", tile, b));
        break;
      end
      if (fabric.peek(copy.plan.dst_stencil_address + 40'(32 * b)) !== copy.separate_expected[b]) begin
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

  always @(posedge clk) begin
    logic taken;

    taken = 1'b0;
    if (armed && rst_n) begin

      // Status held until taken
      if (stat_held && (!stat_valid || {stat_tile, stat_encoding, stat_error} != stat_last)) begin
        fail("status changed before it was taken");
      end
      stat_held <= stat_valid && !stat_ready;
      stat_last <= {stat_tile, stat_encoding, stat_error};
      if (stat_valid && stat_ready) begin
        if (verbose) begin
          $display("cycle %0d: status of tile %h", cycle, stat_tile);
        end
        check_status(stat_tile, stat_encoding, stat_error);
        last_status = cycle;
        last_progress = cycle;
      end
      if (fab_wr_valid && fab_wr_ready) begin
        check_write(fab_wr_addr, fab_wr_data);
        last_progress = cycle;
      end

      // A descriptor of a new capture waits for the copies of the previous one
      if (desc_valid && desc_ready) begin
        taken = 1'b1;
        foreach (inflight[i]) begin
          if (inflight[i].phase != waiting[0].phase) begin
            fail($sformatf("tile %h of capture %0d taken while tile %h of capture %0d is in flight",
                           waiting[0].desc.tile, waiting[0].phase, inflight[i].desc.tile, inflight[i].phase));
            break;
          end
        end
        if (verbose) begin
          $display("cycle %0d: tile %h of capture %0d taken", cycle, waiting[0].desc.tile, waiting[0].phase);
        end
        inflight.push_back(waiting.pop_front());
        last_progress = cycle;
      end

      // Idle interrupt, one cycle wide
      if (stat_irq) begin
        if (irq_before) begin
          fail("stat_irq high for two cycles with the stretch off");
        end
        last_irq = cycle;
      end
      irq_before <= stat_irq;

      if ((waiting.size() > 0 || inflight.size() > 0) && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d copies waiting, %0d in flight", STALL_LIMIT,
                       waiting.size(), inflight.size()));
        finish_run();
      end
    end

    // Next descriptor, held until taken
    if (desc_valid && !taken) begin
      desc_valid <= 1'b1;
    end else if (waiting.size() > 0 && !chance(desc_gap_percent)) begin
      desc_valid <= 1'b1;
      desc_data <= waiting[0].desc;
    end else begin
      desc_valid <= 1'b0;
    end

    stat_ready <= !stat_hold && chance(stat_ready_percent);
  end

  // ==========================================================================
  // APB helpers
  // ==========================================================================

  logic [31:0]   ctrl_bits = 32'h2;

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

  task automatic write_settings(settings_t settings);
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
  endtask

  task automatic wait_capture(logic first = 1'b0);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_PENDING] && polls < 200);
    if (status[STATUS_PENDING] || (!first && !status[STATUS_CAPTURED])) begin
      fail($sformatf("capture not done: STATUS %h", status));
    end
  endtask

  // Starts the capture of the registers as written, while the status port
  // holds the copies of the previous capture in flight. The new copies are
  // queued once STATUS shows the capture done. With early set they are
  // queued four pclk cycles after the start, which leaves the request time
  // to reach clk, and then wait at the port with desc_ready low until the
  // capture has fired.
  task automatic begin_phase(settings_t settings);
    wait (waiting.size() == 0);
    wait_capture(phase == 0);
    stat_hold = 1'b1;
    apb_write(REG_CTRL, ctrl_bits | 32'h1);
    if (early) begin
      repeat (4) @(posedge pclk);
    end else begin
      @(posedge clk);
      stat_hold = 1'b0;
      wait_capture();
    end
    phase++;
    current = settings;
  endtask

  // Lets the copies finish, then closes the status port again once the
  // capture is done, so that the next registers are written while these
  // copies are still in flight
  task automatic run_phase(logic hold);
    @(posedge clk);
    stat_hold = 1'b0;
    wait_capture();
    stat_hold = hold;
  endtask

  task automatic wait_drained();
    wait (waiting.size() == 0 && inflight.size() == 0 && !desc_valid);
  endtask

  // Counters, busy and the idle interrupt once the engine has gone idle
  task automatic check_quiet();
    logic [31:0] value;
    repeat (8) @(posedge pclk);
    if (last_status >= 0 && !(last_irq > last_status && last_irq <= last_status + 6)) begin
      fail($sformatf("no stat_irq within six cycles of the last status (status at %0d, stat_irq at %0d)",
                     last_status, last_irq));
    end
    apb_read(REG_TILES_DONE, value);
    if (value != 32'(done_count)) begin
      fail($sformatf("TILES_DONE reads %0d, expected %0d", value, done_count));
    end
    apb_read(REG_TILES_ERROR, value);
    if (value != 32'(error_count)) begin
      fail($sformatf("TILES_ERROR reads %0d, expected %0d", value, error_count));
    end
    apb_read(REG_STATUS, value);
    if (value[STATUS_BUSY]) begin
      fail("STATUS.busy is 1 with the engine idle");
    end
  endtask

  // ==========================================================================
  // Tiles
  // ==========================================================================

  function automatic logic [31:0] random_float_unit();
    return {1'b0, 8'(100 + below(27)), random32()[22:0]};
  endfunction

  function automatic samples_t random_depth(logic [1:0] format);
    samples_t samples;
    for (int i = 0; i < 256; i++) begin
      samples[i] = format == FMT_D32F ? random_float_unit() : 32'(random32()[23:0]);
    end
    return samples;
  endfunction

  function automatic stencil_t random_stencil();
    stencil_t stencil;
    for (int i = 0; i < 256; i++) begin
      stencil[i] = random32()[7:0];
    end
    return stencil;
  endfunction

  // Sample index of pixel (bank, bank pixel) and lane
  function automatic int sample_of(int bank, int bank_pixel, int lane);
    return 4 * (4 * bank_pixel + bank) + lane;
  endfunction

  // Smallest sample of a tile that reaches span above it
  function automatic logic [31:0] pick_low(logic [1:0] format, logic [31:0] span);
    if (format == FMT_D32F) begin
      return 32'h3000_0000 + random32() % 32'h0E00_0000;
    end
    return random32() % (32'h0100_0000 - span);
  endfunction

  // Writes a tile as stored, with the encoding asked for where it fits
  function automatic logic [1:0] put_tile(surface_t surface, logic [23:0] tile, logic resolved,
                                          samples_t depth, stencil_t stencil, logic [1:0] wanted);
    samples_t words;
    region_t region;
    logic [1:0] natural;
    logic [1:0] encoding;
    logic [39:0] address;
    int count;

    if (surface.format == FMT_S8) begin
      address = tile_address(surface.base, surface.pitch, tile, 256);
      region = encode_stencil(stencil, 1'b0);
      for (int b = 0; b < 8; b++) begin
        fabric.poke(address + 40'(32 * b), region[b]);
      end
      return ENC_RAW;
    end

    count = resolved ? 64 : 256;
    words = '0;
    for (int i = 0; i < count; i++) begin
      case (surface.format)
        FMT_D24S8: words[i] = {stencil[i], depth[i][23:0]};
        FMT_X8D24: words[i] = {8'd0, depth[i][23:0]};
        default:   words[i] = depth[i];
      endcase
    end
    natural = choose_encoding(words, count, '{format: surface.format, separate_stencil: 1'b0,
                                              compress: 1'b1, base: '0, pitch: '0, stencil_base: '0});
    encoding = ENC_RAW;
    if (surface.format != FMT_D24S8 && wanted == ENC_DELTA16 && natural != ENC_RAW) begin
      encoding = ENC_DELTA16;
    end else if (surface.format != FMT_D24S8 && wanted != ENC_RAW) begin
      encoding = natural;
    end

    // Bytes that a decoder ignores carry noise
    if (surface.format == FMT_X8D24 && encoding == ENC_RAW) begin
      for (int i = 0; i < count; i++) begin
        words[i][31:24] = random32()[7:0];
      end
    end
    region = encode_depth(words, count, encoding);
    if (encoding != ENC_RAW) begin
      region[0][255:32] = {random64(), random64(), random64(), random32()};
    end
    address = tile_address(surface.base, surface.pitch, tile, resolved ? 256 : 1024);
    for (int b = 0; b < encoded_beats(encoding, resolved); b++) begin
      fabric.poke(address + 40'(32 * b), region[b]);
    end

    if (surface.separate_stencil && surface.format != FMT_D24S8) begin
      address = tile_address(surface.stencil_base, surface.pitch, tile, resolved ? 64 : 256);
      region = encode_stencil(stencil, resolved);
      for (int b = 0; b < (resolved ? 2 : 8); b++) begin
        fabric.poke(address + 40'(32 * b), region[b]);
      end
    end
    return encoding;
  endfunction

  function automatic logic [63:0] random_mask();
    case (below(6))
      0:       return '0;
      1:       return 64'd1 << below(64);
      2:       return ~(64'd1 << below(64));
      default: return random64();
    endcase
  endfunction

  // A copy with random contents, mask and planes
  function automatic void random_copy(int full_percent, int planes_percent);
    logic [23:0] tile;
    logic [1:0] src_encoding;
    logic [1:0] dst_encoding;
    logic [63:0] mask;
    logic copy_depth;
    logic copy_stencil;

    tile = fresh_tile();
    src_encoding = put_tile(current.src, tile, 1'b0, random_depth(current.src.format), random_stencil(),
                            2'(below(3)));
    dst_encoding = put_tile(current.dst, tile, current.resolve != RESOLVE_NONE,
                            random_depth(current.dst.format), random_stencil(), 2'(below(3)));
    mask = chance(full_percent) ? '1 : random_mask();
    copy_depth = 1'b1;
    copy_stencil = 1'b1;
    if (chance(planes_percent)) begin
      copy_depth = chance(50);
      copy_stencil = chance(50);
    end
    queue_copy(tile, mask, copy_depth, copy_stencil, src_encoding, dst_encoding);
  endfunction

  // ==========================================================================
  // Range copies
  // ==========================================================================
  // A same-format copy whose destination tile spans exactly span, with its
  // smallest sample in one bank and its largest in another. With partial
  // set, the smallest comes from the source and the largest from the
  // destination's own stored samples, which the copy keeps.
  function automatic void range_copy(logic [31:0] span, int low_bank, int high_bank, logic partial);
    logic [23:0] tile;
    logic [1:0] format;
    logic [1:0] src_encoding;
    logic [1:0] dst_encoding;
    logic [63:0] mask;
    logic [31:0] low;
    samples_t source;
    samples_t stored;
    int low_at;
    int high_at;
    int low_pixel;
    int high_pixel;

    tile = fresh_tile();
    format = current.dst.format;
    low = pick_low(format, span);
    low_pixel = 4 * below(16) + low_bank;
    high_pixel = 4 * below(16) + high_bank;
    if (high_pixel == low_pixel) begin
      high_pixel = (high_pixel + 4) % 64;
    end
    low_at = 4 * low_pixel + below(4);
    high_at = 4 * high_pixel + below(4);

    for (int i = 0; i < 256; i++) begin
      source[i] = low + (span == 0 ? 32'd0 : random32() % span);
      stored[i] = low + (span == 0 ? 32'd0 : 32'd1 + random32() % span);
    end
    source[low_at] = low;
    mask = '1;
    if (partial) begin
      mask = random64() | (64'd1 << low_pixel);
      mask[high_pixel] = 1'b0;
      stored[high_at] = low + span;
    end else begin
      source[high_at] = low + span;
    end
    src_encoding = put_tile(current.src, tile, 1'b0, source, random_stencil(), 2'(below(3)));
    dst_encoding = put_tile(current.dst, tile, 1'b0, stored, random_stencil(), 2'(below(3)));
    queue_copy(tile, mask, 1'b1, 1'b1, src_encoding, dst_encoding);
  endfunction

  // A resolved copy whose resolved pixels span exactly span. Lanes 1 to 3
  // lie far outside that span on the side that the resolve mode drops.
  function automatic void resolved_range_copy(logic [31:0] span, int low_bank, int high_bank);
    logic [23:0] tile;
    logic [1:0] format;
    logic [1:0] src_encoding;
    logic [1:0] dst_encoding;
    logic [31:0] low;
    logic [31:0] far;
    logic [31:0] value;
    samples_t source;
    int low_pixel;
    int high_pixel;

    tile = fresh_tile();
    format = current.dst.format;
    far = 32'h0004_0000;
    low = pick_low(format, span + 2 * far) + far;
    low_pixel = 4 * below(16) + low_bank;
    high_pixel = 4 * below(16) + high_bank;
    if (high_pixel == low_pixel) begin
      high_pixel = (high_pixel + 4) % 64;
    end
    for (int p = 0; p < 64; p++) begin
      value = low + (span == 0 ? 32'd0 : random32() % (span + 1));
      if (p == low_pixel) begin
        value = low;
      end
      if (p == high_pixel) begin
        value = low + span;
      end
      source[4 * p] = value;
      for (int k = 1; k < 4; k++) begin
        case (current.resolve)
          RESOLVE_MIN: source[4 * p + k] = value + far - 32'(below(256));
          RESOLVE_MAX: source[4 * p + k] = value - far + 32'(below(256));
          default:     source[4 * p + k] = chance(50) ? value + far : value - far;
        endcase
      end
    end
    src_encoding = put_tile(current.src, tile, 1'b0, source, random_stencil(), 2'(below(3)));
    dst_encoding = put_tile(current.dst, tile, 1'b1, random_depth(format), random_stencil(), 2'(below(3)));
    queue_copy(tile, '1, 1'b1, 1'b1, src_encoding, dst_encoding);
  endfunction

  // A D32F copy of narrow positive samples but one with its sign set
  function automatic void negative_copy(int bank);
    logic [23:0] tile;
    logic [1:0] src_encoding;
    logic [1:0] dst_encoding;
    logic [31:0] low;
    samples_t source;

    tile = fresh_tile();
    low = pick_low(FMT_D32F, 32'd255);
    for (int i = 0; i < 256; i++) begin
      source[i] = low + 32'(below(256));
    end
    source[sample_of(bank, below(16), below(4))] = 32'hBF00_0000 | 32'(below(256));
    src_encoding = put_tile(current.src, tile, 1'b0, source, random_stencil(), 2'(below(3)));
    dst_encoding = put_tile(current.dst, tile, 1'b0, random_depth(FMT_D32F), random_stencil(), 2'(below(3)));
    queue_copy(tile, '1, 1'b1, 1'b1, src_encoding, dst_encoding);
  endfunction

  // Masks on the pixels of one bank. Bank b holds pixels p with p mod 4 = b.
  function automatic logic [63:0] bank_pixels(int bank);
    return 64'h1111_1111_1111_1111 << bank;
  endfunction

  // Part of the pixels of bank 0, so that bank alone has words written in parts
  function automatic logic [63:0] bank0_partial();
    logic [63:0] mask;
    mask = random64() & bank_pixels(0);
    if (mask == '0 || mask == bank_pixels(0)) begin
      mask = bank_pixels(0) & ~(64'd1 << (4 * below(16)));
    end
    return mask;
  endfunction

  // ==========================================================================
  // Settings
  // ==========================================================================

  int            surfaces_made = 0;

  function automatic surface_t make_surface(logic [1:0] format, logic separate, logic compress);
    surface_t surface;
    surfaces_made++;
    surface.format = format;
    surface.separate_stencil = separate;
    surface.compress = compress;
    surface.base = {8'(8'h10 + surfaces_made), 32'd0};
    surface.pitch = 12'd64;
    surface.stencil_base = surface.base + 40'h0_8000_0000;
    return surface;
  endfunction

  function automatic settings_t pair(surface_t src, surface_t dst, logic [1:0] resolve);
    settings_t settings;
    settings.src = src;
    settings.dst = dst;
    settings.resolve = resolve;
    return settings;
  endfunction

  // Same formats and addresses, destination stencil surface on or off
  function automatic settings_t with_stencil(settings_t settings, logic separate);
    settings.dst.separate_stencil = separate;
    return settings;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Copies between a destination with a stencil surface and the same
  // formats without one, whose capture makes the spine mark the banks'
  // stencil plane as absent (Abaft-ZROP interface specification, section
  // 8.7). Every copy with a stencil surface must write the stencil tile of
  // the model, also when it only keeps the stored stencil plane.
  task automatic run_mark(int combination);
    settings_t present;
    settings_t absent;
    logic [1:0] dst_format;
    int copies;

    dst_format = combination % 2 == 0 ? FMT_D32F : FMT_X8D24;
    present = pair(make_surface(2'(below(3)), chance(60), 1'b0),
                   make_surface(dst_format, 1'b1, chance(50)),
                   chance(30) ? 2'(1 + below(3)) : RESOLVE_NONE);
    absent = with_stencil(present, 1'b0);
    $display("mark %0d: source format %0d separate %0d, destination format %0d compress %0d, resolve %0d",
             combination, present.src.format, present.src.separate_stencil, dst_format,
             present.dst.compress, present.resolve);

    // With a stencil surface, the first copies after reset in the first run
    write_settings(present);
    begin_phase(present);
    copies = 3 + below(3);
    for (int n = 0; n < copies; n++) begin
      random_copy(50, 50);
    end
    run_phase(1'b1);

    // Without, with, without, with and without, each following at once
    for (int step = 0; step < 5; step++) begin
      write_settings(step % 2 == 0 ? absent : present);
      begin_phase(step % 2 == 0 ? absent : present);
      copies = 2 + below(4);
      for (int n = 0; n < copies; n++) begin
        random_copy(50, 50);
      end
      run_phase(step < 4);
    end
    wait_drained();
    check_quiet();

    // With a stencil surface after a long idle stretch
    write_settings(present);
    begin_phase(present);
    run_phase(1'b0);
    repeat (idle_cycles) @(posedge clk);
    random_copy(100, 0);
    for (int n = 0; n < 3; n++) begin
      random_copy(50, 50);
    end
    run_phase(1'b1);
  endtask

  // The tile range that the spine combines from the four banks' messages
  // (sections 8.6 and 2.4) gives the encoding, the base and the beats written
  task automatic run_range();
    settings_t narrow;
    settings_t stencil_only;
    settings_t planes;
    settings_t resolved;
    settings_t floats;
    logic [31:0] spans [8];
    logic [1:0] format;
    int count;

    spans = '{32'd0, 32'd255, 32'd256, 32'd65535, 32'd65536, 32'd1, 32'(below(255)), 32'(256 + below(65000))};
    format = chance(50) ? FMT_X8D24 : FMT_D32F;

    // Same-format compressed copies, extremes in every pair of banks
    narrow = pair(make_surface(format, chance(50), 1'b0), make_surface(format, chance(50), 1'b1), RESOLVE_NONE);
    write_settings(narrow);
    begin_phase(narrow);
    for (int low_bank = 0; low_bank < 4; low_bank++) begin
      for (int high_bank = 0; high_bank < 4; high_bank++) begin
        range_copy(spans[below(8)], low_bank, high_bank, chance(40));
      end
    end
    for (int n = 0; n < 8; n++) begin
      range_copy(spans[n], below(4), below(4), n % 2 == 1);
    end
    run_phase(1'b1);

    // S8 copies, whose slots hold no depth, in an odd count so that the next
    // depth copies start on the other SRAM pair. Some of them write parts of
    // the words of bank 0 alone.
    stencil_only = pair(make_surface(FMT_S8, 1'b0, 1'b0), make_surface(FMT_S8, 1'b0, chance(50)), RESOLVE_NONE);
    write_settings(stencil_only);
    begin_phase(stencil_only);
    count = 5 + 2 * below(3);
    for (int n = 0; n < count; n++) begin
      logic [23:0] tile;
      logic [63:0] mask;
      tile = fresh_tile();
      void'(put_tile(current.src, tile, 1'b0, '0, random_stencil(), ENC_RAW));
      void'(put_tile(current.dst, tile, 1'b0, '0, random_stencil(), ENC_RAW));
      case (below(4))
        0:       mask = '1;
        1:       mask = random_mask();
        default: mask = ~bank_pixels(0) | bank0_partial();
      endcase
      queue_copy(tile, mask, chance(50), 1'b1, ENC_RAW, ENC_RAW);
    end
    run_phase(1'b1);

    // Compressed copies again, with and without a stencil surface, right
    // after the slots without depth
    floats = pair(make_surface(FMT_D32F, chance(50), 1'b0), make_surface(FMT_D32F, chance(50), 1'b1),
                  RESOLVE_NONE);
    write_settings(floats);
    begin_phase(floats);
    for (int n = 0; n < 8; n++) begin
      range_copy(spans[below(8)], below(4), below(4), chance(40));
    end
    for (int bank = 0; bank < 4; bank++) begin
      negative_copy(bank);
    end
    run_phase(1'b1);

    // Copies into an interleaved destination, with parts of words written
    // in bank 0 alone
    planes = pair(make_surface(chance(50) ? FMT_D24S8 : FMT_X8D24, 1'b1, 1'b0),
                  make_surface(FMT_D24S8, 1'b0, 1'b0), RESOLVE_NONE);
    write_settings(planes);
    begin_phase(planes);
    for (int n = 0; n < 10; n++) begin
      logic [23:0] tile;
      logic [1:0] src_encoding;
      logic [1:0] dst_encoding;
      logic depth_part;
      tile = fresh_tile();
      src_encoding = put_tile(current.src, tile, 1'b0, random_depth(current.src.format), random_stencil(),
                              2'(below(3)));
      dst_encoding = put_tile(current.dst, tile, 1'b0, random_depth(FMT_D24S8), random_stencil(), ENC_RAW);
      depth_part = chance(50);
      queue_copy(tile, chance(80) ? bank0_partial() : random_mask(), depth_part, !depth_part,
                 src_encoding, dst_encoding);
    end
    run_phase(1'b1);

    // Resolved compressed copies, without a stencil surface
    resolved = pair(make_surface(format, 1'b0, 1'b0), make_surface(format, 1'b0, 1'b1), 2'(1 + below(3)));
    write_settings(resolved);
    begin_phase(resolved);
    for (int n = 0; n < 10; n++) begin
      resolved_range_copy(spans[below(8)], below(4), below(4));
    end
    run_phase(1'b0);
    wait_drained();
    check_quiet();
  endtask

  // ==========================================================================
  // Start and finish
  // ==========================================================================

  // Reset release
  // Each reset is released by a process of its own, since the simulator's
  // coverage build cannot compile a fork of the two.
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
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    early = $test$plusargs("early");
    random_state = xorshift(random_state ^ (64'(seed) << 21) ^ 64'(seed));
    repeat (20) begin
      void'(random32());
    end
    fabric.random_state = xorshift(random_state ^ 64'hBB67_AE85_84CA_A73B);
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    pclk_phase = 1.0 + real'(below(8000)) / 1000.0;

    // Port profile of the seed
    fabric.latency_min = 4 + below(8);
    fabric.latency_max = fabric.latency_min + below(16);
    fabric.request_ready_percent = chance(50) ? 100 : 50 + below(50);
    fabric.data_valid_percent = chance(50) ? 100 : 50 + below(50);
    fabric.write_ready_percent = chance(50) ? 100 : 50 + below(50);
    desc_gap_percent = chance(50) ? 0 : below(40);
    stat_ready_percent = chance(50) ? 100 : 40 + below(60);
    $display("seed %0d: latency %0d to %0d, ready %0d/%0d/%0d%%, descriptor gaps %0d%%, status ready %0d%%",
             seed, fabric.latency_min, fabric.latency_max, fabric.request_ready_percent,
             fabric.data_valid_percent, fabric.write_ready_percent, desc_gap_percent, stat_ready_percent);
    clocks_set = 1'b1;

    // Both resets from power-up
    rst_n = 1'b0;
    presetn = 1'b0;
    #(0.3);
    armed = 1'b1;
    fabric.armed = 1'b1;
    apb.armed = 1'b1;
    wait (rst_n && presetn);
    repeat (4) @(posedge pclk);

    for (int combination = 0; combination < 3; combination++) begin
      run_mark(combination);
    end
    run_range();
    $display("%0d beats checked, %0d of them stencil beats", beats_checked, stencil_beats);
    finish_run();
  end

endmodule
