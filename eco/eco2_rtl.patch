diff -ruN a/rtl/demod.sv b/rtl/demod.sv
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -157,6 +157,7 @@
   logic        pilot_done;
   logic        time_done;
   logic        readout_done;
+  logic        delay_loaded;
   logic        history_clearing;
 
   reg_file u_reg_file (
@@ -200,6 +201,7 @@
     .symbol_taken              (symbol_taken),
     .symbol_sent               (symbol_sent),
     .frame_sent                (frame_sent),
+    .delay_loaded              (delay_loaded),
     .readout_abort             (readout_abort),
     .flush_done                (flush_done),
     .rate_error                (rate_error),
@@ -1119,7 +1121,8 @@
     .nco_frequency                     (nco_frequency),
     .window_step                       (window_step),
     .pilot_done                        (pilot_done),
-    .time_done                         (time_done)
+    .time_done                         (time_done),
+    .delay_loaded                      (delay_loaded)
   );
 
   // The scan chains are stitched in the layout, which also drives scan_out
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -49,6 +49,7 @@
   input  logic        symbol_taken,
   input  logic        symbol_sent,
   input  logic        frame_sent,
+  input  logic        delay_loaded,
   input  logic        readout_abort,
   input  logic        flush_done,
   input  logic        rate_error,
@@ -89,7 +90,7 @@
   localparam logic [9:0] ADDRESS_CORRELATION_E    = 10'h026;
 
   localparam logic [15:0] BLOCK_CODE = 16'h4842;
-  localparam logic [15:0] REVISION = 16'h0002;
+  localparam logic [15:0] REVISION = 16'h0003;
 
   localparam int IRQ_OVERRUN      = 0;
   localparam int IRQ_IDLE         = 1;
@@ -98,6 +99,7 @@
   localparam int IRQ_COEF_ERROR   = 4;
   localparam int IRQ_RATE_ERROR   = 5;
   localparam int IRQ_FRAME_START  = 6;
+  localparam int IRQ_STATISTICS   = 7;
 
   // Access pipeline
   logic access_stage2;
@@ -255,10 +257,10 @@
   end
 
   // Interrupts
-  logic [6:0] irq_status;
-  logic [6:0] irq_enable;
-  logic [6:0] irq_event;
-  logic [6:0] irq_clear;
+  logic [7:0] irq_status;
+  logic [7:0] irq_enable;
+  logic [7:0] irq_event;
+  logic [7:0] irq_clear;
   logic       acquired_previous;
   logic       frame_locked_previous;
 
@@ -269,20 +271,23 @@
   assign irq_event[IRQ_COEF_ERROR] = coef_access & ~idle;
   assign irq_event[IRQ_RATE_ERROR] = rate_error;
   assign irq_event[IRQ_FRAME_START] = frame_sent & ~restart;
+  // DELAY_STAT, the last of a run's three statistics, takes its CORDIC
+  // result; its load with 0 at a restart is no event
+  assign irq_event[IRQ_STATISTICS] = delay_loaded & ~restart;
 
-  assign irq_clear = (own_write && register_address == ADDRESS_IRQ_STATUS) ? register_write_data[6:0] : 7'd0;
+  assign irq_clear = (own_write && register_address == ADDRESS_IRQ_STATUS) ? register_write_data[7:0] : 8'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 7'd0;
-      irq_enable <= 7'd0;
+      irq_status <= 8'd0;
+      irq_enable <= 8'd0;
       acquired_previous <= 1'b0;
       frame_locked_previous <= 1'b0;
       interrupt_request <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_event;
       if (own_write && register_address == ADDRESS_IRQ_ENABLE) begin
-        irq_enable <= register_write_data[6:0];
+        irq_enable <= register_write_data[7:0];
       end
       acquired_previous <= acquired;
       frame_locked_previous <= frame_locked;
@@ -308,8 +313,8 @@
       ADDRESS_CONTROL:       own_read_data[0] = enable;
       ADDRESS_MODE:          own_read_data[2:0] = mode_setting;
       ADDRESS_STATUS:        own_read_data[15:0] = {delay_class, doppler_class, 1'b0, mode, 3'd0, output_enable, frame_locked, acquired, idle, running};
-      ADDRESS_IRQ_STATUS:    own_read_data[6:0] = irq_status;
-      ADDRESS_IRQ_ENABLE:    own_read_data[6:0] = irq_enable;
+      ADDRESS_IRQ_STATUS:    own_read_data[7:0] = irq_status;
+      ADDRESS_IRQ_ENABLE:    own_read_data[7:0] = irq_enable;
       ADDRESS_CLASS:         own_read_data[3:0] = {delay_setting, doppler_setting};
       ADDRESS_SYMBOL_COUNT:  own_read_data[15:0] = symbol_count;
       ADDRESS_OUTPUT_COUNT:  own_read_data[15:0] = output_count;
diff -ruN a/rtl/tracking_loops.sv b/rtl/tracking_loops.sv
--- a/rtl/tracking_loops.sv
+++ b/rtl/tracking_loops.sv
@@ -41,7 +41,8 @@
   output logic [31:0]        nco_frequency,
   output logic [1:0]         window_step,
   output logic               pilot_done,
-  output logic               time_done
+  output logic               time_done,
+  output logic               delay_loaded
 );
 
   // One sample of delay turns the slope by 2^16 x / N; in phase units with 8 fractional bits
@@ -128,6 +129,8 @@
   assign frc_result = frc_running && frc_cycle == 6'd21;
   assign doppler_result = pilot_running && pilot_cycle == 6'd21;
   assign delay_result = pilot_running && pilot_cycle == 6'd38;
+  // The register file's statistics interrupt: delay_status takes its result
+  assign delay_loaded = delay_result;
 
   // The sums hold still from their ready pulse until the next phase, so the
   // request drives them straight from their registers and holds only selects.
