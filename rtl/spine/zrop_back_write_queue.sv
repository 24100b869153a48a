// ============================================================================
// zrop_back_write_queue.sv : beat queue and fabric write port
// ============================================================================

module zrop_back_write_queue #(
  parameter int WRITE_BEATS = 9
) (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic         write_low,
  input  logic         write_high,
  input  logic [255:0] data_low,
  input  logic [255:0] data_high,
  input  logic [31:0]  enable_low,
  // A high write always starts a fresh beat, so its enables only shape
  // bytes that a later low write overwrites.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  enable_high,
  input  logic [39:0]  address_low,
  input  logic [39:0]  address_high,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         last_low,
  input  logic         last_high,
  input  logic [23:0]  tile,
  input  logic [1:0]   completes,

  output logic         fab_wr_valid,
  output logic [39:0]  fab_wr_addr,
  output logic [255:0] fab_wr_data,
  input  logic         fab_wr_ready,

  output logic         beat_popped,
  output logic         tile_done,
  output logic [23:0]  tile_done_index
);

  // The port register holds one beat and the store the rest. The store has
  // an even and an odd half, so that the two beats of one cycle always land
  // in different halves.
  localparam int STORE_BEATS = WRITE_BEATS - 1;
  localparam int INDEX_BITS  = $clog2(STORE_BEATS);
  localparam int COUNT_BITS  = $clog2(STORE_BEATS + 1);
  localparam int BEAT_BITS   = 256 + 35 + 1;

  // A tile leaves at least three beats, so no more than four tiles have
  // their last beat queued at once.
  localparam int TILE_ENTRIES = 4;

  logic [255:0]           partial_beat;
  logic                   partial_load;
  logic                   partial_clock;
  logic [255:0]           merged_beat;

  logic [BEAT_BITS-1:0]   first_beat;
  logic [BEAT_BITS-1:0]   second_beat;
  logic [BEAT_BITS-1:0]   even_input;
  logic [BEAT_BITS-1:0]   odd_input;
  logic [BEAT_BITS-1:0]   store [STORE_BEATS];

  logic [INDEX_BITS-1:0]  tail;
  logic [INDEX_BITS-1:0]  head;
  logic [COUNT_BITS-1:0]  stored;
  logic                   store_empty;
  logic                   port_free;
  logic                   port_load;
  logic                   port_clock;
  logic [BEAT_BITS-1:0]   port_input;
  logic [BEAT_BITS-1:0]   port_beat;
  logic                   pop;

  logic [34:0]            port_address;
  logic                   port_last;

  logic [23:0]            tile_store [TILE_ENTRIES];
  logic [1:0]             tile_tail;
  logic [1:0]             tile_head;
  logic [2:0]             tile_count;
  logic                   tile_push;

  store_size : assert property (@(posedge clk) (1 << INDEX_BITS) == STORE_BEATS)
    else $error("the write queue's store must hold a power of two beats");

  // Beat assembly
  // Narrow writes gather in the partial beat. The write that completes it
  // leaves with the gathered bytes, and a high write that stays open
  // starts the next one.
  for (genvar k = 0; k < 32; k++) begin : g_merge
    assign merged_beat[8*k +: 8] = enable_low[k] ? data_low[8*k +: 8] : partial_beat[8*k +: 8];
  end

  assign partial_load = (write_low && (completes == 2'd0)) || (write_high && (completes == 2'd1));

  zrop_clock_gate u_partial_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_beat <= write_high ? data_high : merged_beat;
  end

  assign first_beat  = {merged_beat, address_low[39:5], last_low};
  assign second_beat = {data_high, address_high[39:5], last_high};

  // Store
  // Both beats are written at the tail whatever the port does. A beat that
  // goes straight to the port is skipped by the head instead, which keeps
  // fab_wr_ready off the store's write enables.
  assign even_input = tail[0] ? second_beat : first_beat;
  assign odd_input  = tail[0] ? first_beat : second_beat;

  for (genvar i = 0; i < STORE_BEATS; i++) begin : g_store
    logic entry_write;
    logic entry_clock;

    assign entry_write = ((completes != 2'd0) && (tail == INDEX_BITS'(i)))
                      || ((completes == 2'd2) && (tail + 1'b1 == INDEX_BITS'(i)));

    zrop_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [BEAT_BITS-1:0] stored_beat;

    always_ff @(posedge entry_clock) begin
      stored_beat <= (i % 2 == 0) ? even_input : odd_input;
    end

    assign store[i] = stored_beat;
  end

  // Port register
  assign store_empty = stored == '0;
  assign pop         = fab_wr_valid && fab_wr_ready;
  assign port_free   = !fab_wr_valid || fab_wr_ready;
  assign port_load   = port_free && (!store_empty || (completes != 2'd0));
  assign port_input  = store_empty ? first_beat : store[head];
  assign beat_popped = pop;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tail         <= '0;
      head         <= '0;
      stored       <= '0;
      fab_wr_valid <= 1'b0;
      tile_done    <= 1'b0;
    end else begin
      tail         <= tail + INDEX_BITS'(completes);
      head         <= head + INDEX_BITS'(port_load);
      stored       <= stored + COUNT_BITS'(completes) - COUNT_BITS'(port_load);
      fab_wr_valid <= port_load || !port_free;
      tile_done    <= pop && port_last;
    end
  end

  zrop_clock_gate u_port_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_beat <= port_input;
  end

  assign {fab_wr_data, port_address, port_last} = port_beat;
  assign fab_wr_addr = {port_address, 5'b0};

  // Tiles whose last beat is queued
  assign tile_push = ((completes != 2'd0) && last_low) || ((completes == 2'd2) && last_high);

  for (genvar t = 0; t < TILE_ENTRIES; t++) begin : g_tile
    logic tile_clock;
    logic [23:0] stored_tile;

    zrop_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (tile_push && (tile_tail == 2'(t))),
      .test_enable (scan_en),
      .gated_clk   (tile_clock)
    );

    always_ff @(posedge tile_clock) begin
      stored_tile <= tile;
    end

    assign tile_store[t] = stored_tile;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tile_tail  <= '0;
      tile_head  <= '0;
      tile_count <= '0;
    end else begin
      tile_tail  <= tile_tail + 2'(tile_push);
      tile_head  <= tile_head + 2'(tile_done);
      tile_count <= tile_count + 3'(tile_push) - 3'(tile_done);
    end
  end

  assign tile_done_index = tile_store[tile_head];

  tile_room : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || $realtime < 20ns)
    tile_push |-> tile_count < 3'(TILE_ENTRIES) || tile_done)
    else $error("write queue tile list overflow");

endmodule
