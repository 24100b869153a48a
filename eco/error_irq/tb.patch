diff -ru a/tb/zrop_tb.sv b/tb/zrop_tb.sv
--- a/tb/zrop_tb.sv	2026-12-25 00:47:38.639845554 +0000
+++ b/tb/zrop_tb.sv	2026-12-25 00:47:38.643820301 +0000
@@ -238,8 +238,8 @@
   logic          settings_valid   = 1'b0;
   logic          capture_asked    = 1'b0;
   logic          irq_enable       = 1'b0;
+  logic          error_irq_enable = 1'b0;
   logic          irq_register     = 1'b0;
-  logic [63:0]   irq_off_cycle    = '0;
 
   request_t      requests [$];
   copy_t         inflight [$];
@@ -534,12 +534,121 @@
   logic          in_reset         = 1'b0;
   realtime       reset_fall       = 0.0;
 
+  // CTRL bits 1 and 2 in the pclk domain, and their crossing to clk
+  // A change takes effect on one of the pclk edges from its first to its
+  // last. A write has one edge, and presetn clears the bits on the first or
+  // second pclk edge of the reset.
+  logic [1:0]    ctrl_bits        = '0;
+  logic [1:0]    crossing_old     = '0;
+  logic [1:0]    crossing_new     = '0;
+  logic [1:0]    crossing_open    = '0;
+  realtime       crossing_first_at [2] = '{0.0, 0.0};
+  realtime       crossing_last_at [2]  = '{0.0, 0.0};
+  int            crossing_first [2] = '{1000, 1000};
+  int            crossing_last [2]  = '{1000, 1000};
+  int            release_edges    = 0;
+  realtime       last_clk_edge    = 0.0;
+
+  // Error interrupt
+  logic          error_must       = 1'b0;
+  logic          error_may        = 1'b0;
+  logic          error_masked     = 1'b0;
+  logic          idle_may         = 1'b0;
+  int            error_edge       = 0;
+  logic [63:0]   idle_deadline    = '0;
+  logic          idle_merged      = 1'b0;
+  longint        error_transfers  = 0;
+  longint        error_pulses     = 0;
+  longint        error_streak     = 0;
+  longint        longest_error_streak = 0;
+  longint        errors_at_idle   = 0;
+  logic [7:0]    crossing_hits    = '0;
+  logic [7:0]    settled_hits     = '0;
+  int            last_pulse_edge  = 0;
+
+  // Bits written at the pclk edge that ends the access
+  always @(posedge pclk) begin
+    logic [1:0] bits;
+    bits = ctrl_bits;
+    for (int b = 0; b < 2; b++) begin
+      if (crossing_open[b]) begin
+        crossing_last_at[b] = $realtime;
+        crossing_open[b] = 1'b0;
+      end
+    end
+    if (!presetn) begin
+      bits = 2'b00;
+    end else if (apb_psel && apb_penable && apb_pwrite && apb_pready && apb_paddr == REG_CTRL) begin
+      bits = apb_pwdata[2:1];
+    end
+    for (int b = 0; b < 2; b++) begin
+      if (bits[b] != ctrl_bits[b]) begin
+        crossing_old[b] = crossing_new[b];
+        crossing_new[b] = bits[b];
+        crossing_first_at[b] = $realtime;
+        crossing_last_at[b] = $realtime;
+        crossing_first[b] = 0;
+        crossing_last[b] = 0;
+        crossing_open[b] = !presetn;
+      end
+    end
+    ctrl_bits = bits;
+  end
+
+  // A clk edge at the time of the pclk edge counts as the first, whichever
+  // process runs first.
+  function automatic int edges_since(realtime at, int edges);
+    if (edges == 0 && at <= $realtime) begin
+      return at > last_clk_edge ? 1 : 2;
+    end else if (edges > 0 && edges < 1000) begin
+      return edges + 1;
+    end
+    return edges;
+  endfunction
+
+  function automatic void crossing_step();
+    for (int b = 0; b < 2; b++) begin
+      crossing_first[b] = edges_since(crossing_first_at[b], crossing_first[b]);
+      if (!crossing_open[b]) begin
+        crossing_last[b] = edges_since(crossing_last_at[b], crossing_last[b]);
+      end
+    end
+    if (!rst_n) begin
+      release_edges = 0;
+    end else if (release_edges < 1000) begin
+      release_edges++;
+    end
+    last_clk_edge = $realtime;
+  endfunction
+
+  // Values {1, 0} that stat_irq as set on this clk edge may follow
+  // The old value holds on the first and second edges after the first pclk
+  // edge, the new one from the fourth edge after the last, and either in
+  // between. The synchronizers refill for a few edges after a clk reset.
+  function automatic logic [1:0] crossed(int b);
+    logic [1:0] values;
+    if (crossing_first[b] <= 2) begin
+      values = crossing_old[b] ? 2'b10 : 2'b01;
+    end else if (crossing_last[b] >= 4) begin
+      values = crossing_new[b] ? 2'b10 : 2'b01;
+    end else begin
+      values = 2'b11;
+    end
+    if (release_edges <= 6) begin
+      values[0] = 1'b1;
+    end
+    return values;
+  endfunction
+
   always @(posedge clk) begin
     logic taken;
