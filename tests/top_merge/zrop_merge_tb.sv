// ============================================================================
// zrop_merge_tb.sv : top-level testbench of partial copies and bank merges
// ============================================================================

module zrop_merge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zrop_tb_pkg::*;

  localparam int     ERROR_LIMIT = 20;
  localparam int     STALL_LIMIT = 3000;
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

  string         test         = "tail";
  int unsigned   seed         = 1;
  int unsigned   tiles        = 160;
  int unsigned   fill_percent = 0;
  logic [63:0]   random_state = 64'hBB67_AE85_84CA_A73B;
  longint        errors       = 0;
  longint        cycle        = 0;
  logic          armed        = 1'b0;
  logic          verbose      = 1'b0;

  function automatic void finish_run();
    longint total;
    total = errors + fabric.violations + apb.violations;
    $display("%s seed %0d: %0d copies, %0d cycles, %0d errors", test, seed, statuses, cycle, total);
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
  longint        last_progress  = 0;

  int unsigned   desc_gap_percent   = 0;
  int unsigned   stat_ready_percent = 100;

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
      $display("capture %0d tile %h mask %h planes %b%b encodings %0d/%0d -> encoding %0d", phase, tile, mask,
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
          return;
        end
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
        last_progress = cycle;
      end
      if (fab_wr_valid && fab_wr_ready) begin
        check_write(fab_wr_addr, fab_wr_data);
        last_progress = cycle;
      end
      if (desc_valid && desc_ready) begin
        taken = 1'b1;
        if (verbose) begin
          $display("cycle %0d: tile %h taken", cycle, waiting[0].desc.tile);
        end
        inflight.push_back(waiting.pop_front());
        last_progress = cycle;
      end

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

    stat_ready <= chance(stat_ready_percent);
  end

  // Write port closed in bursts
  // The closed stretches hold the drain reads back, so that the drain of an
  // older slot still runs when a later slot of the same SRAM pair closes.
  int unsigned   closed_min  = 0;
  int unsigned   closed_max  = 0;
  int unsigned   open_min    = 0;
  int unsigned   open_max    = 0;

  initial begin
    int unsigned stretch;
    wait (armed && rst_n);
    forever begin
      @(posedge clk);
      if (closed_max > 0) begin
        #(period_ns * 0.2);
        fabric.write_mode = PORT_CLOSED;
        stretch = closed_min + below(closed_max - closed_min + 1);
        repeat (stretch) @(posedge clk);
        #(period_ns * 0.2);
        fabric.write_mode = PORT_OPEN;
        stretch = open_min + below(open_max - open_min + 1);
        repeat (stretch) @(posedge clk);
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

    wait (waiting.size() == 0 && inflight.size() == 0 && !desc_valid);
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
    phase++;
    current = settings;
  endtask

  task automatic wait_drained();
    wait (waiting.size() == 0 && inflight.size() == 0 && !desc_valid);
  endtask

  // Counters and busy once the engine has gone idle
  task automatic check_quiet();
    logic [31:0] value;
    repeat (8) @(posedge pclk);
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

  function automatic samples_t random_depth(logic [1:0] format);
    samples_t samples;
    for (int i = 0; i < 256; i++) begin
      samples[i] = format == FMT_D32F ? {1'b0, 8'(100 + below(27)), random32()[22:0]}
                                      : 32'(random32()[23:0]);
    end
    return samples;
  endfunction

  // Depths within 200 of each other, as a delta8 tile holds them
  function automatic samples_t narrow_depth(logic [1:0] format);
    samples_t samples;
    logic [31:0] low;
    low = format == FMT_D32F ? 32'h3E00_0000 + 32'(below(32'h0100_0000))
                             : 32'h40_0000 + 32'(below(32'h7F_0000));
    for (int i = 0; i < 256; i++) begin
      samples[i] = low + 32'(below(201));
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
    if (surface.format != FMT_D24S8 && wanted != ENC_RAW) begin
      encoding = natural;
    end
    region = encode_depth(words, count, encoding);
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

  int            surfaces_made = 0;

  function automatic surface_t make_surface(logic [1:0] format, logic separate, logic compress);
    surface_t surface;
    surfaces_made++;
    surface.format = format;
    surface.separate_stencil = separate;
    surface.compress = compress;
    surface.base = {8'(8'h20 + surfaces_made), 32'd0};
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

  // ==========================================================================
  // Masks
  // ==========================================================================
  // Pixel p lies in bank p mod 4 as its word index p div 4, so the four
  // pixels 4u to 4u+3 make up word u of the four banks (interface
  // specification, section 2.1).

  function automatic logic [63:0] bank_pixels(int bank);
    return 64'h1111_1111_1111_1111 << bank;
  endfunction

  // Words 0 to 13 written in parts in some bank each, then word 14 written
  // in parts in the late bank alone and word 15 left whole in every bank.
  // The late bank's word 14 then waits in its merge buffer behind the fill
  // of word 15, which takes the edge it would have used, and after the
  // close behind drain reads of the pair's older slot. Pixel 2, in word 0
  // of bank 2, makes the next copy write parts of a word of that bank while
  // the word waits.
  function automatic logic [63:0] tail_mask(int late);
    logic [63:0] mask;
    mask = random64() | random64();
    for (int word = 0; word < 14; word++) begin
      if (mask[4 * word +: 4] == 4'd0) begin
        mask[4 * word + below(4)] = 1'b1;
      end
    end
    mask[63:56] = 8'd0;
    mask[56 + late] = 1'b1;
    mask[2] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] random_mask();
    case (below(8))
      0:       return '0;
      1:       return 64'd1 << below(64);
      2:       return ~(64'd1 << below(64));
      3:       return random64() & bank_pixels(below(4));
      4:       return ~bank_pixels(below(4)) | (random64() & bank_pixels(below(4)));
      default: return random64();
    endcase
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Resolved interleaved destination, depth taken from delta8 X8D24
  // tiles, so every masked pixel's word is written in two parts through the
  // merge buffer. The write port closes in bursts, so drains fall behind
  // the copies. With fills set, that share of the copies has an empty mask
  // and rewrites the stored tile in 16 steps, so it closes soon after the
  // copy before it while that copy's range message may still wait in its
  // bank.
  task automatic run_tail();
    logic [23:0] tile;
    logic [1:0] src_encoding;
    int late;

    capture(pair(make_surface(FMT_X8D24, 1'b0, 1'b0), make_surface(FMT_D24S8, 1'b0, 1'b0),
                 2'(1 + below(3))));
    $display("tail: resolve %0d, write port closed %0d to %0d cycles, open %0d to %0d", current.resolve,
             closed_min, closed_max, open_min, open_max);
    for (int n = 0; n < int'(tiles); n++) begin
      tile = fresh_tile();
      late = chance(50) ? 0 : 2;
      src_encoding = put_tile(current.src, tile, 1'b0, narrow_depth(FMT_X8D24), random_stencil(), ENC_DELTA8);
      void'(put_tile(current.dst, tile, 1'b1, random_depth(FMT_D24S8), random_stencil(), ENC_RAW));
      queue_copy(tile, chance(fill_percent) ? 64'd0 : tail_mask(late), 1'b1, 1'b1, src_encoding, ENC_RAW);
    end
    wait_drained();
    check_quiet();
  endtask

  // Partial copies of every kind that uses the merge buffer: interleaved
  // destinations with one plane copied, whole or resolved, and S8 copies
  task automatic run_merge();
    logic [23:0] tile;
    logic [1:0] src_encoding;
    logic [1:0] dst_encoding;
    logic [1:0] src_format;
    logic resolved;
    logic depth_part;

    for (int round = 0; round < 3; round++) begin
      src_format = round == 2 ? FMT_S8 : (chance(50) ? FMT_D24S8 : FMT_X8D24);
      if (src_format == FMT_S8) begin
        capture(pair(make_surface(FMT_S8, 1'b0, 1'b0), make_surface(FMT_S8, 1'b0, 1'b0), RESOLVE_NONE));
      end else begin
        capture(pair(make_surface(src_format, chance(50), 1'b0), make_surface(FMT_D24S8, 1'b0, 1'b0),
                     round == 1 ? 2'(1 + below(3)) : RESOLVE_NONE));
      end
      resolved = current.resolve != RESOLVE_NONE;
      for (int n = 0; n < int'(tiles) / 3; n++) begin
        tile = fresh_tile();
        src_encoding = put_tile(current.src, tile, 1'b0, chance(50) ? narrow_depth(src_format)
                                                                    : random_depth(src_format),
                                random_stencil(), 2'(below(3)));
        dst_encoding = put_tile(current.dst, tile, resolved, random_depth(FMT_D24S8), random_stencil(), ENC_RAW);
        depth_part = src_format != FMT_S8 && chance(50);
        queue_copy(tile, chance(10) ? '1 : random_mask(), depth_part, !depth_part, src_encoding, dst_encoding);
      end
      wait_drained();
      check_quiet();
    end
  endtask

  // Copies whose slots hold no depth (S8) between compressed copies, in odd
  // counts so that both SRAM pairs see them
  task automatic run_empty();
    logic [23:0] tile;
    logic [1:0] src_encoding;
    logic [1:0] dst_encoding;
    logic [1:0] format;

    for (int round = 0; round < 4; round++) begin
      format = chance(50) ? FMT_X8D24 : FMT_D32F;
      capture(pair(make_surface(format, 1'b0, 1'b0), make_surface(format, 1'b0, 1'b1), RESOLVE_NONE));
      for (int n = 0; n < 3 + 2 * int'(below(4)); n++) begin
        tile = fresh_tile();
        src_encoding = put_tile(current.src, tile, 1'b0, narrow_depth(format), random_stencil(), ENC_DELTA8);
        dst_encoding = put_tile(current.dst, tile, 1'b0, random_depth(format), random_stencil(), 2'(below(3)));
        queue_copy(tile, chance(50) ? '1 : random64(), 1'b1, 1'b0, src_encoding, dst_encoding);
      end
      capture(pair(make_surface(FMT_S8, 1'b0, 1'b0), make_surface(FMT_S8, 1'b0, 1'b1), RESOLVE_NONE));
      for (int n = 0; n < 3 + 2 * int'(below(4)); n++) begin
        tile = fresh_tile();
        void'(put_tile(current.src, tile, 1'b0, '0, random_stencil(), ENC_RAW));
        void'(put_tile(current.dst, tile, 1'b0, '0, random_stencil(), ENC_RAW));
        queue_copy(tile, random_mask(), chance(50), 1'b1, ENC_RAW, ENC_RAW);
      end
    end
    wait_drained();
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
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("fills=%d", fill_percent));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    random_state = xorshift(random_state ^ (64'(seed) << 21) ^ 64'(seed));
    repeat (20) begin
      void'(random32());
    end
    fabric.random_state = xorshift(random_state ^ 64'h3C6E_F372_FE94_F82B);
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    pclk_phase = 1.0 + real'(below(8000)) / 1000.0;

    // Port profile of the run
    fabric.latency_min = 4 + below(6);
    fabric.latency_max = fabric.latency_min + below(6);
    fabric.request_mode = PORT_OPEN;
    fabric.data_mode = PORT_OPEN;
    fabric.write_mode = PORT_OPEN;
    if (test == "tail") begin
      closed_min = 20;
      closed_max = 120;
      open_min = 20;
      open_max = 200;
    end else begin
      fabric.request_mode = PORT_RANDOM;
      fabric.data_mode = PORT_RANDOM;
      fabric.write_mode = PORT_RANDOM;
      fabric.request_ready_percent = 60 + below(41);
      fabric.data_valid_percent = 60 + below(41);
      fabric.write_ready_percent = 40 + below(61);
      desc_gap_percent = below(30);
      stat_ready_percent = 50 + below(51);
    end
    $display("%s seed %0d: latency %0d to %0d", test, seed, fabric.latency_min, fabric.latency_max);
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
      "tail":  run_tail();
      "merge": run_merge();
      "empty": run_empty();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d beats checked", beats_checked);
    finish_run();
  end

endmodule
