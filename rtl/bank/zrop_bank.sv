// ============================================================================
// zrop_bank.sv : bank partition, four lanes and two SRAM pairs
// ============================================================================

module zrop_bank
  import zrop_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] req_depth,
  input  logic [31:0]  req_stencil,
  input  logic [15:0]  req_ctrl,
  output logic [127:0] rsp_depth,
  output logic [31:0]  rsp_stencil,
  output logic [15:0]  rsp_side,
  input  logic [1:0]   cfg_src_format,
  input  logic [1:0]   cfg_dst_format,
  input  logic [1:0]   cfg_resolve,
  input  logic         scan_en,
  // The chains are stitched in layout, so the scan inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  // rst_n arrives late in the cycle like every other bus input, so it is
  // registered once before it fans out to the bank.

  logic         bank_rst_n;
  logic [15:0]  in_ctrl;
  logic [127:0] in_depth;
  logic [31:0]  in_stencil;
  logic [1:0]   source_format;
  logic [1:0]   destination_format;
  logic [1:0]   resolve_mode;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      in_ctrl            <= '0;
      source_format      <= '0;
      destination_format <= '0;
      resolve_mode       <= '0;
    end else begin
      in_ctrl            <= req_ctrl;
      source_format      <= cfg_src_format;
      destination_format <= cfg_dst_format;
      resolve_mode       <= cfg_resolve;
    end
  end

  always_ff @(posedge clk) begin
    in_depth   <= req_depth;
    in_stencil <= req_stencil;
  end

  // Settings
  logic destination_s8;
  logic destination_interleaved;
  logic destination_float;
  logic destination_separate;
  logic resolving;

  assign destination_s8          = destination_format == FMT_S8;
  assign destination_interleaved = destination_format == FMT_D24S8;
  assign destination_float       = destination_format == FMT_D32F;
  assign destination_separate    = ~destination_s8 & ~destination_interleaved;
  assign resolving               = (resolve_mode != RESOLVE_NONE) & ~destination_s8;

  // ==========================================================================
  // Request decode
  // ==========================================================================

  logic        in_write;
  logic        in_fill;
  logic        in_depth_part;
  logic        in_stencil_part;
  logic [4:0]  in_slot;
  logic [3:0]  in_index;
  logic        in_last;
  logic        in_read;
  logic        in_read_last;
  logic [3:0]  part_enable;
  logic [15:0] in_byte_enable;
  logic        in_write_depth;
  logic        in_write_stencil;
  logic        in_partial;
  logic        in_track;

  assign in_write        = in_ctrl[CTRL_WR];
  assign in_fill         = in_ctrl[CTRL_FILL];
  assign in_depth_part   = in_ctrl[CTRL_DEPTH_PART];
  assign in_stencil_part = in_ctrl[CTRL_STENCIL_PART];
  assign in_slot         = in_ctrl[CTRL_SLOT_LO +: 5];
  assign in_index        = in_ctrl[CTRL_INDEX_LO +: 4];
  assign in_last         = in_ctrl[CTRL_LAST];
  assign in_read         = in_ctrl[CTRL_RD];
  assign in_read_last    = in_ctrl[CTRL_RD_LAST];

  // Byte enables of the depth word
  assign part_enable = {in_stencil_part, {3{in_depth_part}}};

  always_comb begin
    if (destination_s8) begin
      in_byte_enable = in_stencil[15:0];
    end else if (destination_interleaved) begin
      in_byte_enable = {4{part_enable}};
    end else begin
      in_byte_enable = {16{in_depth_part}};
    end
  end

  assign in_write_depth   = in_write & (|in_byte_enable);
  assign in_write_stencil = in_write & in_stencil_part & destination_separate;
  assign in_partial       = in_write_depth & ~destination_separate & (in_byte_enable != 16'hFFFF);
  assign in_track         = in_write & in_depth_part & ~destination_s8;

  // ==========================================================================
  // Conversion stage
  // ==========================================================================

  logic [3:0][31:0] converted;

  zrop_bank_convert u_convert (
    .source_format      (source_format),
    .destination_format (destination_format),
    .pass               (in_fill | destination_s8),
    .depth_in           (in_depth),
    .stencil_in         (in_stencil),
    .depth_out          (converted)
  );

  logic             convert_write_depth;
  logic             convert_write_stencil;
  logic             convert_partial;
  logic             convert_fill;
  logic             convert_track;
  logic             convert_last;
  logic [4:0]       convert_slot;
  logic [3:0]       convert_index;
  logic [15:0]      convert_byte_enable;
  logic [3:0][31:0] convert_depth;
  logic [3:0][7:0]  convert_stencil;
  logic             convert_clk;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      convert_write_depth   <= 1'b0;
      convert_write_stencil <= 1'b0;
      convert_partial       <= 1'b0;
      convert_fill          <= 1'b0;
      convert_track         <= 1'b0;
      convert_last          <= 1'b0;
    end else begin
      convert_write_depth   <= in_write_depth;
      convert_write_stencil <= in_write_stencil;
      convert_partial       <= in_partial;
      convert_fill          <= in_fill;
      convert_track         <= in_track;
      convert_last          <= in_last;
    end
  end

  zrop_clock_gate u_convert_gate (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .enable      (in_write),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    convert_slot        <= in_slot;
    convert_index       <= in_index;
    convert_byte_enable <= in_byte_enable;
    convert_depth       <= converted;
    convert_stencil     <= in_stencil;
  end

  // ==========================================================================
  // Resolve stage
  // ==========================================================================

  logic [3:0][31:0] resolved_depth;
  logic [3:0][7:0]  resolved_stencil;

  zrop_bank_resolve u_resolve (
    .mode               (resolve_mode),
    .enable             (resolving & ~convert_fill),
    .destination_format (destination_format),
    .depth_in           (convert_depth),
    .stencil_in         (convert_stencil),
    .depth_out          (resolved_depth),
    .stencil_out        (resolved_stencil)
  );

  logic             resolve_write_depth;
  logic             resolve_write_stencil;
  logic             resolve_partial;
  logic             resolve_track;
  logic             resolve_last;
  logic [4:0]       resolve_slot;
  logic [3:0]       resolve_index;
  logic [15:0]      resolve_byte_enable;
  logic [3:0][31:0] resolve_depth;
  logic [3:0][7:0]  resolve_stencil;
  logic             resolve_clk;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      resolve_write_depth   <= 1'b0;
      resolve_write_stencil <= 1'b0;
      resolve_partial       <= 1'b0;
      resolve_track         <= 1'b0;
      resolve_last          <= 1'b0;
    end else begin
      resolve_write_depth   <= convert_write_depth;
      resolve_write_stencil <= convert_write_stencil;
      resolve_partial       <= convert_partial;
      resolve_track         <= convert_track;
      resolve_last          <= convert_last;
    end
  end

  zrop_clock_gate u_resolve_gate (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .enable      (convert_write_depth | convert_write_stencil),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_slot        <= convert_slot;
    resolve_index       <= convert_index;
    resolve_byte_enable <= convert_byte_enable;
    resolve_depth       <= resolved_depth;
    resolve_stencil     <= resolved_stencil;
  end

  // ==========================================================================
  // Drain pointer
  // ==========================================================================

  logic [4:0] drain_slot;
  logic [3:0] drain_index;

  zrop_bank_drain u_drain (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .read      (in_read),
    .read_last (in_read_last),
    .slot      (drain_slot),
    .index     (drain_index)
  );

  // ==========================================================================
  // Range tracker
  // ==========================================================================

  logic [1:0]      closed_valid;
  logic [1:0][4:0] closed_slot;
  logic            closing_valid;
  logic [4:0]      closing_slot;
  logic            head_busy;
  logic            message_valid;
  logic [13:0]     message_chunk;

  zrop_bank_range u_range (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .track             (resolve_track),
    .last              (resolve_last),
    .resolved          (resolving),
    .destination_float (destination_float),
    .depth             (resolve_depth),
    .closed_valid      (closed_valid),
    .closed_slot       (closed_slot),
    .closing_valid     (closing_valid),
    .closing_slot      (closing_slot),
    .head_busy         (head_busy),
    .message_valid     (message_valid),
    .message_chunk     (message_chunk)
  );

  // ==========================================================================
  // Merge buffer and SRAM pairs
  // ==========================================================================

  logic             full_write_depth;
  logic             full_write_stencil;
  logic [1:0]       write_here;
  logic [1:0]       drain_here;
  logic [1:0]       edge_taken;
  logic [7:0]       write_address;
  logic [7:0]       drain_address;

  assign full_write_depth   = resolve_write_depth & ~resolve_partial;
  assign full_write_stencil = resolve_write_stencil;
  assign write_address      = {resolve_slot[4:1], resolve_index};
  assign drain_address      = {drain_slot[4:1], drain_index};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_here[p] = (full_write_depth | full_write_stencil) & (resolve_slot[0] == p[0]);
      drain_here[p] = in_read & (drain_slot[0] == p[0]);
    end
  end

  assign edge_taken = write_here | drain_here;

  // Stencil plane
  // A write that covers neither part tells the bank that the copies to an
  // X8D24 or D32F destination write no stencil plane, so drains leave the
  // stencil SRAMs idle until a write covers the stencil part again.
  logic in_mark;
  logic plane_absent;
  logic drain_stencil;

  assign in_mark = in_write & ~in_depth_part & ~in_stencil_part & destination_separate;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      plane_absent <= 1'b0;
    end else if (in_mark) begin
      plane_absent <= 1'b1;
    end else if (in_write_stencil) begin
      plane_absent <= 1'b0;
    end
  end

  assign drain_stencil = destination_separate & ~plane_absent;

  // Drain read in the address stage
  logic       drain_access_valid;
  logic       drain_access_pair;
  logic       drain_access_stencil;
  logic [4:0] drain_access_slot;
  logic [3:0] drain_access_index;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      drain_access_valid <= 1'b0;
    end else begin
      drain_access_valid <= in_read;
    end
  end

  always_ff @(posedge clk) begin
    drain_access_pair    <= drain_slot[0];
    drain_access_stencil <= drain_stencil;
    drain_access_slot    <= drain_slot;
    drain_access_index   <= drain_index;
  end

  logic [1:0][127:0] depth_read_data;
  logic [1:0][31:0]  stencil_read_data;
  logic [15:0]       forward_valid;
  logic [127:0]      forward_data;
  logic [1:0]        access_valid;
  logic [1:0]        access_write;
  logic [1:0][7:0]   access_address;
  logic [1:0][127:0] access_data;

  zrop_bank_merge u_merge (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .scan_en           (scan_en),
    .write_valid       (resolve_write_depth & resolve_partial),
    .write_slot        (resolve_slot),
    .write_index       (resolve_index),
    .write_byte_enable (resolve_byte_enable),
    .write_data        (resolve_depth),
    .edge_taken        (edge_taken),
    .closed_valid      (closed_valid),
    .closed_slot       (closed_slot),
    .closing_valid     (closing_valid),
    .closing_slot      (closing_slot),
    .head_busy         (head_busy),
    .drain_valid       (drain_access_valid),
    .drain_slot        (drain_access_slot),
    .drain_index       (drain_access_index),
    .forward_valid     (forward_valid),
    .forward_data      (forward_data),
    .read_data         (depth_read_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data)
  );

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic         depth_enable;
    logic         depth_write;
    logic         stencil_enable;
    logic         stencil_write;
    logic [7:0]   address;
    logic [127:0] depth_data;

    assign depth_enable   = (write_here[p] & full_write_depth) | drain_here[p] | access_valid[p];
    assign depth_write    = (write_here[p] & full_write_depth) | (access_valid[p] & access_write[p]);
    assign stencil_enable = (write_here[p] & full_write_stencil) | (drain_here[p] & drain_stencil);
    assign stencil_write  = write_here[p] & full_write_stencil;

    always_comb begin
      if (drain_here[p]) begin
        address = drain_address;
      end else if (write_here[p]) begin
        address = write_address;
      end else begin
        address = access_address[p];
      end
    end

    assign depth_data = write_here[p] ? resolve_depth : access_data[p];

    zrop_bank_sram_pair u_pair (
      .clk               (clk),
      .rst_n             (bank_rst_n),
      .scan_en           (scan_en),
      .depth_enable      (depth_enable),
      .depth_write       (depth_write),
      .stencil_enable    (stencil_enable),
      .stencil_write     (stencil_write),
      .address           (address),
      .depth_data        (depth_data),
      .stencil_data      (resolve_stencil),
      .depth_read_data   (depth_read_data[p]),
      .stencil_read_data (stencil_read_data[p])
    );
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic         drain_data_valid;
  logic         drain_data_pair;
  logic         drain_data_stencil;
  logic [127:0] drain_word;
  logic         word_valid;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      drain_data_valid <= 1'b0;
      word_valid       <= 1'b0;
    end else begin
      drain_data_valid <= drain_access_valid;
      word_valid       <= drain_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_data_pair    <= drain_access_pair;
    drain_data_stencil <= drain_access_stencil;
  end

  // Buffered bytes over the SRAM word
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      drain_word[8*b +: 8] = forward_valid[b] ? forward_data[8*b +: 8] : depth_read_data[drain_data_pair][8*b +: 8];
    end
  end

  // The response registers stay on the ungated clock, because a gate's
  // insertion delay would come out of the port's output budget.
  always_ff @(posedge clk) begin
    if (drain_data_valid) begin
      rsp_depth   <= drain_word;
      rsp_stencil <= drain_data_stencil ? stencil_read_data[drain_data_pair] : 32'd0;
    end
  end

  always_comb begin
    rsp_side                   = {2'b00, message_chunk};
    rsp_side[SIDE_WORD_VALID]  = word_valid;
    rsp_side[SIDE_RANGE_VALID] = message_valid;
  end

  // Checks
  // Registers start at random in simulation, so the edges before the reset
  // has reached every register are not judged.
  edge_conflict : assert property (@(posedge clk) disable iff (bank_rst_n !== 1'b1 || $realtime < 20ns)
    !(in_read && (full_write_depth || full_write_stencil) && resolve_slot[0] == drain_slot[0]))
    else $error("drain read and write on one SRAM edge");

endmodule
