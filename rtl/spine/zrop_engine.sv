// ============================================================================
// zrop_engine.sv : copy engine with its bank request register
// ============================================================================

module zrop_engine
  import zrop_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n_sync,

  input  logic           set_valid,
  input  logic [1:0]     set_src_format,
  input  logic           set_src_stencil,
  input  logic [39:0]    set_src_base,
  input  logic [11:0]    set_src_pitch,
  input  logic [39:0]    set_src_stencil_base,
  input  logic [1:0]     set_dst_format,
  input  logic           set_dst_stencil,
  input  logic           set_dst_compress,
  input  logic [39:0]    set_dst_base,
  input  logic [11:0]    set_dst_pitch,
  input  logic [39:0]    set_dst_stencil_base,
  input  logic [1:0]     set_resolve,
  output logic           engine_idle,

  input  logic           desc_valid,
  output logic           desc_ready,
  input  logic [95:0]    desc_data,
  output logic           stat_valid,
  input  logic           stat_ready,
  output logic [23:0]    stat_tile,
  output logic [1:0]     stat_encoding,
  output logic           stat_error,

  output logic           fab_rreq_valid,
  input  logic           fab_rreq_ready,
  output logic [39:0]    fab_rreq_addr,
  output logic [5:0]     fab_rreq_beats,
  input  logic           fab_rdat_valid,
  output logic           fab_rdat_ready,
  input  logic [255:0]   fab_rdat_data,
  output logic           fab_wr_valid,
  input  logic           fab_wr_ready,
  output logic [39:0]    fab_wr_addr,
  output logic [255:0]   fab_wr_data,

  output logic [4*128-1:0] req_depth,
  output logic [4*32-1:0]  req_stencil,
  output logic [4*16-1:0]  req_ctrl,
  input  logic [4*128-1:0] rsp_depth,
  input  logic [4*32-1:0]  rsp_stencil,
  input  logic [4*16-1:0]  rsp_side,
  input  logic             scan_en
);

  logic [511:0] write_depth;
  logic [127:0] write_stencil;
  logic [63:0]  write_ctrl;
  logic         write_any;
  logic         rec_valid;
  logic [4:0]   rec_slot;
  logic [23:0]  rec_tile;
  logic [1:0]   rec_encoding;
  logic         rec_s8;
  logic         rec_error;
  logic [1:0]   drain_ok;
  logic [1:0]   pair_busy;
  logic         slot_free;
  logic         record_free;
  logic         tile_done;
  logic [23:0]  tile_done_index;
  logic         front_idle;
  logic         rd_next;
  logic         rd_last_next;
  logic         engine_idle_back;
  logic         request_clock;

  // Front
  zrop_engine_front u_front (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .scan_en              (scan_en),
    .set_valid            (set_valid),
    .set_src_format       (set_src_format),
    .set_src_stencil      (set_src_stencil),
    .set_src_base         (set_src_base),
    .set_src_pitch        (set_src_pitch),
    .set_src_stencil_base (set_src_stencil_base),
    .set_dst_format       (set_dst_format),
    .set_dst_stencil      (set_dst_stencil),
    .set_dst_base         (set_dst_base),
    .set_dst_pitch        (set_dst_pitch),
    .set_dst_stencil_base (set_dst_stencil_base),
    .set_resolve          (set_resolve),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_data            (desc_data),
    .fab_rreq_valid       (fab_rreq_valid),
    .fab_rreq_ready       (fab_rreq_ready),
    .fab_rreq_addr        (fab_rreq_addr),
    .fab_rreq_beats       (fab_rreq_beats),
    .fab_rdat_valid       (fab_rdat_valid),
    .fab_rdat_ready       (fab_rdat_ready),
    .fab_rdat_data        (fab_rdat_data),
    .write_depth          (write_depth),
    .write_stencil        (write_stencil),
    .write_ctrl           (write_ctrl),
    .write_any            (write_any),
    .rec_valid            (rec_valid),
    .rec_slot             (rec_slot),
    .rec_tile             (rec_tile),
    .rec_encoding         (rec_encoding),
    .rec_s8               (rec_s8),
    .rec_error            (rec_error),
    .drain_ok             (drain_ok),
    .pair_busy            (pair_busy),
    .slot_free            (slot_free),
    .record_free          (record_free),
    .tile_done            (tile_done),
    .tile_done_index      (tile_done_index),
    .front_idle           (front_idle)
  );

  // Back
  zrop_engine_back u_back (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .scan_en              (scan_en),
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
    .front_idle           (front_idle),
    .pair_busy            (pair_busy),
    .slot_free            (slot_free),
    .record_free          (record_free),
    .tile_done            (tile_done),
    .tile_done_index      (tile_done_index),
    .rd_next              (rd_next),
    .rd_last_next         (rd_last_next),
    .rsp_depth            (rsp_depth),
    .rsp_stencil          (rsp_stencil),
    .rsp_side             (rsp_side),
    .stat_valid           (stat_valid),
    .stat_ready           (stat_ready),
    .stat_tile            (stat_tile),
    .stat_encoding        (stat_encoding),
    .stat_error           (stat_error),
    .fab_wr_valid         (fab_wr_valid),
    .fab_wr_ready         (fab_wr_ready),
    .fab_wr_addr          (fab_wr_addr),
    .fab_wr_data          (fab_wr_data),
    .engine_idle_back     (engine_idle_back)
  );

  assign engine_idle = front_idle & engine_idle_back;

  // Request register, the only stage between the engine and the bank buses
  zrop_clock_gate u_request_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_depth   <= write_depth;
    req_stencil <= write_stencil;
  end

  // Stencil plane marker
  // Copies to an X8D24 or D32F destination without a stencil surface write
  // no stencil plane. The banks are told once for each capture of such
  // settings, by a write that covers neither part in a cycle without a
  // write, so that their drains leave the stencil SRAMs idle.
  logic plane_absent;
  logic plane_told;
  logic plane_mark;
  logic request_quiet;

  always_comb begin
    request_quiet = 1'b1;
    for (int b = 0; b < 4; b++) begin
      request_quiet &= ~write_ctrl[16*b + CTRL_WR] & ~write_ctrl[16*b + CTRL_LAST];
    end
  end

  assign plane_absent = set_valid & ~set_dst_stencil & (set_dst_format == FMT_X8D24 | set_dst_format == FMT_D32F);
  assign plane_mark   = plane_absent & ~plane_told & request_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      plane_told <= 1'b0;
    end else begin
      plane_told <= plane_absent & (plane_told | plane_mark);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      req_ctrl <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (plane_mark) begin
          req_ctrl[16*b +: 16]     <= 16'd0;
          req_ctrl[16*b + CTRL_WR] <= 1'b1;
        end else begin
          req_ctrl[16*b +: 16]     <= write_ctrl[16*b +: 16];
        end
        req_ctrl[16*b + CTRL_RD]      <= rd_next;
        req_ctrl[16*b + CTRL_RD_LAST] <= rd_last_next;
      end
    end
  end

endmodule
