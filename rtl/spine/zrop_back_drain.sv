// ============================================================================
// zrop_back_drain.sv : drain reads of closed slots, paced by encoder room
// ============================================================================

module zrop_back_drain #(
  parameter int WRITE_BEATS = 8
) (
  input  logic        clk,
  input  logic        rst_n_sync,

  input  logic        resolved,
  input  logic        separate_stencil,

  input  logic        tile_valid,
  input  logic        tile_s8,
  output logic        tile_take,

  output logic [4:0]  range_slot,
  input  logic        range_ready,
  input  logic [1:0]  range_encoding,
  output logic        range_take,

  input  logic [1:0]  drain_ok,
  input  logic        queue_room,
  input  logic        beat_popped,
  input  logic        half_emitted,

  output logic        rd_next,
  output logic        rd_last_next
);

  localparam int RESERVE_BITS = $clog2(WRITE_BEATS + 7);

  logic                    active;
  logic                    pair;
  logic [3:0]              word;
  logic [3:0]              last_word;
  logic                    wide_words;
  logic                    delta;
  logic                    separate;
  logic [2:0]              beat_mask;
  logic [1:0]              halves_pending;
  logic [RESERVE_BITS-1:0] reserved;
  logic [RESERVE_BITS-1:0] need;

  logic                    issue;
  logic                    issue_last;
  logic                    start;
  logic                    half_word;
  logic                    start_delta;
  logic                    start_wide;
  logic [2:0]              start_mask;

  // Beats reserved by the next word
  assign half_word = separate && (word[2:0] == 3'd7);

  always_comb begin
    if (wide_words) begin
      need = RESERVE_BITS'(2);
    end else begin
      need = RESERVE_BITS'((word[2:0] & beat_mask) == 3'd0);
      if (delta && (word == 4'd0)) begin
        need = need + 1'b1;
      end
    end
    if (half_word) begin
      need = need + (resolved ? RESERVE_BITS'(1) : RESERVE_BITS'(4));
    end
  end

  // Issue one word to all four banks
  assign issue = active
              && (halves_pending == 2'd0)
              && drain_ok[pair]
              && ((reserved + need) <= RESERVE_BITS'(WRITE_BEATS));

  assign issue_last   = issue && (word == last_word);
  assign rd_next      = issue;
  assign rd_last_next = issue_last;

  // Next slot in order
  assign start      = (!active || issue_last) && tile_valid && range_ready && queue_room;
  assign tile_take  = start;
  assign range_take = start;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      range_slot <= '0;
    end else if (start) begin
      range_slot <= range_slot + 1'b1;
    end
  end

  // Word packing of the starting tile
  assign start_delta = !tile_s8 && (range_encoding != zrop_pkg::ENC_RAW);
  assign start_wide  = tile_s8 || (!resolved && (range_encoding == zrop_pkg::ENC_RAW));

  always_comb begin
    case ({resolved, range_encoding})
      {1'b0, zrop_pkg::ENC_DELTA8}:  start_mask = 3'd1;
      {1'b0, zrop_pkg::ENC_DELTA16}: start_mask = 3'd0;
      {1'b1, zrop_pkg::ENC_DELTA8}:  start_mask = 3'd7;
      {1'b1, zrop_pkg::ENC_DELTA16}: start_mask = 3'd3;
      default:                       start_mask = 3'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      active <= 1'b0;
      word   <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        word   <= '0;
      end else if (issue_last) begin
        active <= 1'b0;
      end else if (issue) begin
        word <= word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pair       <= range_slot[0];
      last_word  <= tile_s8 ? 4'd3 : 4'd15;
      wide_words <= start_wide;
      delta      <= start_delta;
      separate   <= separate_stencil && !tile_s8;
      beat_mask  <= start_mask;
    end
  end

  // Room in the write queue, counting words in flight
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reserved       <= '0;
      halves_pending <= '0;
    end else begin
      reserved <= reserved + (issue ? need : '0) - RESERVE_BITS'(beat_popped);
      halves_pending <= halves_pending + 2'(issue && half_word) - 2'(half_emitted);
    end
  end

endmodule
