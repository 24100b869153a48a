// ============================================================================
// reset_xcheck_top_tb.sv : top outputs known after both resets and one copy
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_top_tb;

  import reset_xcheck_pkg::*;

  localparam realtime CLK_PERIOD   = 0.909;
  localparam realtime PCLK_PERIOD  = 10.0;
  localparam int      COPY_TIMEOUT = 4000;

  // APB offsets
  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] TILES_DONE  = 12'h008;
  localparam logic [11:0] SRC_FORMAT  = 12'h010;
  localparam logic [11:0] SRC_BASE_LO = 12'h014;
  localparam logic [11:0] SRC_PITCH   = 12'h01C;
  localparam logic [11:0] DST_FORMAT  = 12'h030;
  localparam logic [11:0] DST_BASE_LO = 12'h034;
  localparam logic [11:0] DST_PITCH   = 12'h03C;

  localparam logic [31:0] FORMAT_D24S8 = 32'd1;

  // Clocks
  // pclk starts off the clk grid, so that no edges of the two coincide.
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #(1.234);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Idle inputs
  logic         rst_n;
  logic         presetn;
  logic         fab_rreq_ready = 1'b1;
  logic         fab_rdat_valid = 1'b0;
  logic [255:0] fab_rdat_data  = '0;
  logic         fab_wr_ready   = 1'b1;
  logic         desc_valid     = 1'b0;
  logic [95:0]  desc_data      = '0;
  logic         stat_ready     = 1'b1;
  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [11:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;

  logic         fab_rreq_valid;
  logic [39:0]  fab_rreq_addr;
  logic [5:0]   fab_rreq_beats;
  logic         fab_rdat_ready;
  logic         fab_wr_valid;
  logic [39:0]  fab_wr_addr;
  logic [255:0] fab_wr_data;
  logic         desc_ready;
  logic         stat_valid;
  logic [23:0]  stat_tile;
  logic [1:0]   stat_encoding;
  logic         stat_error;
  logic         stat_irq;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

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

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------
  initial begin
    #(CLK_PERIOD / 4.0);
    $display("xcheck start: outputs unknown before the first edge: %0d",
             $isunknown({fab_rreq_addr, fab_rreq_beats, fab_wr_addr, fab_wr_data, stat_tile,
                         stat_encoding, stat_error, stat_irq}));
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  xcheck_tally tally = new();
  int  desc_ready_check     = tally.add("desc_ready");
  int  rreq_valid_check     = tally.add("fab_rreq_valid");
  int  rdat_ready_check     = tally.add("fab_rdat_ready");
  int  wr_valid_check       = tally.add("fab_wr_valid");
  int  stat_valid_check     = tally.add("stat_valid");
  int  stat_irq_check       = tally.add("stat_irq");
  int  pready_check         = tally.add("apb_pready");
  int  pslverr_check        = tally.add("apb_pslverr");
  int  rreq_payload_check   = tally.add("fab_rreq_addr and fab_rreq_beats with fab_rreq_valid");
  int  wr_payload_check     = tally.add("fab_wr_addr and fab_wr_data with fab_wr_valid");
  int  stat_payload_check   = tally.add("stat_tile, stat_encoding and stat_error with stat_valid");
  int  prdata_check         = tally.add("apb_prdata in a read access");
  bit  clk_checking         = 1'b0;
  bit  pclk_checking        = 1'b0;
  int  clk_cycle            = 0;
  int  pclk_cycle           = 0;

  always @(posedge clk) begin
    if (clk_checking) begin
      clk_cycle++;
      tally.note(desc_ready_check, $isunknown(desc_ready), clk_cycle);
      tally.note(rreq_valid_check, $isunknown(fab_rreq_valid), clk_cycle);
      tally.note(rdat_ready_check, $isunknown(fab_rdat_ready), clk_cycle);
      tally.note(wr_valid_check, $isunknown(fab_wr_valid), clk_cycle);
      tally.note(stat_valid_check, $isunknown(stat_valid), clk_cycle);
      tally.note(stat_irq_check, $isunknown(stat_irq), clk_cycle);
      if (fab_rreq_valid === 1'b1) begin
        tally.note(rreq_payload_check, $isunknown({fab_rreq_addr, fab_rreq_beats}), clk_cycle);
      end
      if (fab_wr_valid === 1'b1) begin
        tally.note(wr_payload_check, $isunknown({fab_wr_addr, fab_wr_data}), clk_cycle);
      end
      if (stat_valid === 1'b1) begin
        tally.note(stat_payload_check, $isunknown({stat_tile, stat_encoding, stat_error}), clk_cycle);
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_checking) begin
      pclk_cycle++;
      tally.note(pready_check, $isunknown(apb_pready), pclk_cycle);
      tally.note(pslverr_check, $isunknown(apb_pslverr), pclk_cycle);
      if (apb_psel && apb_penable && !apb_pwrite) begin
        tally.note(prdata_check, $isunknown(apb_prdata), pclk_cycle);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fabric
  // --------------------------------------------------------------------------
  // Reads are answered in order, one beat a cycle, with data that spells
  // the beat's address. Writes are taken at once and counted.
  logic [39:0] read_address [$];
  int          read_beats [$];
  int          beat          = 0;
  int          beats_written = 0;

  always @(posedge clk) begin
    if (fab_rreq_valid === 1'b1 && fab_rreq_ready) begin
      read_address.push_back(fab_rreq_addr);
      read_beats.push_back(int'(fab_rreq_beats));
    end
    if (fab_rdat_valid && fab_rdat_ready === 1'b1) begin
      beat++;
      if (beat == read_beats[0]) begin
        void'(read_address.pop_front());
        void'(read_beats.pop_front());
        beat = 0;
      end
    end
    if (fab_wr_valid === 1'b1 && fab_wr_ready) begin
      beats_written++;
    end
    if (read_address.size() > 0) begin
      fab_rdat_valid <= 1'b1;
      for (int w = 0; w < 8; w++) begin
        fab_rdat_data[32*w +: 32] <= {8'h3C, 24'h800000 + 24'(read_address[0][23:0] + 32 * beat + 4 * w)};
      end
    end else begin
      fab_rdat_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    read_data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int          rst_n_cycles;
    int          presetn_cycles;
    int          waited;
    int          failed;
    logic [31:0] read_data;

    if (!$value$plusargs("rst_n_cycles=%d", rst_n_cycles) ||
        !$value$plusargs("presetn_cycles=%d", presetn_cycles)) begin
      $fatal(1, "no reset lengths given");
    end

    // Both resets from the all-X start, each released in its own domain.
    // The reset ports start unknown and fall shortly after, so that the
    // synchronizers see the asserting edge.
    rst_n   = 1'bx;
    presetn = 1'bx;
    #(CLK_PERIOD / 8.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (rst_n_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        clk_checking = 1'b1;
      end
      begin
        repeat (presetn_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        pclk_checking = 1'b1;
      end
    join
    repeat (60) @(posedge clk);

    // Settings: D24S8 to D24S8, so that copying depth alone fills the
    // stencil bytes through the banks' merge buffers.
    apb_write(SRC_FORMAT, FORMAT_D24S8);
    apb_write(SRC_BASE_LO, 32'h0001_0000);
    apb_write(SRC_PITCH, 32'd1);
    apb_write(DST_FORMAT, FORMAT_D24S8);
    apb_write(DST_BASE_LO, 32'h0002_0000);
    apb_write(DST_PITCH, 32'd1);
    apb_write(CTRL, 32'h3);
    apb_access(1'b0, 12'h0FC, 32'd0, read_data);

    // One copy of tile 0, all pixels, depth only
    waited = 0;
    while (desc_ready !== 1'b1 && waited < COPY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    desc_valid <= 1'b1;
    desc_data  <= {2'b00, 1'b0, 1'b1, 2'd0, 2'd0, 24'd0, 64'hFFFF_FFFF_FFFF_FFFF};
    @(posedge clk);
    while (desc_ready !== 1'b1) begin
      @(posedge clk);
    end
    desc_valid <= 1'b0;

    waited = 0;
    while (stat_valid !== 1'b1 && waited < COPY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (stat_valid === 1'b1) begin
      $display("copy tile 0: status after %0d cycles, error %0d, encoding %0d, %0d beats written",
               waited, stat_error, stat_encoding, beats_written);
    end else begin
      $error("copy tile 0: no status in %0d cycles", COPY_TIMEOUT);
    end
    repeat (100) @(posedge clk);
    apb_access(1'b0, TILES_DONE, 32'd0, read_data);
    $display("copy tile 0: TILES_DONE reads %0d", read_data);
    apb_access(1'b0, STATUS, 32'd0, read_data);

    failed = tally.report();
    $display("reset xcheck: %0d passed, %0d failed", tally.names.size() - failed, failed);
    if (failed != 0) begin
      $error("unknown values on the top's outputs after reset");
    end
    $finish;
  end

endmodule
