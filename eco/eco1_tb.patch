--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -157,7 +157,7 @@
   localparam logic [9:0] POWER_STAT       = 10'h03C;
   localparam logic [9:0] STAT_COUNT       = 10'h03D;
 
-  localparam logic [31:0] ID_VALUE = 32'h4842_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4842_0002;
 
   localparam logic [31:0] ENABLE  = 32'h1;
   localparam logic [31:0] RESTART = 32'h2;
@@ -174,7 +174,8 @@
   localparam logic [31:0] IRQ_FRAME_LOCKED = 32'h08;
   localparam logic [31:0] IRQ_COEF_ERROR   = 32'h10;
   localparam logic [31:0] IRQ_RATE_ERROR   = 32'h20;
-  localparam logic [31:0] IRQ_ALL          = 32'h3F;
+  localparam logic [31:0] IRQ_FRAME_START  = 32'h40;
+  localparam logic [31:0] IRQ_ALL          = 32'h7F;
 
   localparam logic [31:0] TAP_MEMORY = 32'h1_0000;
 
@@ -184,6 +185,8 @@
   // Carriers and pilot period of each mode, from the specification's mode table
   localparam int CARRIERS [5] = '{229, 207, 139, 89, 213};
   localparam int PILOT_PERIOD [5] = '{5, 3, 2, 3, 4};
+  localparam int FRAME_SYMBOLS [5] = '{15, 15, 20, 24, 40};
+  localparam int SYMBOL_SAMPLES [5] = '{1280, 1280, 880, 800, 480};
 
   // Run state
   string case_root;
@@ -197,6 +200,14 @@
     cycle <= cycle + 1;
   end
 
+  // IRQ_STATUS.frame_start as the bench expects it, and the last rise of host_irq
+  bit frame_start_set = 1'b0;
+  realtime irq_rise_ns = 0.0;
+
+  always @(posedge host_irq) begin
+    irq_rise_ns = $realtime;
+  end
+
   // A run that hangs is cut off here. Each run raises the limit by what its cases need.
   always @(posedge core_clk) begin
     if (!run_over && cycle > watchdog_cycles) begin
@@ -404,15 +415,11 @@
     end
   endtask
 
