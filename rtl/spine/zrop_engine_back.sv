// ============================================================================
// zrop_engine_back.sv : copy engine back half, drain to fabric writes
// ============================================================================

module zrop_engine_back (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic [1:0]   set_dst_format,
  input  logic         set_dst_stencil,
  input  logic         set_dst_compress,
  input  logic [39:0]  set_dst_base,
  input  logic [11:0]  set_dst_pitch,
  input  logic [39:0]  set_dst_stencil_base,
  input  logic [1:0]   set_resolve,

  input  logic         rec_valid,
  input  logic [4:0]   rec_slot,
  input  logic [23:0]  rec_tile,
  input  logic [1:0]   rec_encoding,
  input  logic         rec_s8,
  input  logic         rec_error,

  input  logic [1:0]   drain_ok,
  // The wrapper joins front_idle into engine_idle itself, so the back has
  // no use for it and keeps the port only for the fixed port list.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         front_idle,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   pair_busy,
  output logic         slot_free,
  output logic         record_free,
  output logic         tile_done,
  output logic [23:0]  tile_done_index,

  output logic         rd_next,
  output logic         rd_last_next,

  input  logic [511:0] rsp_depth,
  input  logic [127:0] rsp_stencil,
  input  logic [63:0]  rsp_side,

  output logic         stat_valid,
  output logic [23:0]  stat_tile,
  output logic [1:0]   stat_encoding,
  output logic         stat_error,
  input  logic         stat_ready,

  output logic         fab_wr_valid,
  output logic [39:0]  fab_wr_addr,
  output logic [255:0] fab_wr_data,
  input  logic         fab_wr_ready,

  output logic         engine_idle_back
);

  // A beat's room is held from its drain read until the port takes it, about
  // nine cycles, so nine beats keep raw and S8 tiles at one beat a cycle.
  localparam int WRITE_BEATS = 9;

  logic         resolved;
  logic         separate_stencil;

  logic [511:0] capture_depth;
  logic [127:0] capture_stencil;
  logic [63:0]  capture_side;
  logic         word_valid;

  logic         setup_valid;
  logic [23:0]  setup_tile;
  logic         setup_s8;
  logic         setup_take;

  logic         tile_valid;
  logic [23:0]  tile_index;
  logic         tile_s8;
  logic [39:0]  tile_depth_address;
  logic [39:0]  tile_stencil_address;
  logic         tile_take;

  logic         result_valid;
  logic [4:0]   result_slot;
  logic [1:0]   result_encoding;
  logic [31:0]  result_base;

  logic [4:0]   range_slot;
  logic         range_ready;
  logic [1:0]   range_encoding;
  logic [31:0]  range_base;
  logic         range_take;

  logic [4:0]   status_slot;
  logic [1:0]   status_encoding;
  logic         copy_done;

  logic         queue_room;
  logic         half_emitted;
  logic         beat_popped;

  logic         write_low;
  logic         write_high;
  logic [255:0] data_low;
  logic [255:0] data_high;
  logic [31:0]  enable_low;
  logic [31:0]  enable_high;
  logic [39:0]  address_low;
  logic [39:0]  address_high;
  logic         last_low;
  logic         last_high;
  logic [23:0]  line_tile;
  logic [1:0]   completes;

  logic [4:0]   expected_slot;

  // Destination shape
  assign resolved         = set_resolve != zrop_pkg::RESOLVE_NONE;
  assign separate_stencil = set_dst_stencil
                         && ((set_dst_format == zrop_pkg::FMT_X8D24) || (set_dst_format == zrop_pkg::FMT_D32F));

  // Capture registers
  // A bank loads its response bus, with its word-valid bit, four edges after
  // a read enters the request register. read_pending follows rd_next down
  // the same pipeline, so the capture gates open on a register rather than
  // on the late side band. The encoder reads the stencil capture only in
  // copies with a separate stencil tile.
  logic [4:0] read_pending;
  logic       depth_capture_clock;
  logic       stencil_capture_clock;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[3:0], rd_next};
    end
  end

  zrop_clock_gate u_depth_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (read_pending[4]),
    .test_enable (scan_en),
    .gated_clk   (depth_capture_clock)
  );

  zrop_clock_gate u_stencil_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (read_pending[4] & separate_stencil),
    .test_enable (scan_en),
    .gated_clk   (stencil_capture_clock)
  );

  always_ff @(posedge depth_capture_clock) begin
    capture_depth <= rsp_depth;
  end

  always_ff @(posedge stencil_capture_clock) begin
    capture_stencil <= rsp_stencil;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      capture_side <= '0;
    end else begin
      capture_side <= rsp_side;
    end
  end

  // The four banks drain in lockstep, so bank 0 marks the word for all
  assign word_valid = capture_side[zrop_pkg::SIDE_WORD_VALID];

  // Records and status
  zrop_back_records #(
    .ENTRIES (zrop_front_pkg::RECORD_ENTRIES)
  ) u_records (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_tile        (rec_tile),
    .rec_encoding    (rec_encoding),
    .rec_s8          (rec_s8),
    .rec_error       (rec_error),
    .setup_valid     (setup_valid),
    .setup_tile      (setup_tile),
    .setup_s8        (setup_s8),
    .setup_take      (setup_take),
    .copy_done       (copy_done),
    .status_slot     (status_slot),
    .status_encoding (status_encoding),
    .stat_valid      (stat_valid),
    .stat_tile       (stat_tile),
    .stat_encoding   (stat_encoding),
    .stat_error      (stat_error),
    .stat_ready      (stat_ready),
    .slot_free       (slot_free),
    .record_free     (record_free),
    .idle            (engine_idle_back)
  );

  assign copy_done = tile_done;

  // Tile addresses
  zrop_back_address u_address (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .scan_en              (scan_en),
    .set_dst_base         (set_dst_base),
    .set_dst_pitch        (set_dst_pitch),
    .set_dst_stencil_base (set_dst_stencil_base),
    .resolved             (resolved),
    .setup_valid          (setup_valid),
    .setup_tile           (setup_tile),
    .setup_s8             (setup_s8),
    .setup_take           (setup_take),
    .tile_valid           (tile_valid),
    .tile_index           (tile_index),
    .tile_s8              (tile_s8),
    .tile_depth_address   (tile_depth_address),
    .tile_stencil_address (tile_stencil_address),
    .tile_take            (tile_take)
  );

  // Ranges and encoding choice
  zrop_range_combine u_combine (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .set_dst_format   (set_dst_format),
    .set_dst_compress (set_dst_compress),
    .side             (capture_side),
    .close_valid      (rec_valid && !rec_error),
    .close_pair       (rec_slot[0]),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_encoding  (result_encoding),
    .result_base      (result_base),
    .pair_busy        (pair_busy)
  );

  zrop_range_store u_store (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .write_valid     (result_valid),
    .write_slot      (result_slot),
    .write_encoding  (result_encoding),
    .write_base      (result_base),
    .drain_slot      (range_slot),
    .drain_ready     (range_ready),
    .drain_encoding  (range_encoding),
    .drain_base      (range_base),
    .drain_take      (range_take),
    .status_slot     (status_slot),
    .status_encoding (status_encoding)
  );

  // Drain reads
  zrop_back_drain #(
    .WRITE_BEATS (WRITE_BEATS)
  ) u_drain (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .resolved         (resolved),
    .separate_stencil (separate_stencil),
    .tile_valid       (tile_valid),
    .tile_s8          (tile_s8),
    .tile_take        (tile_take),
    .range_slot       (range_slot),
    .range_ready      (range_ready),
    .range_encoding   (range_encoding),
    .range_take       (range_take),
    .drain_ok         (drain_ok),
    .queue_room       (queue_room),
    .beat_popped      (beat_popped),
    .half_emitted     (half_emitted),
    .rd_next          (rd_next),
    .rd_last_next     (rd_last_next)
  );

  // Encoder
  zrop_encoder u_encoder (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .scan_en              (scan_en),
    .resolved             (resolved),
    .push                 (tile_take),
    .push_encoding        (range_encoding),
    .push_base            (range_base),
    .push_s8              (tile_s8),
    .push_separate        (separate_stencil && !tile_s8),
    .push_depth_address   (tile_depth_address),
    .push_stencil_address (tile_stencil_address),
    .push_tile            (tile_index),
    .queue_room           (queue_room),
    .word_valid           (word_valid),
    .depth                (capture_depth),
    .stencil              (capture_stencil),
    .write_low            (write_low),
    .write_high           (write_high),
    .data_low             (data_low),
    .data_high            (data_high),
    .enable_low           (enable_low),
    .enable_high          (enable_high),
    .address_low          (address_low),
    .address_high         (address_high),
    .last_low             (last_low),
    .last_high            (last_high),
    .tile                 (line_tile),
    .completes            (completes),
    .half_emitted         (half_emitted)
  );

  // Fabric write port
  zrop_back_write_queue #(
    .WRITE_BEATS (WRITE_BEATS)
  ) u_write_queue (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .write_low       (write_low),
    .write_high      (write_high),
    .data_low        (data_low),
    .data_high       (data_high),
    .enable_low      (enable_low),
    .enable_high     (enable_high),
    .address_low     (address_low),
    .address_high    (address_high),
    .last_low        (last_low),
    .last_high       (last_high),
    .tile            (line_tile),
    .completes       (completes),
    .fab_wr_valid    (fab_wr_valid),
    .fab_wr_addr     (fab_wr_addr),
    .fab_wr_data     (fab_wr_data),
    .fab_wr_ready    (fab_wr_ready),
    .beat_popped     (beat_popped),
    .tile_done       (tile_done),
    .tile_done_index (tile_done_index)
  );

  // Slots close in order, so the record's slot is only checked
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      expected_slot <= '0;
    end else if (rec_valid && !rec_error) begin
      expected_slot <= expected_slot + 1'b1;
    end
  end

  // Registers start at random in simulation, so the first edge at time
  // zero and the edges after it, before the reset has reached every
  // register, are not judged.
  slot_order : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || $realtime < 20ns)
    rec_valid && !rec_error |-> rec_slot == expected_slot)
    else $error("tile record out of slot order");

endmodule
