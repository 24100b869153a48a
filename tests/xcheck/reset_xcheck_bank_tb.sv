// ============================================================================
// reset_xcheck_bank_tb.sv : bank outputs known after reset and through two copies
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_bank_tb;

  import reset_xcheck_pkg::*;

  localparam realtime CLK_PERIOD    = 0.909;
  localparam int      RANGE_TIMEOUT = 200;
  localparam int      WORDS         = 16;

  // Request control fields
  localparam int WR           = 0;
  localparam int FILL         = 1;
  localparam int DEPTH_PART   = 2;
  localparam int STENCIL_PART = 3;
  localparam int LAST         = 13;
  localparam int RD           = 14;
  localparam int RD_LAST      = 15;

  localparam logic [1:0] FORMAT_X8D24 = 2'd0;
  localparam logic [1:0] FORMAT_D24S8 = 2'd1;

  logic clk = 1'b0;
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Idle inputs
  logic         rst_n;
  logic [127:0] req_depth      = '0;
  logic [31:0]  req_stencil    = '0;
  logic [15:0]  req_ctrl       = '0;
  logic [1:0]   cfg_src_format = FORMAT_X8D24;
  logic [1:0]   cfg_dst_format = FORMAT_X8D24;
  logic [127:0] rsp_depth;
  logic [31:0]  rsp_stencil;
  logic [15:0]  rsp_side;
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
    .cfg_resolve    (2'd0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------
  initial begin
    #(CLK_PERIOD / 4.0);
    $display("xcheck start: outputs unknown before the first edge: %0d", $isunknown({rsp_depth, rsp_stencil, rsp_side}));
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The stencil word is checked only in the copy whose destination has a
  // stencil word.
  xcheck_tally tally = new();
  int  word_valid    = tally.add("rsp_side[15]");
  int  range_valid   = tally.add("rsp_side[14]");
  int  range_payload = tally.add("rsp_side[13:0] with rsp_side[14]");
  int  depth_word    = tally.add("rsp_depth with rsp_side[15]");
  int  stencil_word  = tally.add("rsp_stencil with rsp_side[15], X8D24");
  bit  checking      = 1'b0;
  bit  stencil_known = 1'b0;
  int  cycle         = 0;
  int  words_seen    = 0;
  int  range_beats   = 0;

  always @(posedge clk) begin
    if (checking) begin
      cycle++;
      tally.note(word_valid, $isunknown(rsp_side[15]), cycle);
      tally.note(range_valid, $isunknown(rsp_side[14]), cycle);
      if (rsp_side[14] === 1'b1) begin
        tally.note(range_payload, $isunknown(rsp_side[13:0]), cycle);
        range_beats++;
      end
      if (rsp_side[15] === 1'b1) begin
        tally.note(depth_word, $isunknown(rsp_depth), cycle);
        if (stencil_known) begin
          tally.note(stencil_word, $isunknown(rsp_stencil), cycle);
        end
        words_seen++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Copy of one slot
  // --------------------------------------------------------------------------
  // A split copy sends every word as a depth half and a stencil half, which
  // meet in the merge buffer. A whole copy writes each word once.
  function automatic logic [15:0] control(int slot, int index, bit fill, bit depth, bit stencil, bit last);
    logic [15:0] fields = '0;
    fields[WR]           = 1'b1;
    fields[FILL]         = fill;
    fields[DEPTH_PART]   = depth;
    fields[STENCIL_PART] = stencil;
    fields[8:4]          = slot[4:0];
    fields[12:9]         = index[3:0];
    fields[LAST]         = last;
    return fields;
  endfunction

  task automatic copy_slot(int slot, bit split);
    int waited;
    int first_word;

    for (int index = 0; index < WORDS; index++) begin
      @(posedge clk);
      for (int s = 0; s < 4; s++) begin
        req_depth[32*s +: 32] <= {8'h5A, 24'h800000 + 24'(16 * slot + 4 * index + s)};
      end
      req_stencil <= {8'h11, 8'h22, 8'h33, 8'h44};
      if (split) begin
        req_ctrl <= control(slot, index, 1'b0, 1'b1, 1'b0, 1'b0);
        @(posedge clk);
        for (int s = 0; s < 4; s++) begin
          req_depth[32*s +: 32] <= {8'(index + s), 24'h000000};
        end
        req_ctrl <= control(slot, index, 1'b1, 1'b0, 1'b1, index == WORDS - 1);
      end else begin
        req_ctrl <= control(slot, index, 1'b0, 1'b1, 1'b1, index == WORDS - 1);
      end
    end
    @(posedge clk);
    req_ctrl <= '0;

    // Range message, then the drain
    range_beats = 0;
    waited = 0;
    while (range_beats < 5 && waited < RANGE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (range_beats != 5) begin
      $error("slot %0d: %0d range beats in %0d cycles, 5 expected", slot, range_beats, RANGE_TIMEOUT);
    end

    first_word = words_seen;
    for (int index = 0; index < WORDS; index++) begin
      @(posedge clk);
      req_ctrl        <= '0;
      req_ctrl[RD]      <= 1'b1;
      req_ctrl[RD_LAST] <= index == WORDS - 1;
    end
    @(posedge clk);
    req_ctrl <= '0;
    repeat (12) @(posedge clk);
    if (words_seen - first_word != WORDS) begin
      $error("slot %0d: %0d drained words, %0d expected", slot, words_seen - first_word, WORDS);
    end
    $display("copy slot %0d: %0d range beats, %0d words drained", slot, range_beats, words_seen - first_word);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int rst_n_cycles;
    int failed;

    if (!$value$plusargs("rst_n_cycles=%d", rst_n_cycles)) begin
      $fatal(1, "no reset length given");
    end

    // Reset from the all-X start
    rst_n = 1'bx;
    #(CLK_PERIOD / 8.0);
    rst_n = 1'b0;
    repeat (rst_n_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (40) @(posedge clk);

    // Split D24S8 copy into slot 0, then a whole X8D24 copy into slot 1
    cfg_src_format <= FORMAT_D24S8;
    cfg_dst_format <= FORMAT_D24S8;
    repeat (4) @(posedge clk);
    copy_slot(0, 1'b1);

    cfg_src_format <= FORMAT_X8D24;
    cfg_dst_format <= FORMAT_X8D24;
    repeat (4) @(posedge clk);
    stencil_known = 1'b1;
    copy_slot(1, 1'b0);
    repeat (20) @(posedge clk);

    failed = tally.report();
    $display("reset xcheck: %0d passed, %0d failed", tally.names.size() - failed, failed);
    if (failed != 0) begin
      $error("unknown values on the bank's outputs after reset");
    end
    $finish;
  end

endmodule
