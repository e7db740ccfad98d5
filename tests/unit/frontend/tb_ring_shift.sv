// Directed test of the ring's symbol timing: D counts steps and backoff within -N/2 to N/2 - 1
`timescale 1ns / 1ps

module tb_ring_shift;

  import demod_pkg::*;

  localparam int STEPS = 230;

  // Runs: mode, backoff while the window steps forward, backoff while it
  // steps back. A backoff of 511 is at least N in modes D and E, so its
  // reduction takes off N and then adds N back where D falls below -N/2.
  localparam int RUNS = 4;
  localparam logic [2:0] RUN_MODE [RUNS] = '{3'd4, 3'd4, 3'd3, 3'd3};
  localparam int RUN_BACKOFF [RUNS][2] = '{'{0, 0}, '{8, 511}, '{511, 40}, '{0, 300}};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        restart = 1'b0;
  logic [2:0]  mode = 3'd4;
  logic [8:0]  backoff = '0;
  logic        rotated_valid = 1'b0;
  logic        loop_update = 1'b0;
  logic [1:0]  window_step = '0;
  logic        timing_start = 1'b0;
  logic        frequency_load;
  logic        symbol_end;
  logic [10:0] window_start;
  logic [11:0] timing_shift;
  logic        window_valid;
  logic [63:0] window_data;
  logic        ring_sample_valid;
  logic [31:0] ring_sample;
  logic        correlator_grant;
  logic        correlator_data_valid;
  logic [31:0] correlator_data;
  logic        ring0_enable;
  logic        ring0_write;
  logic [8:0]  ring0_address;
  logic [63:0] ring0_write_data;
  logic [1:0]  ring0_write_mask;
  logic        ring1_enable;
  logic        ring1_write;
  logic [8:0]  ring1_address;
  logic [63:0] ring1_write_data;
  logic [1:0]  ring1_write_mask;

  input_ring u_input_ring (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .restart               (restart),
    .mode                  (mode),
    .window_backoff        (backoff),
    .rotated_valid         (rotated_valid),
    .rotated_sample        (32'd0),
    .loop_update           (loop_update),
    .window_step           (window_step),
    .frequency_load        (frequency_load),
    .timing_start          (timing_start),
    .timing_offset         (11'd0),
    .symbol_end            (symbol_end),
    .window_start          (window_start),
    .timing_shift          (timing_shift),
    .window_request        (1'b0),
    .window_pair           (10'd0),
    .window_valid          (window_valid),
    .window_data           (window_data),
    .ring_sample_valid     (ring_sample_valid),
    .ring_sample           (ring_sample),
    .correlator_request    (1'b0),
    .correlator_index      (11'd0),
    .correlator_grant      (correlator_grant),
    .correlator_data_valid (correlator_data_valid),
    .correlator_data       (correlator_data),
    .ring0_enable          (ring0_enable),
    .ring0_write           (ring0_write),
    .ring0_address         (ring0_address),
    .ring0_write_data      (ring0_write_data),
    .ring0_write_mask      (ring0_write_mask),
    .ring0_read_data       (64'd0),
    .ring1_enable          (ring1_enable),
    .ring1_write           (ring1_write),
    .ring1_address         (ring1_address),
    .ring1_write_data      (ring1_write_data),
    .ring1_write_mask      (ring1_write_mask),
    .ring1_read_data       (64'd0)
  );

  // Samples every other cycle
  always @(posedge clk) begin
    rotated_valid <= rst_n && !rotated_valid;
  end

  // Expected D and symbol lengths: the step sent after symbol end k applies
  // to symbol k + 2, and D is the sum of the steps less the backoff at the
  // symbol end. With +fault the expected D wraps one step late, which must be
  // caught.
  localparam int SYMBOLS = 2 * STEPS + 4;

  int steps [SYMBOLS];
  int run;
  int size;
  int half;
  int expected_steps = 0;
  int samples_since = 0;
  int symbols = 0;
  int errors = 0;
  int wraps = 0;
  bit fault;

  // Symbol ends of modes D and E by the corrections that the backoff needs:
  // none, N off, N back on, both
  int corrections [2][4] = '{default: 0};

  function automatic int sent_step(input int symbol);
    return (symbol >= 2) ? steps[symbol - 2] : 0;
  endfunction

  function automatic int reduced(input int value);
    return ((value + half) % size + size) % size - half;
  endfunction

  always @(posedge clk) begin
    #1;
    if (ring_sample_valid) begin
      samples_since++;
    end
    if (symbol_end) begin
      int previous;
      int expected_shift;
      bit first;
      bit second;
      previous = expected_steps;
      expected_steps = expected_steps + sent_step(symbols);
      if (expected_steps >= half) begin
        expected_steps = expected_steps - size;
        wraps++;
      end else if (expected_steps < -half) begin
        expected_steps = expected_steps + size;
        wraps++;
      end
      expected_shift = reduced(expected_steps - int'(backoff));
      if (fault && expected_shift == -half) begin
        expected_shift = half;
      end

      first = int'(backoff) >= size;
      second = expected_steps - (first ? int'(backoff) - size : int'(backoff)) < -half;
      corrections[mode == 3'd3 ? 0 : 1][2 * int'(second) + int'(first)]++;

      if (symbols > 0 && samples_since != int'(symbol_length(mode)) + sent_step(symbols)) begin
        $display("FAIL symbol %0d has %0d samples, expected %0d (run %0d)", symbols, samples_since,
                 int'(symbol_length(mode)) + sent_step(symbols), run);
        errors++;
      end
      if (int'($signed(timing_shift)) != expected_shift) begin
        $display("FAIL symbol %0d has D %0d, expected %0d (run %0d, steps %0d after %0d, backoff %0d)",
                 symbols, $signed(timing_shift), expected_shift, run, expected_steps, previous, backoff);
        errors++;
      end
      samples_since = 0;
      symbols++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    fault = $test$plusargs("fault");
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      steps[symbol] = (symbol < STEPS) ? 1 : (symbol < 2 * STEPS) ? -1 : 0;
    end

    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);

    for (run = 0; run < RUNS; run++) begin
      // restart in the run's mode and first backoff
      mode = RUN_MODE[run];
      backoff = 9'(RUN_BACKOFF[run][0]);
      size = int'(fft_size(mode));
      half = size / 2;
      restart = 1'b1;
      wait_cycles(1);
      restart = 1'b0;
      expected_steps = 0;
      samples_since = 0;
      symbols = 0;
      wraps = 0;
      wait_cycles(3);

      // start the timing in a cycle without a sample commit
      while (!rotated_valid) begin
        wait_cycles(1);
      end
      timing_start = 1'b1;
      wait_cycles(1);
      timing_start = 1'b0;

      // +1 steps across N/2, then -1 steps back across -N/2 under the second backoff
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        while (!symbol_end) begin
          wait_cycles(1);
        end
        wait_cycles(5);
        window_step = 2'(steps[symbol]);
        loop_update = 1'b1;
        if (symbol == STEPS - 1) begin
          backoff = 9'(RUN_BACKOFF[run][1]);
        end
        wait_cycles(1);
        loop_update = 1'b0;
      end
      wait_cycles(4);

      if (wraps < 2) begin
        $display("FAIL the steps wrapped %0d times in run %0d, the test needs both wraps", wraps, run);
        errors++;
      end
    end

    for (int index = 0; index < 2; index++) begin
      $display("mode %s symbol ends by correction of the backoff: none %0d, N off %0d, N back on %0d, both %0d",
               index == 0 ? "D" : "E", corrections[index][0], corrections[index][1], corrections[index][2],
               corrections[index][3]);
      for (int kind = 0; kind < 4; kind++) begin
        if (corrections[index][kind] == 0) begin
          $display("FAIL no symbol end of mode %s needs correction %0d of the backoff", index == 0 ? "D" : "E",
                   kind);
          errors++;
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS %0d runs of %0d symbol ends, the steps wrapped both ways in each, backoffs up to 511", RUNS,
             SYMBOLS);
    $finish;
  end

endmodule
