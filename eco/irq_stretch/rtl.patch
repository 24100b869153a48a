diff -ruN a/rtl/spine/zrop_apb_regs.sv b/rtl/spine/zrop_apb_regs.sv
--- a/rtl/spine/zrop_apb_regs.sv
+++ b/rtl/spine/zrop_apb_regs.sv
@@ -19,6 +19,7 @@
   output logic        start,
   output logic        irq_enable,
   output logic        error_irq_enable,
+  output logic        irq_stretch,
 
   // Status from the crossings
   input  logic        busy,
@@ -78,6 +79,7 @@
     if (!presetn_sync) begin
       irq_enable       <= 1'b0;
       error_irq_enable <= 1'b0;
+      irq_stretch      <= 1'b0;
       src_format       <= 2'd0;
       src_stencil      <= 1'b0;
       src_base         <= '0;
@@ -92,7 +94,7 @@
       resolve          <= 2'd0;
     end else if (write_access) begin
       case (apb_paddr)
-        ADDR_CTRL:                {error_irq_enable, irq_enable} <= apb_pwdata[2:1];
+        ADDR_CTRL:                {irq_stretch, error_irq_enable, irq_enable} <= apb_pwdata[3:1];
         ADDR_SRC_FORMAT:          {src_stencil, src_format} <= apb_pwdata[2:0];
         ADDR_SRC_BASE_LO:         src_base[31:5]           <= apb_pwdata[31:5];
         ADDR_SRC_BASE_HI:         src_base[39:32]          <= apb_pwdata[7:0];
@@ -120,7 +122,7 @@
     address_listed = 1'b1;
     read_data      = 32'd0;
     case (apb_paddr)
-      ADDR_CTRL:                read_data = {29'd0, error_irq_enable, irq_enable, 1'b0};
+      ADDR_CTRL:                read_data = {28'd0, irq_stretch, error_irq_enable, irq_enable, 1'b0};
       ADDR_STATUS:              read_data = {29'd0, settings_captured, capture_pending, busy};
       ADDR_TILES_DONE:          read_data = tiles_done;
       ADDR_TILES_ERROR:         read_data = tiles_error;
diff -ruN a/rtl/spine/zrop_completion.sv b/rtl/spine/zrop_completion.sv
--- a/rtl/spine/zrop_completion.sv
+++ b/rtl/spine/zrop_completion.sv
@@ -10,6 +10,7 @@
   input  logic        engine_idle_registered,
   input  logic        irq_enable,
   input  logic        error_irq_enable,
+  input  logic        irq_stretch,
   output logic [31:0] tiles_done,
   output logic [31:0] tiles_error,
   output logic        stat_irq
@@ -22,6 +23,9 @@
   logic copy_completed;
   logic irq_enable_synced;
   logic error_irq_enable_synced;
+  logic irq_stretch_synced;
+  logic irq_pulse;
+  logic irq_pulse_previous;
 
   // Counters
   always_ff @(posedge clk) begin
@@ -83,12 +87,26 @@
   );
 
   // An idle pulse and an error pulse in one cycle give one high cycle.
+  assign irq_pulse = (idle_rise & copy_completed & irq_enable_synced)
+                   | (stat_transfer & stat_error & error_irq_enable_synced);
+
+  // Stretched interrupt
+  zrop_sync u_irq_stretch_sync (
+    .clk      (clk),
+    .rst_n    (rst_n_sync),
+    .async_in (irq_stretch),
+    .sync_out (irq_stretch_synced)
+  );
+
+  // irq_pulse_previous holds the pulse of the cycle before, so that each
+  // pulse is followed by one more high cycle while the stretch is on.
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
-      stat_irq <= 1'b0;
+      irq_pulse_previous <= 1'b0;
+      stat_irq           <= 1'b0;
     end else begin
-      stat_irq <= (idle_rise & copy_completed & irq_enable_synced)
-                | (stat_transfer & stat_error & error_irq_enable_synced);
+      irq_pulse_previous <= irq_pulse;
+      stat_irq           <= irq_pulse | (irq_stretch_synced & irq_pulse_previous);
     end
   end
 
diff -ruN a/rtl/spine/zrop_control.sv b/rtl/spine/zrop_control.sv
--- a/rtl/spine/zrop_control.sv
+++ b/rtl/spine/zrop_control.sv
@@ -66,6 +66,7 @@
   logic        start;
   logic        irq_enable;
   logic        error_irq_enable;
+  logic        irq_stretch;
   logic        pclk_busy;
   logic        pclk_set_valid;
   logic [31:0] pclk_tiles_done;
@@ -126,6 +127,7 @@
     .start             (start),
     .irq_enable        (irq_enable),
     .error_irq_enable  (error_irq_enable),
+    .irq_stretch       (irq_stretch),
     .busy              (pclk_busy),
     .capture_pending   (capture_pending),
     .settings_captured (pclk_set_valid),
@@ -207,6 +209,7 @@
     .engine_idle_registered (engine_idle_registered),
     .irq_enable             (irq_enable),
     .error_irq_enable       (error_irq_enable),
+    .irq_stretch            (irq_stretch),
     .tiles_done             (tiles_done),
     .tiles_error            (tiles_error),
     .stat_irq               (stat_irq)
