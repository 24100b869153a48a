diff -ruN a/tb/zrop_tb.sv b/tb/zrop_tb.sv
--- a/tb/zrop_tb.sv	2026-12-25 08:10:08.785473389 +0000
+++ b/tb/zrop_tb.sv	2026-12-25 08:54:59.760516858 +0000
@@ -239,6 +239,7 @@
   logic          capture_asked    = 1'b0;
   logic          irq_enable       = 1'b0;
   logic          error_irq_enable = 1'b0;
+  logic          irq_stretch      = 1'b0;
   logic          irq_register     = 1'b0;
 
   request_t      requests [$];
@@ -534,18 +535,18 @@
   logic          in_reset         = 1'b0;
   realtime       reset_fall       = 0.0;
 
-  // CTRL bits 1 and 2 in the pclk domain, and their crossing to clk
+  // CTRL bits 1 to 3 in the pclk domain, and their crossing to clk
   // A change takes effect on one of the pclk edges from its first to its
   // last. A write has one edge, and presetn clears the bits on the first or
   // second pclk edge of the reset.
-  logic [1:0]    ctrl_bits        = '0;
-  logic [1:0]    crossing_old     = '0;
-  logic [1:0]    crossing_new     = '0;
-  logic [1:0]    crossing_open    = '0;
-  realtime       crossing_first_at [2] = '{0.0, 0.0};
-  realtime       crossing_last_at [2]  = '{0.0, 0.0};
-  int            crossing_first [2] = '{1000, 1000};
-  int            crossing_last [2]  = '{1000, 1000};
+  logic [2:0]    ctrl_bits        = '0;
+  logic [2:0]    crossing_old     = '0;
+  logic [2:0]    crossing_new     = '0;
+  logic [2:0]    crossing_open    = '0;
+  realtime       crossing_first_at [3] = '{0.0, 0.0, 0.0};
+  realtime       crossing_last_at [3]  = '{0.0, 0.0, 0.0};
+  int            crossing_first [3] = '{1000, 1000, 1000};
+  int            crossing_last [3]  = '{1000, 1000, 1000};
   int            release_edges    = 0;
   realtime       last_clk_edge    = 0.0;
 
@@ -566,22 +567,54 @@
   logic [7:0]    settled_hits     = '0;
   int            last_pulse_edge  = 0;
 
+  // Stretch
+  // The pulse value is stat_irq as release 1.4 drives it. Each bit of
+  // pulse_states is one reading of the cycle just judged, indexed by {idle
+  // pulse used since the last status, pulse value}, since an idle pulse can
+  // hide under an error pulse or a stretch cycle.
+  localparam int PORT_ALTERNATE = 3;
+
+  logic [3:0]    pulse_states     = 4'b0001;
+  logic [1:0]    stretch_next     = 2'b01;
+  int            stretch_first    = 1000;
+  logic          stretch_rising   = 1'b0;
+  logic          idle_booked      = 1'b0;
+  logic [7:0]    stretch_hits [2] = '{8'd0, 8'd0};
+  longint        stretch_cycles   = 0;
+  int            reset_edges      = 0;
+  int            reset_high_edge  = 0;
+  longint        clk_resets_in_pulse = 0;
+  longint        apb_resets_in_pulse = 0;
+
+  // High runs of stat_irq, by the pulse values inside them
+  int            run_length       = 0;
+  logic [63:0]   run_error_pulses = '0;
+  logic          run_idle         = 1'b0;
+  logic          run_stretch      = 1'b0;
+  longint        stretched_runs   = 0;
+  longint        isolated_idles   = 0;
+  longint        isolated_errors  = 0;
+  longint        consecutive_runs = 0;
+  longint        longest_consecutive = 0;
+  longint        apart_runs       = 0;
+  longint        error_idle_runs  = 0;
+
   // Bits written at the pclk edge that ends the access
   always @(posedge pclk) begin
-    logic [1:0] bits;
+    logic [2:0] bits;
     bits = ctrl_bits;
-    for (int b = 0; b < 2; b++) begin
+    for (int b = 0; b < 3; b++) begin
       if (crossing_open[b]) begin
         crossing_last_at[b] = $realtime;
         crossing_open[b] = 1'b0;
       end
     end
     if (!presetn) begin
-      bits = 2'b00;
+      bits = 3'b000;
     end else if (apb_psel && apb_penable && apb_pwrite && apb_pready && apb_paddr == REG_CTRL) begin
