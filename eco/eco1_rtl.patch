--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -88,7 +88,7 @@
   localparam logic [9:0] ADDRESS_CORRELATION_D    = 10'h025;
   localparam logic [9:0] ADDRESS_CORRELATION_E    = 10'h026;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4842_0001;
+  localparam logic [31:0] IDENTIFICATION = 32'h4842_0002;
 
   localparam int IRQ_OVERRUN      = 0;
   localparam int IRQ_IDLE         = 1;
@@ -96,6 +96,7 @@
   localparam int IRQ_FRAME_LOCKED = 3;
   localparam int IRQ_COEF_ERROR   = 4;
   localparam int IRQ_RATE_ERROR   = 5;
+  localparam int IRQ_FRAME_START  = 6;
 
   // Access pipeline
   logic access_stage2;
@@ -253,10 +254,10 @@
   end
 
   // Interrupts
-  logic [5:0] irq_status;
-  logic [5:0] irq_enable;
-  logic [5:0] irq_event;
-  logic [5:0] irq_clear;
+  logic [6:0] irq_status;
+  logic [6:0] irq_enable;
+  logic [6:0] irq_event;
+  logic [6:0] irq_clear;
   logic       acquired_previous;
   logic       frame_locked_previous;
 
@@ -266,20 +267,21 @@
   assign irq_event[IRQ_FRAME_LOCKED] = frame_locked & ~frame_locked_previous;
   assign irq_event[IRQ_COEF_ERROR] = coef_access & ~idle;
   assign irq_event[IRQ_RATE_ERROR] = rate_error;
+  assign irq_event[IRQ_FRAME_START] = frame_sent & ~restart;
 
-  assign irq_clear = (own_write && register_address == ADDRESS_IRQ_STATUS) ? register_write_data[5:0] : 6'd0;
+  assign irq_clear = (own_write && register_address == ADDRESS_IRQ_STATUS) ? register_write_data[6:0] : 7'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 6'd0;
-      irq_enable <= 6'd0;
+      irq_status <= 7'd0;
+      irq_enable <= 7'd0;
       acquired_previous <= 1'b0;
       frame_locked_previous <= 1'b0;
       interrupt_request <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_event;
       if (own_write && register_address == ADDRESS_IRQ_ENABLE) begin
-        irq_enable <= register_write_data[5:0];
+        irq_enable <= register_write_data[6:0];
       end
       acquired_previous <= acquired;
       frame_locked_previous <= frame_locked;
@@ -298,8 +300,8 @@
       ADDRESS_CONTROL:       own_read_data[0] = enable;
       ADDRESS_MODE:          own_read_data[2:0] = mode_setting;
       ADDRESS_STATUS:        own_read_data[15:0] = {delay_class, doppler_class, 1'b0, mode, 3'd0, output_enable, frame_locked, acquired, idle, running};
-      ADDRESS_IRQ_STATUS:    own_read_data[5:0] = irq_status;
-      ADDRESS_IRQ_ENABLE:    own_read_data[5:0] = irq_enable;
+      ADDRESS_IRQ_STATUS:    own_read_data[6:0] = irq_status;
+      ADDRESS_IRQ_ENABLE:    own_read_data[6:0] = irq_enable;
       ADDRESS_CLASS:         own_read_data[3:0] = {delay_setting, doppler_setting};
       ADDRESS_SYMBOL_COUNT:  own_read_data[15:0] = symbol_count;
       ADDRESS_OUTPUT_COUNT:  own_read_data[15:0] = output_count;
