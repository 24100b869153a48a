// ============================================================================
// zrop_back_records.sv : tile record queue, status and slot release
// ============================================================================

module zrop_back_records #(
  parameter int ENTRIES = 36
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic [23:0] rec_tile,
  input  logic [1:0]  rec_encoding,
  input  logic        rec_s8,
  input  logic        rec_error,

  output logic        setup_valid,
  output logic [23:0] setup_tile,
  output logic        setup_s8,
  input  logic        setup_take,

  input  logic        copy_done,
  output logic [4:0]  status_slot,
  input  logic [1:0]  status_encoding,

  output logic        stat_valid,
  output logic [23:0] stat_tile,
  output logic [1:0]  stat_encoding,
  output logic        stat_error,
  input  logic        stat_ready,

  output logic        slot_free,
  output logic        record_free,
  output logic        idle
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS   = $clog2(ENTRIES + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] setup_pointer;
  logic [COUNT_BITS-1:0]   stored_count;
  logic [COUNT_BITS-1:0]   unscanned_count;
  logic [5:0]              done_count;

  logic [23:0] entry_tile   [ENTRIES];
  logic [1:0]  entry_detail [ENTRIES];
  logic        entry_error  [ENTRIES];
  logic [1:0]  rec_detail;

  logic setup_is_error;
  logic setup_advance;
  logic head_valid;
  logic head_error;
  logic output_free;
  logic status_load;
  logic copy_status;

  // Record storage
  // A copy keeps its S8 flag in the detail bits and a rejected descriptor its
  // own dst_encoding, which it reports, so the two share one field.
  assign rec_detail = rec_error ? rec_encoding : {1'b0, rec_s8};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = rec_valid && (write_pointer == POINTER_BITS'(i));

    zrop_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [23:0] stored_tile;
    logic [1:0]  stored_detail;
    logic        stored_error;

    always_ff @(posedge entry_clk) begin
      stored_tile   <= rec_tile;
      stored_detail <= rec_detail;
      stored_error  <= rec_error;
    end

    assign entry_tile[i]   = stored_tile;
    assign entry_detail[i] = stored_detail;
    assign entry_error[i]  = stored_error;
  end

  // Setup side skips error records
  assign setup_is_error = entry_error[setup_pointer];
  assign setup_valid    = (unscanned_count != '0) && !setup_is_error;
  assign setup_tile     = entry_tile[setup_pointer];
  assign setup_s8       = entry_detail[setup_pointer][0];
  assign setup_advance  = (unscanned_count != '0) && (setup_is_error || setup_take);

  // Status side
  assign head_valid  = stored_count != '0;
  assign head_error  = entry_error[head_pointer];
  assign output_free = !stat_valid || stat_ready;
  assign status_load = output_free && head_valid && (head_error || (done_count != '0));
  assign copy_status = status_load && !head_error;

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer   <= '0;
      head_pointer    <= '0;
      setup_pointer   <= '0;
      stored_count    <= '0;
      unscanned_count <= '0;
      done_count      <= '0;
      status_slot     <= '0;
    end else begin
      if (rec_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end

      if (status_load) begin
        head_pointer <= (head_pointer == LAST_ENTRY) ? '0 : head_pointer + 1'b1;
      end

      if (setup_advance) begin
        setup_pointer <= (setup_pointer == LAST_ENTRY) ? '0 : setup_pointer + 1'b1;
      end

      stored_count    <= stored_count + COUNT_BITS'(rec_valid) - COUNT_BITS'(status_load);
      unscanned_count <= unscanned_count + COUNT_BITS'(rec_valid) - COUNT_BITS'(setup_advance);
      done_count      <= done_count + 6'(copy_done) - 6'(copy_status);

      if (copy_status) begin
        status_slot <= status_slot + 1'b1;
      end
    end
  end

  // Status register
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stat_valid  <= 1'b0;
      slot_free   <= 1'b0;
      record_free <= 1'b0;
    end else begin
      if (output_free) begin
        stat_valid <= status_load;
      end
      slot_free   <= copy_status;
      record_free <= status_load;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      stat_tile     <= entry_tile[head_pointer];
      stat_error    <= head_error;
      stat_encoding <= head_error ? entry_detail[head_pointer] : status_encoding;
    end
  end

  assign idle = (stored_count == '0) && !stat_valid;

  // The front counts the records whose status is unsent and takes no
  // descriptor while the queue could be full. This check states that
  // contract.
  // Registers start at random in simulation, so the first edge at time
  // zero and the edges after it, before the reset has reached every
  // register, are not judged.
  record_room : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1 || $realtime < 20ns)
    rec_valid |-> stored_count < COUNT_BITS'(ENTRIES) || status_load)
    else $error("tile record queue overflow");

endmodule
