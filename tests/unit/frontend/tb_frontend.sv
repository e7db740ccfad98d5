// Unit test of the front end: drives the west port from a command file and logs what the units do
`timescale 1ns / 1ps

module tb_frontend;

  import demod_pkg::*;

  // Clock, reset and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sequencer, register and loop stand-ins
  logic        run = 1'b0;
  logic        restart = 1'b0;
  logic [2:0]  mode = '0;
  logic [8:0]  window_backoff = '0;
  logic        spacing_error_clear = 1'b0;
  logic [31:0] nco_frequency = '0;
  logic [31:0] nco_frequency_initial = '0;
  logic        loop_update = 1'b0;
  logic [1:0]  window_step = '0;

  // West port
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        smp_ready;

  // Units
  logic        frequency_load;
  logic        rotated_valid;
  logic [31:0] rotated_sample;
  logic        spacing_error;
  logic        timing_start;
  logic [10:0] timing_offset;
  logic        symbol_end;
  logic [10:0] window_start;
  logic [11:0] timing_shift;
  logic        window_request = 1'b0;
  logic [9:0]  window_pair = '0;
  logic        window_valid;
  logic [63:0] window_data;
  logic        ring_sample_valid;
  logic [31:0] ring_sample;
  logic        correlator_request;
  logic [10:0] correlator_index;
  logic        correlator_grant;
  logic        correlator_data_valid;
  logic [31:0] correlator_data;
  logic        acquired;
  logic        detection_valid;
  logic [2:0]  detected_mode;
  logic [39:0] correlation_peak;

  logic        ring0_enable;
  logic        ring0_write;
  logic [8:0]  ring0_address;
  logic [63:0] ring0_write_data;
  logic [1:0]  ring0_write_mask;
  logic [63:0] ring0_read_data;
  logic        ring1_enable;
  logic        ring1_write;
  logic [8:0]  ring1_address;
  logic [63:0] ring1_write_data;
  logic [1:0]  ring1_write_mask;
  logic [63:0] ring1_read_data;

  sample_frontend u_sample_frontend (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (run),
    .restart             (restart),
    .smp_valid           (smp_valid),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .smp_ready           (smp_ready),
    .nco_frequency       (nco_frequency),
    .frequency_load      (frequency_load),
    .rotated_valid       (rotated_valid),
    .rotated_sample      (rotated_sample),
    .spacing_error       (spacing_error),
    .spacing_error_clear (spacing_error_clear)
  );

  input_ring u_input_ring (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .restart               (restart),
    .mode                  (mode),
    .window_backoff        (window_backoff),
    .rotated_valid         (rotated_valid),
    .rotated_sample        (rotated_sample),
    .loop_update           (loop_update),
    .window_step           (window_step),
    .frequency_load        (frequency_load),
    .timing_start          (timing_start),
    .timing_offset         (timing_offset),
    .symbol_end            (symbol_end),
    .window_start          (window_start),
    .timing_shift          (timing_shift),
    .window_request        (window_request),
    .window_pair           (window_pair),
    .window_valid          (window_valid),
    .window_data           (window_data),
    .ring_sample_valid     (ring_sample_valid),
    .ring_sample           (ring_sample),
    .correlator_request    (correlator_request),
    .correlator_index      (correlator_index),
    .correlator_grant      (correlator_grant),
    .correlator_data_valid (correlator_data_valid),
    .correlator_data       (correlator_data),
    .ring0_enable          (ring0_enable),
    .ring0_write           (ring0_write),
    .ring0_address         (ring0_address),
    .ring0_write_data      (ring0_write_data),
    .ring0_write_mask      (ring0_write_mask),
    .ring0_read_data       (ring0_read_data),
    .ring1_enable          (ring1_enable),
    .ring1_write           (ring1_write),
    .ring1_address         (ring1_address),
    .ring1_write_data      (ring1_write_data),
    .ring1_write_mask      (ring1_write_mask),
    .ring1_read_data       (ring1_read_data)
  );

  gi_correlator u_gi_correlator (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .restart               (restart),
    .mode                  (mode),
    .ring_sample_valid     (ring_sample_valid),
    .ring_sample           (ring_sample),
    .correlator_request    (correlator_request),
    .correlator_index      (correlator_index),
    .correlator_grant      (correlator_grant),
    .correlator_data_valid (correlator_data_valid),
    .correlator_data       (correlator_data),
    .timing_start          (timing_start),
    .timing_offset         (timing_offset),
    .acquired              (acquired),
    .detection_valid       (detection_valid),
    .detected_mode         (detected_mode),
    .correlation_peak      (correlation_peak)
  );

  sram_512x64 u_ring0 (
    .clk         (clk),
    .test_enable (1'b0),
    .enable      (ring0_enable),
    .write       (ring0_write),
    .address     (ring0_address),
    .write_data  (ring0_write_data),
    .write_mask  (ring0_write_mask),
    .read_data   (ring0_read_data)
  );

  sram_512x64 u_ring1 (
    .clk         (clk),
    .test_enable (1'b0),
    .enable      (ring1_enable),
    .write       (ring1_write),
    .address     (ring1_address),
    .write_data  (ring1_write_data),
    .write_mask  (ring1_write_mask),
    .read_data   (ring1_read_data)
  );

  // Log
  int log_file;
  int symbol_count = 0;

  // Observations, taken just after each rising edge
  logic [4:0]  status_seen = '0;
  logic [39:0] peak_seen = '0;

  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      if (ring_sample_valid) begin
        $fdisplay(log_file, "W %0d %08x", cycle, ring_sample);
      end
      if (symbol_end) begin
        $fdisplay(log_file, "E %0d %0d %0d", cycle, window_start, $signed(timing_shift));
        symbol_count <= symbol_count + 1;
      end
      if (window_valid) begin
        $fdisplay(log_file, "P %0d %016x", cycle, window_data);
      end
      if (timing_start) begin
        $fdisplay(log_file, "A %0d %0d", cycle, acquired);
      end
      if ({spacing_error, detection_valid, detected_mode} != status_seen || correlation_peak != peak_seen) begin
        $fdisplay(log_file, "S %0d %0d %0d %0d %010x", cycle, spacing_error, detection_valid, detected_mode,
                  correlation_peak);
        status_seen <= {spacing_error, detection_valid, detected_mode};
        peak_seen <= correlation_peak;
      end
    end
  end

  // Arbitration coverage: sample writes and correlator reads held by window reads
  int deferred_writes = 0;
  int held_reads = 0;

  always @(posedge clk) begin
    if (rst_n && window_request && (rotated_valid || u_input_ring.write_waiting)) begin
      deferred_writes <= deferred_writes + 1;
    end
    if (rst_n && window_request && correlator_request) begin
      held_reads <= held_reads + 1;
    end
  end

  // Stand-in for fft_control: reads every window pair after each symbol_end,
  // one request every two or three cycles, so that its reads meet the sample
  // writes and correlator reads of the next symbol.
  int unsigned window_seed = 1;
  bit          reading = 1'b0;

  always @(posedge clk) begin
    #1;
    if (symbol_end && !reading) begin
      reading = 1'b1;
      fork
        begin
          int pairs;
          pairs = int'(fft_size(mode)) / 2;
          repeat (2 + $urandom(window_seed) % 16) @(posedge clk);
          for (int pair = 0; pair < pairs; pair++) begin
            window_request <= 1'b1;
            window_pair <= 10'(pair);
            @(posedge clk);
            window_request <= 1'b0;
            repeat ((($urandom(window_seed) % 4) == 0) ? 2 : 1) @(posedge clk);
          end
          reading = 1'b0;
        end
      join_none
    end
  end

  // Commands act 1 ns after a rising edge, so what they drive is seen at the next one.
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    string command_path;
    string log_path;
    int    command_file;
    int    fields;
    string kind;
    int    value [3];
    int    last_transfer;

    if (!$value$plusargs("commands=%s", command_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +commands=FILE +log=FILE");
    end
    command_file = $fopen(command_path, "r");
    log_file = $fopen(log_path, "w");
    if (command_file == 0 || log_file == 0) begin
      $fatal(1, "cannot open %s or %s", command_path, log_path);
    end

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    run = 1'b1;
    wait_cycles(2);
    last_transfer = cycle;

    while (!$feof(command_file)) begin
      fields = $fscanf(command_file, "%s %d %d %d\n", kind, value[0], value[1], value[2]);
      if (fields <= 0) begin
        continue;
      end
      case (kind)
        // R mode backoff nco_initial: flush and restart
        "R": begin
          // let the last sample reach the ring first
          while (cycle < last_transfer + 30) begin
            wait_cycles(1);
          end
          if (reading) begin
            $fatal(1, "restart while a window is being read");
          end
          run = 1'b0;
          wait_cycles(2);
          mode = 3'(value[0]);
          window_backoff = 9'(value[1]);
          nco_frequency_initial = value[2];
          restart = 1'b1;
          nco_frequency = value[2];
          wait_cycles(1);
          restart = 1'b0;
          run = 1'b1;
          while (!smp_ready) begin
            wait_cycles(1);
          end
          $fdisplay(log_file, "R %0d", cycle);
        end
        // S i q gap: one sample, gap cycles after the previous transfer
        "S": begin
          while (cycle < last_transfer + value[2] - 1) begin
            wait_cycles(1);
          end
          if (!smp_ready) begin
            $fatal(1, "smp_ready low at a transfer");
          end
          smp_valid = 1'b1;
          smp_i = 16'(value[0]);
          smp_q = 16'(value[1]);
          wait_cycles(1);
          $fdisplay(log_file, "T %0d", cycle);
          last_transfer = cycle;
          smp_valid = 1'b0;
        end
        // U frequency step: loop update a few cycles after the last transfer
        "U": begin
          wait_cycles(3);
          nco_frequency = value[0];
          window_step = 2'(value[1]);
          loop_update = 1'b1;
          wait_cycles(1);
          loop_update = 1'b0;
        end
        // C: clear the spacing error
        "C": begin
          spacing_error_clear = 1'b1;
          wait_cycles(1);
          spacing_error_clear = 1'b0;
        end
        default: begin
          $fatal(1, "unknown command %s", kind);
        end
      endcase
    end

    wait_cycles(400);
    $fdisplay(log_file, "H %0d %0d", deferred_writes, held_reads);
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