-  // Checks the counters against the case, flushes and checks DISCARD_COUNT.
-  task automatic check_counters_and_flush();
-    check_counters();
-    flush_and_check();
-  endtask
-
   task automatic check_counters();
     expect_register(OUTPUT_COUNT, case_symbols, 32'hFFFF, "OUTPUT_COUNT at the end of the case");
     expect_register(FRAME_COUNT, case_frames, 32'hFFFF, "FRAME_COUNT at the end of the case");
+    expect_register(IRQ_STATUS, frame_start_set ? IRQ_FRAME_START : 32'h0, IRQ_FRAME_START,
+                    "IRQ_STATUS.frame_start at the end of the case");
     expect_register(OVERRUN_COUNT, 0, 32'hFFFF, "OVERRUN_COUNT at the end of the case");
     expect_register(STATUS, RUNNING | ACQUIRED | FRAME_LOCKED | OUTPUT | (case_mode << 8),
                     32'h71F, "STATUS at the end of the case");
@@ -575,28 +582,166 @@
     if (host_irq !== 1'b1) begin
       fail("host_irq low after acquisition and frame lock with both enabled");
     end
-    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED, IRQ_ALL,
+    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED |
+                    (frame_start_set ? IRQ_FRAME_START : 32'h0), IRQ_ALL,
                     "IRQ_STATUS at the end of the case");
   endtask
 
+  function automatic int first_frame_symbol();
+    for (int symbol = 0; symbol < case_symbols; symbol++) begin
+      if (u_east.expected[symbol * CARRIERS[case_mode]][0]) begin
+        return symbol;
+      end
+    end
+    return -1;
+  endfunction
+
+  // The next frame start on the east port, with frame_start enabled alone. FRAME_COUNT
+  // counts up 37 cycles before the carrier is presented, which is 38 before the first
+  // edge that sees car_valid, and host_irq must rise within five reg_clk cycles after
+  // that cycle. One core_clk cycle is allowed either side for where the count starts.
+  task automatic check_frame_start(input int frames_before, input logic [31:0] enables);
+    int seen = u_east.frame_starts;
+    realtime count_ns;
+
+    write_register(IRQ_ENABLE, IRQ_FRAME_START);
+    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED, 32'hFFFF_FFFF,
+                    "IRQ_STATUS before the frame start");
+    expect_register(FRAME_COUNT, frames_before, 32'hFFFF, "FRAME_COUNT before the frame start");
+    if (host_irq !== 1'b0) begin
+      fail("host_irq high before the frame start, with frame_start enabled alone");
+    end
+    stop_on_error();
+
+    while (u_east.frame_starts == seen && error_count == 0) begin
+      @(u_east.carrier_taken);
+    end
+    count_ns = u_east.frame_start_ns - 38 * core_period_ns;
+    if (host_irq !== 1'b1) begin
+      fail("host_irq low at car_frame_start, with frame_start enabled alone");
+    end else if (irq_rise_ns <= count_ns - core_period_ns ||
+                 irq_rise_ns > count_ns + 2 * core_period_ns + 5 * REG_PERIOD_NS) begin
+      fail($sformatf("host_irq rose %0.1f ns after FRAME_COUNT counted up, outside -%0.1f to %0.1f ns",
+                     irq_rise_ns - count_ns, core_period_ns,
+                     2 * core_period_ns + 5 * REG_PERIOD_NS));
+    end
+    note($sformatf("frame start: host_irq rose %0.1f ns after FRAME_COUNT counted up",
+                   irq_rise_ns - count_ns));
+    expect_register(FRAME_COUNT, frames_before + 1, 32'hFFFF, "FRAME_COUNT after the frame start");
+    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_FRAME_START, 32'hFFFF_FFFF,
+                    "IRQ_STATUS after the frame start");
+    frame_start_set = 1'b1;
+
+    // a write of 0 leaves it, and without its enable it raises no interrupt
+    write_register(IRQ_STATUS, 32'h0);
+    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_FRAME_START, 32'hFFFF_FFFF,
+                    "IRQ_STATUS.frame_start after a write of 0");
+    write_register(IRQ_ENABLE, IRQ_ALL & ~(IRQ_FRAME_START | IRQ_ACQUIRED | IRQ_FRAME_LOCKED));
+    reg_cycles(5);
+    if (host_irq !== 1'b0) begin
+      fail("host_irq high with IRQ_STATUS.frame_start set but not enabled");
+    end
+    write_register(IRQ_ENABLE, enables);
+    stop_on_error();
+  endtask
+
+  // Runs in parallel with the stream of a case that sends a frame start.
+  task automatic frame_start_in_case();
+    int first = first_frame_symbol();
+    while (u_east.symbol < first - 1 && error_count == 0) begin
+      @(u_east.carrier_taken);
+    end
+    check_frame_start(0, IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
+  endtask
+
+  // Zero samples after the case until the next frame start has been sent. The frame
+  // lock is kept to the next restart, so the schedule goes on without a signal.
+  task automatic frame_start_after_case(input logic [31:0] enables);
+    int fill = (FRAME_SYMBOLS[case_mode] + PILOT_PERIOD[case_mode] + 1) * SYMBOL_SAMPLES[case_mode];
+
+    note("zero samples after the case, to the next frame start");
+    u_east.comparing = 1'b0;
+    u_west.append_zeros(fill);
+    watchdog_cycles = cycle + longint'(fill) * info[6] + 200_000;
+    fork
+      u_west.send_all();
+      begin
+        check_frame_start(case_frames, enables);
+        u_west.stop();
+      end
+    join
+  endtask
+
+  // Cleared by a write of 1 after a restart, which must have kept it
+  task automatic clear_frame_start();
+    expect_register(IRQ_STATUS, frame_start_set ? IRQ_FRAME_START : 32'h0, IRQ_FRAME_START,
+                    "IRQ_STATUS.frame_start kept over the restart");
+    write_register(IRQ_STATUS, IRQ_FRAME_START);
+    expect_register(IRQ_STATUS, 32'h0, IRQ_FRAME_START, "IRQ_STATUS.frame_start after a write of 1");
+    frame_start_set = 1'b0;
+  endtask
+
+  // A core reset clears frame_start and its enable, and host_irq falls.
+  task automatic check_frame_start_reset();
+    write_register(IRQ_ENABLE, IRQ_FRAME_START);
+    reg_cycles(5);
+    if (host_irq !== 1'b1) begin
+      fail("host_irq low with IRQ_STATUS.frame_start set and enabled");
+    end
+    @(posedge reg_clk);
+    #(2.0);
+    core_rst_n = 1'b0;
+    for (int count = 1; count <= 6; count++) begin
+      @(posedge reg_clk);
+      #(1.0);
+      if (count >= 4 && host_irq !== 1'b0) begin
+        fail($sformatf("host_irq still high %0d reg_clk cycles into the core reset", count));
+        break;
+      end
+    end
+    @(posedge core_clk);
+    #(1.0);
+    core_rst_n = 1'b1;
+    frame_start_set = 1'b0;
+    expect_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF,
+                    "IRQ_STATUS after a core reset with frame_start set");
+    expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a core reset");
+    reg_cycles(5);
+    if (host_irq !== 1'b0) begin
+      fail("host_irq high after the core reset");
+    end
+  endtask
+
   // One mode from reset to its last expected symbol
   task automatic run_mode(input string name);
-    mode_case(name, 1'b1);
+    mode_case(name, 1'b1, 1'b0);
     $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
   endtask
 
   // A mode case from reset, or from the idle state after an earlier case's flush,
-  // in which case enable restarts the block in the new mode.
-  task automatic mode_case(input string name, input bit from_reset);
+  // in which case enable restarts the block in the new mode. With run_on, zero
+  // samples follow the case up to the next frame start.
+  task automatic mode_case(input string name, input bit from_reset, input bit run_on);
     load_case(name);
     if (from_reset) begin
       reset_block();
+      frame_start_set = 1'b0;
       expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     end
     set_up(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
     start_checking();
     enable_block();
-    stream_case();
+    if (!from_reset && (run_on || case_frames > 0)) begin
+      clear_frame_start();
+    end
+    if (case_frames > 0) begin
+      fork
+        stream_case();
+        frame_start_in_case();
+      join
+    end else begin
+      stream_case();
+    end
     finish_case();
     check_lock_events();
     if (name == "mode_c") begin
@@ -608,6 +753,9 @@
     if (name == "mode_e") begin
       check_spacing_rule();
     end
+    if (run_on) begin
+      frame_start_after_case(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
+    end
     flush_and_check();
   endtask
 
@@ -851,7 +999,8 @@
   // acknowledge and once after host_ack has risen. Processing must go on bit-exact.
   localparam logic [31:0] CUT_ENABLES = IRQ_OVERRUN | IRQ_FRAME_LOCKED | IRQ_RATE_ERROR;
   localparam logic [31:0] IGNORED_ENABLES = IRQ_COEF_ERROR;
-  localparam logic [31:0] ACKED_ENABLES = IRQ_IDLE | IRQ_ACQUIRED | IRQ_FRAME_LOCKED;
+  localparam logic [31:0] ACKED_ENABLES = IRQ_IDLE | IRQ_ACQUIRED | IRQ_FRAME_LOCKED |
+                                          IRQ_FRAME_START;
   localparam logic [31:0] CORE_CUT_ENABLES = IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_COEF_ERROR;
 
   // Waits for the middle of a readout, or goes on at once when none is left.
@@ -1111,8 +1260,9 @@
         if (second[15:0] - first[15:0] > 1) begin
           fail($sformatf("OUTPUT_COUNT went from %0d to %0d over a write", first, second));
         end
-        write_register(IRQ_ENABLE, 32'hFFFF_FFC0 | IRQ_COEF_ERROR);
-        expect_register(IRQ_ENABLE, IRQ_COEF_ERROR, 32'hFFFF_FFFF, "IRQ_ENABLE unlisted bits");
+        write_register(IRQ_ENABLE, 32'hFFFF_FF80 | IRQ_FRAME_START | IRQ_COEF_ERROR);
+        expect_register(IRQ_ENABLE, IRQ_FRAME_START | IRQ_COEF_ERROR, 32'hFFFF_FFFF,
+                        "IRQ_ENABLE unlisted bits");
         write_register(CLASS, 32'hFFFF_FFF0 | class_value);
         expect_register(CLASS, class_value, 32'hFFFF_FFFF, "CLASS unlisted bits");
         write_register(COEF_ADDR, 32'hFFFF_FFFF);
@@ -1299,17 +1449,21 @@
   // flush, a coefficient reload and a restart. The mode cases run here with the
   // checks of a mode run, so that each mode's acquisition and fill is simulated
   // once. workload_c, with the slow sample clock, runs with only the error events
-  // enabled.
+  // enabled. Only mode_a sends a frame start, so every later case goes on with zero
+  // samples to its next one.
+  localparam logic [31:0] ERROR_ENABLES = IRQ_OVERRUN | IRQ_RATE_ERROR | IRQ_COEF_ERROR;
+
   task automatic run_workload();
     string segments [5] = '{"mode_a", "mode_b", "workload_c", "mode_d", "mode_e"};
     foreach (segments[index]) begin
       if (segments[index] != "workload_c") begin
-        mode_case(segments[index], index == 0);
+        mode_case(segments[index], index == 0, index > 0);
       end else begin
         load_case(segments[index]);
-        set_up(IRQ_OVERRUN | IRQ_RATE_ERROR | IRQ_COEF_ERROR);
+        set_up(ERROR_ENABLES);
         start_checking();
         enable_block();
+        clear_frame_start();
         stream_case();
         finish_case();
         if (host_irq !== 1'b0) begin
@@ -1317,10 +1471,19 @@
         end
         check_unit_status();
         check_model_status();
-        check_counters_and_flush();
+        check_counters();
+        frame_start_after_case(ERROR_ENABLES);
+        flush_and_check();
+      end
+      write_register(IRQ_STATUS, IRQ_ALL & ~IRQ_FRAME_START);
+      expect_register(IRQ_STATUS, frame_start_set ? IRQ_FRAME_START : 32'h0, 32'hFFFF_FFFF,
+                      "IRQ_STATUS after the other bits were cleared");
+      reg_cycles(5);
+      if (host_irq !== 1'b0) begin
+        fail("host_irq high with frame_start alone set and not enabled");
       end
-      write_register(IRQ_STATUS, IRQ_ALL);
     end
+    check_frame_start_reset();
     $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
   endtask
 
--- a/tb/tb_carrier_checker.sv
+++ b/tb/tb_carrier_checker.sv
@@ -58,6 +58,11 @@
   logic [66:0] held_word;
   bit held = 1'b0;
   longint offer_cycle = 0;
+  realtime offer_ns = 0.0;
+
+  // Frame starts taken, and the time at which the last one was first presented
+  int frame_starts = 0;
+  realtime frame_start_ns = 0.0;
 
   // With car_ready high throughout, the interface document puts the carriers of a
   // symbol 12 cycles apart, so the last is presented 12 (C - 1) after the first.
@@ -131,6 +136,7 @@
     symbols_done = 0;
     carriers_seen = 0;
     cut_symbols = 0;
+    frame_starts = 0;
     latency_seen = 0;
     accepted_last = -1;
     held = 1'b0;
@@ -216,6 +222,10 @@
       fail("first carrier without car_symbol_start");
       symbol = 0;
     end
+    if (seen[0]) begin
+      frame_starts++;
+      frame_start_ns = offer_ns;
+    end
     if (carrier >= carriers_per_symbol && carriers_per_symbol != 0) begin
       fail($sformatf("symbol %0d has more than %0d carriers", symbol, carriers_per_symbol));
     end
@@ -291,6 +301,7 @@
         end
         if (car_valid === 1'b1 && !held) begin
           offer_cycle = cycle;
+          offer_ns = $realtime;
         end
         if (car_valid === 1'b1 && car_ready) begin
           take(word);
--- a/tb/tb_sample_driver.sv
+++ b/tb/tb_sample_driver.sv
@@ -61,6 +61,15 @@
     next_sample = 0;
   endtask
 
+  // Zero samples after the case, for runs that go on past its end
+  task automatic append_zeros(input int count);
+    while (count > 0 && sample_count < MAX_SAMPLES) begin
+      samples[sample_count] = '0;
+      sample_count++;
+      count--;
+    end
+  endtask
+
   task automatic pace(input int most, input logic [31:0] seed);
     spacing_max = most;
     pacing_state = (seed == 0) ? 32'd1 : seed;
