// ============================================================================
// zrop_range_combine.sv : tile range from four banks and encoding choice
// ============================================================================

module zrop_range_combine (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic [1:0]   set_dst_format,
  input  logic         set_dst_compress,

  input  logic [63:0]  side,

  input  logic         close_valid,
  input  logic         close_pair,

  output logic         result_valid,
  output logic [4:0]   result_slot,
  output logic [1:0]   result_encoding,
  output logic [31:0]  result_base,

  output logic [1:0]   pair_busy
);

  logic [3:0]  message_start;
  logic [3:0]  message_pair;
  logic [3:0]  message_valid;
  logic [4:0]  message_slot    [4];
  logic [31:0] message_minimum [4];
  logic [31:0] message_maximum [4];
  logic        message_empty   [4];
  logic [3:0]  message_taken;

  logic [31:0] pair_minimum  [2];
  logic [31:0] pair_maximum  [2];
  logic        pair_written  [2];
  logic [3:0]  pair_arrived  [2];
  logic [4:0]  pair_slot     [2];
  logic [1:0]  pair_complete;

  logic [1:0]  close_count    [2];
  logic [1:0]  received_count [2][4];

  logic [3:0]  message_ready;
  logic        merge_valid;
  logic [1:0]  merge_bank;
  logic        merge_pair;

  logic        decide_valid;
  logic [4:0]  decide_slot;
  logic [31:0] decide_minimum;
  logic [31:0] decide_maximum;

  logic        choose_valid;
  logic [4:0]  choose_slot;
  logic [31:0] choose_base;
  logic        choose_fits_byte;
  logic        choose_fits_half;
  logic        choose_negative;
  logic        compressible;

  // Message per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    zrop_range_deserializer u_deserializer (
      .clk             (clk),
      .rst_n_sync      (rst_n_sync),
      .scan_en         (scan_en),
      .side            (side[16*b +: 16]),
      .message_start   (message_start[b]),
      .message_pair    (message_pair[b]),
      .message_valid   (message_valid[b]),
      .message_slot    (message_slot[b]),
      .message_minimum (message_minimum[b]),
      .message_maximum (message_maximum[b]),
      .message_empty   (message_empty[b]),
      .message_taken   (message_taken[b])
    );

    // A message for the next slot of a pair waits until that pair's
    // accumulator has been handed on.
    assign message_ready[b] = message_valid[b] && !pair_arrived[message_slot[b][0]][b];
  end

  // Merge one message a cycle
  always_comb begin
    merge_valid = 1'b0;
    merge_bank  = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (message_ready[b]) begin
        merge_valid = 1'b1;
        merge_bank  = 2'(b);
      end
    end
  end

  assign merge_pair = message_slot[merge_bank][0];

  always_comb begin
    message_taken = '0;
    message_taken[merge_bank] = merge_valid;
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic        merge_here;
    logic        take_minimum;
    logic        take_maximum;
    logic [3:0]  message_for_pair;
    logic        pair_clock;
    logic [31:0] minimum_q;
    logic [31:0] maximum_q;
    logic        written_q;
    logic [3:0]  arrived_q;
    logic [4:0]  slot_q;

    assign merge_here   = merge_valid && (merge_pair == 1'(p)) && !message_empty[merge_bank];
    assign take_minimum = !pair_written[p] || (message_minimum[merge_bank] < pair_minimum[p]);
    assign take_maximum = !pair_written[p] || (message_maximum[merge_bank] > pair_maximum[p]);
    assign pair_complete[p] = pair_arrived[p] == 4'hF;

    // The gate opens on any message waiting for this pair. That covers every
    // merge and keeps the arbiter and the range compares out of its enable.
    for (genvar b = 0; b < 4; b++) begin : g_waiting
      assign message_for_pair[b] = message_valid[b] && (message_slot[b][0] == 1'(p));
    end

    zrop_clock_gate u_pair_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (|message_for_pair | pair_complete[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      if (!rst_n_sync) begin
        arrived_q <= '0;
        written_q <= 1'b0;
      end else if (pair_complete[p]) begin
        arrived_q <= '0;
        written_q <= 1'b0;
      end else if (merge_valid && (merge_pair == 1'(p))) begin
        arrived_q[merge_bank] <= 1'b1;
        written_q <= written_q || !message_empty[merge_bank];
      end
    end

    always_ff @(posedge pair_clock) begin
      if (merge_valid && (merge_pair == 1'(p))) begin
        slot_q <= message_slot[merge_bank];
      end
      if (merge_here && take_minimum) begin
        minimum_q <= message_minimum[merge_bank];
      end
      if (merge_here && take_maximum) begin
        maximum_q <= message_maximum[merge_bank];
      end
    end

    assign pair_arrived[p] = arrived_q;
    assign pair_written[p] = written_q;
    assign pair_slot[p]    = slot_q;
    assign pair_minimum[p] = minimum_q;
    assign pair_maximum[p] = maximum_q;
  end

  // Whole tile range
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= |pair_complete;
    end
  end

  logic decide_clock;
  logic choose_clock;

  zrop_clock_gate u_decide_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (|pair_complete),
    .test_enable (scan_en),
    .gated_clk   (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    decide_slot    <= pair_slot[pair_complete[1]];
    decide_minimum <= pair_written[pair_complete[1]] ? pair_minimum[pair_complete[1]] : '0;
    decide_maximum <= pair_written[pair_complete[1]] ? pair_maximum[pair_complete[1]] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      choose_valid <= 1'b0;
    end else begin
      choose_valid <= decide_valid;
    end
  end

  zrop_clock_gate u_choose_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (decide_valid),
    .test_enable (scan_en),
    .gated_clk   (choose_clock)
  );

  always_ff @(posedge choose_clock) begin
    choose_slot      <= decide_slot;
    choose_base      <= decide_minimum;
    choose_fits_byte <= (decide_maximum - decide_minimum) < 32'd256;
    choose_fits_half <= (decide_maximum - decide_minimum) < 32'd65536;
    choose_negative  <= decide_maximum[31];
  end

  // Encoding choice
  always_comb begin
    compressible = 1'b0;
    if (set_dst_compress) begin
      case (set_dst_format)
        zrop_pkg::FMT_X8D24: compressible = 1'b1;
        zrop_pkg::FMT_D32F:  compressible = !choose_negative;
        default:             compressible = 1'b0;
      endcase
    end
  end

  assign result_valid = choose_valid;
  assign result_slot  = choose_slot;
  assign result_base  = choose_base;

  always_comb begin
    if (!compressible) begin
      result_encoding = zrop_pkg::ENC_RAW;
    end else if (choose_fits_byte) begin
      result_encoding = zrop_pkg::ENC_DELTA8;
    end else if (choose_fits_half) begin
      result_encoding = zrop_pkg::ENC_DELTA16;
    end else begin
      result_encoding = zrop_pkg::ENC_RAW;
    end
  end

  // Closed slots whose range message has not begun
  // The counts and the busy flags they give change only on a close or on
  // the first beat of a message.
  logic count_clock;

  zrop_clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .enable      (close_valid | |message_start),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  for (genvar p = 0; p < 2; p++) begin : g_busy
    logic [1:0] close_next;
    logic [3:0] waiting;

    assign close_next = close_count[p] + 2'(close_valid && (close_pair == 1'(p)));

    for (genvar b = 0; b < 4; b++) begin : g_bank_count
      logic [1:0] received_next;

      assign received_next = received_count[p][b] + 2'(message_start[b] && (message_pair[b] == 1'(p)));
      assign waiting[b]    = close_next != received_next;

      always_ff @(posedge count_clock) begin
        if (!rst_n_sync) begin
          received_count[p][b] <= '0;
        end else begin
          received_count[p][b] <= received_next;
        end
      end
    end

    always_ff @(posedge count_clock) begin
      if (!rst_n_sync) begin
        close_count[p] <= '0;
        pair_busy[p]   <= 1'b0;
      end else begin
        close_count[p] <= close_next;
        pair_busy[p]   <= |waiting;
      end
    end
  end

endmodule
