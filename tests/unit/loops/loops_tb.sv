// Tracking loops test: the cycle of delay_loaded and the timing loop
module loops_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [9:0] ADDRESS_LOOP_CONTROL = 10'h034;
  localparam logic [9:0] ADDRESS_LOOP_GAINS = 10'h035;
  localparam logic [9:0] ADDRESS_TIMING_STATUS = 10'h039;
  localparam logic [9:0] ADDRESS_DELAY_STAT = 10'h03B;

  // Cycles from stats_ready: delay request, its CORDIC result, time_done
  localparam int DELAY_REQUEST = 18;
  localparam int DELAY_RESULT = 38;
  localparam int TIME_DONE = 42;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever #4.3475 clk = ~clk;
  end

  // Stimulus, changed at the falling edge
  logic [2:0]         mode = 3'd0;
  logic               restart = 1'b0;
  logic               frequency_ready = 1'b0;
  logic signed [39:0] frequency_sum_re = '0;
  logic signed [39:0] frequency_sum_im = '0;
  logic               stats_ready = 1'b0;
  logic signed [39:0] doppler_sum_re = '0;
  logic signed [39:0] doppler_sum_im = '0;
  logic signed [39:0] delay_sum_re = '0;
  logic signed [39:0] delay_sum_im = '0;
  logic               register_request = 1'b1;
  logic               register_write = 1'b0;
  logic [9:0]         register_address = ADDRESS_DELAY_STAT;
  logic [31:0]        register_write_data = '0;

  logic               cordic_loops_start;
  logic               cordic_loops_vectoring;
  logic [39:0]        cordic_loops_x;
  logic [39:0]        cordic_loops_y;
  logic [15:0]        cordic_loops_angle;
  logic               cordic_done;
  logic signed [15:0] cordic_x_out;
  logic signed [15:0] cordic_y_out;
  logic [16:0]        cordic_magnitude;
  logic [15:0]        cordic_angle_out;
  logic [4:0]         cordic_shift_out;

  logic [31:0] read_data;
  logic        loop_update;
  logic [31:0] nco_frequency;
  logic [1:0]  window_step;
  logic        pilot_done;
  logic        time_done;
  logic        delay_loaded;

  // One register is read in every cycle, so read_data shows it one cycle
  // late. It is DELAY_STAT first and TIMING_STATUS in the timing loop runs.
  tracking_loops u_loops (
    .clk                               (clk),
    .rst_n                             (rst_n),
    .mode                              (mode),
    .restart                           (restart),
    .window_moved                      (1'b0),
    .frequency_ready                   (frequency_ready),
    .frequency_sum_re                  (frequency_sum_re),
    .frequency_sum_im                  (frequency_sum_im),
    .stats_ready                       (stats_ready),
    .doppler_sum_re                    (doppler_sum_re),
    .doppler_sum_im                    (doppler_sum_im),
    .delay_sum_re                      (delay_sum_re),
    .delay_sum_im                      (delay_sum_im),
    .cordic_loops_start                (cordic_loops_start),
    .cordic_loops_vectoring            (cordic_loops_vectoring),
    .cordic_loops_x                    (cordic_loops_x),
    .cordic_loops_y                    (cordic_loops_y),
    .cordic_loops_angle                (cordic_loops_angle),
    .cordic_done                       (cordic_done),
    .cordic_magnitude                  (cordic_magnitude),
    .cordic_angle_out                  (cordic_angle_out),
    .cordic_shift_out                  (cordic_shift_out),
    .register_request                  (register_request),
    .register_write                    (register_write),
    .register_address                  (register_address),
    .register_write_data               (register_write_data),
    .tracking_loops_register_read_data (read_data),
    .loop_update                       (loop_update),
    .nco_frequency                     (nco_frequency),
    .window_step                       (window_step),
    .pilot_done                        (pilot_done),
    .time_done                         (time_done),
    .delay_loaded                      (delay_loaded)
  );

  cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_loops_start),
    .vectoring (cordic_loops_vectoring),
    .x_in      (cordic_loops_x),
    .y_in      (cordic_loops_y),
    .angle_in  (cordic_loops_angle),
    .done      (cordic_done),
    .x_out     (cordic_x_out),
    .y_out     (cordic_y_out),
    .magnitude (cordic_magnitude),
    .angle_out (cordic_angle_out),
    .shift_out (cordic_shift_out)
  );

  int checks = 0;
  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // The schedule as the stimulus gives it. A run starts at a stats_ready that
  // no restart meets and is cut by a restart before its cycle 41.
  bit          run_live = 1'b0;
  int          stats_at = 0;
  bit          time_done_next = 1'b0;
  logic [21:0] delay_model = '0;
  logic [31:0] read_model = '0;
  int          loads = 0;
  int          restart_loads = 0;
  int          events = 0;

  always @(posedge clk) begin
    bit expected;
    if (rst_n) begin
      expected = run_live && cycle == stats_at + DELAY_RESULT;
      check(delay_loaded === expected,
            $sformatf("delay_loaded %b, expected %b (%s)", delay_loaded, expected,
                      run_live ? $sformatf("cycle %0d of the run from stats_ready", cycle - stats_at) :
                                 "no run"));
      check(time_done === time_done_next, $sformatf("time_done %b, expected %b", time_done, time_done_next));
      if (run_live && cycle == stats_at + DELAY_REQUEST) begin
        check(cordic_loops_start && cordic_loops_x == delay_sum_re && cordic_loops_y == delay_sum_im,
              "delay request to the CORDIC 18 cycles after stats_ready");
      end
      if (delay_loaded) begin
        check(u_loops.pilot_running && u_loops.pilot_cycle == 6'(DELAY_RESULT) && cordic_done,
              $sformatf("delay_loaded at pilot cycle %0d (running %b), CORDIC done %b",
                        u_loops.pilot_cycle, u_loops.pilot_running, cordic_done));
        loads++;
        restart_loads += int'(restart);
      end

      // the register file's event
      events += int'(delay_loaded && !restart);

      // DELAY_STAT takes the result with the event, and 0 at a restart
      if (register_address == ADDRESS_DELAY_STAT) begin
        check(read_data === read_model, $sformatf("DELAY_STAT read 0x%08h, expected 0x%08h", read_data, read_model));
      end
      read_model <= {3'd0, delay_model[21:17], 7'd0, delay_model[16:0]};
      if (restart) begin
        delay_model <= '0;
      end else if (expected) begin
        delay_model <= {cordic_shift_out, cordic_magnitude};
      end

      time_done_next = run_live && !restart && cycle == stats_at + TIME_DONE - 1;
      if (restart) begin
        run_live = 1'b0;
      end else if (stats_ready) begin
        run_live = 1'b1;
        stats_at = cycle;
      end else if (cycle >= stats_at + TIME_DONE - 1) begin
        run_live = 1'b0;
      end
    end
    cycle++;
  end

  // Timing loop model from the loop update of the specification. A delay of
  // tau samples turns neighbouring grid carriers by -2 pi x tau / N, and the
  // slope wraps at tau = N/(2x).
  localparam real PI = 3.14159265358979;
  localparam int FFT_SIZE [5] = '{1152, 1024, 704, 448, 432};
  localparam int GRID_SPACING [5] = '{4, 2, 2, 1, 4};
  localparam string MODE_NAME [5] = '{"A", "B", "C", "D", "E"};

  bit          timing_watch = 1'b0;
  string       timing_run_name = "";
  int          timing_update = 0;
  real         timing_delay = 0.0;
  int          timing_direction = 0;
  int          filter_shift = 3;
  int          ideal_angle = 0;
  int          model_phase = 0;
  int          model_filtered = 0;
  int          model_shift = 0;
  logic [1:0]  model_step = 2'b00;
  logic [15:0] model_error = '0;
  int          timing_steps = 0;
  int          wrong_steps = 0;

  function automatic int step_size(input int mode_code);
    return int'($floor(2.0 ** 24 * GRID_SPACING[mode_code] / FFT_SIZE[mode_code] + 0.5));
  endfunction

  function automatic int wrap24(input longint value);
    logic signed [23:0] low;
    low = value[23:0];
    return int'(low);
  endfunction

  function automatic logic [15:0] round_error(input int value);
    longint rounded;
    rounded = (longint'(value) + 128) >>> 8;
    if (rounded > 32767) begin
      rounded = 32767;
    end else if (rounded < -32768) begin
      rounded = -32768;
    end
    return 16'(rounded);
  endfunction

  function automatic int step_value(input logic [1:0] code);
    return (code == 2'b01) ? 1 : (code == 2'b11) ? -1 : 0;
  endfunction

  always @(posedge clk) begin
    int     step;
    int     error;
    longint delay_left;
    if (rst_n && timing_watch) begin
      if (restart) begin
        model_phase = 0;
        model_filtered = 0;
        model_shift = 0;
        model_error = '0;
      end else if (delay_loaded) begin
        check(16'(int'(cordic_angle_out) - ideal_angle + 4) <= 16'd8,
              $sformatf("%s, update %0d: CORDIC angle %0d for a slope of %0d", timing_run_name, timing_update,
                        signed'(cordic_angle_out), 16'(ideal_angle)));
        step = step_size(int'(mode));
        delay_left = -longint'(signed'(cordic_angle_out)) * 256 - longint'(model_phase);
        error = wrap24(delay_left);
        model_error = round_error(error);
        model_filtered = model_filtered + ((error - model_filtered) >>> filter_shift);
        if (model_filtered >= 3 * step / 4) begin
          model_step = 2'b01;
        end else if (model_filtered <= -(3 * step / 4)) begin
          model_step = 2'b11;
        end else begin
          model_step = 2'b00;
        end
        model_filtered -= step_value(model_step) * step;
        model_phase += step_value(model_step) * step;
        model_shift += step_value(model_step);
      end

      if (time_done) begin
        check(window_step === model_step,
              $sformatf("%s, update %0d (delay %.2f samples): window_step %b, expected %b", timing_run_name,
                        timing_update, timing_delay, window_step, model_step));
        timing_steps += int'(window_step != 2'b00);
        if (step_value(window_step) * timing_direction < 0) begin
          wrong_steps++;
          check(1'b0, $sformatf("%s, update %0d (delay %.2f samples): window stepped the wrong way",
                                timing_run_name, timing_update, timing_delay));
        end
      end
    end
  end

  function automatic logic signed [39:0] random_sum();
    logic signed [39:0] value;
    value = 40'({$urandom, $urandom});
    value = value >>> $urandom_range(20, 0);
    return (value == 0) ? 40'sd1 : value;
  endfunction

  // A phase-3 run: stats_ready with new sums, and a restart restart_at cycles
  // after it (none when negative), then quiet until the run has ended
  task automatic pilot_run(input int restart_at);
    doppler_sum_re = random_sum();
    doppler_sum_im = random_sum();
    delay_sum_re = random_sum();
    delay_sum_im = random_sum();
    for (int step = 0; step < TIME_DONE + 8; step++) begin
      stats_ready = (step == 0);
      restart = (step == restart_at);
      @(negedge clk);
    end
    stats_ready = 1'b0;
    restart = 1'b0;
  endtask

  task automatic register_write_word(input logic [9:0] address, input logic [31:0] data);
    register_write = 1'b1;
    register_address = address;
    register_write_data = data;
    @(negedge clk);
    register_write = 1'b0;
    register_address = ADDRESS_TIMING_STATUS;
    register_write_data = '0;
  endtask

  // A phase-3 run on a delay sum with the slope of a delay in samples
  task automatic timing_run(input real delay);
    real turn;
    turn = -GRID_SPACING[mode] * delay / FFT_SIZE[mode];
    ideal_angle = int'(turn * 65536.0);
    timing_delay = delay;
    doppler_sum_re = 40'sd1048576;
    doppler_sum_im = '0;
    delay_sum_re = 40'(longint'(2.0 ** 30 * $cos(2.0 * PI * turn)));
    delay_sum_im = 40'(longint'(2.0 ** 30 * $sin(2.0 * PI * turn)));
    for (int step = 0; step < TIME_DONE + 8; step++) begin
      stats_ready = (step == 0);
      @(negedge clk);
    end
    stats_ready = 1'b0;
    check(read_data === {4'd0, 12'(model_shift), model_error},
          $sformatf("%s, update %0d (delay %.2f samples): TIMING_STATUS 0x%08h, expected 0x%08h", timing_run_name,
                    timing_update, delay, read_data, {4'd0, 12'(model_shift), model_error}));
  endtask

  // Runs from a restart whose delay moves by rate samples an update
  task automatic timing_drift(input int mode_code, input int shift, input real rate, input int updates);
    int  followed;
    real drift;
    mode = 3'(mode_code);
    filter_shift = shift;
    timing_direction = (rate > 0.0) ? 1 : -1;
    timing_run_name = $sformatf("mode %s, %.2f samples an update", MODE_NAME[mode_code], rate);
    register_write_word(ADDRESS_LOOP_GAINS, {12'd0, 4'(shift), 3'd0, 5'd16, 3'd0, 5'd12});
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    repeat (4) @(negedge clk);
    check(read_data === 32'd0, $sformatf("%s: TIMING_STATUS 0x%08h after a restart", timing_run_name, read_data));

    timing_steps = 0;
    for (timing_update = 0; timing_update < updates; timing_update++) begin
      drift = rate * timing_update;
      timing_run(drift);
    end

    followed = int'(signed'(read_data[27:16]));
    $display("loops_tb: %s, delay from 0 to %.1f samples past the wrap at %0d: %0d steps, window_shift %0d",
             timing_run_name, drift, FFT_SIZE[mode_code] / (2 * GRID_SPACING[mode_code]), timing_steps, followed);
    check((followed - drift) * timing_direction <= 1.0 && (drift - followed) * timing_direction <= 12.0,
          $sformatf("%s: window_shift %0d after a drift of %.1f samples", timing_run_name, followed, drift));
  endtask

  // A phase-2 run, which must give no delay_loaded
  task automatic frequency_run();
    frequency_sum_re = random_sum();
    frequency_sum_im = random_sum();
    frequency_ready = 1'b1;
    @(negedge clk);
    frequency_ready = 1'b0;
    repeat (30) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int mode_code = 0; mode_code < 5; mode_code++) begin
      mode = 3'(mode_code);
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;
      repeat (4) @(negedge clk);
      frequency_run();
      pilot_run(-1);
      frequency_run();
      pilot_run(-1);

      // a restart in every cycle of a run, the event's own included
      for (int restart_at = 0; restart_at <= TIME_DONE + 2; restart_at++) begin
        pilot_run(restart_at);
        check(read_data == 32'd0, $sformatf("DELAY_STAT 0x%08h after a restart %0d cycles into a run",
                                            read_data, restart_at));
        pilot_run(-1);
      end
    end

    $display("loops_tb: %0d delay loads, %0d of them in a restart cycle, %0d statistics events",
             loads, restart_loads, events);
    check(restart_loads == 5, "one delay load in a restart cycle in each mode");

    // Timing loop past the wrap of the slope, both ways in modes D and E
    register_address = ADDRESS_TIMING_STATUS;
    timing_watch = 1'b1;
    register_write_word(ADDRESS_LOOP_CONTROL, 32'h4);
    timing_drift(4, 3, 0.5, 260);
    timing_drift(4, 3, -0.4, 330);
    timing_drift(3, 2, -0.75, 360);
    timing_drift(3, 2, 0.75, 330);
    $display("loops_tb: timing loop, %0d steps the wrong way", wrong_steps);
    $display("loops_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "loops_tb FAILED");
    end
    $display("loops_tb PASSED");
    $finish;
  end

endmodule