-      bits = apb_pwdata[2:1];
+      bits = apb_pwdata[3:1];
     end
-    for (int b = 0; b < 2; b++) begin
+    for (int b = 0; b < 3; b++) begin
       if (bits[b] != ctrl_bits[b]) begin
         crossing_old[b] = crossing_new[b];
         crossing_new[b] = bits[b];
@@ -607,7 +640,7 @@
   endfunction
 
   function automatic void crossing_step();
-    for (int b = 0; b < 2; b++) begin
+    for (int b = 0; b < 3; b++) begin
       crossing_first[b] = edges_since(crossing_first_at[b], crossing_first[b]);
       if (!crossing_open[b]) begin
         crossing_last[b] = edges_since(crossing_last_at[b], crossing_last[b]);
@@ -640,10 +673,72 @@
     return values;
   endfunction
 
+  // Readings of this cycle that agree with the observed stat_irq
+  // errors, idle and stretch hold the values {1, 0} that the error pulse,
+  // an idle pulse and the stretch bit may take here.
+  function automatic logic [3:0] pulse_step(logic [3:0] states, logic [1:0] errors, logic idle,
+                                            logic [1:0] stretch, logic value);
+    logic [3:0] next;
+    logic pulse;
+    logic used;
+    next = '0;
+    for (int state = 0; state < 4; state++) begin
+      for (int error = 0; error < 2; error++) begin
+        for (int idle_pulse = 0; idle_pulse < 2; idle_pulse++) begin
+          for (int stretched = 0; stretched < 2; stretched++) begin
+            used = state >= 2;
+            if (states[state] && errors[error] && stretch[stretched] && (idle_pulse == 0 || (idle && !used))) begin
+              pulse = error != 0 || idle_pulse != 0;
+              if ((pulse || (stretched != 0 && state % 2 == 1)) == value) begin
+                next[{used || idle_pulse != 0, pulse}] = 1'b1;
+              end
+            end
+          end
+        end
+      end
+    end
+    return next;
+  endfunction
+
+  // Names the high run that has just ended, when every cycle of it had the stretch at 1
+  function automatic void close_run();
+    int count;
+    logic [63:0] apart;
+    count = $countones(run_error_pulses);
+    apart = '0;
+    for (int i = 0; i < 32 && i < count; i++) begin
+      apart[2 * i] = 1'b1;
+    end
+    if (run_stretch) begin
+      stretched_runs++;
+      if (count == 0 && run_idle && run_length == 2) begin
+        isolated_idles++;
+      end else if (count == 1 && !run_idle && run_error_pulses[0] && run_length == 2) begin
+        isolated_errors++;
+      end else if (count >= 2 && !run_idle && run_error_pulses == (64'd1 << count) - 64'd1 && run_length == count + 1) begin
+        consecutive_runs++;
+        if (count > longest_consecutive) begin
+          longest_consecutive = count;
+        end
+      end else if (count >= 2 && !run_idle && run_error_pulses == apart && run_length == 2 * count) begin
+        apart_runs++;
+      end else if (count == 1 && run_idle && run_error_pulses[0] && run_length == 4) begin
+        error_idle_runs++;
+      end
+    end
+    run_length = 0;
+  endfunction
+
   always @(posedge clk) begin
     logic taken;
     logic status_taken;
     logic [1:0] enable;
+    logic [3:0] states;
+    logic stretch_may;
+    logic idle_now;
+    logic error_now;
+    logic booked_now;
+    longint errors_before;
     request_t next;
 
     taken = 1'b0;
@@ -673,6 +768,21 @@
       error_masked = 1'b0;
       idle_deadline = '0;
 
+      // stat_irq as set on the second edge after the fall is the first that must be 0
+      if ($realtime > reset_fall) begin
+        reset_edges++;
+      end
+      if (stat_irq) begin
+        reset_high_edge = reset_edges - 1;
+        if (armed && reset_edges >= 3) begin
+          fail($sformatf("stat_irq high on clk edge %0d after rst_n fell", reset_edges - 1));
+        end
+      end
+      pulse_states = 4'b0001;
+      stretch_next = 2'b01;
+      idle_booked = 1'b0;
+      run_length = 0;
+
     // Outputs are judged only once a reset has acted on them
     end else if (armed) begin
       in_reset = 1'b0;
@@ -714,9 +824,24 @@
 
       // Interrupt
       // An error pulse is due in the cycle after each error status and may
-      // stand for an idle pulse due in the same cycle. Any other high cycle
-      // is an idle pulse.
+      // stand for an idle pulse due in the same cycle. A high cycle that
+      // follows a pulse with the stretch at 1 may be its stretch. Any other
+      // high cycle is an idle pulse.
       status_taken = stat_valid && stat_ready;
+      errors_before = errors;
+      error_now = error_must;
+      booked_now = 1'b0;
+      stretch_may = stretch_next[1] && (pulse_states[1] || pulse_states[3]);
+      idle_now = idle_may && cycle - last_idle_cycle <= 64'd3 && statuses_since_irq != 0;
+      states = pulse_step(pulse_states, {error_may, !error_must}, idle_now, stretch_next, stat_irq);
+
+      // The stretch bit shows directly after a known pulse that nothing else can follow
+      if (!error_may && (pulse_states & 4'b0101) == 4'b0000 && !(idle_now && pulse_states[1])) begin
+        if (stretch_first < 8) begin
+          stretch_hits[stretch_rising][stretch_first] = 1'b1;
+        end
+      end
+
       if (error_must && !stat_irq) begin
         fail("no stat_irq in the cycle after an error status");
       end
@@ -727,6 +852,11 @@
         if (idle_deadline != '0) begin
           idle_merged = 1'b1;
         end
+      end else if (stat_irq && stretch_may) begin
+        stretch_cycles++;
+        if (idle_deadline != '0) begin
+          idle_merged = 1'b1;
+        end
       end else if (stat_irq) begin
         irq_pulses++;
         if (error_masked && !(idle_may && !irq_last && cycle - last_idle_cycle <= 64'd3 &&
@@ -748,8 +878,9 @@
         statuses_since_irq = 0;
         irq_owed = 1'b0;
         idle_deadline = '0;
+        booked_now = 1'b1;
       end
-      irq_last <= stat_irq && !error_may;
+      irq_last <= stat_irq && !error_may && !stretch_may;
 
       // An idle pulse hidden by an error pulse in its window counts as sent
       if (idle_deadline != '0 && cycle >= idle_deadline) begin
@@ -757,6 +888,10 @@
           if (idle_merged) begin
             statuses_since_irq = 0;
             irq_owed = 1'b0;
+            booked_now = 1'b1;
+            if (states[3:2] != 2'b00) begin
+              states[1:0] = 2'b00;
+            end
           end else begin
             fail("no stat_irq within three cycles of the engine going idle");
           end
@@ -764,6 +899,28 @@
         idle_deadline = '0;
       end
 
+      // Every reading agrees with stat_irq, and an idle pulse that all of them
+      // have used counts as sent.
+      if (states == 4'b0000) begin
+        if (errors == errors_before) begin
+          fail(stat_irq ? "stat_irq high in a cycle that neither a pulse nor the stretch explains"
+                        : "no stat_irq in the stretch cycle after a pulse with CTRL.irq_stretch at 1");
+        end
+        states = stat_irq ? 4'b1010 : 4'b0101;
+      end
+      if (states[1:0] == 2'b00 && !idle_booked && !booked_now) begin
+        statuses_since_irq = status_taken ? 1 : 0;
+        irq_owed = status_taken && irq_register;
+        idle_deadline = '0;
+        booked_now = 1'b1;
+      end
+      idle_booked = idle_booked || booked_now;
+      if (status_taken) begin
+        states = {2'b00, states[1:0] | states[3:2]};
+        idle_booked = 1'b0;
+      end
+      pulse_states = states;
+
       // Pulses due at the next edge
       error_must = 1'b0;
       error_may = 1'b0;
@@ -798,6 +955,26 @@
       if (inflight.size() == 0) begin
         last_idle_cycle <= cycle;
       end
+
+      // Stretch of the pulse in this cycle, and the run it belongs to
+      stretch_next = crossed(2);
+      stretch_first = crossing_first[2];
+      stretch_rising = crossing_new[2];
+      if (stat_irq) begin
+        if (run_length == 0) begin
+          run_error_pulses = '0;
+          run_idle = 1'b0;
+          run_stretch = 1'b1;
+        end
+        if (error_now && run_length < 64) begin
+          run_error_pulses[run_length] = 1'b1;
+        end
+        run_idle = run_idle || booked_now;
+        run_stretch = run_stretch && stretch_next == 2'b10 && run_length < 64;
+        run_length++;
+      end else if (run_length > 0) begin
+        close_run();
+      end
     end
 
     // Next descriptor, held until taken
@@ -819,6 +996,7 @@
     case (stat_mode)
       PORT_CLOSED: stat_ready <= 1'b0;
       PORT_OPEN:   stat_ready <= 1'b1;
+      PORT_ALTERNATE: stat_ready <= !stat_ready;
       default: stat_ready <= chance(stat_ready_percent);
     endcase
   end
@@ -826,6 +1004,11 @@
   // Handshake outputs fall with the reset
   always @(negedge rst_n) begin
     reset_fall = $realtime;
+    reset_edges = 0;
+    reset_high_edge = 0;
+    if (armed && stat_irq && stretch_next == 2'b10) begin
+      clk_resets_in_pulse++;
+    end
     armed = 1'b1;
     fabric.armed = 1'b1;
     #0.001;
@@ -843,6 +1026,9 @@
   endfunction
 
   always @(negedge presetn) begin
+    if (apb.armed && stat_irq && stretch_next == 2'b10) begin
+      apb_resets_in_pulse++;
+    end
     apb.armed = 1'b1;
     set_irq_register(1'b0);
   end
@@ -970,7 +1156,7 @@
   endtask
 
   task automatic write_start();
-    apb_write(REG_CTRL, {29'd0, error_irq_enable, irq_enable, 1'b1});
+    apb_write(REG_CTRL, {28'd0, irq_stretch, error_irq_enable, irq_enable, 1'b1});
     capture_asked = 1'b1;
   endtask
 
@@ -1928,6 +2114,7 @@
     logic done;
     int waited;
     longint transfers;
+    longint cut;
 
     settings = pair(make_surface(FMT_X8D24, 1'b1, 1'b0, 40'h70_0000_0000),
                     make_surface(FMT_D32F, 1'b1, 1'b1, 40'h71_0000_0000), RESOLVE_NONE);
@@ -2030,6 +2217,102 @@
       fail($sformatf("error statuses on clk edges %b (2 to 1) after the first pclk edge of presetn and %b (5 to 4) after the second, expected all",
                      crossing_hits[2:1], settled_hits[5:4]));
     end
+
+    // presetn alone in a stretched pulse, errors one cycle apart
+    error_irq_enable = 1'b1;
+    irq_stretch = 1'b1;
+    quiet_ports();
+    capture(settings);
+    apb_read(REG_CTRL, value);
+    if (value != 32'hE) begin
+      fail($sformatf("CTRL reads %h after a start with the stretch, expected e", value));
+    end
+    stat_mode = PORT_CLOSED;
+    queue_rejections(45);
+    waited = 0;
+    while (inflight.size() < 41 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    stat_mode = PORT_ALTERNATE;
+    waited = 0;
+    while (!stat_irq && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    repeat (2 + below(8)) @(posedge clk);
+    #(period_ns * real'(below(1000)) / 1000.0);
+    stretch_hits = '{8'd0, 8'd0};
+    cut = apb_resets_in_pulse;
+    apb_reset(PRESETN_CYCLES);
+    error_irq_enable = 1'b0;
+    irq_stretch = 1'b0;
+    apb.transfer(1'b0, REG_CTRL, 32'd0, value, slverr, done);
+    if (!done || slverr || value != 32'd0) begin
+      fail($sformatf("first read of CTRL after presetn in a stretched pulse: done %b slverr %b value %h", done, slverr,
+                     value));
+    end
+    if (apb_resets_in_pulse == cut) begin
+      fail("presetn did not fall in a stretched pulse");
+    end
+    if (stretch_hits[0][2:1] == 2'b00) begin
+      fail("no stretch seen on clk edges 1 and 2 after the first pclk edge of presetn");
+    end
+    $display("presetn in a stretched pulse: stretch seen on clk edges %b (2 to 1) after its first pclk edge",
+             stretch_hits[0][2:1]);
+    wait_drained(20000);
+    quiet_ports();
+    check_quiet();
+
+    // rst_n alone in a stretched pulse, a descriptor waiting and an APB access at once after it
+    error_irq_enable = 1'b1;
+    irq_stretch = 1'b1;
+    capture(settings);
+    stat_mode = PORT_CLOSED;
+    queue_rejections(45);
+    waited = 0;
+    while (inflight.size() < 41 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    stat_mode = PORT_ALTERNATE;
+    waited = 0;
+    while (!stat_irq && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    repeat (2 + below(8)) @(posedge clk);
+    #(period_ns * real'(below(1000)) / 1000.0);
+    cut = clk_resets_in_pulse;
+    random_copy(VALUES_NARROW, 1'b0, 1'b0);
+    clk_reset(RST_N_CYCLES);
+    apb_read(REG_CTRL, value);
+    if (value != 32'hE) begin
+      fail($sformatf("CTRL reads %h after rst_n alone, expected e", value));
+    end
+    if (clk_resets_in_pulse == cut) begin
+      fail("rst_n did not fall in a stretched pulse");
+    end
+    $display("rst_n in a stretched pulse: stat_irq last high as set on clk edge %0d after rst_n fell", reset_high_edge);
+    quiet_ports();
+    write_start();
+    wait_capture();
+    wait_drained(20000);
+
+    // The stretch again after the clk reset
+    cut = isolated_errors;
+    random_copy(VALUES_NARROW, 1'b0, 1'b0);
+    queue_rejections(1);
+    random_copy(VALUES_NARROW, 1'b0, 1'b0);
+    wait_drained(5000);
+    repeat (8) @(posedge clk);
+    if (isolated_errors == cut) begin
+      fail("no isolated error pulse stretched to two cycles after the clk reset");
+    end
+    error_irq_enable = 1'b0;
+    irq_stretch = 1'b0;
+    apb_write(REG_CTRL, 32'h2);
+    check_quiet();
   endtask
 
   // Resets in every cycle of a settings capture
@@ -2250,9 +2533,11 @@
     longint pulses;
     logic [11:0] unlisted [10] = '{12'h028, 12'h02C, 12'h048, 12'h04C, 12'h054, 12'h100, 12'hFFC,
                                    12'h001, 12'h012, 12'h053};
-    logic [31:0] ctrl_values [6] = '{32'h4, 32'h2, 32'h6, 32'h0, 32'hFFFF_FFFA, 32'hFFFF_FFFC};
+    logic [31:0] ctrl_values [12] = '{32'h4, 32'h2, 32'h6, 32'h0, 32'h8, 32'hA, 32'hC, 32'hE, 32'h0,
+                                      32'hFFFF_FFFA, 32'hFFFF_FFFC, 32'hFFFF_FFF6};
     longint last_errors;
     int waited;
+    int writes;
 
     quiet_ports();
     irq_enable = 1'b1;
@@ -2376,11 +2661,13 @@
     // The waiting capture keeps the registers of its own start, and the second start is ignored.
     write_settings(third);
     error_irq_enable = 1'b1;
+    irq_stretch = 1'b1;
     write_start();
     error_irq_enable = 1'b0;
+    irq_stretch = 1'b0;
     apb_read(REG_CTRL, value);
-    if (value != 32'h6) begin
-      fail($sformatf("CTRL reads %h after a start ignored while a capture is pending, expected 6", value));
+    if (value != 32'hE) begin
+      fail($sformatf("CTRL reads %h after a start ignored while a capture is pending, expected e", value));
     end
     repeat (100) @(posedge clk);
     stat_mode = PORT_RANDOM;
@@ -2409,7 +2696,7 @@
     end
     apb_write(REG_CTRL, 32'hFFFF_FFFE);
     apb_read(REG_CTRL, value);
-    if (value != 32'h6) begin
+    if (value != 32'hE) begin
       fail($sformatf("CTRL reads %h after writing fffffffe", value));
     end
     apb_write(REG_SRC_FORMAT, '1);
@@ -2465,11 +2752,11 @@
     wait_drained(5000);
     check_quiet();
 
-    // Error interrupt, CTRL bits 1 and 2 apart
+    // Error interrupt and stretch, CTRL bits 1 to 3 apart
     foreach (ctrl_values[i]) begin
       apb_write(REG_CTRL, ctrl_values[i]);
       apb_read(REG_CTRL, value);
-      if (value != (ctrl_values[i] & 32'h6)) begin
+      if (value != (ctrl_values[i] & 32'hE)) begin
         fail($sformatf("CTRL reads %h after writing %h", value, ctrl_values[i]));
       end
     end
@@ -2555,6 +2842,90 @@
     error_irq_enable = 1'b0;
     apb_write(REG_CTRL, 32'h2);
     check_quiet();
+
+    // Stretch with both interrupts on
+    error_irq_enable = 1'b1;
+    irq_stretch = 1'b1;
+    apb_write(REG_CTRL, 32'hE);
+    apb_read(REG_CTRL, value);
+    if (value != 32'hE) begin
+      fail($sformatf("CTRL reads %h after writing e", value));
+    end
+
+    // An idle pulse alone, then one error, then three errors on consecutive
+    // cycles, each between good copies, then an error as the last status
+    random_copy(VALUES_NARROW, 1'b0, 1'b0);
+    wait_drained(5000);
+    repeat (8) @(posedge clk);
+    for (int n = 1; n <= 3; n += 2) begin
+      random_copy(VALUES_NARROW, 1'b0, 1'b0);
+      queue_rejections(n);
+      random_copy(VALUES_NARROW, 1'b0, 1'b0);
+      wait_drained(5000);
+      repeat (8) @(posedge clk);
+    end
+    random_copy(VALUES_NARROW, 1'b0, 1'b0);
+    queue_rejections(1);
+    wait_drained(5000);
+    repeat (8) @(posedge clk);
+
+    // Twelve errors one cycle apart, then a good status so that the idle pulse stays apart
+    stat_mode = PORT_CLOSED;
+    queue_rejections(12);
+    random_copy(VALUES_NARROW, 1'b0, 1'b0);
+    while (requests.size() > 0) begin
+      @(posedge clk);
+    end
+    repeat (600) @(posedge clk);
+    stat_mode = PORT_ALTERNATE;
+    wait_drained(5000);
+    quiet_ports();
+    repeat (8) @(posedge clk);
+
+    // irq_stretch cleared and set while a backlog of errors leaves on every
+    // second cycle. A pclk cycle holds eleven clk cycles, so the backlog
+    // keeps nearly the same phase to the pclk edge of each write, and every
+    // second pair of writes opens the port one clk cycle later.
+    stretch_hits = '{8'd0, 8'd0};
+    writes = 0;
+    for (int k = 0; k < 16 && !(stretch_hits[0][5:1] == 5'b11111 && stretch_hits[1][5:1] == 5'b11111); k++) begin
+      writes++;
+      stat_mode = PORT_CLOSED;
+      queue_rejections(45);
+      waited = 0;
+      while (inflight.size() < 41 && waited < 2000) begin
+        @(posedge clk);
+        waited++;
+      end
+      fork
+        apb_write(REG_CTRL, k % 2 == 0 ? 32'h6 : 32'hE);
+        begin
+          wait (apb_psel && apb_penable);
+          #(period_ns * real'((k / 2) % 2));
+          stat_mode = PORT_ALTERNATE;
+        end
+      join
+      repeat (8) @(posedge clk);
+      quiet_ports();
+      wait_drained(5000);
+    end
+    if (stretch_hits[0][5:1] != 5'b11111 || stretch_hits[1][5:1] != 5'b11111) begin
+      fail($sformatf("stretch seen on clk edges %b (5 to 1) after clearing irq_stretch and %b after setting it, expected all",
+                     stretch_hits[0][5:1], stretch_hits[1][5:1]));
+    end
+    $display("irq stretch: %0d writes of irq_stretch to see clk edges 1 to 5 of its crossing both ways", writes);
+    $display("irq stretch: %0d stretched runs, %0d stretch cycles, %0d isolated idle, %0d isolated error, %0d consecutive (longest %0d), %0d one cycle apart, %0d error and idle",
+             stretched_runs, stretch_cycles, isolated_idles, isolated_errors, consecutive_runs, longest_consecutive,
+             apart_runs, error_idle_runs);
+    if (isolated_idles == 0 || isolated_errors == 0 || consecutive_runs == 0 || apart_runs == 0 ||
+        error_idle_runs == 0) begin
+      fail($sformatf("stretched pulses reached: %0d isolated idle, %0d isolated error, %0d consecutive errors, %0d errors one cycle apart, %0d error and idle as one, expected each",
+                     isolated_idles, isolated_errors, consecutive_runs, apart_runs, error_idle_runs));
+    end
+    error_irq_enable = 1'b0;
+    irq_stretch = 1'b0;
+    apb_write(REG_CTRL, 32'h2);
+    check_quiet();
   endtask
 
   // Each run in a process of its own keeps the simulator's code for one run apart from the others
