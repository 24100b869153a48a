// ============================================================================
// zrop_bank_merge.sv : merge buffer for partial depth words
// ============================================================================

module zrop_bank_merge
  import zrop_pkg::*;
#(
  parameter int ENTRIES = MERGE_ENTRIES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic [4:0]        write_slot,
  input  logic [3:0]        write_index,
  input  logic [15:0]       write_byte_enable,
  input  logic [127:0]      write_data,
  input  logic [1:0]        edge_taken,
  input  logic [1:0]        closed_valid,
  input  logic [1:0][4:0]   closed_slot,
  input  logic              closing_valid,
  input  logic [4:0]        closing_slot,
  output logic              head_busy,
  input  logic              drain_valid,
  input  logic [4:0]        drain_slot,
  input  logic [3:0]        drain_index,
  output logic [15:0]       forward_valid,
  output logic [127:0]      forward_data,
  input  logic [1:0][127:0] read_data,
  output logic [1:0]        access_valid,
  output logic [1:0]        access_write,
  output logic [1:0][7:0]   access_address,
  output logic [1:0][127:0] access_data
);

  // Entries
  logic [ENTRIES-1:0]         busy;
  logic [ENTRIES-1:0]         reading;
  logic [ENTRIES-1:0][4:0]    slot;
  logic [ENTRIES-1:0][3:0]    index;
  logic [ENTRIES-1:0][15:0]   valid;
  logic [ENTRIES-1:0][127:0]  data;
  logic [ENTRIES-1:0][ENTRIES-1:0] age;

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------
  // age[i][j] is kept for i < j only and is 1 when entry i was taken before
  // entry j.

  logic [ENTRIES-1:0][ENTRIES-1:0] precedes;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          precedes[i][j] = age[i][j];
        end else if (i > j) begin
          precedes[i][j] = ~age[j][i];
        end else begin
          precedes[i][j] = 1'b0;
        end
      end
    end
  end

  function automatic logic [ENTRIES-1:0] oldest(
    input logic [ENTRIES-1:0]              set,
    input logic [ENTRIES-1:0][ENTRIES-1:0] order
  );
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = set[i];
      for (int j = 0; j < ENTRIES; j++) begin
        oldest[i] = oldest[i] & ~(set[j] & order[j][i]);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Partial write compare
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] allocate;
  logic               write_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      merge[i] = write_valid & busy[i] & (slot[i] == write_slot) & (index[i] == write_index);
    end
  end

  assign write_hit = |merge;

  // An entry that is written at this cycle's edge counts as free, so a
  // partial write can take the place of the complete entry that waited for
  // that write's own edge.
  always_comb begin
    allocate = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i] || launch_write[i]) begin
        allocate = '0;
        allocate[i] = write_valid & ~write_hit;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Leaving entries
  // --------------------------------------------------------------------------
  // An entry still waiting for bytes leaves early only when its slot has
  // closed. The spine keeps at most ENTRIES words partly written, so no
  // entry is evicted for room.

  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] closed;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] must_leave;
  logic [ENTRIES-1:0] head_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      complete[i]   = &valid[i];
      closed[i]     = (closed_valid[0] & (slot[i] == closed_slot[0]))
                    | (closed_valid[1] & (slot[i] == closed_slot[1]))
                    | (closing_valid & (slot[i] == closing_slot));
      waiting[i]    = busy[i] & ~reading[i] & ~complete[i];
      head_match[i] = busy[i] & (slot[i] == closed_slot[0]);
    end
  end

  assign must_leave = waiting & closed;
  assign head_busy  = closed_valid[0] & |head_match;

  // --------------------------------------------------------------------------
  // Access on the next free edge of each pair
  // --------------------------------------------------------------------------
  // A complete entry that the partial write in this cycle merges into waits
  // one edge, so that the merged bytes are not lost with the freed entry.

  logic [1:0][ENTRIES-1:0] on_pair;
  logic [1:0][ENTRIES-1:0] write_candidate;
  logic [1:0][ENTRIES-1:0] read_candidate;
  logic [1:0][ENTRIES-1:0] pick;
  logic [ENTRIES-1:0]      launch_write;
  logic [ENTRIES-1:0]      launch_read;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      on_pair[0][i] = ~slot[i][0];
      on_pair[1][i] = slot[i][0];
    end
  end

  always_comb begin
    launch_write = '0;
    launch_read  = '0;
    for (int p = 0; p < 2; p++) begin
      write_candidate[p] = busy & complete & ~reading & ~merge & on_pair[p];
      read_candidate[p]  = must_leave & on_pair[p];

      access_write[p] = |write_candidate[p];
      if (access_write[p]) begin
        pick[p] = oldest(write_candidate[p], precedes);
      end else begin
        pick[p] = oldest(read_candidate[p], precedes);
      end
      if (edge_taken[p]) begin
        pick[p] = '0;
      end
      access_valid[p] = |pick[p];

      access_address[p] = '0;
      access_data[p]    = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (pick[p][i]) begin
          access_address[p] = access_address[p] | {slot[i][4:1], index[i]};
          access_data[p]    = access_data[p] | data[i];
        end
      end

      if (access_write[p]) begin
        launch_write = launch_write | pick[p];
      end else begin
        launch_read = launch_read | pick[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write select
  // --------------------------------------------------------------------------
  // The old word is on the SRAM outputs two cycles after the read is picked.

  logic [1:0][ENTRIES-1:0] read_first;
  logic [1:0][ENTRIES-1:0] read_second;
  logic [ENTRIES-1:0]      fill;
  logic                    read_clk;

  // Both stages stay at zero until an entry must leave, since only such an
  // entry becomes a read candidate.
  zrop_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (|must_leave | |read_first | |read_second),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_first  <= '0;
      read_second <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        read_first[p] <= access_write[p] ? '0 : pick[p];
      end
      read_second <= read_first;
    end
  end

  assign fill = read_second[0] | read_second[1];

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= '0;
      reading <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          busy[i]    <= 1'b1;
          reading[i] <= 1'b0;
        end else begin
          if (launch_write[i]) begin
            busy[i] <= 1'b0;
          end
          if (launch_read[i]) begin
            reading[i] <= 1'b1;
          end else if (fill[i]) begin
            reading[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (allocate[i]) begin
            age[i][j] <= 1'b0;
          end else if (allocate[j]) begin
            age[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry data
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic         take_write;
    logic [127:0] old_word;

    assign take_write = allocate[i] | merge[i];
    assign old_word   = read_data[slot[i][0]];

    logic [127:0] word;
    logic [4:0]   entry_slot;
    logic [3:0]   entry_index;
    logic [15:0]  entry_valid;

    zrop_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (take_write | fill[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (allocate[i]) begin
        entry_slot  <= write_slot;
        entry_index <= write_index;
        entry_valid <= write_byte_enable;
      end else if (fill[i]) begin
        entry_valid <= '1;
      end else if (merge[i]) begin
        entry_valid <= entry_valid | write_byte_enable;
      end
    end

    always_ff @(posedge entry_clk) begin
      for (int b = 0; b < 16; b++) begin
        if (take_write && write_byte_enable[b]) begin
          word[8*b +: 8] <= write_data[8*b +: 8];
        end else if (fill[i] && !valid[i][b]) begin
          word[8*b +: 8] <= old_word[8*b +: 8];
        end
      end
    end

    assign slot[i]  = entry_slot;
    assign index[i] = entry_index;
    assign valid[i] = entry_valid;
    assign data[i]  = word;
  end

  // --------------------------------------------------------------------------
  // Drain read forward
  // --------------------------------------------------------------------------
  // The compare runs while the drain read sits in the address register, and
  // the entry's bytes are taken in the next cycle beside the SRAM data.

  logic [ENTRIES-1:0] forward_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_hit <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        forward_hit[i] <= drain_valid & busy[i] & (slot[i] == drain_slot) & (index[i] == drain_index);
      end
    end
  end

  always_comb begin
    forward_valid = '0;
    forward_data  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (forward_hit[i] && busy[i]) begin
        forward_valid = forward_valid | valid[i];
        forward_data  = forward_data | data[i];
      end
    end
  end

  // Checks
  room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $realtime < 20ns) write_valid && !write_hit |-> |(~busy | launch_write))
    else $error("merge buffer overflow");

endmodule
