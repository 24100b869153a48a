// ============================================================================
// tile_list_model.sv : write queue with its inputs and given tiles
// ============================================================================

// The queue holds concurrent assertions that the formal reader cannot take,
// so it is read without assertions, and this model hands its conditions to
// the proof as signals.
module tile_list_model (
  input  logic        formal_clock,
  output logic [4:0]  environment,
  output logic [16:0] checks,
  input  logic        next_reset,
  input  logic [1:0]  next_completes,
  input  logic        next_last_low,
  input  logic        next_last_high,
  input  logic [23:0] next_tile,
  input  logic        next_ready
);

  localparam int WRITE_BEATS = 9;

  // Clock and registered inputs
  // The clock toggles in every step of the proof, and every input leaves a
  // register on its rising edge, as it does in the engine back.
  logic clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  logic        rst_n_sync;
  logic [1:0]  completes;
  logic        last_low;
  logic        last_high;
  logic [23:0] tile;
  logic        fab_wr_ready;

  always_ff @(posedge clk) begin
    rst_n_sync   <= !next_reset;
    completes    <= next_completes;
    last_low     <= next_last_low;
    last_high    <= next_last_high;
    tile         <= next_tile;
    fab_wr_ready <= next_ready;
  end

  logic         fab_wr_valid;
  logic [39:0]  fab_wr_addr;
  logic [255:0] fab_wr_data;
  logic         beat_popped;
  logic         tile_done;
  logic [23:0]  tile_done_index;

  zrop_back_write_queue #(
    .WRITE_BEATS (WRITE_BEATS)
  ) dut (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (1'b0),
    .write_low       (completes != 2'd0),
    .write_high      (completes == 2'd2),
    .data_low        ('0),
    .data_high       ('0),
    .enable_low      ('1),
    .enable_high     ('1),
    .address_low     ('0),
    .address_high    ('0),
    .last_low        (last_low),
    .last_high       (last_high),
    .tile            (tile),
    .completes       (completes),
    .fab_wr_valid    (fab_wr_valid),
    .fab_wr_addr     (fab_wr_addr),
    .fab_wr_data     (fab_wr_data),
    .fab_wr_ready    (fab_wr_ready),
    .beat_popped     (beat_popped),
    .tile_done       (tile_done),
    .tile_done_index (tile_done_index)
  );

  // Tiles given and beats queued since the last reset
  logic        reset_seen = 1'b0;
  logic        tile_push;
  logic [3:0]  queued;
  logic [3:0]  queued_next;
  logic [2:0]  tiles_queued;
  logic [3:0]  given;
  logic [23:0] given_tile [4];

  assign tile_push   = ((completes != 2'd0) && last_low) || ((completes == 2'd2) && last_high);
  assign queued_next = queued + 4'(completes) - 4'(beat_popped);

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n_sync;
    if (!rst_n_sync) begin
      queued       <= '0;
      tiles_queued <= '0;
      given        <= '0;
    end else begin
      queued       <= queued_next;
      tiles_queued <= tiles_queued + 3'(tile_push) - 3'(tile_done);
      if (tile_done) begin
        given[dut.tile_head] <= 1'b0;
      end
      if (tile_push) begin
        given[dut.tile_tail]      <= 1'b1;
        given_tile[dut.tile_tail] <= tile;
      end
    end
  end

  // Environment
  // Power-up begins in reset. A cycle completes at most two beats, the drain
  // reserves room for every beat, no cycle carries the last beats of two
  // tiles, and the list has room for each pushed tile, as the queue's
  // tile_room assertion requires.
  assign environment[0] = reset_seen || !rst_n_sync;
  assign environment[1] = completes != 2'd3;
  assign environment[2] = !rst_n_sync || queued_next <= 4'(WRITE_BEATS);
  assign environment[3] = !rst_n_sync || !(completes == 2'd2 && last_low && last_high);
  assign environment[4] = !rst_n_sync || !(tile_push && tiles_queued == 3'd4 && !tile_done);

  // Each tile_done names the tile given with its last beat
  logic done_checked;

  assign done_checked = reset_seen && rst_n_sync && tile_done;
  assign checks[0]    = !done_checked || given[dut.tile_head];
  assign checks[1]    = !done_checked || tile_done_index == given_tile[dut.tile_head];

  // Beats and tiles in flight
  logic [WRITE_BEATS-2:0] stored_last;
  logic [3:0]             last_beats;

  for (genvar i = 0; i < WRITE_BEATS - 1; i++) begin : g_stored
    assign stored_last[i] = dut.store[i][0];
  end

  always_comb begin
    last_beats = 4'(tile_done) + 4'(fab_wr_valid && dut.port_last);
    for (int k = 0; k < WRITE_BEATS - 1; k++) begin
      if (k < int'(dut.stored)) begin
        last_beats = last_beats + 4'(stored_last[3'(dut.head + 3'(k))]);
      end
    end
  end

  assign checks[2] = !reset_seen || queued == dut.stored + 4'(fab_wr_valid);
  assign checks[3] = !reset_seen || dut.stored <= 4'(WRITE_BEATS - 1);
  assign checks[16] = !reset_seen || dut.tail == 3'(dut.head + 3'(dut.stored));
  assign checks[4] = !reset_seen || tiles_queued == dut.tile_count;
  assign checks[5] = !reset_seen || dut.tile_count <= 3'd4;
  assign checks[6] = !reset_seen || dut.tile_tail == 2'(dut.tile_head + 2'(dut.tile_count));
  assign checks[7] = !reset_seen || 4'(dut.tile_count) == last_beats;

  for (genvar t = 0; t < 4; t++) begin : g_entry
    logic [1:0] age;

    assign age            = 2'(t) - dut.tile_head;
    assign checks[8 + t]  = !reset_seen || given[t] == (3'(age) < dut.tile_count);
    assign checks[12 + t] = !reset_seen || !given[t] || dut.tile_store[t] == given_tile[t];
  end

endmodule