+    logic status_taken;
+    logic [1:0] enable;
     request_t next;
 
     taken = 1'b0;
     make_tiles();
+    crossing_step();
 
     // Reset, judged from the edge after it fell
     if (!rst_n) begin
@@ -559,6 +668,10 @@
       end
       in_reset = 1'b1;
       stat_held <= 1'b0;
+      error_must = 1'b0;
+      error_may = 1'b0;
+      error_masked = 1'b0;
+      idle_deadline = '0;
 
     // Outputs are judged only once a reset has acted on them
     end else if (armed) begin
@@ -585,6 +698,9 @@
       if (verbose && stat_valid && stat_ready) begin
         $display("cycle %0d status tile %h", cycle, stat_tile);
       end
+      if (verbose && stat_irq) begin
+        $display("cycle %0d stat_irq", cycle);
+      end
 
       // Descriptors
       if (armed && !settings_valid && !capture_asked && desc_ready) begin
@@ -597,10 +713,27 @@
       end
 
       // Interrupt
-      if (stat_irq) begin
+      // An error pulse is due in the cycle after each error status and may
+      // stand for an idle pulse due in the same cycle. Any other high cycle
+      // is an idle pulse.
+      status_taken = stat_valid && stat_ready;
+      if (error_must && !stat_irq) begin
+        fail("no stat_irq in the cycle after an error status");
+      end
+      if (stat_irq && error_may) begin
+        irq_pulses++;
+        error_pulses++;
+        last_pulse_edge = error_edge;
+        if (idle_deadline != '0) begin
+          idle_merged = 1'b1;
+        end
+      end else if (stat_irq) begin
         irq_pulses++;
-        // The enable crosses from pclk, so a pulse may follow its clearing by a few cycles.
-        if (!irq_register && cycle > irq_off_cycle + 64'd8) begin
+        if (error_masked && !(idle_may && !irq_last && cycle - last_idle_cycle <= 64'd3 &&
+                              statuses_since_irq != 0)) begin
+          fail("stat_irq after an error status with CTRL.error_irq_enable at 0");
+        end
+        if (!idle_may) begin
           fail("stat_irq with CTRL.irq_enable at 0");
         end
         if (irq_last) begin
@@ -614,8 +747,54 @@
         end
         statuses_since_irq = 0;
         irq_owed = 1'b0;
+        idle_deadline = '0;
+      end
+      irq_last <= stat_irq && !error_may;
+
+      // An idle pulse hidden by an error pulse in its window counts as sent
+      if (idle_deadline != '0 && cycle >= idle_deadline) begin
+        if (irq_owed && crossed(0) == 2'b10) begin
+          if (idle_merged) begin
+            statuses_since_irq = 0;
+            irq_owed = 1'b0;
+          end else begin
+            fail("no stat_irq within three cycles of the engine going idle");
+          end
+        end
+        idle_deadline = '0;
       end
-      irq_last <= stat_irq;
+
+      // Pulses due at the next edge
+      error_must = 1'b0;
+      error_may = 1'b0;
+      error_masked = 1'b0;
+      if (status_taken && stat_error) begin
+        enable = crossed(1);
+        error_may = enable[1];
+        error_must = enable == 2'b10;
+        error_masked = !enable[1];
+        error_edge = crossing_first[1];
+        error_transfers++;
+        if (error_edge < 8) begin
+          crossing_hits[error_edge] = 1'b1;
+        end
+        if (crossing_last[1] < 8) begin
+          settled_hits[crossing_last[1]] = 1'b1;
+        end
+        if (error_must && inflight.size() == 0) begin
+          errors_at_idle++;
+        end
+      end
+      error_streak = error_must ? error_streak + 1 : 0;
+      if (error_streak > longest_error_streak) begin
+        longest_error_streak = error_streak;
+      end
+      if (status_taken && inflight.size() == 0 && irq_owed && crossed(0) == 2'b10) begin
+        idle_deadline = cycle + 64'd4;
+        idle_merged = 1'b0;
+      end
+      enable = crossed(0);
+      idle_may = enable[1];
       if (inflight.size() == 0) begin
         last_idle_cycle <= cycle;
       end
@@ -658,7 +837,6 @@
 
   function automatic void set_irq_register(logic value);
     if (irq_register && !value) begin
-      irq_off_cycle = cycle;
       irq_owed = 1'b0;
     end
     irq_register = value;
@@ -792,7 +970,7 @@
   endtask
 
   task automatic write_start();
-    apb_write(REG_CTRL, {30'd0, irq_enable, 1'b1});
+    apb_write(REG_CTRL, {29'd0, error_irq_enable, irq_enable, 1'b1});
     capture_asked = 1'b1;
   endtask
 
@@ -1087,6 +1265,16 @@
     requests.push_back(request);
   endfunction
 
+  function automatic void queue_rejections(int count);
+    request_t request;
+    for (int n = 0; n < count; n++) begin
+      request = '0;
+      request.desc.tile = fresh_tile();
+      request.desc.reserved = 2'(1 + n % 3);
+      requests.push_back(request);
+    end
+  endfunction
+
   function automatic logic [63:0] random_mask();
     case (below(8))
       0:       return '0;
@@ -1739,6 +1927,7 @@
     logic slverr;
     logic done;
     int waited;
+    longint transfers;
 
     settings = pair(make_surface(FMT_X8D24, 1'b1, 1'b0, 40'h70_0000_0000),
                     make_surface(FMT_D32F, 1'b1, 1'b1, 40'h71_0000_0000), RESOLVE_NONE);
@@ -1805,6 +1994,42 @@
       wait_drained(20000);
       check_quiet();
     end
+
+    // presetn alone in a stream of errors, both interrupts on and copies in flight
+    error_irq_enable = 1'b1;
+    quiet_ports();
+    capture(settings);
+    for (int n = 0; n < 4; n++) begin
+      random_copy(VALUES_NARROW, 1'b1, 1'b0);
+    end
+    queue_rejections(60);
+    for (int n = 0; n < 6; n++) begin
+      random_copy(VALUES_NARROW, 1'b1, 1'b0);
+    end
+    transfers = error_transfers;
+    waited = 0;
+    while (error_transfers == transfers && waited < 5000) begin
+      @(posedge clk);
+      waited++;
+    end
+    repeat (below(4)) @(posedge clk);
+    #(period_ns * real'(below(1000)) / 1000.0);
+    crossing_hits = '0;
+    settled_hits = '0;
+    apb_reset(PRESETN_CYCLES);
+    error_irq_enable = 1'b0;
+    apb_read(REG_CTRL, value);
+    if (value != 32'd0) begin
+      fail($sformatf("CTRL reads %h after presetn", value));
+    end
+    wait_drained(20000);
+    check_quiet();
+    $display("presetn in an error stream: last error pulse for the status on clk edge %0d after its first pclk edge",
+             last_pulse_edge);
+    if (crossing_hits[2:1] != 2'b11 || settled_hits[5:4] != 2'b11) begin
+      fail($sformatf("error statuses on clk edges %b (2 to 1) after the first pclk edge of presetn and %b (5 to 4) after the second, expected all",
+                     crossing_hits[2:1], settled_hits[5:4]));
+    end
   endtask
 
   // Resets in every cycle of a settings capture
@@ -2025,6 +2250,9 @@
     longint pulses;
     logic [11:0] unlisted [10] = '{12'h028, 12'h02C, 12'h048, 12'h04C, 12'h054, 12'h100, 12'hFFC,
                                    12'h001, 12'h012, 12'h053};
+    logic [31:0] ctrl_values [6] = '{32'h4, 32'h2, 32'h6, 32'h0, 32'hFFFF_FFFA, 32'hFFFF_FFFC};
+    longint last_errors;
+    int waited;
 
     quiet_ports();
     irq_enable = 1'b1;
@@ -2147,7 +2375,13 @@
     end
     // The waiting capture keeps the registers of its own start, and the second start is ignored.
     write_settings(third);
+    error_irq_enable = 1'b1;
     write_start();
+    error_irq_enable = 1'b0;
+    apb_read(REG_CTRL, value);
+    if (value != 32'h6) begin
+      fail($sformatf("CTRL reads %h after a start ignored while a capture is pending, expected 6", value));
+    end
     repeat (100) @(posedge clk);
     stat_mode = PORT_RANDOM;
     wait_drained(5000);
@@ -2175,7 +2409,7 @@
     end
     apb_write(REG_CTRL, 32'hFFFF_FFFE);
     apb_read(REG_CTRL, value);
-    if (value != 32'h2) begin
+    if (value != 32'h6) begin
       fail($sformatf("CTRL reads %h after writing fffffffe", value));
     end
     apb_write(REG_SRC_FORMAT, '1);
@@ -2230,6 +2464,97 @@
     random_copy(VALUES_NARROW, 1'b1, 1'b0);
     wait_drained(5000);
     check_quiet();
+
+    // Error interrupt, CTRL bits 1 and 2 apart
+    foreach (ctrl_values[i]) begin
+      apb_write(REG_CTRL, ctrl_values[i]);
+      apb_read(REG_CTRL, value);
+      if (value != (ctrl_values[i] & 32'h6)) begin
+        fail($sformatf("CTRL reads %h after writing %h", value, ctrl_values[i]));
+      end
+    end
+
+    // A start with error_irq_enable alone
+    irq_enable = 1'b0;
+    error_irq_enable = 1'b1;
+    write_start();
+    apb_read(REG_CTRL, value);
+    if (value != 32'h4) begin
+      fail($sformatf("CTRL reads %h after a start with error_irq_enable alone, expected 4", value));
+    end
+    wait_capture();
+
+    // One, two and three errors between good copies, then an error as the last status
+    for (int n = 1; n <= 3; n++) begin
+      random_copy(VALUES_NARROW, 1'b0, 1'b0);
+      queue_rejections(n);
+      random_copy(VALUES_NARROW, 1'b0, 1'b0);
+    end
+    queue_rejections(1);
+    last_errors = errors_at_idle;
+    wait_drained(5000);
+    repeat (8) @(posedge clk);
+    if (errors_at_idle == last_errors) begin
+      fail("the last status was not an error with error_irq_enable at 1 and irq_enable at 0");
+    end
+
+    // Errors among good statuses on a status port that stalls, with the idle interrupt on
+    irq_enable = 1'b1;
+    apb_write(REG_CTRL, 32'h6);
+    stat_ready_percent = 60;
+    for (int n = 0; n < 24; n++) begin
+      if (chance(40)) begin
+        queue_rejections(1 + below(3));
+      end else begin
+        random_copy(VALUES_NARROW, 1'b1, 1'b0);
+      end
+    end
+    wait_drained(10000);
+    quiet_ports();
+
+    // Twelve errors on consecutive cycles, the last of them the last status
+    random_copy(VALUES_NARROW, 1'b0, 1'b0);
+    queue_rejections(12);
+    last_errors = errors_at_idle;
+    wait_drained(5000);
+    repeat (8) @(posedge clk);
+    if (longest_error_streak < 12 || errors_at_idle == last_errors) begin
+      fail($sformatf("longest run of error statuses %0d, expected 12 ending with the last status",
+                     longest_error_streak));
+    end
+
+    // error_irq_enable cleared and set again while a backlog of errors leaves on consecutive cycles
+    // The port opens in the write's access phase, so the backlog is leaving
+    // when the write ends.
+    for (int k = 0; k < 2; k++) begin
+      stat_mode = PORT_CLOSED;
+      queue_rejections(45);
+      waited = 0;
+      while (inflight.size() < 41 && waited < 2000) begin
+        @(posedge clk);
+        waited++;
+      end
+      crossing_hits = '0;
+      fork
+        apb_write(REG_CTRL, k == 0 ? 32'h2 : 32'h6);
+        begin
+          wait (apb_psel && apb_penable);
+          stat_mode = PORT_OPEN;
+        end
+      join
+      repeat (8) @(posedge clk);
+      if (crossing_hits[5:1] != 5'b11111) begin
+        fail($sformatf("error statuses on clk edges %b (5 to 1) after CTRL was written, expected all",
+                       crossing_hits[5:1]));
+      end
+      quiet_ports();
+      wait_drained(5000);
+    end
+    $display("error interrupt: %0d error statuses, %0d error pulse cycles, longest run %0d, %0d as the last status",
+             error_transfers, error_pulses, longest_error_streak, errors_at_idle);
+    error_irq_enable = 1'b0;
+    apb_write(REG_CTRL, 32'h2);
+    check_quiet();
   endtask
 
   // Each run in a process of its own keeps the simulator's code for one run apart from the others
