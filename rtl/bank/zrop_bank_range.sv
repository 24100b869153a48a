// ============================================================================
// zrop_bank_range.sv : depth range of the open slot and its message
// ============================================================================

module zrop_bank_range
  import zrop_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             track,
  input  logic             last,
  input  logic             resolved,
  input  logic             destination_float,
  input  logic [3:0][31:0] depth,
  output logic [1:0]       closed_valid,
  output logic [1:0][4:0]  closed_slot,
  output logic             closing_valid,
  output logic [4:0]       closing_slot,
  input  logic             head_busy,
  output logic             message_valid,
  output logic [13:0]      message_chunk
);

  // --------------------------------------------------------------------------
  // Extremes of one write
  // --------------------------------------------------------------------------

  logic [3:0][31:0] value;
  logic [3:0]       smallest;
  logic [3:0]       largest;
  logic [31:0]      write_min;
  logic [31:0]      write_max;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      value[lane] = destination_float ? depth[lane] : {8'd0, depth[lane][23:0]};
    end
  end

  zrop_bank_order u_order (
    .key      (value),
    .smallest (smallest),
    .largest  (largest)
  );

  always_comb begin
    write_min = '0;
    write_max = '0;
    for (int lane = 0; lane < 4; lane++) begin
      write_min = write_min | (value[lane] & {32{smallest[lane]}});
      write_max = write_max | (value[lane] & {32{largest[lane]}});
    end
    if (resolved) begin
      write_min = value[0];
      write_max = value[0];
    end
  end

  logic        sample_track;
  logic        sample_last;
  logic [31:0] sample_min;
  logic [31:0] sample_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_track <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_track <= track;
      sample_last  <= last;
    end
  end

  always_ff @(posedge clk) begin
    sample_min <= write_min;
    sample_max <= write_max;
  end

  // --------------------------------------------------------------------------
  // Tracker of the open slot
  // --------------------------------------------------------------------------

  logic        tracker_empty;
  logic [31:0] tracker_min;
  logic [31:0] tracker_max;
  logic        folded_empty;
  logic [31:0] folded_min;
  logic [31:0] folded_max;
  logic [4:0]  open_slot;

  always_comb begin
    folded_empty = tracker_empty;
    folded_min   = tracker_min;
    folded_max   = tracker_max;
    if (sample_track) begin
      folded_empty = 1'b0;
      if (tracker_empty || sample_min < tracker_min) begin
        folded_min = sample_min;
      end
      if (tracker_empty || sample_max > tracker_max) begin
        folded_max = sample_max;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_empty <= 1'b1;
      open_slot     <= 5'd0;
    end else if (sample_last) begin
      tracker_empty <= 1'b1;
      open_slot     <= open_slot + 5'd1;
    end else begin
      tracker_empty <= folded_empty;
    end
  end

  always_ff @(posedge clk) begin
    tracker_min <= folded_min;
    tracker_max <= folded_max;
  end

  // --------------------------------------------------------------------------
  // Closed slots
  // --------------------------------------------------------------------------
  // The spine writes no pair while one of its slots waits for a range, so
  // two closed slots are the most a bank can hold.

  logic [RANGE_BITS-1:0]      closed_message;
  logic [1:0][RANGE_BITS-1:0] queue_message;
  logic                       pop;
  logic [1:0]                 kept_valid;
  logic [4:0]                 kept_slot;
  logic [RANGE_BITS-1:0]      kept_message;

  // The slot whose last write left the merge stage a cycle ago
  assign closing_valid = sample_last;
  assign closing_slot  = open_slot;

  assign closed_message = folded_empty ? {5'd0, 1'b1, 64'd0} : {5'd0, 1'b0, folded_max, folded_min};

  assign kept_valid   = pop ? {1'b0, closed_valid[1]} : closed_valid;
  assign kept_slot    = pop ? closed_slot[1] : closed_slot[0];
  assign kept_message = pop ? queue_message[1] : queue_message[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_valid <= 2'b00;
    end else begin
      closed_valid <= kept_valid;
      if (sample_last) begin
        if (kept_valid[0]) begin
          closed_valid[1] <= 1'b1;
        end else begin
          closed_valid[0] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    closed_slot[0]   <= kept_slot;
    queue_message[0] <= kept_message;
    if (sample_last) begin
      if (kept_valid[0]) begin
        closed_slot[1]   <= open_slot;
        queue_message[1] <= closed_message;
      end else begin
        closed_slot[0]   <= open_slot;
        queue_message[0] <= closed_message;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Message beats
  // --------------------------------------------------------------------------

  logic       sending;
  logic [2:0] beat;
  logic       active;
  logic [2:0] beat_now;
  logic [13:0] chunk;

  assign active   = sending | (closed_valid[0] & ~head_busy);
  assign beat_now = sending ? beat : 3'd0;
  assign pop      = active & (beat_now == 3'(RANGE_BEATS - 1));

  always_comb begin
    case (beat_now)
      3'd0:    chunk = queue_message[0][13:0];
      3'd1:    chunk = queue_message[0][27:14];
      3'd2:    chunk = queue_message[0][41:28];
      3'd3:    chunk = queue_message[0][55:42];
      default: chunk = queue_message[0][69:56];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending       <= 1'b0;
      beat          <= 3'd0;
      message_valid <= 1'b0;
      message_chunk <= 14'd0;
    end else begin
      sending       <= active & ~pop;
      beat          <= beat_now + 3'd1;
      message_valid <= active;
      message_chunk <= active ? chunk : 14'd0;
    end
  end

  // Checks
  overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 20ns) sample_last |-> !kept_valid[1])
    else $error("range queue overflow");

endmodule
