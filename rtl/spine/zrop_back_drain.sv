// ============================================================================
// zrop_back_drain.sv : drain reads of closed slots, paced by encoder room
// ============================================================================

module zrop_back_drain #(
  parameter int WRITE_BEATS = 9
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
  logic                    last;
  logic                    s8_words;
  logic                    wide_words;
  logic                    delta;
  logic                    separate;
  logic [2:0]              beat_mask;
  logic [1:0]              halves_pending;
  logic [RESERVE_BITS-1:0] reserved;
  logic [RESERVE_BITS-1:0] need;
  logic                    fits;

  logic                    issue;
  logic                    issue_last;
  logic                    start;
  logic                    half_word;
  logic                    start_delta;
  logic                    start_wide;
  logic [2:0]              start_mask;

  logic [3:0]              next_word;
  logic                    next_s8_words;
  logic                    next_wide;
  logic                    next_delta;
  logic                    next_separate;
  logic [2:0]              next_mask;
  logic [RESERVE_BITS-1:0] next_need;
  logic [RESERVE_BITS-1:0] next_reserved;

  // Beats that one word reserves in the write queue
  function automatic logic [RESERVE_BITS-1:0] reserve(
    input logic [3:0] index,
    input logic       wide,
    input logic       with_base,
    input logic       with_stencil,
    input logic [2:0] mask,
    input logic       single_plane
  );
    logic [RESERVE_BITS-1:0] beats;
    if (wide) begin
      beats = RESERVE_BITS'(2);
    end else begin
      beats = RESERVE_BITS'((index[2:0] & mask) == 3'd0);
      if (with_base && (index == 4'd0)) begin
        beats = beats + 1'b1;
      end
    end
    if (with_stencil && (index[2:0] == 3'd7)) begin
      beats = beats + (single_plane ? RESERVE_BITS'(1) : RESERVE_BITS'(4));
    end
    return beats;
  endfunction

  // Issue one word to all four banks
  assign half_word = separate && (word[2:0] == 3'd7);
  assign issue     = active && (halves_pending == 2'd0) && drain_ok[pair] && fits;

  assign issue_last   = issue && last;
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

  always_comb begin
    if (start) begin
      next_word     = 4'd0;
      next_s8_words = tile_s8;
      next_wide     = start_wide;
      next_delta    = start_delta;
      next_separate = separate_stencil && !tile_s8;
      next_mask     = start_mask;
    end else begin
      next_word     = issue ? word + 1'b1 : word;
      next_s8_words = s8_words;
      next_wide     = wide_words;
      next_delta    = delta;
      next_separate = separate;
      next_mask     = beat_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (issue_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    word       <= next_word;
    last       <= next_s8_words ? (next_word == 4'd3) : (next_word == 4'd15);
    s8_words   <= next_s8_words;
    wide_words <= next_wide;
    delta      <= next_delta;
    separate   <= next_separate;
    beat_mask  <= next_mask;
    if (start) begin
      pair <= range_slot[0];
    end
  end

  // Room in the write queue, counting words in flight. The room check for
  // the next word is registered so that rd_next leaves through one gate.
  assign next_need     = reserve(next_word, next_wide, next_delta, next_separate, next_mask, resolved);
  assign next_reserved = reserved + (issue ? need : '0) - RESERVE_BITS'(beat_popped);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reserved       <= '0;
      halves_pending <= '0;
      need           <= '0;
      fits           <= 1'b0;
    end else begin
      reserved       <= next_reserved;
      halves_pending <= halves_pending + 2'(issue && half_word) - 2'(half_emitted);
      need           <= next_need;
      fits           <= (next_reserved + next_need) <= RESERVE_BITS'(WRITE_BEATS);
    end
  end

endmodule
