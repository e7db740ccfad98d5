// Tracking loops test: the cycle of delay_loaded against the pilot schedule
module loops_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  // DELAY_STAT is read in every cycle, so read_data shows it one cycle late
  tracking_loops u_loops (
    .clk                               (clk),
    .rst_n                             (rst_n),
    .mode                              (mode),
    .restart                           (restart),
    .window_backoff                    (9'd0),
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
    .register_request                  (1'b1),
    .register_write                    (1'b0),
    .register_address                  (ADDRESS_DELAY_STAT),
    .register_write_data               (32'd0),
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
      check(read_data === read_model, $sformatf("DELAY_STAT read 0x%08h, expected 0x%08h", read_data, read_model));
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
    $display("loops_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "loops_tb FAILED");
    end
    $display("loops_tb PASSED");
    $finish;
  end

endmodule
