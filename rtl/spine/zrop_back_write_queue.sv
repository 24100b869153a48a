// ============================================================================
// zrop_back_write_queue.sv : beat queue and fabric write port
// ============================================================================

module zrop_back_write_queue #(
  parameter int WRITE_BEATS = 8
) (
  input  logic         clk,
  input  logic         rst_n_sync,

  input  logic         write_low,
  input  logic         write_high,
  input  logic [255:0] data_low,
  input  logic [255:0] data_high,
  input  logic [31:0]  enable_low,
  input  logic [31:0]  enable_high,
  input  logic [39:0]  address_low,
  input  logic [39:0]  address_high,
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

  localparam int COUNT_BITS = $clog2(WRITE_BEATS + 1);

  logic [255:0] entry_data    [WRITE_BEATS];
  logic [39:0]  entry_address [WRITE_BEATS];
  logic         entry_last    [WRITE_BEATS];
  logic [23:0]  entry_tile    [WRITE_BEATS];

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] write_index;
  logic                  pop;

  assign fab_wr_valid = count != '0;
  assign fab_wr_addr  = entry_address[0];
  assign fab_wr_data  = entry_data[0];
  assign pop          = fab_wr_valid && fab_wr_ready;
  assign beat_popped  = pop;

  // Entry 0 is the port register; the partly filled beat sits at index count
  assign write_index = count - COUNT_BITS'(pop);

  for (genvar i = 0; i < WRITE_BEATS; i++) begin : g_entry
    localparam int SOURCE = (i + 1 < WRITE_BEATS) ? i + 1 : i;

    logic         low_hit;
    logic         high_hit;
    logic [255:0] source_data;

    assign low_hit     = write_low && (write_index == COUNT_BITS'(i));
    assign high_hit    = write_high && (write_index + 1'b1 == COUNT_BITS'(i));
    assign source_data = pop ? entry_data[SOURCE] : entry_data[i];

    always_ff @(posedge clk) begin
      for (int k = 0; k < 32; k++) begin
        if (low_hit && enable_low[k]) begin
          entry_data[i][8*k +: 8] <= data_low[8*k +: 8];
        end else if (high_hit && enable_high[k]) begin
          entry_data[i][8*k +: 8] <= data_high[8*k +: 8];
        end else begin
          entry_data[i][8*k +: 8] <= source_data[8*k +: 8];
        end
      end

      if (low_hit) begin
        entry_address[i] <= address_low;
        entry_last[i]    <= last_low;
        entry_tile[i]    <= tile;
      end else if (high_hit) begin
        entry_address[i] <= address_high;
        entry_last[i]    <= last_high;
        entry_tile[i]    <= tile;
      end else if (pop) begin
        entry_address[i] <= entry_address[SOURCE];
        entry_last[i]    <= entry_last[SOURCE];
        entry_tile[i]    <= entry_tile[SOURCE];
      end
    end
  end

  // Complete beats
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count     <= '0;
      tile_done <= 1'b0;
    end else begin
      count     <= write_index + COUNT_BITS'(completes);
      tile_done <= pop && entry_last[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tile_done_index <= entry_tile[0];
    end
  end

endmodule
