diff --git a/rtl/spine/zrop_apb_regs.sv b/rtl/spine/zrop_apb_regs.sv
index 64a24cf..780db16 100644
--- a/rtl/spine/zrop_apb_regs.sv
+++ b/rtl/spine/zrop_apb_regs.sv
@@ -18,6 +18,7 @@ module zrop_apb_regs (
   // Control
   output logic        start,
   output logic        irq_enable,
+  output logic        error_irq_enable,
 
   // Status from the crossings
   input  logic        busy,
@@ -76,6 +77,7 @@ module zrop_apb_regs (
   always_ff @(posedge pclk) begin
     if (!presetn_sync) begin
       irq_enable       <= 1'b0;
+      error_irq_enable <= 1'b0;
       src_format       <= 2'd0;
       src_stencil      <= 1'b0;
       src_base         <= '0;
@@ -90,7 +92,7 @@ module zrop_apb_regs (
       resolve          <= 2'd0;
     end else if (write_access) begin
       case (apb_paddr)
-        ADDR_CTRL:                irq_enable               <= apb_pwdata[1];
+        ADDR_CTRL:                {error_irq_enable, irq_enable} <= apb_pwdata[2:1];
         ADDR_SRC_FORMAT:          {src_stencil, src_format} <= apb_pwdata[2:0];
         ADDR_SRC_BASE_LO:         src_base[31:5]           <= apb_pwdata[31:5];
         ADDR_SRC_BASE_HI:         src_base[39:32]          <= apb_pwdata[7:0];
@@ -118,7 +120,7 @@ module zrop_apb_regs (
     address_listed = 1'b1;
     read_data      = 32'd0;
     case (apb_paddr)
-      ADDR_CTRL:                read_data = {30'd0, irq_enable, 1'b0};
+      ADDR_CTRL:                read_data = {29'd0, error_irq_enable, irq_enable, 1'b0};
       ADDR_STATUS:              read_data = {29'd0, settings_captured, capture_pending, busy};
       ADDR_TILES_DONE:          read_data = tiles_done;
       ADDR_TILES_ERROR:         read_data = tiles_error;
diff --git a/rtl/spine/zrop_completion.sv b/rtl/spine/zrop_completion.sv
index e51d641..9eab28f 100644
--- a/rtl/spine/zrop_completion.sv
+++ b/rtl/spine/zrop_completion.sv
@@ -9,6 +9,7 @@ module zrop_completion (
   input  logic        stat_error,
   input  logic        engine_idle_registered,
   input  logic        irq_enable,
+  input  logic        error_irq_enable,
   output logic [31:0] tiles_done,
   output logic [31:0] tiles_error,
   output logic        stat_irq
@@ -20,6 +21,7 @@ module zrop_completion (
   logic idle_rise;
   logic copy_completed;
   logic irq_enable_synced;
+  logic error_irq_enable_synced;
 
   // Counters
   always_ff @(posedge clk) begin
@@ -72,11 +74,21 @@ module zrop_completion (
     end
   end
 
+  // Error interrupt
+  zrop_sync u_error_irq_enable_sync (
+    .clk      (clk),
+    .rst_n    (rst_n_sync),
+    .async_in (error_irq_enable),
+    .sync_out (error_irq_enable_synced)
+  );
+
+  // An idle pulse and an error pulse in one cycle give one high cycle.
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
       stat_irq <= 1'b0;
     end else begin
-      stat_irq <= idle_rise & copy_completed & irq_enable_synced;
+      stat_irq <= (idle_rise & copy_completed & irq_enable_synced)
+                | (stat_transfer & stat_error & error_irq_enable_synced);
     end
   end
 
diff --git a/rtl/spine/zrop_control.sv b/rtl/spine/zrop_control.sv
index 3c73823..483a6be 100644
--- a/rtl/spine/zrop_control.sv
+++ b/rtl/spine/zrop_control.sv
@@ -65,6 +65,7 @@ module zrop_control (
 
   logic        start;
   logic        irq_enable;
+  logic        error_irq_enable;
   logic        pclk_busy;
   logic        pclk_set_valid;
   logic [31:0] pclk_tiles_done;
@@ -124,6 +125,7 @@ module zrop_control (
     .apb_pslverr       (apb_pslverr),
     .start             (start),
     .irq_enable        (irq_enable),
+    .error_irq_enable  (error_irq_enable),
     .busy              (pclk_busy),
     .capture_pending   (capture_pending),
     .settings_captured (pclk_set_valid),
@@ -204,6 +206,7 @@ module zrop_control (
     .stat_error             (stat_error),
     .engine_idle_registered (engine_idle_registered),
     .irq_enable             (irq_enable),
+    .error_irq_enable       (error_irq_enable),
     .tiles_done             (tiles_done),
     .tiles_error            (tiles_error),
     .stat_irq               (stat_irq)
