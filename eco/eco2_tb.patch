--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -157,7 +157,7 @@
   localparam logic [9:0] POWER_STAT       = 10'h03C;
   localparam logic [9:0] STAT_COUNT       = 10'h03D;
 
-  localparam logic [31:0] ID_VALUE = 32'h4842_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4842_0003;
 
   localparam logic [31:0] ENABLE  = 32'h1;
   localparam logic [31:0] RESTART = 32'h2;
@@ -175,10 +175,14 @@
   localparam logic [31:0] IRQ_COEF_ERROR   = 32'h10;
   localparam logic [31:0] IRQ_RATE_ERROR   = 32'h20;
   localparam logic [31:0] IRQ_FRAME_START  = 32'h40;
-  localparam logic [31:0] IRQ_ALL          = 32'h7F;
+  localparam logic [31:0] IRQ_STATISTICS   = 32'h80;
+  localparam logic [31:0] IRQ_ALL          = 32'hFF;
 
   localparam logic [31:0] TAP_MEMORY = 32'h1_0000;
 
+  // The three statistics of a run, DELAY_STAT last
+  localparam logic [9:0] STATISTICS [3] = '{POWER_STAT, DOPPLER_STAT, DELAY_STAT};
+
   // Lines of status.hex, one for each status register that the model keeps
   localparam int STATUS_WORDS = 16;
 
@@ -577,12 +581,13 @@
     end
   endtask
 
