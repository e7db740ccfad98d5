// Estimator unit test: phases 2 and 3 of one mode, traced for comparison with the reference model
`timescale 1ns / 1ps

module tb_estimator;
  import demod_pkg::*;
  import carrier_map_pkg::*;

  localparam int W = 16;
  localparam int SLOT_CARRIERS = 256;
  localparam int MAX_SYMBOLS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Schedule stand-in
  logic [2:0] mode = '0;
  logic       restart = 1'b0;
  logic       pilot_start = 1'b0;
  logic       time_start = 1'b0;
  logic [2:0] slot_new = '0;
  logic [2:0] slot_previous = '0;
  logic [1:0] doppler_class = '0;
  logic [11:0] shift_new = '0;
  logic [11:0] shift_out = '0;
  logic        window_moved = 1'b0;

  logic        register_request = 1'b0;
  logic        register_write = 1'b0;
  logic [9:0]  register_address = '0;
  logic [31:0] register_write_data = '0;
  logic [31:0] frame_sync_register_read_data;
  logic [31:0] tracking_loops_register_read_data;
  logic [31:0] channel_stats_register_read_data;

  // Unit outputs
  logic        frame_done;
  logic        frame_locked;
  logic [5:0]  symbol_in_frame;
  logic [2:0]  symbol_row;
  logic        history_clearing;
  logic [1:0]  history_window;
  logic [2:0]  history_phase;
  logic        frequency_ready;
  logic signed [39:0] frequency_sum_re;
  logic signed [39:0] frequency_sum_im;
  logic        stats_pilots;
  logic [31:0] pilot_newest;
  logic [31:0] pilot_older;
  logic        stats_grid;
  logic        grid_first;
  logic [31:0] grid_estimate;
  logic        sweep_done;
  logic        stats_ready;
  logic signed [39:0] doppler_sum_re;
  logic signed [39:0] doppler_sum_im;
  logic signed [39:0] delay_sum_re;
  logic signed [39:0] delay_sum_im;
  logic        loop_update;
  logic [31:0] nco_frequency;
  logic [1:0]  window_step;
  logic        pilot_done;
  logic        time_done;

  // Carrier store bus
  logic        cs_frame_read_enable;
  logic [1:0]  cs_frame_bank;
  logic [8:0]  cs_frame_address;
  logic        cs_pilot_read_enable;
  logic [1:0]  cs_pilot_bank;
  logic [8:0]  cs_pilot_address;
  logic        cs_time_write_enable;
  logic [1:0]  cs_time_write_bank;
  logic [8:0]  cs_time_write_address;
  logic [63:0] cs_time_write_data;
  logic [1:0]  cs_time_write_mask;
  logic [63:0] cs_read_data;

  // Twiddle, tap and pilot history buses
  logic        twiddle_frame_enable;
  logic [8:0]  twiddle_frame_address;
  logic        twiddle_pilot_enable;
  logic [8:0]  twiddle_pilot_address;
  logic        twiddle_time_enable;
  logic [8:0]  twiddle_time_address;
  logic [31:0] twiddle_read_data;
  logic        taps_time_enable;
  logic [8:0]  taps_time_address;
  logic [31:0] taps_read_data;
  logic        pilot_pilot_enable;
  logic        pilot_pilot_write;
  logic [7:0]  pilot_pilot_address;
  logic [63:0] pilot_pilot_write_data;
  logic [1:0]  pilot_pilot_write_mask;
  logic        pilot_time_enable;
  logic [7:0]  pilot_time_address;
  logic [63:0] pilot_read_data;

  // Multiplier bus
  logic [W-1:0] frame_a_re, frame_a_im, pilot_a_re, pilot_a_im, time_a_re, time_a_im, stats_a_re, stats_a_im;
  logic [15:0]  frame_b_re, frame_b_im, pilot_b_re, pilot_b_im, time_b_re, time_b_im, stats_b_re, stats_b_im;
  logic         frame_conjugate, pilot_conjugate, time_conjugate, stats_conjugate;
  logic signed [W+16:0] p_re;
  logic signed [W+16:0] p_im;

  // CORDIC bus
  logic        cordic_pilot_start, cordic_pilot_vectoring, cordic_loops_start, cordic_loops_vectoring;
  logic [39:0] cordic_pilot_x, cordic_pilot_y, cordic_loops_x, cordic_loops_y;
  logic [15:0] cordic_pilot_angle, cordic_loops_angle;
  logic        cordic_done;
  logic signed [15:0] cordic_x_out;
  logic signed [15:0] cordic_y_out;
  logic [16:0] cordic_magnitude;
  logic [15:0] cordic_angle_out;
  logic [4:0]  cordic_shift_out;

  frame_sync #(.WORD_WIDTH(W)) u_frame_sync (
    .clk, .rst_n, .mode, .restart, .pilot_start, .slot_new,
    .cs_frame_read_enable, .cs_frame_bank, .cs_frame_address, .cs_read_data,
    .twiddle_frame_enable, .twiddle_frame_address, .twiddle_read_data,
    .estimator_multiplier_frame_a_re (frame_a_re),
    .estimator_multiplier_frame_a_im (frame_a_im),
    .estimator_multiplier_frame_b_re (frame_b_re),
    .estimator_multiplier_frame_b_im (frame_b_im),
    .estimator_multiplier_frame_conjugate_b (frame_conjugate),
    .estimator_multiplier_p_re (p_re),
    .estimator_multiplier_p_im (p_im),
    .register_request, .register_write, .register_address, .register_write_data,
    .frame_sync_register_read_data,
    .frame_done, .frame_locked, .symbol_in_frame, .symbol_row
  );

  pilot_estimator #(.WORD_WIDTH(W)) u_pilot_estimator (
    .clk, .rst_n, .mode, .restart, .pilot_start, .timing_shift (shift_new),
    .frame_done, .frame_locked, .symbol_in_frame, .symbol_row,
    .slot_new, .slot_previous,
    .cs_pilot_read_enable, .cs_pilot_bank, .cs_pilot_address, .cs_read_data,
    .twiddle_pilot_enable, .twiddle_pilot_address, .twiddle_read_data,
    .estimator_multiplier_pilot_a_re (pilot_a_re),
    .estimator_multiplier_pilot_a_im (pilot_a_im),
    .estimator_multiplier_pilot_b_re (pilot_b_re),
    .estimator_multiplier_pilot_b_im (pilot_b_im),
    .estimator_multiplier_pilot_conjugate_b (pilot_conjugate),
    .estimator_multiplier_p_re (p_re),
    .estimator_multiplier_p_im (p_im),
    .cordic_pilot_start, .cordic_pilot_vectoring, .cordic_pilot_x, .cordic_pilot_y, .cordic_pilot_angle,
    .cordic_x_out, .cordic_y_out,
    .pilot_pilot_enable, .pilot_pilot_write, .pilot_pilot_address, .pilot_pilot_write_data,
    .pilot_pilot_write_mask,
    .history_clearing, .history_window, .history_phase,
    .frequency_ready, .frequency_sum_re, .frequency_sum_im
  );

  time_wiener #(.WORD_WIDTH(W)) u_time_wiener (
    .clk, .rst_n, .mode, .restart, .time_start, .doppler_class, .symbol_row,
    .history_window, .history_phase, .timing_shift (shift_out),
    .pilot_time_enable, .pilot_time_address, .pilot_read_data,
    .taps_time_enable, .taps_time_address, .taps_read_data,
    .twiddle_time_enable, .twiddle_time_address, .twiddle_read_data,
    .estimator_multiplier_time_a_re (time_a_re),
    .estimator_multiplier_time_a_im (time_a_im),
    .estimator_multiplier_time_b_re (time_b_re),
    .estimator_multiplier_time_b_im (time_b_im),
    .estimator_multiplier_time_conjugate_b (time_conjugate),
    .estimator_multiplier_p_re (p_re),
    .estimator_multiplier_p_im (p_im),
    .cs_time_write_enable, .cs_time_write_bank, .cs_time_write_address, .cs_time_write_data,
    .cs_time_write_mask,
    .stats_pilots, .pilot_newest, .pilot_older, .stats_grid, .grid_first, .grid_estimate, .sweep_done
  );

  channel_stats #(.WORD_WIDTH(W)) u_channel_stats (
    .clk, .rst_n, .restart, .time_start,
    .stats_pilots, .pilot_newest, .pilot_older, .stats_grid, .grid_first, .grid_estimate, .sweep_done,
    .estimator_multiplier_stats_a_re (stats_a_re),
    .estimator_multiplier_stats_a_im (stats_a_im),
    .estimator_multiplier_stats_b_re (stats_b_re),
    .estimator_multiplier_stats_b_im (stats_b_im),
    .estimator_multiplier_stats_conjugate_b (stats_conjugate),
    .estimator_multiplier_p_re (p_re),
    .estimator_multiplier_p_im (p_im),
    .register_request, .register_write, .register_address,
    .channel_stats_register_read_data,
    .stats_ready, .doppler_sum_re, .doppler_sum_im, .delay_sum_re, .delay_sum_im
  );

  tracking_loops u_tracking_loops (
    .clk, .rst_n, .mode, .restart,
    .window_moved, .frequency_ready, .frequency_sum_re, .frequency_sum_im,
    .stats_ready, .doppler_sum_re, .doppler_sum_im, .delay_sum_re, .delay_sum_im,
    .cordic_loops_start, .cordic_loops_vectoring, .cordic_loops_x, .cordic_loops_y, .cordic_loops_angle,
    .cordic_done, .cordic_magnitude, .cordic_angle_out, .cordic_shift_out,
    .register_request, .register_write, .register_address, .register_write_data,
    .tracking_loops_register_read_data,
    .loop_update, .nco_frequency, .window_step, .pilot_done, .time_done
  );

  cordic u_cordic (
    .clk, .rst_n,
    .start     (cordic_pilot_start | cordic_loops_start),
    .vectoring (cordic_pilot_vectoring | cordic_loops_vectoring),
    .x_in      (cordic_pilot_x | cordic_loops_x),
    .y_in      (cordic_pilot_y | cordic_loops_y),
    .angle_in  (cordic_pilot_angle | cordic_loops_angle),
    .done      (cordic_done),
    .x_out     (cordic_x_out),
    .y_out     (cordic_y_out),
    .magnitude (cordic_magnitude),
    .angle_out (cordic_angle_out),
    .shift_out (cordic_shift_out)
  );

  cmul #(.A_WIDTH(W), .B_WIDTH(16)) u_estimator_multiplier (
    .clk,
    .a_re        (frame_a_re | pilot_a_re | time_a_re | stats_a_re),
    .a_im        (frame_a_im | pilot_a_im | time_a_im | stats_a_im),
    .b_re        (frame_b_re | pilot_b_re | time_b_re | stats_b_re),
    .b_im        (frame_b_im | pilot_b_im | time_b_im | stats_b_im),
    .conjugate_b (frame_conjugate | pilot_conjugate | time_conjugate | stats_conjugate),
    .p_re        (p_re),
    .p_im        (p_im)
  );

  // Memories with the wrappers' timing
  logic [63:0] store [3][512];
  logic [31:0] twiddle [512];
  logic [31:0] taps [512];
  logic [63:0] history [256];
  logic [63:0] store_line [3];
  logic [31:0] twiddle_line [2];
  logic [31:0] taps_line [2];
  logic [63:0] history_line [2];
  logic        fault = 1'b0;

  logic        read_enable;
  logic [1:0]  read_bank;
  logic [8:0]  read_address;

  assign read_enable = cs_frame_read_enable | cs_pilot_read_enable;
  assign read_bank = cs_frame_bank | cs_pilot_bank;
  assign read_address = cs_frame_address | cs_pilot_address;

  always_ff @(posedge clk) begin
    store_line[0] <= read_enable ? store[read_bank][read_address] : 64'hDEAD_BEEF_DEAD_BEEF;
    store_line[1] <= store_line[0];
    store_line[2] <= store_line[1];
    if (cs_time_write_enable) begin
      if (cs_time_write_mask[0]) store[cs_time_write_bank][cs_time_write_address][31:0] <= cs_time_write_data[31:0];
      if (cs_time_write_mask[1]) store[cs_time_write_bank][cs_time_write_address][63:32] <= cs_time_write_data[63:32];
    end
    twiddle_line[0] <= twiddle[twiddle_frame_address | twiddle_pilot_address | twiddle_time_address];
    twiddle_line[1] <= twiddle_line[0];
    taps_line[0] <= taps[taps_time_address];
    taps_line[1] <= taps_line[0];
    history_line[0] <= history[pilot_pilot_address | pilot_time_address];
    history_line[1] <= history_line[0] ^ {63'd0, fault};
    if (pilot_pilot_enable && pilot_pilot_write) begin
      if (pilot_pilot_write_mask[0]) history[pilot_pilot_address][31:0] <= pilot_pilot_write_data[31:0];
      if (pilot_pilot_write_mask[1]) history[pilot_pilot_address][63:32] <= pilot_pilot_write_data[63:32];
    end
  end

  assign cs_read_data = store_line[2];
  assign twiddle_read_data = twiddle_line[1];
  assign taps_read_data = taps_line[1];
  assign pilot_read_data = history_line[1];

  // Every shared bus has at most one client in a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cs_frame_read_enable && cs_pilot_read_enable)) else $error("carrier store read collision");
      assert ($onehot0({twiddle_frame_enable, twiddle_pilot_enable, twiddle_time_enable}))
        else $error("twiddle read collision");
      assert (twiddle_time_enable || twiddle_time_address == '0) else $error("idle twiddle bus not zero");
      assert (!(pilot_pilot_enable && pilot_time_enable)) else $error("pilot history collision");
      assert ($onehot0({|{frame_a_re, frame_a_im, frame_b_re, frame_b_im, frame_conjugate},
                        |{pilot_a_re, pilot_a_im, pilot_b_re, pilot_b_im, pilot_conjugate},
                        |{time_a_re, time_a_im, time_b_re, time_b_im, time_conjugate},
                        |{stats_a_re, stats_a_im, stats_b_re, stats_b_im, stats_conjugate}}))
        else $error("multiplier collision");
      assert (!(cordic_pilot_start && cordic_loops_start)) else $error("CORDIC collision");
    end
  end

  // Trace
  int trace;
  int pilot_cycles;
  int time_cycles;

  always_ff @(posedge clk) begin
    if (rst_n && pilot_pilot_enable && pilot_pilot_write && pilot_pilot_write_mask != 2'b11) begin
      $fdisplay(trace, "H %02x %0d %08x", pilot_pilot_address, pilot_pilot_write_mask,
                pilot_pilot_write_mask[0] ? pilot_pilot_write_data[31:0] : pilot_pilot_write_data[63:32]);
    end
    if (rst_n && cs_time_write_enable) begin
      $fdisplay(trace, "G %03x %0d %08x", cs_time_write_address, cs_time_write_mask,
                cs_time_write_mask[0] ? cs_time_write_data[31:0] : cs_time_write_data[63:32]);
    end
    if (rst_n && loop_update) begin
      $fdisplay(trace, "L %08x %0d", nco_frequency, window_step);
    end
  end

  task automatic register_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge clk);
    register_request = 1'b1;
    register_write = write;
    register_address = address;
    register_write_data = data;
    @(negedge clk);
    register_request = 1'b0;
    repeat (2) @(negedge clk);
    read_data = frame_sync_register_read_data | tracking_loops_register_read_data
              | channel_stats_register_read_data;
  endtask

  logic [31:0] control [MAX_SYMBOLS + 6];
  logic [31:0] cells [MAX_SYMBOLS * SLOT_CARRIERS];
  string       vectors;
  int          symbols;
  int          filled;
  logic [31:0] ignored;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    fault = $test$plusargs("fault");
    $readmemh({vectors, "/control.hex"}, control);
    $readmemh({vectors, "/twiddle.hex"}, twiddle);
    $readmemh({vectors, "/taps.hex"}, taps);
    $readmemh({vectors, "/cells.hex"}, cells);
    trace = $fopen({vectors, "/trace.txt"}, "w");
    mode = control[0][2:0];
    symbols = int'(control[1]);
    for (int bank = 0; bank < 3; bank++) begin
      for (int word = 0; word < 512; word++) begin
        store[bank][word] = '0;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    repeat (300) @(negedge clk);
    register_access(1'b1, 10'h030, control[2], ignored);
    register_access(1'b1, 10'h034, control[3], ignored);
    register_access(1'b1, 10'h035, control[4], ignored);
    register_access(1'b1, 10'h036, control[5], ignored);
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    repeat (300) @(negedge clk);

    filled = 0;
    for (int m = 0; m < symbols; m++) begin
      slot_new = 3'(m % (int'(pilot_period(mode)) + 1));
      slot_previous = 3'((m + int'(pilot_period(mode))) % (int'(pilot_period(mode)) + 1));
      doppler_class = control[6 + m][1:0];
      window_moved = m > 0 && control[6 + m][27:16] != shift_new;
      shift_new = control[6 + m][27:16];
      if (m >= int'(pilot_period(mode))) begin
        shift_out = control[6 + m - int'(pilot_period(mode))][27:16];
      end
      for (int c = 0; c < int'(carrier_count(mode)); c++) begin
        if (c % 2 == 0) begin
          store[slot_bank(mode, slot_new)][slot_base(mode, slot_new) + 9'(c / 2)][31:0] = cells[m * SLOT_CARRIERS + c];
        end else begin
          store[slot_bank(mode, slot_new)][slot_base(mode, slot_new) + 9'(c / 2)][63:32] = cells[m * SLOT_CARRIERS + c];
        end
      end

      pilot_start = 1'b1;
      @(negedge clk);
      pilot_start = 1'b0;
      pilot_cycles = 1;
      while (!pilot_done) begin
        @(negedge clk);
        pilot_cycles++;
      end
      $fdisplay(trace, "P %0d %0d", frame_locked, symbol_in_frame);
      $display("- symbol %0d pilot phase %0d cycles", m, pilot_cycles);
      filled = frame_locked ? filled + 1 : 0;
      repeat (5) @(negedge clk);

      if (filled >= 4 * int'(pilot_period(mode))) begin
        time_start = 1'b1;
        @(negedge clk);
        time_start = 1'b0;
        time_cycles = 1;
        while (!time_done) begin
          @(negedge clk);
          time_cycles++;
        end
        $fdisplay(trace, "T");
        $display("- symbol %0d time phase %0d cycles", m, time_cycles);
        repeat (5) @(negedge clk);
      end
    end

    for (int address = 'h30; address < 'h40; address++) begin
      logic [31:0] value;
      register_access(1'b0, 10'(address), 32'd0, value);
      $fdisplay(trace, "R %03x %08x", address, value);
    end
    $fclose(trace);
    $display("CYCLES mode %0d pilot %0d time %0d", mode, pilot_cycles, time_cycles);
    $finish;
  end

endmodule
