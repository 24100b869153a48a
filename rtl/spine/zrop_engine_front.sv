// ============================================================================
// zrop_engine_front.sv : descriptors, fabric reads, decoder and bank writes
// ============================================================================

module zrop_engine_front
  import zrop_front_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic         set_valid,
  input  logic [1:0]   set_src_format,
  input  logic         set_src_stencil,
  input  logic [39:0]  set_src_base,
  input  logic [11:0]  set_src_pitch,
  input  logic [39:0]  set_src_stencil_base,
  input  logic [1:0]   set_dst_format,
  input  logic         set_dst_stencil,
  input  logic [39:0]  set_dst_base,
  input  logic [11:0]  set_dst_pitch,
  input  logic [39:0]  set_dst_stencil_base,
  input  logic [1:0]   set_resolve,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [95:0]  desc_data,

  output logic         fab_rreq_valid,
  input  logic         fab_rreq_ready,
  output logic [39:0]  fab_rreq_addr,
  output logic [5:0]   fab_rreq_beats,
  input  logic         fab_rdat_valid,
  output logic         fab_rdat_ready,
  input  logic [255:0] fab_rdat_data,

  output logic [511:0] write_depth,
  output logic [127:0] write_stencil,
  output logic [63:0]  write_ctrl,
  output logic         write_any,

  output logic         rec_valid,
  output logic [4:0]   rec_slot,
  output logic [23:0]  rec_tile,
  output logic [1:0]   rec_encoding,
  output logic         rec_s8,
  output logic         rec_error,
  output logic [1:0]   drain_ok,
  input  logic [1:0]   pair_busy,
  input  logic         slot_free,
  input  logic         record_free,
  input  logic         tile_done,
  input  logic [23:0]  tile_done_index,
  output logic         front_idle
);

  logic         request_valid;
  logic [23:0]  request_tile;
  logic         request_mask_full;
  logic         request_mask_empty;
  logic [7:0]   request_fields;
  logic         request_advance;
  logic         request_may_advance;
  logic         request_waiting;
  plan_t        request_plan;
  logic [4:0]   request_slot;
  logic         copy_valid;
  plan_t        copy_plan;
  logic         copy_advance;
  logic [63:0]  close_mask;
  logic [23:0]  close_tile;
  logic [1:0]   close_encoding;
  plan_t        close_plan;
  logic [4:0]   close_slot;
  logic         close_advance;
  logic         queue_empty;

  logic         hold_start;
  logic         hold_busy;
  logic         reads_idle;

  logic         step_head_valid;
  step_t        step_head;
  logic         step_next_valid;
  step_t        step_next;
  logic         step_pop;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_pop;

  logic         expand_valid;
  step_t        expand_step;
  logic [511:0] expand_operand;
  logic [31:0]  expand_base;
  logic         expand_delta;
  logic [127:0] expand_stencil;
  logic         expand_ready;

  // Descriptor queue
  zrop_front_queue u_queue (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .scan_en             (scan_en),
    .set_valid           (set_valid),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .request_valid       (request_valid),
    .request_tile        (request_tile),
    .request_mask_full   (request_mask_full),
    .request_mask_empty  (request_mask_empty),
    .request_fields      (request_fields),
    .request_advance     (request_advance),
    .request_may_advance (request_may_advance),
    .request_plan        (request_plan),
    .request_slot        (request_slot),
    .step_valid          (copy_valid),
    .step_plan           (copy_plan),
    .step_advance        (copy_advance),
    .close_mask          (close_mask),
    .close_tile          (close_tile),
    .close_encoding      (close_encoding),
    .close_plan          (close_plan),
    .close_slot          (close_slot),
    .close_advance       (close_advance),
    .empty               (queue_empty)
  );

  // Tile hold
  zrop_front_hold u_hold (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (scan_en),
    .query_tile    (request_tile),
    .query_busy    (hold_busy),
    .start_waiting (request_waiting),
    .start         (hold_start),
    .start_tile    (request_tile),
    .done          (tile_done),
    .done_tile     (tile_done_index)
  );

  // Fabric reads
  zrop_front_reads u_reads (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .scan_en              (scan_en),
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
    .request_valid        (request_valid),
    .request_tile         (request_tile),
    .request_mask_full    (request_mask_full),
    .request_mask_empty   (request_mask_empty),
    .request_fields       (request_fields),
    .request_advance      (request_advance),
    .request_may_advance  (request_may_advance),
    .request_waiting      (request_waiting),
    .request_plan         (request_plan),
    .request_slot         (request_slot),
    .hold_start           (hold_start),
    .hold_busy            (hold_busy),
    .slot_free            (slot_free),
    .record_free          (record_free),
    .fab_rreq_valid       (fab_rreq_valid),
    .fab_rreq_ready       (fab_rreq_ready),
    .fab_rreq_addr        (fab_rreq_addr),
    .fab_rreq_beats       (fab_rreq_beats),
    .idle                 (reads_idle)
  );

  // Steps
  zrop_front_steps u_steps (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .copy_valid   (copy_valid),
    .copy_plan    (copy_plan),
    .copy_advance (copy_advance),
    .head_valid   (step_head_valid),
    .head         (step_head),
    .next_valid   (step_next_valid),
    .next         (step_next),
    .head_pop     (step_pop)
  );

  // Read data
  zrop_front_beats u_beats (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .fab_rdat_valid (fab_rdat_valid),
    .fab_rdat_ready (fab_rdat_ready),
    .fab_rdat_data  (fab_rdat_data),
    .head_valid     (beat_valid),
    .head_data      (beat_data),
    .head_pop       (beat_pop)
  );

  // Decoder
  zrop_decoder u_decoder (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .head_valid     (step_head_valid),
    .head           (step_head),
    .next_valid     (step_next_valid),
    .next           (step_next),
    .step_pop       (step_pop),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop),
    .expand_valid   (expand_valid),
    .expand_step    (expand_step),
    .expand_operand (expand_operand),
    .expand_base    (expand_base),
    .expand_delta   (expand_delta),
    .expand_stencil (expand_stencil),
    .expand_ready   (expand_ready)
  );

  // Bank writes
  zrop_front_issue u_issue (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .expand_valid     (expand_valid),
    .expand_step      (expand_step),
    .expand_operand   (expand_operand),
    .expand_base      (expand_base),
    .expand_delta     (expand_delta),
    .expand_stencil   (expand_stencil),
    .expand_ready     (expand_ready),
    .close_mask       (close_mask),
    .close_tile       (close_tile),
    .close_encoding   (close_encoding),
    .close_plan       (close_plan),
    .close_slot       (close_slot),
    .close_advance    (close_advance),
    .pair_busy        (pair_busy),
    .drain_ok         (drain_ok),
    .write_depth      (write_depth),
    .write_stencil    (write_stencil),
    .write_ctrl       (write_ctrl),
    .write_any        (write_any),
    .rec_valid        (rec_valid),
    .rec_slot         (rec_slot),
    .rec_tile         (rec_tile),
    .rec_encoding     (rec_encoding),
    .rec_s8           (rec_s8),
    .rec_error        (rec_error)
  );

  assign front_idle = queue_empty & reads_idle & ~rec_valid;

endmodule
