// ============================================================================
// zrop_front_queue.sv : four-entry descriptor queue with three readers
// ============================================================================

module zrop_front_queue
  import zrop_front_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        set_valid,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [95:0] desc_data,

  output logic        request_valid,
  output logic [23:0] request_tile,
  output logic        request_mask_full,
  output logic        request_mask_empty,
  output logic [7:0]  request_fields,
  input  logic        request_advance,
  input  logic        request_may_advance,
  input  plan_t       request_plan,
  input  logic [4:0]  request_slot,

  output logic        step_valid,
  output plan_t       step_plan,
  input  logic        step_advance,

  output logic [63:0] close_mask,
  output logic [23:0] close_tile,
  output logic [1:0]  close_encoding,
  output plan_t       close_plan,
  output logic [4:0]  close_slot,
  input  logic        close_advance,

  output logic        empty
);

  // Entries stay until their tile closes, so the depth also bounds how far
  // the reads run ahead. Four keep S8 copies at the port rate up to 12 cycles
  // of fabric latency and delta8 copies at 16 cycles a tile beyond 30.
  localparam int ENTRIES     = 4;
  localparam int INDEX_BITS  = $clog2(ENTRIES);
  localparam int COUNT_BITS  = INDEX_BITS + 1;

  logic [95:0] descriptor_store [ENTRIES];
  logic [1:0]  mask_store [ENTRIES];
  plan_t       plan_store [ENTRIES];
  logic [4:0]  slot_store [ENTRIES];
  logic [ENTRIES-1:0] entry_clock;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] plan_clock;
  logic [ENTRIES-1:0] plan_load;

  logic [COUNT_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] request_pointer;
  logic [COUNT_BITS-1:0] step_pointer;
  logic [COUNT_BITS-1:0] close_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  push;
  logic [1:0]            push_mask;

  logic [INDEX_BITS-1:0] stay_index;
  logic [INDEX_BITS-1:0] advance_index;
  logic [33:0]           stay_view;
  logic [33:0]           advance_view;
  logic [33:0]           push_view;
  logic [33:0]           request_view;

  // Pointers
  assign push       = desc_valid & desc_ready;
  assign count      = tail - close_pointer;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(close_advance);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tail            <= '0;
      request_pointer <= '0;
      step_pointer    <= '0;
      close_pointer   <= '0;
      desc_ready      <= 1'b0;
    end else begin
      tail            <= tail + COUNT_BITS'(push);
      request_pointer <= request_pointer + COUNT_BITS'(request_advance);
      step_pointer    <= step_pointer + COUNT_BITS'(step_advance);
      close_pointer   <= close_pointer + COUNT_BITS'(close_advance);
      desc_ready      <= set_valid & count_next < COUNT_BITS'(ENTRIES);
    end
  end

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = push & tail[INDEX_BITS-1:0] == INDEX_BITS'(i);

    zrop_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [95:0] descriptor_q;
    logic [1:0]  mask_q;

    always_ff @(posedge entry_clock[i]) begin
      descriptor_q <= desc_data;
      mask_q       <= push_mask;
    end

    assign descriptor_store[i] = descriptor_q;
    assign mask_store[i]       = mask_q;

    // The plan is written on request_advance, which waits on the fabric's
    // read handshake, so its gate opens on the register term that covers it.
    assign plan_load[i] = request_may_advance & request_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i);

    zrop_clock_gate u_plan_gate (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .enable      (plan_load[i]),
      .test_enable (scan_en),
      .gated_clk   (plan_clock[i])
    );

    plan_t      plan_q;
    logic [4:0] slot_q;

    always_ff @(posedge plan_clock[i]) begin
      if (request_advance && request_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
        plan_q <= request_plan;
        slot_q <= request_slot;
      end
    end

    assign plan_store[i] = plan_q;
    assign slot_store[i] = slot_q;
  end

  // Request view
  // The request reader works from a register that holds the next entry's
  // fields ahead of time, which keeps the queue's read mux out of its slot
  // allocation and tile number. An entry pushed in the same cycle is taken
  // from the port.
  assign push_mask     = {&desc_data[63:0], ~|desc_data[63:0]};
  assign push_view     = {desc_data[95:88], desc_data[87:64], push_mask};
  assign stay_index    = request_pointer[INDEX_BITS-1:0];
  assign advance_index = stay_index + 1'b1;

  always_comb begin
    stay_view    = {descriptor_store[stay_index][95:64], mask_store[stay_index]};
    advance_view = {descriptor_store[advance_index][95:64], mask_store[advance_index]};
    if (push && tail[INDEX_BITS-1:0] == stay_index) begin
      stay_view = push_view;
    end
    if (push && tail[INDEX_BITS-1:0] == advance_index) begin
      advance_view = push_view;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_pointer + COUNT_BITS'(request_advance) != tail + COUNT_BITS'(push);
    end
  end

  always_ff @(posedge clk) begin
    request_view <= request_advance ? advance_view : stay_view;
  end

  assign {request_fields, request_tile, request_mask_full, request_mask_empty} = request_view;

  // Readers
  assign step_valid         = step_pointer != request_pointer;
  assign step_plan          = plan_store[step_pointer[INDEX_BITS-1:0]];
  assign close_mask         = descriptor_store[close_pointer[INDEX_BITS-1:0]][63:0];
  assign close_tile         = descriptor_store[close_pointer[INDEX_BITS-1:0]][87:64];
  assign close_encoding     = descriptor_store[close_pointer[INDEX_BITS-1:0]][91:90];
  assign close_plan         = plan_store[close_pointer[INDEX_BITS-1:0]];
  assign close_slot         = slot_store[close_pointer[INDEX_BITS-1:0]];
  assign empty              = tail == close_pointer;

endmodule
