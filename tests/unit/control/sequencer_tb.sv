// Sequencer test against a scripted phase timing: release count, fill,
// slots, frame flag, class commit, overrun, input rate error, flush,
// restart in a new mode and the clock gate enables
module sequencer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRONTEND_DELAY = 22;
  localparam int READOUT_DELAY = 12;
  localparam int FFT_CYCLES = 4000;
  localparam int PILOT_CYCLES = 600;
  localparam int TIME_CYCLES = 500;
  localparam int READOUT_CYCLES = 2500;
  localparam int SYMBOL_CYCLES = 12000;

  // L_mode of the interface document
  function automatic int latency(input int mode_code);
    case (mode_code)
      0: return 13800;
      1: return 8500;
      2: return 12600;
      3: return 6900;
      default: return 6800;
    endcase
  endfunction

  function automatic int period_of(input int mode_code);
    case (mode_code)
      0: return 5;
      1: return 3;
      2: return 2;
      3: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int frame_of(input int mode_code);
    case (mode_code)
      0: return 15;
      1: return 15;
      2: return 20;
      3: return 24;
      default: return 40;
    endcase
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever #4.3475 clk = ~clk;
  end

  // Stimulus
  logic       enable = 1'b0;
  logic       restart_request = 1'b0;
  logic [2:0] mode_setting = 3'd1;
  logic [1:0] doppler_setting = 2'd0;
  logic [1:0] delay_setting = 2'd0;
  logic       estimator_register_active = 1'b0;
  logic       frontend_register_active = 1'b0;
  logic       symbol_end = 1'b0;
  logic       acquired = 1'b0;
  logic       frame_locked = 1'b0;
  logic [5:0] symbol_in_frame = 6'd0;
  logic       fft_done = 1'b0;
  logic       pilot_done = 1'b0;
  logic       time_done = 1'b0;
  logic       readout_done = 1'b0;
  logic       history_clearing;
  logic [11:0] timing_shift = 12'd0;
  logic [11:0] shift_new;
  logic [11:0] shift_out;
  logic       window_moved;

  logic       run;
  logic       restart;
  logic [2:0] mode;
  logic       idle;
  logic       fft_start;
  logic       pilot_start;
  logic       time_start;
  logic       readout_start;
  logic       readout_abort;
  logic [2:0] slot_new;
  logic [2:0] slot_previous;
  logic [2:0] slot_out;
  logic       output_enable;
  logic       frame_first;
  logic [1:0] doppler_class;
  logic [1:0] delay_class;
  logic       symbol_taken;
  logic       symbol_sent;
  logic       frame_sent;
  logic       flush_done;
  logic       rate_error;
  logic       frontend_clock_enable;
  logic       fft_clock_enable;
  logic       store_clock_enable;
  logic       estimator_clock_enable;
  logic       readout_clock_enable;

  sequencer #(
    .FRONTEND_DELAY (FRONTEND_DELAY),
    .READOUT_DELAY  (READOUT_DELAY)
  ) u_sequencer (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .enable                    (enable),
    .restart_request           (restart_request),
    .mode_setting              (mode_setting),
    .doppler_setting           (doppler_setting),
    .delay_setting             (delay_setting),
    .estimator_register_active (estimator_register_active),
    .frontend_register_active  (frontend_register_active),
    .symbol_end                (symbol_end),
    .acquired                  (acquired),
    .frame_locked              (frame_locked),
    .symbol_in_frame           (symbol_in_frame),
    .fft_done                  (fft_done),
    .pilot_done                (pilot_done),
    .time_done                 (time_done),
    .readout_done              (readout_done),
    .history_clearing          (history_clearing),
    .timing_shift              (timing_shift),
    .run                       (run),
    .restart                   (restart),
    .mode                      (mode),
    .idle                      (idle),
    .fft_start                 (fft_start),
    .pilot_start               (pilot_start),
    .time_start                (time_start),
    .readout_start             (readout_start),
    .readout_abort             (readout_abort),
    .slot_new                  (slot_new),
    .slot_previous             (slot_previous),
    .slot_out                  (slot_out),
    .shift_new                 (shift_new),
    .shift_out                 (shift_out),
    .window_moved              (window_moved),
    .output_enable             (output_enable),
    .frame_first               (frame_first),
    .doppler_class             (doppler_class),
    .delay_class               (delay_class),
    .symbol_taken              (symbol_taken),
    .symbol_sent               (symbol_sent),
    .frame_sent                (frame_sent),
    .flush_done                (flush_done),
    .rate_error                (rate_error),
    .frontend_clock_enable     (frontend_clock_enable),
    .fft_clock_enable          (fft_clock_enable),
    .store_clock_enable        (store_clock_enable),
    .estimator_clock_enable    (estimator_clock_enable),
    .readout_clock_enable      (readout_clock_enable)
  );

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // History clear of 256 cycles after reset and restart, counted on the
  // estimator's gated clock as the unit counts it
  logic estimator_clk;
  logic estimator_gate_open;
  int   clear_left = 256;

  always_latch begin
    if (!clk) begin
      estimator_gate_open = estimator_clock_enable;
    end
  end

  assign estimator_clk = clk & estimator_gate_open;
  assign history_clearing = clear_left != 0;

  always @(posedge estimator_clk) begin
    if (restart) begin
      clear_left <= 256;
    end else if (clear_left != 0) begin
      clear_left <= clear_left - 1;
    end
  end

  // Cycle count and scripted units
  int cycle = 0;
  int stretch_fft_symbol = -1;
  int stall_symbol = -1;
  int stall_cycles = 0;

  int fft_left = 0;
  int pilot_left = 0;
  int time_left = 0;
  int readout_left = 0;

  // Expected state, kept from the starts that the sequencer gives
  int  symbol_index = -1;
  int  lock_symbol = 3;
  int  filled_symbols = 0;
  int  frame_index [0:63];
  int  symbol_end_cycle [0:63];
  int  expected_release = -1;
  int  readout_symbol = -1;
  bit  time_expected = 1'b0;
  int  pending_symbol_end = -1;
  int  abort_cycle = -10;
  int  taken_count = 0;
  int  start_count = 0;
  int  readout_count = 0;
  int  overrun_count = 0;
  int  rate_error_count = 0;
  logic [1:0] class_at_start = 2'd0;
  int  fft_symbol = -1;
  int  shift_steps = 0;
  int  shift_of [0:63];

  // Enables seen in the previous cycle
  logic fft_enable_before = 1'b0;
  logic estimator_enable_before = 1'b0;
  logic readout_enable_before = 1'b0;
  logic store_enable_before = 1'b0;
  logic fft_busy = 1'b0;
  logic pilot_busy = 1'b0;
  logic time_busy = 1'b0;
  logic readout_busy = 1'b0;
  int   drain_left = 0;

  always @(posedge clk) begin
    int p;
    int m;
    cycle <= cycle + 1;
    p = period_of(int'(mode));

    // Scripted phases: each done comes a fixed count after its start
    fft_done <= 1'b0;
    pilot_done <= 1'b0;
    time_done <= 1'b0;
    readout_done <= 1'b0;
    if (fft_start) begin
      fft_left <= FFT_CYCLES - 1 + ((symbol_index + 1 == stretch_fft_symbol) ? 1 : 0);
    end else if (fft_left > 0) begin
      fft_left <= fft_left - 1;
      if (fft_left == 1) begin
        fft_done <= 1'b1;
      end
    end
    if (pilot_start) begin
      pilot_left <= PILOT_CYCLES - 1;
    end else if (pilot_left > 0) begin
      pilot_left <= pilot_left - 1;
      if (pilot_left == 1) begin
        pilot_done <= 1'b1;
        if (symbol_index >= lock_symbol) begin
          frame_locked <= 1'b1;
          symbol_in_frame <= 6'((symbol_index - lock_symbol) % frame_of(int'(mode)));
        end
      end
    end
    if (time_start) begin
      time_left <= TIME_CYCLES - 1;
    end else if (time_left > 0) begin
      time_left <= time_left - 1;
      if (time_left == 1) begin
        time_done <= 1'b1;
      end
    end
    if (readout_start) begin
      readout_left <= READOUT_CYCLES - 1 + ((symbol_index - p == stall_symbol) ? stall_cycles : 0);
    end else if (readout_abort) begin
      readout_left <= 0;
    end else if (readout_left > 0) begin
      readout_left <= readout_left - 1;
      if (readout_left == 1) begin
        readout_done <= 1'b1;
      end
    end

    // Release and order of the phases
    if (symbol_end && run && acquired) begin
      pending_symbol_end <= cycle;
    end

    // The window shift steps at every other symbol end, back and forth
    if (symbol_end) begin
      shift_steps <= shift_steps + 1;
      timing_shift <= 12'((shift_steps / 2) % 5 * 3 - 6);
    end
    if (fft_start) begin
      symbol_index = symbol_index + 1;
      start_count++;
      m = symbol_index;
      symbol_end_cycle[m % 64] = pending_symbol_end;
      shift_of[m % 64] = int'(signed'(timing_shift));
      check(cycle == pending_symbol_end + 2, "fft_start two cycles after symbol_end");
      check(int'(slot_new) == m % (p + 1), $sformatf("slot_new %0d for symbol %0d", slot_new, m));
      check(int'(slot_out) == (m + 1) % (p + 1), $sformatf("slot_out %0d for symbol %0d", slot_out, m));
      if (m > 0) begin
        check(int'(slot_previous) == (m - 1) % (p + 1), $sformatf("slot_previous %0d for symbol %0d", slot_previous, m));
      end
      check(doppler_class == doppler_setting && delay_class == delay_setting, "classes committed with fft_start");
      class_at_start = doppler_class;
      time_expected = 1'b0;
    end
    if (!fft_start && symbol_index >= 0) begin
      check(doppler_class == class_at_start, "classes held between schedule starts");
    end
    if (pilot_done) begin
      m = symbol_index;
      if (m >= lock_symbol) begin
        frame_index[m % 64] = (m - lock_symbol) % frame_of(int'(mode));
        filled_symbols++;
      end
      time_expected = filled_symbols >= 4 * p;
    end
    if (pilot_start) begin
      m = symbol_index;
      check(int'(signed'(shift_new)) == shift_of[m % 64], $sformatf("shift_new %0d for symbol %0d", signed'(shift_new), m));
      check(window_moved == (m > 0 && shift_of[m % 64] != shift_of[(m + 63) % 64]),
            $sformatf("window_moved %b for symbol %0d", window_moved, m));
    end
    if (time_start) begin
      check(int'(signed'(shift_out)) == shift_of[(symbol_index - p) % 64],
            $sformatf("shift_out %0d for symbol %0d", signed'(shift_out), symbol_index - p));
      check(time_expected, $sformatf("time phase only once the history is full (symbol %0d)", symbol_index));
      expected_release = symbol_end_cycle[symbol_index % 64] + latency(int'(mode)) - FRONTEND_DELAY - READOUT_DELAY;
    end
    if (time_done && !time_expected) begin
      check(1'b0, "time phase ran before the history was full");
    end
    if (readout_start) begin
      m = symbol_index;
      readout_count++;
      check(cycle == expected_release,
            $sformatf("readout of symbol %0d at %0d cycles after symbol_end, expected %0d", m - p,
                      cycle - symbol_end_cycle[m % 64], expected_release - symbol_end_cycle[m % 64]));
      check(int'(slot_out) == (m - p) % (p + 1), "slot_out holds the symbol read out");
      readout_symbol = m - p;
    end
    if (symbol_sent) begin
      check(frame_sent == (frame_index[readout_symbol % 64] == 0), "frame_sent with the frame's first symbol");
      check(frame_first == (frame_index[readout_symbol % 64] == 0),
            $sformatf("frame_first %b for symbol %0d with l = %0d", frame_first, readout_symbol, frame_index[readout_symbol % 64]));
      check(output_enable, "output_enable with the readout");
    end
    if (readout_abort) begin
      overrun_count++;
      abort_cycle <= cycle;
    end
    if (abort_cycle == cycle - 1) begin
      check(fft_start, "readout_abort one cycle ahead of fft_start");
    end
    if (symbol_taken) begin
      taken_count++;
    end
    if (rate_error) begin
      rate_error_count++;
    end

    // Clock gates: open the cycle before each start and until the done
    if (fft_start) begin
      check(fft_enable_before && store_enable_before, "fft and store gates open the cycle before fft_start");
    end
    if (pilot_start || time_start) begin
      check(estimator_enable_before && store_enable_before, "estimator gate open the cycle before its start");
    end
    if (readout_start) begin
      check(readout_enable_before && estimator_enable_before && store_enable_before, "readout gates open the cycle before readout_start");
    end
    if (fft_start) begin
      fft_busy <= 1'b1;
    end else if (fft_done) begin
      fft_busy <= 1'b0;
    end
    if (pilot_start) begin
      pilot_busy <= 1'b1;
    end else if (pilot_done) begin
      pilot_busy <= 1'b0;
    end
    if (time_start) begin
      time_busy <= 1'b1;
    end else if (time_done) begin
      time_busy <= 1'b0;
    end
    if (readout_start) begin
      readout_busy <= 1'b1;
    end else if (readout_done || readout_abort) begin
      readout_busy <= 1'b0;
    end
    if (readout_abort) begin
      drain_left <= 3;
    end else if (drain_left > 0) begin
      drain_left <= drain_left - 1;
    end
    if (fft_busy || fft_start) begin
      check(fft_clock_enable && store_clock_enable && frontend_clock_enable, "fft, store and front-end gates open during phase 1");
    end
    if (pilot_busy || time_busy || pilot_start || time_start) begin
      check(estimator_clock_enable && store_clock_enable, "estimator and store gates open during phases 2 and 3");
    end
    if (readout_busy || readout_start || readout_abort || drain_left > 0) begin
      check(readout_clock_enable && estimator_clock_enable && store_clock_enable, "readout gates open during phase 4 and its drain");
    end
    fft_enable_before <= fft_clock_enable;
    estimator_enable_before <= estimator_clock_enable;
    readout_enable_before <= readout_clock_enable;
    store_enable_before <= store_clock_enable;
  end

  // Symbol ends, one every SYMBOL_CYCLES, with the given cycle offset
  task automatic symbol_ends(input int count, input int early_symbol);
    for (int index = 0; index < count; index++) begin
      if (index == early_symbol) begin
        repeat (1500) @(posedge clk);
        symbol_end <= 1'b1;
        @(posedge clk);
        symbol_end <= 1'b0;
        repeat (SYMBOL_CYCLES - 1501) @(posedge clk);
      end else begin
        repeat (SYMBOL_CYCLES - 1) @(posedge clk);
      end
      symbol_end <= 1'b1;
      @(posedge clk);
      symbol_end <= 1'b0;
    end
  endtask

  initial begin
    if ($value$plusargs("stretch_fft=%d", stretch_fft_symbol)) begin
      $display("sequencer_tb: FFT of symbol %0d takes one cycle more", stretch_fft_symbol);
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    check(idle && !run && !restart, "idle after reset");
    wait (!history_clearing);
    repeat (3) @(posedge clk);
    check(!history_clearing && clear_left == 0, "history clear after reset ran on the gated clock");

    // A register access while idle opens only the gate of its own unit, in
    // the cycle after it is reported
    @(negedge clk);
    estimator_register_active <= 1'b1;
    @(negedge clk);
    estimator_register_active <= 1'b0;
    check(estimator_clock_enable && !(fft_clock_enable || readout_clock_enable || store_clock_enable || frontend_clock_enable),
          $sformatf("only the estimator gate open during an estimator access (%b%b%b%b%b)", fft_clock_enable,
                    estimator_clock_enable, readout_clock_enable, store_clock_enable, frontend_clock_enable));
    @(negedge clk);
    frontend_register_active <= 1'b1;
    check(!estimator_clock_enable, "estimator gate closed in the cycle after its access");
    @(negedge clk);
    frontend_register_active <= 1'b0;
    check(frontend_clock_enable && !(fft_clock_enable || readout_clock_enable || store_clock_enable || estimator_clock_enable),
          $sformatf("only the front-end gate open during a front-end access (%b%b%b%b%b)", fft_clock_enable,
                    estimator_clock_enable, readout_clock_enable, store_clock_enable, frontend_clock_enable));
    repeat (3) @(posedge clk);

    // Start in mode B
    mode_setting <= 3'd1;
    enable <= 1'b1;
    wait (restart);
    check(mode == 3'd1 && !run && !idle, "restart pulse with the new mode");
    @(posedge clk);
    #1;
    check(run && !restart && mode == 3'd1, "run in the cycle after restart");

    // One symbol end before acquisition, which is not taken
    symbol_ends(1, -1);
    acquired <= 1'b1;
    stall_symbol = 20;
    stall_cycles = SYMBOL_CYCLES;
    fork
      symbol_ends(29, 25);
      begin
        // class change in mid-symbol
        repeat (16 * SYMBOL_CYCLES + 3333) @(posedge clk);
        doppler_setting <= 2'd2;
        delay_setting <= 2'd3;
      end
    join
    repeat (latency(1) + 100) @(posedge clk);
    check(taken_count == 29 && start_count == 29, $sformatf("29 symbols taken, %0d taken and %0d started", taken_count, start_count));
    check(rate_error_count == 1, "one symbol end during phases 1 to 3 gives one rate error");
    check(overrun_count == 1, $sformatf("one overrun, %0d seen", overrun_count));
    check(readout_count == 29 - 14, $sformatf("readouts from the 12th symbol after lock, %0d seen", readout_count));

    // Flush in the middle of a readout: the schedule ends, then idle
    repeat (READOUT_CYCLES / 2) @(posedge clk);
    enable <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1;
    check(!run && !idle, "run falls at once on a flush");
    wait (flush_done);
    #1;
    check(!readout_busy && !fft_busy && !pilot_busy && !time_busy, "the schedule in flight has ended at the flush");
    @(posedge clk);
    #1;
    check(idle, "idle after the flush");
    repeat (300) @(posedge clk);
    check(!(fft_clock_enable || estimator_clock_enable || readout_clock_enable || store_clock_enable || frontend_clock_enable),
          "every gate closed while idle");

    // Restart in mode D, locked from the first symbol
    mode_setting <= 3'd3;
    acquired <= 1'b0;
    frame_locked <= 1'b0;
    symbol_index = -1;
    filled_symbols = 0;
    lock_symbol = 1;
    stall_symbol = -1;
    pending_symbol_end = -1;
    readout_count = 0;
    enable <= 1'b1;
    wait (restart);
    @(posedge clk);
    check(mode == 3'd3, "mode D taken at the restart");
    #1;
    check(history_clearing && clear_left >= 255, "history clear restarted");
    repeat (258) @(posedge clk);
    #1;
    check(!history_clearing, "history clear over 256 cycles after the restart");
    acquired <= 1'b1;
    symbol_ends(18, -1);
    repeat (latency(3) + 100) @(posedge clk);
    check(readout_count == 18 - 1 - 12 + 1, $sformatf("readouts after the restart, %0d seen", readout_count));

    // Restart written while running: flush, then restart in the same mode
    restart_request <= 1'b1;
    @(posedge clk);
    restart_request <= 1'b0;
    wait (flush_done);
    wait (restart);
    check(mode == 3'd3, "restart after a restart request");
    repeat (10) @(posedge clk);

    $display("sequencer_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "sequencer_tb FAILED");
    end
    $display("sequencer_tb PASSED");
    $finish;
  end

endmodule
