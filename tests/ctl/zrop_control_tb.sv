// ============================================================================
// zrop_control_tb.sv : unit test of the spine control
// ============================================================================

module zrop_control_tb;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  localparam realtime CLK_PERIOD  = 909.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int      RST_N_CYCLES   = 16;
  localparam int      PRESETN_CYCLES = 8;

  // Age limit of a status snapshot when read, in ps: three pclk cycles to
  // reach pclk, a refresh every three pclk cycles, and the clk side's turn.
  localparam realtime SNAPSHOT_AGE_LIMIT = 6.0 * PCLK_PERIOD + 4.0 * CLK_PERIOD;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3217.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic        rst_n_sync;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        engine_idle;
  logic        engine_desc_ready;
  logic        engine_stat_valid;
  logic        engine_fab_rreq_valid;
  logic        engine_fab_rdat_ready;
  logic        engine_fab_wr_valid;
  logic        stat_ready = 1'b1;
  logic        stat_error;

  logic        desc_ready;
  logic        stat_valid;
  logic        fab_rreq_valid;
  logic        fab_rdat_ready;
  logic        fab_wr_valid;
  logic        stat_irq;

  logic        set_valid;
  logic [1:0]  set_src_format;
  logic        set_src_stencil;
  logic [39:0] set_src_base;
  logic [11:0] set_src_pitch;
  logic [39:0] set_src_stencil_base;
  logic [1:0]  set_dst_format;
  logic        set_dst_stencil;
  logic        set_dst_compress;
  logic [39:0] set_dst_base;
  logic [11:0] set_dst_pitch;
  logic [39:0] set_dst_stencil_base;
  logic [1:0]  set_resolve;

  zrop_control u_dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .rst_n_sync            (rst_n_sync),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .engine_idle           (engine_idle),
    .engine_desc_ready     (engine_desc_ready),
    .engine_stat_valid     (engine_stat_valid),
    .engine_fab_rreq_valid (engine_fab_rreq_valid),
    .engine_fab_rdat_ready (engine_fab_rdat_ready),
    .engine_fab_wr_valid   (engine_fab_wr_valid),
    .stat_ready            (stat_ready),
    .stat_error            (stat_error),
    .desc_ready            (desc_ready),
    .stat_valid            (stat_valid),
    .fab_rreq_valid        (fab_rreq_valid),
    .fab_rdat_ready        (fab_rdat_ready),
    .fab_wr_valid          (fab_wr_valid),
    .stat_irq              (stat_irq),
    .set_valid             (set_valid),
    .set_src_format        (set_src_format),
    .set_src_stencil       (set_src_stencil),
    .set_src_base          (set_src_base),
    .set_src_pitch         (set_src_pitch),
    .set_src_stencil_base  (set_src_stencil_base),
    .set_dst_format        (set_dst_format),
    .set_dst_stencil       (set_dst_stencil),
    .set_dst_compress      (set_dst_compress),
    .set_dst_base          (set_dst_base),
    .set_dst_pitch         (set_dst_pitch),
    .set_dst_stencil_base  (set_dst_stencil_base),
    .set_resolve           (set_resolve)
  );

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Engine model
  // ------------------------------------------------------------------------
  // One copy at a time: busy for copy_cycles after a descriptor, then one
  // status. The test can also hold the engine busy or force every
  // handshake output high.
  int          copy_cycles = 20;

  logic        desc_valid = 1'b0;
  logic        desc_error = 1'b0;
  logic        hold_busy = 1'b0;
  logic        force_handshakes = 1'b0;
  int          copy_count_down = 0;
  logic        status_waiting = 1'b0;
  logic        copy_error = 1'b0;
  logic        desc_transfer;

  assign desc_transfer         = desc_valid & desc_ready;
  assign engine_desc_ready     = ((copy_count_down == 0) & ~status_waiting) | force_handshakes;
  assign engine_idle           = (copy_count_down == 0) & ~status_waiting & ~hold_busy;
  assign engine_stat_valid     = status_waiting | force_handshakes;
  assign engine_fab_rreq_valid = (copy_count_down != 0) | force_handshakes;
  assign engine_fab_rdat_ready = (copy_count_down != 0) | force_handshakes;
  assign engine_fab_wr_valid   = (copy_count_down != 0) | force_handshakes;
  assign stat_error            = copy_error;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      copy_count_down <= 0;
      status_waiting  <= 1'b0;
    end else begin
      if (desc_transfer) begin
        copy_count_down <= copy_cycles;
        copy_error      <= desc_error;
      end else if (copy_count_down == 1) begin
        copy_count_down <= 0;
        status_waiting  <= 1'b1;
      end else if (copy_count_down != 0) begin
        copy_count_down <= copy_count_down - 1;
      end
      if (stat_valid & stat_ready) begin
        status_waiting <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------------
  // Copies and interrupts seen in clk, and the settings checked against the
  // engine's activity: they may change only after a cycle in which the
  // engine was idle and took no descriptor.
  int          done_count = 0;
  int          error_count = 0;
  int          irq_count = 0;
  int          irq_cycles_high = 0;
  int          settings_violations = 0;
  realtime     done_reached[int];
  realtime     error_reached[int];
  logic [172:0] settings_now;
  logic [172:0] settings_last = '0;
  logic        idle_last = 1'b1;
  logic        transfer_last = 1'b0;

  assign settings_now = {set_src_format, set_src_stencil, set_src_base[39:5], set_src_pitch,
                         set_src_stencil_base[39:5], set_dst_format, set_dst_stencil,
                         set_dst_compress, set_dst_base[39:5], set_dst_pitch,
                         set_dst_stencil_base[39:5], set_resolve};

  always @(posedge clk) begin
    if (stat_valid & stat_ready) begin
      if (stat_error) begin
        error_count <= error_count + 1;
        error_reached[error_count + 1] = $realtime;
      end else begin
        done_count <= done_count + 1;
        done_reached[done_count + 1] = $realtime;
      end
    end
    if (stat_irq) begin
      irq_count       <= irq_count + 1;
      irq_cycles_high <= irq_cycles_high + 1;
    end else begin
      irq_cycles_high <= 0;
    end
    if (rst_n_sync & (settings_now != settings_last) & ((!idle_last) | transfer_last)) begin
      settings_violations <= settings_violations + 1;
    end
    settings_last = settings_now;
    idle_last     = engine_idle;
    transfer_last = desc_transfer;
  end

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      done_count  <= 0;
      error_count <= 0;
      done_reached.delete();
      error_reached.delete();
    end
  end

  // Fall times of the gated handshakes, for the same-time-step check
  realtime fall_desc_ready;
  realtime fall_stat_valid;
  realtime fall_fab_rreq_valid;
  realtime fall_fab_rdat_ready;
  realtime fall_fab_wr_valid;
  realtime fall_apb_pready;
  realtime rise_rst_n_sync;

  always @(negedge desc_ready)     fall_desc_ready     = $realtime;
  always @(negedge stat_valid)     fall_stat_valid     = $realtime;
  always @(negedge fab_rreq_valid) fall_fab_rreq_valid = $realtime;
  always @(negedge fab_rdat_ready) fall_fab_rdat_ready = $realtime;
  always @(negedge fab_wr_valid)   fall_fab_wr_valid   = $realtime;
  always @(negedge apb_pready)     fall_apb_pready     = $realtime;
  always @(posedge rst_n_sync)     rise_rst_n_sync     = $realtime;

  // ------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------
  logic apb_error;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data);
    @(posedge pclk);
    #1000;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    #(PCLK_PERIOD - 2000.0);
    check(apb_pready === 1'b1, $sformatf("pready in the access phase at 0x%03h", address));
    read_data = apb_prdata;
    apb_error = apb_pslverr;
    @(posedge pclk);
    #1000;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
    check(apb_error === 1'b0, $sformatf("no error on write to 0x%03h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
    check(apb_error === 1'b0, $sformatf("no error on read of 0x%03h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    check(data === expected, $sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Polls a register until its masked value matches, within a pclk cycle budget
  task automatic wait_read(input logic [11:0] address, input logic [31:0] mask,
                           input logic [31:0] expected, input int budget, input string what);
    logic [31:0] data;
    int tries = 0;
    do begin
      apb_read(address, data);
      tries++;
    end while (((data & mask) !== expected) && (tries < budget));
    check((data & mask) === expected, $sformatf("%s: 0x%03h read 0x%08h", what, address, data));
  endtask

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [11:0] CTRL                = 12'h000;
  localparam logic [11:0] STATUS              = 12'h004;
  localparam logic [11:0] TILES_DONE          = 12'h008;
  localparam logic [11:0] TILES_ERROR         = 12'h00C;
  localparam logic [11:0] SRC_FORMAT          = 12'h010;
  localparam logic [11:0] SRC_BASE_LO         = 12'h014;
  localparam logic [11:0] SRC_BASE_HI         = 12'h018;
  localparam logic [11:0] SRC_PITCH           = 12'h01C;
  localparam logic [11:0] SRC_STENCIL_BASE_LO = 12'h020;
  localparam logic [11:0] SRC_STENCIL_BASE_HI = 12'h024;
  localparam logic [11:0] DST_FORMAT          = 12'h030;
  localparam logic [11:0] DST_BASE_LO         = 12'h034;
  localparam logic [11:0] DST_BASE_HI         = 12'h038;
  localparam logic [11:0] DST_PITCH           = 12'h03C;
  localparam logic [11:0] DST_STENCIL_BASE_LO = 12'h040;
  localparam logic [11:0] DST_STENCIL_BASE_HI = 12'h044;
  localparam logic [11:0] RESOLVE             = 12'h050;

  localparam int RW_COUNT = 14;

  logic [11:0] rw_address[RW_COUNT] = '{SRC_FORMAT, SRC_BASE_LO, SRC_BASE_HI, SRC_PITCH,
                                        SRC_STENCIL_BASE_LO, SRC_STENCIL_BASE_HI, DST_FORMAT,
                                        DST_BASE_LO, DST_BASE_HI, DST_PITCH,
                                        DST_STENCIL_BASE_LO, DST_STENCIL_BASE_HI, RESOLVE, CTRL};
  logic [31:0] rw_mask[RW_COUNT] = '{32'h0000_0007, 32'hFFFF_FFE0, 32'h0000_00FF, 32'h0000_0FFF,
                                     32'hFFFF_FFE0, 32'h0000_00FF, 32'h0000_000F,
                                     32'hFFFF_FFE0, 32'h0000_00FF, 32'h0000_0FFF,
                                     32'hFFFF_FFE0, 32'h0000_00FF, 32'h0000_0003, 32'h0000_0002};

  logic [11:0] unlisted[8] = '{12'h028, 12'h02C, 12'h048, 12'h04C, 12'h054, 12'hFFC, 12'h001, 12'h012};

  // Settings written by program_settings, as the clk side must show them
  logic [172:0] programmed;

  task automatic program_settings(input int seed_value);
    logic [1:0]  src_format;
    logic        src_stencil;
    logic [39:0] src_base;
    logic [11:0] src_pitch;
    logic [39:0] src_stencil_base;
    logic [1:0]  dst_format;
    logic        dst_stencil;
    logic        dst_compress;
    logic [39:0] dst_base;
    logic [11:0] dst_pitch;
    logic [39:0] dst_stencil_base;
    logic [1:0]  resolve;
    int          seed = seed_value;
    src_format       = 2'($urandom(seed));
    src_stencil      = 1'($urandom());
    src_base         = {$urandom(), $urandom()} & 40'hFF_FFFF_FFE0;
    src_pitch        = 12'($urandom());
    src_stencil_base = {$urandom(), $urandom()} & 40'hFF_FFFF_FFE0;
    dst_format       = 2'($urandom());
    dst_stencil      = 1'($urandom());
    dst_compress     = 1'($urandom());
    dst_base         = {$urandom(), $urandom()} & 40'hFF_FFFF_FFE0;
    dst_pitch        = 12'($urandom());
    dst_stencil_base = {$urandom(), $urandom()} & 40'hFF_FFFF_FFE0;
    resolve          = 2'($urandom());
    apb_write(SRC_FORMAT, {29'd0, src_stencil, src_format});
    apb_write(SRC_BASE_LO, src_base[31:0]);
    apb_write(SRC_BASE_HI, {24'd0, src_base[39:32]});
    apb_write(SRC_PITCH, {20'd0, src_pitch});
    apb_write(SRC_STENCIL_BASE_LO, src_stencil_base[31:0]);
    apb_write(SRC_STENCIL_BASE_HI, {24'd0, src_stencil_base[39:32]});
    apb_write(DST_FORMAT, {28'd0, dst_compress, dst_stencil, dst_format});
    apb_write(DST_BASE_LO, dst_base[31:0]);
    apb_write(DST_BASE_HI, {24'd0, dst_base[39:32]});
    apb_write(DST_PITCH, {20'd0, dst_pitch});
    apb_write(DST_STENCIL_BASE_LO, dst_stencil_base[31:0]);
    apb_write(DST_STENCIL_BASE_HI, {24'd0, dst_stencil_base[39:32]});
    apb_write(RESOLVE, {30'd0, resolve});
    programmed = {src_format, src_stencil, src_base[39:5], src_pitch, src_stencil_base[39:5],
                  dst_format, dst_stencil, dst_compress, dst_base[39:5], dst_pitch,
                  dst_stencil_base[39:5], resolve};
  endtask

  // ------------------------------------------------------------------------
  // Copies
  // ------------------------------------------------------------------------
  task automatic run_copy(input logic error);
    @(posedge clk);
    #100;
    desc_valid = 1'b1;
    desc_error = error;
    do @(posedge clk); while (!desc_transfer_seen());
    #100;
    desc_valid = 1'b0;
  endtask

  function automatic bit desc_transfer_seen();
    return desc_transfer;
  endfunction

  task automatic wait_engine_idle();
    do @(posedge clk); while (!engine_idle);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  // Each reset is asserted between edges with every gated handshake high,
  // and the handshake must fall in the same time step.
  task automatic clk_reset(input realtime offset);
    realtime asserted;
    logic    desc_ready_before;
    @(posedge clk);
    #(offset);
    force_handshakes = 1'b1;
    #1;
    desc_ready_before = desc_ready;
    check(desc_ready | ~set_valid | u_dut.capture_waiting, "desc_ready high before the clk reset");
    check(stat_valid & fab_rreq_valid & fab_rdat_ready & fab_wr_valid, "handshakes high before the clk reset");
    rst_n    = 1'b0;
    asserted = $realtime;
    #1;
    check(~stat_valid & ~fab_rreq_valid & ~fab_rdat_ready & ~fab_wr_valid & ~desc_ready,
          "handshakes low after the clk reset");
    check(fall_stat_valid == asserted, "stat_valid falls with rst_n");
    check(fall_fab_rreq_valid == asserted, "fab_rreq_valid falls with rst_n");
    check(fall_fab_rdat_ready == asserted, "fab_rdat_ready falls with rst_n");
    check(fall_fab_wr_valid == asserted, "fab_wr_valid falls with rst_n");
    if (desc_ready_before) begin
      check(fall_desc_ready == asserted, "desc_ready falls with rst_n");
    end
    repeat (RST_N_CYCLES) @(posedge clk);
    force_handshakes = 1'b0;
    #(offset);
    rst_n = 1'b1;
  endtask

  task automatic pclk_reset(input realtime offset);
    realtime asserted;
    @(posedge pclk);
    #(offset);
    check(apb_pready === 1'b1, "pready high before the APB reset");
    presetn  = 1'b0;
    asserted = $realtime;
    #1;
    check(apb_pready === 1'b0, "pready low after the APB reset");
    check(fall_apb_pready == asserted, "apb_pready falls with presetn");
    repeat (PRESETN_CYCLES) @(posedge pclk);
    #(offset);
    presetn = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Snapshot reads after a presetn reset alone
  // ------------------------------------------------------------------------
  // A read is judged at the pclk edge that samples it. A counter must read
  // between its clk-domain value one age limit before that edge and its
  // value just before the edge.
  logic stream_errors = 1'b0;

  always @(posedge clk) begin
    if (stream_errors) begin
      desc_error <= 1'($urandom());
    end
  end

  function automatic int count_at(input logic errors, input realtime at, input logic inclusive);
    int count = 0;
    if (errors) begin
      foreach (error_reached[n]) begin
        if ((error_reached[n] < at || (inclusive && error_reached[n] == at)) && n > count) begin
          count = n;
        end
      end
    end else begin
      foreach (done_reached[n]) begin
        if ((done_reached[n] < at || (inclusive && done_reached[n] == at)) && n > count) begin
          count = n;
        end
      end
    end
    return count;
  endfunction

  // One read, its setup phase after the pclk edge just passed. Wait states
  // are counted, and sampled_at is the edge that ends the transfer.
  task automatic timed_read(input logic [11:0] address, output logic [31:0] read_data,
                            output realtime sampled_at, output int waits);
    #1000;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    waits = 0;
    #(PCLK_PERIOD - 2000.0);
    while (apb_pready !== 1'b1 && waits < 8) begin
      waits++;
      #(PCLK_PERIOD);
    end
    read_data = apb_prdata;
    apb_error = apb_pslverr;
    @(posedge pclk);
    sampled_at = $realtime;
    #1000;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // presetn held low for its minimum at a random phase, then one read
  // starting k pclk cycles after the release
  task automatic presetn_read_trial(input logic [11:0] address, input int k);
    realtime     offset;
    realtime     sampled_at;
    logic [31:0] value;
    int          waits;
    int          lower;
    int          upper;
    string       name;

    offset = 200.0 + real'($urandom_range(0, 9600));
    @(posedge pclk);
    #(offset);
    presetn = 1'b0;
    repeat (PRESETN_CYCLES) @(posedge pclk);
    #(offset);
    presetn = 1'b1;
    repeat (k + 1) @(posedge pclk);
    timed_read(address, value, sampled_at, waits);
    check(waits == 0 && apb_error === 1'b0,
          $sformatf("read of 0x%03h %0d pclk cycles after a presetn release: %0d wait states, pslverr %b",
                    address, k, waits, apb_error));
    if (address == STATUS) begin
      check(value === 32'h0000_0005,
            $sformatf("STATUS read %0d pclk cycles after a presetn release: 0x%08h, expected busy and settings captured",
                      k, value));
    end else begin
      name  = address == TILES_DONE ? "TILES_DONE" : "TILES_ERROR";
      lower = count_at(address == TILES_ERROR, sampled_at - SNAPSHOT_AGE_LIMIT, 1'b1);
      upper = count_at(address == TILES_ERROR, sampled_at, 1'b0);
      check(int'(value) >= lower && int'(value) <= upper,
            $sformatf("%s read %0d pclk cycles after a presetn release: %0d, allowed %0d to %0d",
                      name, k, value, lower, upper));
    end
  endtask

  // ------------------------------------------------------------------------
  // Start pending when rst_n falls
  // ------------------------------------------------------------------------
  // Job A's start waits behind a busy engine when rst_n falls, and job B
  // differs from it in its destination base and source pitch. With
  // late_cut the reset's path into the clear of the pending start is held
  // off for the first pclk edge after the fall, as a late path would be.
  // That start must then be abandoned on the second edge. With late_sample
  // the synchronized reset itself is held high over the first edge.
  localparam logic [39:0] JOB_A_BASE = 40'h01_4000_0000;
  localparam logic [39:0] JOB_B_BASE = 40'h01_6000_0000;

  localparam int START_IN_RESET = 0;
  localparam int START_AFTER    = 1;
  localparam int START_AT_EDGE  = 2;
  localparam int START_ALONE    = 3;

  int   job_a_captures = 0;
  logic job_a_held     = 1'b0;

  always @(posedge clk) begin
    if (set_valid === 1'b1 && set_dst_base === JOB_A_BASE && !job_a_held) begin
      job_a_captures++;
    end
    job_a_held = set_valid === 1'b1 && set_dst_base === JOB_A_BASE;
  end

  task automatic write_dst_base(input logic [39:0] base);
    apb_write(DST_BASE_LO, base[31:0]);
    apb_write(DST_BASE_HI, {24'd0, base[39:32]});
    programmed[83:49] = base[39:5];
  endtask

  task automatic program_job_b();
    logic [11:0] pitch;
    pitch = 12'($urandom());
    write_dst_base(JOB_B_BASE);
    apb_write(SRC_PITCH, {20'd0, pitch});
    programmed[134:123] = pitch;
  endtask

  // Job B starts in the reset after the abandon, placement pclk cycles
  // after the release, or with its write sampled on pclk edge placement
  // after the fall. START_ALONE samples it on that edge with no start of
  // job A pending.
  task automatic abandon_trial(input logic late_cut, input int kind, input int placement,
                               input logic late_sample = 1'b0);
    realtime     lead;
    realtime     sampled_at;
    logic [31:0] value;
    logic        accepted;
    int          abandon_edge;
    int          waits;
    int          captures_before;
    string       what;

    abandon_edge = (late_cut | late_sample) ? 2 : 1;
    case (kind)
      START_AT_EDGE: accepted = placement > abandon_edge;
      START_ALONE:   accepted = placement >= abandon_edge;
      default:       accepted = 1'b1;
    endcase
    case (kind)
      START_IN_RESET: what = "start in the reset";
      START_AFTER:    what = $sformatf("start %0d pclk cycles after the release", placement);
      START_AT_EDGE:  what = $sformatf("start sampled on pclk edge %0d after the fall", placement);
      default:        what = $sformatf("start alone sampled on pclk edge %0d after the fall", placement);
    endcase
    what = {late_sample ? "late sample, " : (late_cut ? "late cut, " : "cut on time, "), what};
    captures_before = job_a_captures;

    // Job A waits behind a busy engine
    hold_busy = 1'b1;
    clk_cycles(4);
    if (kind != START_ALONE) begin
      write_dst_base(JOB_A_BASE);
      apb_write(CTRL, 32'h0000_0001);
      apb_read(STATUS, value);
      check(value[1] === 1'b1, $sformatf("%s: job A pending before the reset, STATUS 0x%08h", what, value));
    end
    if (kind == START_AT_EDGE || kind == START_ALONE) begin
      program_job_b();
    end

    // rst_n falls lead ps before edge P1, three edges after E0
    lead = 100.0 + real'($urandom_range(0, 2900));
    @(posedge pclk);
    fork
      begin
        #(3.0 * PCLK_PERIOD - lead);
        if (late_cut) begin
          force u_dut.u_settings_cdc.capture_cut = 1'b0;
        end
        // The late sample holds the synchronized reset net, not capture_cut, so that every pclk
        // register fed by it misses the fall at P1 together, the mark of a start on P1 included.
        if (late_sample) begin
          force u_dut.rst_n_pclk_sync = 1'b1;
        end
        rst_n = 1'b0;
        if (late_sample) begin
          #1;
          check(u_dut.u_settings_cdc.rst_n_pclk_sync === 1'b1 && u_dut.u_status_cdc.rst_n_pclk_sync === 1'b1,
                $sformatf("%s: both crossings held out of the reset before P1", what));
        end
        @(posedge pclk);
        #1000;
        if (late_cut) begin
          release u_dut.u_settings_cdc.capture_cut;
        end
        if (late_sample) begin
          release u_dut.rst_n_pclk_sync;
        end
        hold_busy = 1'b0;
      end
      begin
        if (kind == START_AT_EDGE || kind == START_ALONE) begin
          repeat (placement - 1) @(posedge pclk);
          apb_write(CTRL, 32'h0000_0001);
        end else begin
          repeat (3) @(posedge pclk);
          timed_read(STATUS, value, sampled_at, waits);
          check(value === 32'd0, $sformatf("%s: STATUS read 0x%08h on the third edge after rst_n fell, expected 0",
                                           what, value));
        end
      end
    join

    // Job B
    if (kind == START_IN_RESET) begin
      program_job_b();
      apb_write(CTRL, 32'h0000_0001);
    end
    if (kind != START_AFTER) begin
      apb_read(STATUS, value);
      check(value === (accepted ? 32'h0000_0002 : 32'h0000_0000),
            $sformatf("%s: STATUS 0x%08h in the reset, expected capture pending %b alone", what, value, accepted));
    end else begin
      program_job_b();
    end
    @(posedge clk);
    #300;
    rst_n = 1'b1;
    if (kind == START_AFTER) begin
      repeat (placement) @(posedge pclk);
      apb_write(CTRL, 32'h0000_0001);
    end

    if (!accepted) begin
      clk_cycles(200);
      check(set_valid === 1'b0, $sformatf("%s: capture after a start that was ignored", what));
      expect_read(STATUS, 32'd0, $sformatf("%s: ignored start", what));
      apb_write(CTRL, 32'h0000_0001);
    end
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, $sformatf("%s: job B captured", what));
    check(set_dst_base === JOB_B_BASE && settings_now === programmed,
          $sformatf("%s: captured destination base %h, expected job B's %h", what, set_dst_base, JOB_B_BASE));
    check(job_a_captures == captures_before, $sformatf("%s: job A's settings captured", what));
  endtask

  // ------------------------------------------------------------------------
  // Second rst_n fall after a start written in the first reset
  // ------------------------------------------------------------------------
  // The start is written while rst_n is low, rst_n is released at a random
  // pclk phase, and it falls again gap pclk cycles later for its minimum
  // length. With late_release the first pclk edge after the release keeps
  // the first stage of the pclk side's synchronizer low, as a release that
  // missed that edge would.
  int   stale_set_valid = 0;
  int   stale_desc_ready = 0;
  logic watch_stale = 1'b0;
  int   limit_captured = 0;
  int   limit_not_captured = 0;

  always @(posedge clk) begin
    if (watch_stale) begin
      if (set_valid !== 1'b0) begin
        stale_set_valid++;
      end
      if (desc_ready !== 1'b0) begin
        stale_desc_ready++;
      end
    end
  end

  task automatic reset_gap_trial(input int gap, input logic late_release, input realtime offset);
    realtime     sampled_at;
    logic [31:0] gap_status;
    logic [31:0] value;
    logic        captured_before;
    int          waits;
    string       what;

    what = $sformatf("rst_n high %0d pclk cycles, release %0.1f ns after a pclk edge", gap, offset / 1000.0);
    if (late_release) begin
      what = {what, " and sampled late"};
    end

    // Start in a clk reset with the engine idle
    program_settings($urandom());
    @(posedge clk);
    #300;
    rst_n = 1'b0;
    apb_write(CTRL, 32'h0000_0001);
    apb_read(STATUS, value);
    check(value === 32'h0000_0002, $sformatf("%s: STATUS 0x%08h in the first reset, expected capture pending alone",
                                             what, value));

    // Release offset ps after E0, so that edges E1 to E(gap) come before the second fall
    @(posedge pclk);
    #(offset);
    if (late_release) begin
      force u_dut.u_reset_ctrl.u_clk_reset_pclk_sync.stage1 = 1'b0;
    end
    rst_n = 1'b1;
    fork
      begin
        @(posedge pclk);
        #1000;
        if (late_release) begin
          release u_dut.u_reset_ctrl.u_clk_reset_pclk_sync.stage1;
        end
        @(posedge pclk);
        #1;
        check(u_dut.rst_n_pclk_sync === ~late_release,
              $sformatf("%s: pclk side of rst_n %b after E2", what, u_dut.rst_n_pclk_sync));
      end
      begin
        #(real'(gap) * PCLK_PERIOD);
        captured_before = set_valid;
        rst_n = 1'b0;
        #(real'(RST_N_CYCLES) * CLK_PERIOD);
        rst_n = 1'b1;
        watch_stale = 1'b1;
      end
      begin
        // Reads sampled on E(gap), on P2 and on P4
        repeat (gap - 2) @(posedge pclk);
        timed_read(STATUS, gap_status, sampled_at, waits);
        timed_read(STATUS, value, sampled_at, waits);
        check(value[1] === 1'b0, $sformatf("%s: STATUS 0x%08h on P2, expected no capture pending", what, value));
        timed_read(STATUS, value, sampled_at, waits);
        check(value === 32'd0, $sformatf("%s: STATUS 0x%08h on P4, expected 0", what, value));
      end
    join

    check(gap_status === 32'h0000_0002 || gap_status === 32'h0000_0004 || gap_status === 32'h0000_0006,
          $sformatf("%s: STATUS 0x%08h before the second fall, expected the start pending or captured",
                    what, gap_status));
    check(!gap_status[2] || captured_before,
          $sformatf("%s: STATUS shows settings captured before the second fall without a capture", what));
    if (gap == 5) begin
      if (captured_before) begin
        limit_captured++;
      end else begin
        limit_not_captured++;
      end
    end

    // Nothing captured until a new start
    clk_cycles(200);
    expect_read(STATUS, 32'd0, $sformatf("%s: after the second release", what));
    program_settings($urandom());
    watch_stale = 1'b0;
    check(stale_set_valid == 0 && stale_desc_ready == 0,
          $sformatf("%s: after the second release set_valid high %0d and desc_ready high %0d clk cycles",
                    what, stale_set_valid, stale_desc_ready));
    stale_set_valid  = 0;
    stale_desc_ready = 0;
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, $sformatf("%s: new start captured", what));
    check(settings_now === programmed, $sformatf("%s: new start takes the new registers", what));
  endtask

  // ------------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------------
  logic [31:0] data;
  int          irq_before;
  int          done_before;
  int          error_before;
  logic [172:0] first_settings;
  logic [172:0] held_settings;
  realtime     worst_age;

  initial begin
    // Power-up reset of both domains
    #(20.0 * CLK_PERIOD);
    check(~desc_ready & ~stat_valid & ~fab_rreq_valid & ~fab_rdat_ready & ~fab_wr_valid,
          "handshakes low in reset");
    check(apb_pready === 1'b0, "pready low in reset");
    check(stat_irq === 1'b0, "stat_irq low in reset");
    rst_n   = 1'b1;
    presetn = 1'b1;
    clk_cycles(60);
    check(!$isunknown({desc_ready, stat_valid, fab_rreq_valid, fab_rdat_ready, fab_wr_valid,
                       stat_irq, apb_pready, apb_pslverr, apb_prdata, set_valid, settings_now}),
          "no unknown output after reset");

    // Reset values
    expect_read(CTRL, 32'd0, "reset value");
    expect_read(STATUS, 32'd0, "reset value");
    expect_read(TILES_DONE, 32'd0, "reset value");
    expect_read(TILES_ERROR, 32'd0, "reset value");
    for (int i = 0; i < RW_COUNT; i++) begin
      expect_read(rw_address[i], 32'd0, "reset value");
    end
    check(set_valid === 1'b0, "no settings after reset");

    // Write and read back, reserved bits read 0
    for (int i = 0; i < RW_COUNT - 1; i++) begin
      apb_write(rw_address[i], 32'hFFFF_FFFF);
      expect_read(rw_address[i], rw_mask[i], "all ones");
      apb_write(rw_address[i], 32'hA5A5_5A5A);
      expect_read(rw_address[i], 32'hA5A5_5A5A & rw_mask[i], "pattern");
    end
    apb_write(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'h0000_000E, "CTRL without start");
    apb_write(CTRL, 32'd0);
    expect_read(CTRL, 32'd0, "CTRL cleared");
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(TILES_DONE, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'd0, "STATUS ignores writes");
    expect_read(TILES_DONE, 32'd0, "TILES_DONE ignores writes");

    // Unlisted addresses answer with an error and change nothing
    for (int i = 0; i < 8; i++) begin
      apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, data);
      check(apb_error === 1'b1, $sformatf("pslverr on write to 0x%03h", unlisted[i]));
      apb_access(1'b0, unlisted[i], 32'd0, data);
      check(apb_error === 1'b1, $sformatf("pslverr on read of 0x%03h", unlisted[i]));
    end
    for (int i = 0; i < RW_COUNT - 1; i++) begin
      expect_read(rw_address[i], 32'hA5A5_5A5A & rw_mask[i], "after unlisted writes");
    end

    // No descriptor before the first capture
    desc_valid = 1'b1;
    clk_cycles(20);
    check(desc_ready === 1'b0, "desc_ready low before the first capture");
    check(copy_count_down == 0, "no descriptor taken before the first capture");
    desc_valid = 1'b0;

    // Capture with the engine idle
    program_settings(11);
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "capture done with the engine idle");
    check(set_valid === 1'b1, "set_valid after capture");
    check(settings_now === programmed, "captured settings match the registers");
    clk_cycles(4);
    check(desc_ready === 1'b1, "desc_ready after capture");

    // Capture waits while the engine is busy
    first_settings = programmed;
    hold_busy = 1'b1;
    run_copy(1'b0);
    program_settings(23);
    held_settings = programmed;
    apb_write(CTRL, 32'h0000_0001);
    expect_read(STATUS, 32'h0000_0007, "capture pending while busy");
    program_settings(37);
    apb_write(CTRL, 32'h0000_0001);
    clk_cycles(400);
    expect_read(STATUS, 32'h0000_0007, "still pending while busy");
    check(settings_now === first_settings, "settings kept while busy");
    check(desc_ready === 1'b0, "descriptors held while a capture waits");
    hold_busy = 1'b0;
    wait_read(STATUS, 32'h0000_0007, 32'h0000_0004, 40, "capture done once idle");
    check(settings_now === held_settings, "capture takes the registers of the accepted start");

    // The second start was ignored, a new one takes the later registers
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "capture of the later registers");
    check(settings_now === programmed, "later registers captured");

    // Counters and interrupt
    apb_write(CTRL, 32'h0000_0002);
    clk_cycles(10);
    irq_before = irq_count;
    for (int i = 0; i < 5; i++) begin
      run_copy(1'b0);
      wait_engine_idle();
      clk_cycles(6);
    end
    for (int i = 0; i < 3; i++) begin
      run_copy(1'b1);
      wait_engine_idle();
      clk_cycles(6);
    end
    check(irq_count - irq_before == 8, $sformatf("one interrupt per idle period, saw %0d", irq_count - irq_before));
    check(irq_cycles_high <= 1, "interrupt is a single-cycle pulse");
    wait_read(TILES_DONE, 32'hFFFF_FFFF, 32'(done_count), 10, "TILES_DONE counts good copies");
    wait_read(TILES_ERROR, 32'hFFFF_FFFF, 32'(error_count), 10, "TILES_ERROR counts error copies");
    check(error_count == 3, "three error copies seen");

    irq_before = irq_count;
    hold_busy = 1'b1;
    clk_cycles(10);
    hold_busy = 1'b0;
    clk_cycles(10);
    check(irq_count == irq_before, "no interrupt for an idle period without a copy");

    apb_write(CTRL, 32'h0000_0000);
    clk_cycles(10);
    irq_before = irq_count;
    run_copy(1'b0);
    wait_engine_idle();
    clk_cycles(10);
    check(irq_count == irq_before, "no interrupt while irq_enable is 0");

    // Captures against a steady stream of short copies, so that the request
    // meets a descriptor taken in every phase of a copy
    copy_cycles = 3;
    desc_valid  = 1'b1;
    for (int i = 0; i < 40; i++) begin
      apb_write(SRC_PITCH, 32'(i));
      apb_write(CTRL, 32'h0000_0001);
      wait_read(STATUS, 32'h0000_0002, 32'h0000_0000, 40, "capture against a descriptor stream");
    end
    desc_valid  = 1'b0;
    copy_cycles = 20;
    wait_engine_idle();
    check(set_src_pitch === 12'd39, "last capture of the stream taken");
    programmed[134:123] = 12'd39;

    // Snapshot age while copies complete back to back
    worst_age = 0.0;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          run_copy(1'b0);
        end
      end
      begin
        for (int i = 0; i < 60; i++) begin
          realtime sampled;
          apb_access(1'b0, TILES_DONE, 32'd0, data);
          sampled = $realtime;
          if (done_reached.exists(int'(data) + 1)) begin
            realtime age;
            age = sampled - done_reached[int'(data) + 1];
            if (age > worst_age) begin
              worst_age = age;
            end
          end
        end
      end
    join
    $display("snapshot age, worst seen: %0.1f ns (limit %0.1f ns)", worst_age / 1000.0, SNAPSHOT_AGE_LIMIT / 1000.0);
    check(worst_age <= SNAPSHOT_AGE_LIMIT, "snapshot age within the limit");
    wait_engine_idle();

    // clk reset alone, in mid-copy
    apb_write(CTRL, 32'h0000_0002);
    wait_read(TILES_DONE, 32'hFFFF_FFFF, 32'(done_count), 10, "counter settled before the clk reset");
    run_copy(1'b0);
    clk_cycles(3);
    clk_reset(300.0);
    check(set_valid === 1'b0, "clk reset clears the captured settings");
    wait_read(STATUS, 32'h0000_0007, 32'h0000_0000, 20, "clk reset clears STATUS");
    expect_read(TILES_DONE, 32'd0, "clk reset clears TILES_DONE");
    expect_read(TILES_ERROR, 32'd0, "clk reset clears TILES_ERROR");
    expect_read(CTRL, 32'h0000_0002, "clk reset keeps CTRL");
    expect_read(SRC_PITCH, {20'd0, programmed[134:123]}, "clk reset keeps the registers");
    check(desc_ready === 1'b0, "desc_ready low after the clk reset");
    apb_write(CTRL, 32'h0000_0003);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "capture after the clk reset");
    check(settings_now === programmed, "registers captured after the clk reset");

    // Access in the first cycle after a clk reset
    run_copy(1'b0);
    clk_cycles(2);
    clk_reset(600.0);
    @(posedge clk);
    check(rst_n_sync === 1'b0, "clk synchronizer still low one edge after release");
    @(posedge clk);
    @(posedge clk);
    check(rst_n_sync === 1'b1, "clk synchronizer released after two edges");
    check(fab_rreq_valid === 1'b0, "engine cleared by the clk reset");
    apb_write(CTRL, 32'h0000_0003);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "capture right after the clk reset");
    @(posedge clk);
    #100;
    desc_valid = 1'b1;
    #1;
    check(desc_transfer === 1'b1, "descriptor taken after the clk reset");
    @(posedge clk);
    #100;
    desc_valid = 1'b0;
    wait_engine_idle();

    // presetn reset alone, in mid-copy
    wait_read(TILES_DONE, 32'hFFFF_FFFF, 32'(done_count), 10, "counter settled before the APB reset");
    done_before  = done_count;
    held_settings = settings_now;
    run_copy(1'b0);
    clk_cycles(5);
    pclk_reset(4000.0);
    check(settings_now === held_settings, "APB reset keeps the captured settings");
    // First access in the cycle after the release
    @(posedge pclk);
    #1000;
    check(u_dut.presetn_sync === 1'b0, "APB synchronizer low one edge after release");
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = RESOLVE;
    apb_pwdata  = 32'd3;
    @(posedge pclk);
    #1000;
    check(u_dut.presetn_sync === 1'b1, "APB synchronizer released after two edges");
    apb_penable = 1'b1;
    #7000;
    check(apb_pready === 1'b1, "pready in the first access after the APB reset");
    @(posedge pclk);
    #1000;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    expect_read(RESOLVE, 32'd3, "write in the first access after the APB reset");
    expect_read(CTRL, 32'd0, "APB reset clears CTRL");
    expect_read(SRC_BASE_LO, 32'd0, "APB reset clears the registers");
    wait_engine_idle();
    wait_read(TILES_DONE, 32'hFFFF_FFFF, 32'(done_before + 1), 10, "APB reset keeps the counters");
    check(set_valid === 1'b1, "settings still held after the APB reset");
    check(settings_now === held_settings, "copy kept its settings through the APB reset");

    // Capture abandoned by a clk reset
    program_settings(51);
    hold_busy = 1'b1;
    run_copy(1'b0);
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0007, 32'h0000_0007, 10, "pending before the clk reset");
    clk_reset(100.0);
    hold_busy = 1'b0;
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0000, 20, "clk reset abandons the capture");
    clk_cycles(200);
    check(set_valid === 1'b0, "abandoned capture leaves no settings");
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "new start after an abandoned capture");

    // Capture abandoned by a presetn reset
    held_settings = settings_now;
    program_settings(67);
    hold_busy = 1'b1;
    run_copy(1'b0);
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0007, 32'h0000_0007, 10, "pending before the APB reset");
    pclk_reset(2500.0);
    hold_busy = 1'b0;
    wait_engine_idle();
    clk_cycles(300);
    expect_read(STATUS, 32'h0000_0004, "APB reset abandons the capture");
    check(settings_now === held_settings, "abandoned capture keeps the old settings");

    // STATUS in a long clk reset shows the cleared clk domain at once
    program_settings(71);
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "capture before the long clk reset");
    hold_busy = 1'b1;
    run_copy(1'b0);
    apb_write(CTRL, 32'h0000_0001);
    expect_read(STATUS, 32'h0000_0007, "pending before the long clk reset");
    @(posedge clk);
    #300;
    rst_n = 1'b0;
    expect_read(STATUS, 32'h0000_0000, "STATUS in a clk reset");

    // A start written in the clk reset waits for its release
    program_settings(73);
    apb_write(CTRL, 32'h0000_0001);
    expect_read(STATUS, 32'h0000_0002, "start in a clk reset pending");
    check(set_valid === 1'b0, "no capture in a clk reset");
    hold_busy = 1'b0;
    @(posedge clk);
    #300;
    rst_n = 1'b1;
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "start in a clk reset captured after it");
    check(settings_now === programmed, "start in a clk reset captures its registers");

    // Starts from the assertion of a short clk reset to past its release
    for (int i = 0; i < 30; i++) begin
      apb_write(SRC_PITCH, 32'(100 + i));
      @(posedge clk);
      #300;
      fork
        begin
          rst_n = 1'b0;
          repeat (RST_N_CYCLES) @(posedge clk);
          #300;
          rst_n = 1'b1;
        end
        begin
          #(2700.0 * i);
          apb_write(CTRL, 32'h0000_0001);
        end
      join
      wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40,
                $sformatf("start begun %0.1f ns into a clk reset captured", 2.7 * i));
      check(set_src_pitch === 12'(100 + i), $sformatf("start begun %0.1f ns into a clk reset takes its registers", 2.7 * i));
    end

    // A start right after a presetn that met a capture takes the reset registers
    for (int i = 0; i < 30; i++) begin
      apb_write(SRC_PITCH, 32'(200 + i));
      hold_busy = 1'b1;
      run_copy(1'b0);
      apb_write(CTRL, 32'h0000_0001);
      clk_cycles(20);
      @(posedge clk);
      #100;
      hold_busy = 1'b0;
      #(400.0 * i);
      presetn = 1'b0;
      repeat (PRESETN_CYCLES) @(posedge pclk);
      #2000;
      presetn = 1'b1;
      apb_write(CTRL, 32'h0000_0001);
      wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40,
                $sformatf("start after presetn %0.1f ns into a capture", 0.4 * i));
      check(settings_now === '0, $sformatf("start after presetn %0.1f ns into a capture takes the reset registers", 0.4 * i));
      wait_engine_idle();
    end

    // Both resets together
    fork
      clk_reset(450.0);
      pclk_reset(5000.0);
    join
    clk_cycles(80);
    expect_read(STATUS, 32'd0, "both resets clear STATUS");
    expect_read(SRC_FORMAT, 32'd0, "both resets clear the registers");

    // Snapshots read after a presetn reset alone, with copies streaming
    program_settings(83);
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "capture before the streaming presetn resets");
    hold_busy     = 1'b1;
    copy_cycles   = 3;
    stream_errors = 1'b1;
    desc_valid    = 1'b1;
    clk_cycles(2000);
    for (int k = 0; k < 10; k++) begin
      for (int trial = 0; trial < 6; trial++) begin
        presetn_read_trial(trial % 3 == 0 ? TILES_DONE : (trial % 3 == 1 ? STATUS : TILES_ERROR), k);
      end
    end
    $display("streamed through the presetn resets: %0d copies, %0d with an error", done_count, error_count);
    check(done_count > 300 && error_count > 300, "counters moved through the presetn resets");
    desc_valid    = 1'b0;
    stream_errors = 1'b0;
    desc_error    = 1'b0;
    hold_busy     = 1'b0;
    wait_engine_idle();
    copy_cycles   = 20;

    // Start pending when rst_n falls, with the reset's clear on time and late
    program_settings(89);
    apb_write(CTRL, 32'h0000_0001);
    wait_read(STATUS, 32'h0000_0006, 32'h0000_0004, 40, "capture before the abandoned starts");
    for (int round = 0; round < 2; round++) begin
      for (int late = 0; late < 2; late++) begin
        abandon_trial(late[0], START_IN_RESET, 0);
        for (int k = 0; k < 4; k++) begin
          abandon_trial(late[0], START_AFTER, k);
        end
        for (int placement = 1; placement <= 4; placement++) begin
          abandon_trial(late[0], START_AT_EDGE, placement);
        end
      end
      abandon_trial(1'b0, START_ALONE, 1);
      abandon_trial(1'b0, START_ALONE, 2);
    end

    // Fall sampled late at P1 by every pclk register, a start alone on P1 included
    for (int round = 0; round < 2; round++) begin
      abandon_trial(1'b0, START_ALONE, 1, 1'b1);
      abandon_trial(1'b0, START_ALONE, 2, 1'b1);
      abandon_trial(1'b0, START_IN_RESET, 0, 1'b1);
      for (int placement = 1; placement <= 3; placement++) begin
        abandon_trial(1'b0, START_AT_EDGE, placement, 1'b1);
      end
    end

    // rst_n high for its minimum between two resets, at release phases
    // spread over the pclk cycle, then for longer gaps
    for (int late = 0; late < 2; late++) begin
      for (int slot = 0; slot < 8; slot++) begin
        reset_gap_trial(5, late[0], 200.0 + 1200.0 * slot + real'($urandom_range(0, 1199)));
      end
      reset_gap_trial(10, late[0], 200.0 + real'($urandom_range(0, 9599)));
      reset_gap_trial(40, late[0], 200.0 + real'($urandom_range(0, 9599)));
    end
    check(limit_captured > 0 && limit_not_captured > 0,
          $sformatf("second falls at the limit met %0d captures done and %0d not", limit_captured, limit_not_captured));

    // Scan mode hands the reset ports straight through
    scan_mode = 1'b1;
    @(posedge clk);
    #200;
    rst_n = 1'b0;
    #1;
    check(rst_n_sync === 1'b0, "scan mode: synchronized reset follows rst_n low");
    #300;
    rst_n = 1'b1;
    #1;
    check(rst_n_sync === 1'b1, "scan mode: synchronized reset follows rst_n high");
    check(rise_rst_n_sync == $realtime - 1, "scan mode: no synchronizer delay");
    scan_mode = 1'b0;
    clk_cycles(10);

    check(settings_violations == 0, $sformatf("settings changed while the engine was busy (%0d)", settings_violations));

    $display("ctl: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control unit test failed");
    end
    $finish;
  end

  initial begin
    #(120_000_000);
    $display("ctl: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "control unit test timed out");
  end

endmodule
