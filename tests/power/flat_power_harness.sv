// ============================================================================
// flat_power_harness.sv : power windows and SRAM accesses of the workload
// ============================================================================

module flat_power_harness;

  timeunit 1ns;
  timeprecision 1ps;

  // Dump of the nets of the top and of each bank
  string vcd_file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_file)) begin
      $display("FLAT_POWER error: no +power_vcd file");
      $finish;
    end
    $dumpfile(vcd_file);
    $dumpvars(1, zrop_tb.dut);
    $dumpvars(1, zrop_tb.dut.u_bank0);
    $dumpvars(1, zrop_tb.dut.u_bank1);
    $dumpvars(1, zrop_tb.dut.u_bank2);
    $dumpvars(1, zrop_tb.dut.u_bank3);
  end

  // Statuses that open and close the bench's steady rate
  int tiles = 300;
  int first_status;
  int last_status;

  initial begin
    void'($value$plusargs("tiles=%d", tiles));
    first_status = tiles / 8;
    last_status  = tiles - 1 - tiles / 8;
  end

  // Window edges
  // The bench takes a status at the clk edge that samples stat_valid and
  // stat_ready high, with cycle as it was before that edge. The SRAM
  // counters are read 1 ps later and give their counts as of the window's
  // edge, which may lie two cycles back.
  event    mark;
  string   mark_name;
  realtime mark_time;
  int      statuses    = 0;
  logic    idle_open   = 1'b0;
  logic    idle_closed = 1'b0;
  realtime edges [2]   = '{0.0, 0.0};
  longint  cycles [2]  = '{0, 0};

  task automatic window_edge(string name, realtime at, longint cycle);
    $display("FLAT_POWER edge %s %0.3f ns cycle %0d", name, at, cycle);
    fork
      begin
        #0.001;
        mark_name = name;
        mark_time = at;
        -> mark;
      end
    join_none
  endtask

  // Idle: from the first edge after the bench has started, which follows
  // both resets and four pclk cycles, to the edge before the one at which
  // the bench offers the first descriptor. That edge is the one before the
  // first edge that samples desc_valid high.
  always @(posedge zrop_tb.clk) begin
    if (!idle_open && zrop_tb.started) begin
      idle_open = 1'b1;
      window_edge("idle_from", $realtime, zrop_tb.cycle);
    end
    if (idle_open && !idle_closed && zrop_tb.desc_valid) begin
      idle_closed = 1'b1;
      window_edge("idle_to", edges[1], cycles[1]);
    end
    if (zrop_tb.rst_n && zrop_tb.armed && zrop_tb.stat_valid && zrop_tb.stat_ready) begin
      if (statuses == first_status) begin
        window_edge("steady_from", $realtime, zrop_tb.cycle);
      end
      if (statuses == last_status) begin
        window_edge("steady_to", $realtime, zrop_tb.cycle);
      end
      statuses++;
    end
    edges  = '{$realtime, edges[0]};
    cycles = '{zrop_tb.cycle, cycles[0]};
  end

  // The dump ends with the steady window
  always @(mark) begin
    if (mark_name == "steady_to") begin
      #0.001;
      $dumpoff;
      $dumpflush;
    end
  end

  final begin
    $display("FLAT_POWER statuses %0d bench %0d tiles %0d", statuses, zrop_tb.status_total, tiles);
  end

endmodule

// Accesses of one SRAM
module flat_power_access (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  typedef struct {
    realtime at;
    int      access;
    int      write;
    int      unknown;
  } step_t;

  longint accesses = 0;
  longint writes   = 0;
  longint unknown  = 0;
  step_t  recent [$];

  always @(posedge clk) begin
    step_t step;
    step = '{$realtime, 0, 0, 0};
    if (ce_in === 1'b1) begin
      step.access = 1;
      if (we_in === 1'b1) begin
        step.write = 1;
      end else if (we_in !== 1'b0) begin
        step.unknown = 1;
      end
    end else if (ce_in !== 1'b0) begin
      step.unknown = 1;
    end
    accesses += step.access;
    writes   += step.write;
    unknown  += step.unknown;
    recent.push_back(step);
    if (recent.size() > 8) begin
      void'(recent.pop_front());
    end
  end

  always @(flat_power_harness.mark) begin
    longint done;
    longint written;
    longint lost;
    done = accesses;
    written = writes;
    lost = unknown;
    foreach (recent[i]) begin
      if (recent[i].at > flat_power_harness.mark_time) begin
        done -= recent[i].access;
        written -= recent[i].write;
        lost -= recent[i].unknown;
      end
    end
    $display("FLAT_POWER access %m %s %0d %0d %0d", flat_power_harness.mark_name, done, written, lost);
  end

endmodule

bind fakeram_256x128 flat_power_access flat_power_access (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 flat_power_access flat_power_access (.clk(clk), .ce_in(ce_in), .we_in(we_in));