-  // Acquisition and frame lock, both enabled, and no other event
+  // Acquisition and frame lock, both enabled, and no other event but the
+  // statistics of the symbols taken
   task automatic check_lock_events();
     if (host_irq !== 1'b1) begin
       fail("host_irq low after acquisition and frame lock with both enabled");
     end
-    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED |
+    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_STATISTICS |
                     (frame_start_set ? IRQ_FRAME_START : 32'h0), IRQ_ALL,
                     "IRQ_STATUS at the end of the case");
   endtask
@@ -605,7 +610,7 @@
     realtime count_ns;
 
     write_register(IRQ_ENABLE, IRQ_FRAME_START);
-    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED, 32'hFFFF_FFFF,
+    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_STATISTICS, 32'hFFFF_FFFF,
                     "IRQ_STATUS before the frame start");
     expect_register(FRAME_COUNT, frames_before, 32'hFFFF, "FRAME_COUNT before the frame start");
     if (host_irq !== 1'b0) begin
@@ -628,15 +633,16 @@
     note($sformatf("frame start: host_irq rose %0.1f ns after FRAME_COUNT counted up",
                    irq_rise_ns - count_ns));
     expect_register(FRAME_COUNT, frames_before + 1, 32'hFFFF, "FRAME_COUNT after the frame start");
-    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_FRAME_START, 32'hFFFF_FFFF,
-                    "IRQ_STATUS after the frame start");
+    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_FRAME_START | IRQ_STATISTICS,
+                    32'hFFFF_FFFF, "IRQ_STATUS after the frame start");
     frame_start_set = 1'b1;
 
     // a write of 0 leaves it, and without its enable it raises no interrupt
     write_register(IRQ_STATUS, 32'h0);
-    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_FRAME_START, 32'hFFFF_FFFF,
-                    "IRQ_STATUS.frame_start after a write of 0");
-    write_register(IRQ_ENABLE, IRQ_ALL & ~(IRQ_FRAME_START | IRQ_ACQUIRED | IRQ_FRAME_LOCKED));
+    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_FRAME_START | IRQ_STATISTICS,
+                    32'hFFFF_FFFF, "IRQ_STATUS.frame_start after a write of 0");
+    write_register(IRQ_ENABLE, IRQ_ALL & ~(IRQ_FRAME_START | IRQ_ACQUIRED | IRQ_FRAME_LOCKED |
+                                           IRQ_STATISTICS));
     reg_cycles(5);
     if (host_irq !== 1'b0) begin
       fail("host_irq high with IRQ_STATUS.frame_start set but not enabled");
@@ -681,12 +687,12 @@
     frame_start_set = 1'b0;
   endtask
 
-  // A core reset clears frame_start and its enable, and host_irq falls.
+  // A core reset clears frame_start, statistics and their enables, and host_irq falls.
   task automatic check_frame_start_reset();
-    write_register(IRQ_ENABLE, IRQ_FRAME_START);
+    write_register(IRQ_ENABLE, IRQ_FRAME_START | IRQ_STATISTICS);
     reg_cycles(5);
     if (host_irq !== 1'b1) begin
-      fail("host_irq low with IRQ_STATUS.frame_start set and enabled");
+      fail("host_irq low with IRQ_STATUS.frame_start and statistics set and enabled");
     end
     @(posedge reg_clk);
     #(2.0);
@@ -704,7 +710,7 @@
     core_rst_n = 1'b1;
     frame_start_set = 1'b0;
     expect_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF,
-                    "IRQ_STATUS after a core reset with frame_start set");
+                    "IRQ_STATUS after a core reset with frame_start and statistics set");
     expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a core reset");
     reg_cycles(5);
     if (host_irq !== 1'b0) begin
@@ -712,6 +718,94 @@
     end
   endtask
 
+  // The first statistics interrupt after a restart, with statistics enabled alone
+  // from before CONTROL.enable. The restart loads DELAY_STAT with 0, which is no
+  // event. STAT_COUNT counts up about 40 cycles before DELAY_STAT is loaded, so a
+  // poll may find the count up and DELAY_STAT still 0. Neither the bit nor host_irq
+  // may come ahead of the load, and a loaded DELAY_STAT must be followed by the bit.
+  task automatic statistics_after_restart(input logic [31:0] enables);
+    logic [31:0] count;
+    logic [31:0] delay = 0;
+    logic [31:0] status = 0;
+    logic [31:0] value;
+    realtime start_ns;
+    realtime before_ns = 0.0;
+    realtime after_ns = 0.0;
+    int polls = 0;
+    bit irq;
+    bit window_seen = 1'b0;
+
+    expect_register(IRQ_ENABLE, IRQ_STATISTICS, 32'hFFFF_FFFF, "IRQ_ENABLE over the restart");
+    if (host_irq !== 1'b0) begin
+      fail("host_irq high after the restart, with statistics enabled alone and clear");
+    end
+
+    // slow polls until frame lock, since no symbol reaches the statistics before it
+    while (!status[7] && error_count == 0) begin
+      if (!status[3]) begin
+        reg_cycles(100);
+      end
+      polls++;
+      read_register(STAT_COUNT, count);
+
+      start_ns = $realtime;
+      irq = host_irq;
+      read_register(DELAY_STAT, delay);
+      if (delay == 0) begin
+        if (irq) begin
+          fail("host_irq high before DELAY_STAT was loaded");
+        end
+        before_ns = start_ns;
+        if (count != 0 && !window_seen) begin
+          note($sformatf("STAT_COUNT %0d with DELAY_STAT still 0", count));
+          window_seen = 1'b1;
+        end
+      end else if (after_ns == 0.0) begin
+        after_ns = $realtime;
+      end
+
+      irq = host_irq;
+      read_register(IRQ_STATUS, status);
+      if ((status & ~(IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_STATISTICS)) != 0) begin
+        fail($sformatf("IRQ_STATUS 0x%08h in the first run after the restart", status));
+      end
+      if (irq && !status[7]) begin
+        fail("host_irq high with IRQ_STATUS.statistics clear");
+      end
+      if (delay != 0 && !status[7]) begin
+        fail("IRQ_STATUS.statistics clear after DELAY_STAT was read loaded");
+      end
+      if (status[7] && after_ns == 0.0) begin
+        after_ns = $realtime;
+      end
+    end
+    stop_on_error();
+
+    // host_irq within five reg_clk cycles of the load, which lies between the
+    // last poll that found DELAY_STAT at 0 and the first read that saw the load
+    while (host_irq !== 1'b1 && $realtime < after_ns + 5 * REG_PERIOD_NS) begin
+      @(posedge reg_clk);
+    end
+    if (host_irq !== 1'b1) begin
+      fail("host_irq low five reg_clk cycles after the DELAY_STAT load was seen");
+    end
+    note($sformatf("statistics: DELAY_STAT loaded %0.1f to %0.1f ns, host_irq rose at %0.1f ns, %0d polls",
+                   before_ns, after_ns, irq_rise_ns, polls));
+
+    // all three statistics of the run are in place
+    expect_register(IRQ_STATUS, IRQ_STATISTICS, IRQ_STATISTICS, "IRQ_STATUS.statistics on the next read");
+    expect_register(STAT_COUNT, 32'd1, 32'hFFFF_FFFF, "STAT_COUNT at the first statistics interrupt");
+    foreach (STATISTICS[index]) begin
+      read_register(STATISTICS[index], value);
+      if (value == 0) begin
+        fail($sformatf("statistics register 0x%03h still 0 at the first statistics interrupt",
+                       STATISTICS[index]));
+      end
+    end
+    write_register(IRQ_ENABLE, enables);
+    stop_on_error();
+  endtask
+
   // One mode from reset to its last expected symbol
   task automatic run_mode(input string name);
     mode_case(name, 1'b1, 1'b0);
@@ -728,20 +822,21 @@
       frame_start_set = 1'b0;
       expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     end
-    set_up(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
+    set_up(IRQ_STATISTICS);
     start_checking();
     enable_block();
     if (!from_reset && (run_on || case_frames > 0)) begin
       clear_frame_start();
     end
-    if (case_frames > 0) begin
-      fork
-        stream_case();
-        frame_start_in_case();
-      join
-    end else begin
+    fork
       stream_case();
-    end
+      begin
+        statistics_after_restart(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
+        if (case_frames > 0) begin
+          frame_start_in_case();
+        end
+      end
+    join
     finish_case();
     check_lock_events();
     if (name == "mode_c") begin
@@ -1260,9 +1355,10 @@
         if (second[15:0] - first[15:0] > 1) begin
           fail($sformatf("OUTPUT_COUNT went from %0d to %0d over a write", first, second));
         end
-        write_register(IRQ_ENABLE, 32'hFFFF_FF80 | IRQ_FRAME_START | IRQ_COEF_ERROR);
-        expect_register(IRQ_ENABLE, IRQ_FRAME_START | IRQ_COEF_ERROR, 32'hFFFF_FFFF,
+        write_register(IRQ_ENABLE, 32'hFFFF_FF00 | IRQ_STATISTICS | IRQ_FRAME_START | IRQ_COEF_ERROR);
+        expect_register(IRQ_ENABLE, IRQ_STATISTICS | IRQ_FRAME_START | IRQ_COEF_ERROR, 32'hFFFF_FFFF,
                         "IRQ_ENABLE unlisted bits");
+        write_register(IRQ_ENABLE, IRQ_FRAME_START | IRQ_COEF_ERROR);
         write_register(CLASS, 32'hFFFF_FFF0 | class_value);
         expect_register(CLASS, class_value, 32'hFFFF_FFFF, "CLASS unlisted bits");
         write_register(COEF_ADDR, 32'hFFFF_FFFF);
@@ -1306,6 +1402,10 @@
         write_register(IRQ_STATUS, IRQ_ACQUIRED);
         expect_register(IRQ_STATUS, IRQ_FRAME_LOCKED, IRQ_ALL,
                         "IRQ_STATUS after acquired was cleared");
+
+        // Statistics are taken only once the pilot history is full after frame
+        // lock, so none has been loaded yet and IRQ_STATUS.statistics is clear.
+        expect_register(STAT_COUNT, 32'h0, 32'hFFFF_FFFF, "STAT_COUNT before the pilot history is full");
       end
     join
     stop_on_error();
@@ -1455,6 +1555,7 @@
 
   task automatic run_workload();
     string segments [5] = '{"mode_a", "mode_b", "workload_c", "mode_d", "mode_e"};
+    logic [31:0] kept;
     foreach (segments[index]) begin
       if (segments[index] != "workload_c") begin
         mode_case(segments[index], index == 0, index > 0);
@@ -1466,6 +1567,8 @@
         clear_frame_start();
         stream_case();
         finish_case();
+        expect_register(IRQ_STATUS, IRQ_STATISTICS, IRQ_STATISTICS,
+                        "IRQ_STATUS.statistics with only error events enabled");
         if (host_irq !== 1'b0) begin
           fail("host_irq high with only error events enabled");
         end
@@ -1475,12 +1578,17 @@
         frame_start_after_case(ERROR_ENABLES);
         flush_and_check();
       end
-      write_register(IRQ_STATUS, IRQ_ALL & ~IRQ_FRAME_START);
-      expect_register(IRQ_STATUS, frame_start_set ? IRQ_FRAME_START : 32'h0, 32'hFFFF_FFFF,
-                      "IRQ_STATUS after the other bits were cleared");
+      // statistics is cleared for the next restart, and kept after the last
+      // case for the core reset
+      kept = (index == $size(segments) - 1) ? IRQ_STATISTICS : 32'h0;
+      if (frame_start_set) begin
+        kept |= IRQ_FRAME_START;
+      end
+      write_register(IRQ_STATUS, IRQ_ALL & ~(kept | IRQ_FRAME_START));
+      expect_register(IRQ_STATUS, kept, 32'hFFFF_FFFF, "IRQ_STATUS after the other bits were cleared");
       reg_cycles(5);
       if (host_irq !== 1'b0) begin
-        fail("host_irq high with frame_start alone set and not enabled");
+        fail("host_irq high with only frame_start or statistics set, neither enabled");
       end
     end
     check_frame_start_reset();
--- a/tests/unit/control/reg_port_tb.sv
+++ b/tests/unit/control/reg_port_tb.sv
@@ -17,8 +17,8 @@
   localparam logic [9:0] ADDRESS_BACKOFF    = 10'h020;
   localparam logic [9:0] ADDRESS_UNUSED     = 10'h3A5;
 
-  // Revision 2
-  localparam logic [31:0] ID_VALUE = 32'h4842_0002;
+  // Revision 3
+  localparam logic [31:0] ID_VALUE = 32'h4842_0003;
 
   // Clocks with an odd ratio, so the crossing meets every phase
   logic core_clk = 1'b0;
@@ -131,6 +131,7 @@
   logic        rate_error;
   logic [8:0]  window_backoff;
   logic        spacing_error_clear;
+  logic        delay_loaded;
 
   // A unit register at 0x030 on the register bus, read straight from the address
   logic [31:0] unit_register;
@@ -187,6 +188,7 @@
     .symbol_taken              (symbol_taken),
     .symbol_sent               (symbol_sent),
     .frame_sent                (frame_sent),
+    .delay_loaded              (delay_loaded),
     .readout_abort             (readout_abort),
     .flush_done                (flush_done),
     .rate_error                (rate_error),
@@ -282,6 +284,37 @@
     .read_data  (taps_read_data)
   );
 
+  // DELAY_STAT loads: a pulse of the bench's own, one in the restart cycle, or
+  // one placed a number of core_clk cycles after the access_request of an
+  // access to delay_address. Offset 1 is the cycle of register_request, in
+  // which a write takes effect and a read's pipeline starts.
+  logic       delay_pulse = 1'b0;
+  bit         delay_on_restart = 1'b0;
+  int         delay_offset = -1;
+  logic [9:0] delay_address = ADDRESS_IRQ_STATUS;
+  logic       access_placed;
+  logic [7:1] access_later = '0;
+  int         delay_loads = 0;
+  int         restart_loads = 0;
+
+  assign access_placed = access_request && access_address == delay_address;
+  assign delay_loaded = delay_pulse | (delay_on_restart & restart) | (delay_offset == 0 && access_placed)
+                      | (delay_offset > 0 && delay_offset < 8 && access_later[delay_offset]);
+
+  always @(posedge core_clk) begin
+    access_later <= {access_later[6:1], access_placed};
+    if (core_reset_n && delay_loaded) begin
+      delay_loads++;
+      restart_loads += int'(restart);
+    end
+  end
+
+  realtime irq_rise_time = 0;
+
+  always @(posedge host_irq) begin
+    irq_rise_time = $realtime;
+  end
+
   // Checks
   int checks = 0;
   int errors = 0;
@@ -405,6 +438,14 @@
                     fft_clock_enable, store_clock_enable, estimator_clock_enable, readout_clock_enable));
   endtask
 
+  // One DELAY_STAT load, sampled at the next core_clk edge
+  task automatic load_delay();
+    @(negedge core_clk);
+    delay_pulse <= 1'b1;
+    @(negedge core_clk);
+    delay_pulse <= 1'b0;
+  endtask
+
   // Waits for the edge after a reset release, then starts an access there
   task automatic release_reg_reset();
     @(negedge reg_clk);
@@ -423,6 +464,8 @@
   logic [31:0] value;
   logic [31:0] read_back;
   bit          completed;
+  realtime     rise_least;
+  realtime     rise_most;
 
   initial begin
     #95;
@@ -432,6 +475,8 @@
     // access in the first reg_clk cycle after the reg reset ends
     release_reg_reset();
     expect_register(ADDRESS_ID, ID_VALUE);
+    expect_register(ADDRESS_IRQ_STATUS, 32'd0);
+    expect_register(ADDRESS_IRQ_ENABLE, 32'd0);
 
     // plain registers
     expect_register(ADDRESS_STATUS, 32'h0000_0002);
@@ -452,7 +497,7 @@
     write_register(ADDRESS_ID, 32'd0);
     expect_register(ADDRESS_ID, ID_VALUE);
     write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(ADDRESS_IRQ_ENABLE, 32'h0000_007F);
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h0000_00FF);
     write_register(ADDRESS_IRQ_ENABLE, 32'd0);
     check_clocks_stopped("after the first accesses");
 
@@ -501,6 +546,110 @@
     write_register(ADDRESS_IRQ_STATUS, 32'h0000_0002);
     check_clocks_stopped("once the flush has ended");
 
+    // Statistics interrupt: enabled but clear leaves host_irq low
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0080);
+    repeat (6) @(posedge reg_clk);
+    check(!interrupt_request && !host_irq, "host_irq low with statistics enabled and clear");
+
+    // set at the edge that samples the load, so the request follows one edge
+    // later, and host_irq within five reg_clk cycles, at eight phases
+    for (int phase = 0; phase < 8; phase++) begin
+      realtime load_time;
+      realtime rise;
+      #(phase * 2.9);
+      @(negedge core_clk);
+      delay_pulse <= 1'b1;
+      check(!interrupt_request, "no interrupt request before the load");
+      @(posedge core_clk);
+      load_time = $realtime;
+      @(negedge core_clk);
+      delay_pulse <= 1'b0;
+      check(!interrupt_request, "no interrupt request in the cycle of the load");
+      @(negedge core_clk);
+      check(interrupt_request, "interrupt request one core_clk edge after the load");
+      repeat (6) @(posedge reg_clk);
+      rise = irq_rise_time - load_time;
+      check(host_irq, "host_irq after the load");
+      check(rise > 0 && rise <= 5 * 20.0, $sformatf("host_irq rose %0.3f ns after the load, at most five reg_clk cycles", rise));
+      rise_least = (phase == 0 || rise < rise_least) ? rise : rise_least;
+      rise_most = (phase == 0 || rise > rise_most) ? rise : rise_most;
+      write_register(ADDRESS_IRQ_STATUS, 32'h0000_007F);
+      expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
+      write_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
+      expect_register(ADDRESS_IRQ_STATUS, 32'd0);
+      repeat (6) @(posedge reg_clk);
+      check(!host_irq, "host_irq low after statistics was cleared");
+    end
+    $display("reg_port_tb: host_irq rose %0.3f to %0.3f ns after a statistics load", rise_least, rise_most);
+
+    // A load in the cycle of a clearing write wins. One cycle earlier the
+    // write clears what the load set.
+    for (int set_before = 0; set_before < 2; set_before++) begin
+      for (int offset = 0; offset < 3; offset++) begin
+        int loads;
+        if (set_before == 1) begin
+          load_delay();
+        end
+        loads = delay_loads;
+        delay_address = ADDRESS_IRQ_STATUS;
+        delay_offset = offset;
+        write_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
+        delay_offset = -1;
+        check(delay_loads == loads + 1, "one load placed against the clearing write");
+        read_register(ADDRESS_IRQ_STATUS, value);
+        check(value == (offset == 0 ? 32'd0 : 32'h0000_0080),
+              $sformatf("IRQ_STATUS 0x%08x after a load %0d cycles after access_request of a clearing write (bit %s before)",
+                        value, offset, set_before == 1 ? "set" : "clear"));
+        write_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
+      end
+    end
+
+    // A read whose access meets the load gives the bit either before or after
+    // it, and the next read has it
+    begin
+      int newer = 0;
+      int older = 0;
+      for (int offset = 0; offset < 8; offset++) begin
+        delay_address = ADDRESS_IRQ_STATUS;
+        delay_offset = offset;
+        read_register(ADDRESS_IRQ_STATUS, value);
+        delay_offset = -1;
+        check(value == 32'd0 || value == 32'h0000_0080,
+              $sformatf("IRQ_STATUS read 0x%08x with a load %0d cycles after its access_request", value, offset));
+        if (value == 32'h0000_0080) begin
+          check(older == 0, $sformatf("a read with the load %0d cycles in saw it, one with it earlier did not", offset));
+          newer++;
+        end else begin
+          older++;
+        end
+        expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
+        write_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
+      end
+      check(newer > 0 && older > 0, "reads met the load both before and after they took their data");
+      $display("reg_port_tb: %0d of 8 reads with a load in their access saw it", newer);
+    end
+
+    // The restart loads the delay statistics with 0, which is no event
+    restart_loads = 0;
+    delay_on_restart = 1'b1;
+    write_register(ADDRESS_CONTROL, 32'd1);
+    delay_on_restart = 1'b0;
+    check(restart_loads == 1, "one load placed in the restart cycle");
+    repeat (6) @(posedge reg_clk);
+    check(!host_irq, "host_irq low after a restart with statistics enabled");
+    expect_register(ADDRESS_IRQ_STATUS, 32'd0);
+    load_delay();
+    repeat (6) @(posedge reg_clk);
+    check(host_irq, "host_irq after the first load that follows the restart");
+    expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
+    write_register(ADDRESS_IRQ_ENABLE, 32'd0);
+    write_register(ADDRESS_CONTROL, 32'd0);
+    repeat (6) @(posedge reg_clk);
+    check(!host_irq, "host_irq low with statistics set and not enabled");
+    expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0082);
+    write_register(ADDRESS_IRQ_STATUS, 32'h0000_0082);
+    check_clocks_stopped("after the statistics checks");
+
     // Reg reset alone, at every point of a write
     for (int step = 0; step < 64; step++) begin
       logic [31:0] old_mode;
@@ -592,17 +741,20 @@
     check(completed && value == ID_VALUE, "read of ID in the first cycle after a core reset");
     expect_register(ADDRESS_MODE, 32'd0);
 
-    // Interrupt cleared by a core reset
-    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0010);
+    // Interrupts and their enables cleared by a core reset
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0090);
     write_register(ADDRESS_CONTROL, 32'd1);
     write_register(ADDRESS_COEF_DATA, 32'd0);
+    load_delay();
     repeat (6) @(posedge reg_clk);
     check(host_irq == 1'b1, "host_irq raised before the core reset");
+    expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0090);
     core_rst_n <= 1'b0;
     repeat (4) @(posedge reg_clk);
     check(host_irq == 1'b0, "host_irq cleared within four reg_clk cycles of a core reset");
     release_core_reset();
     expect_register(ADDRESS_IRQ_ENABLE, 32'd0);
+    expect_register(ADDRESS_IRQ_STATUS, 32'd0);
 
     // both outcomes of a cut-off access must have been met
     check(cut_writes_taken > 0 && cut_writes_taken < 64, "reg reset met writes both taken and dropped");
