// Frequency-reference, pilot frequency and timing loops.
// At the end of phase 2 the CORDIC vectors the frequency-reference sum and
// the angle, shifted by the loop gain, is added to the NCO frequency. At the
// end of phase 3 it vectors the Doppler sum (pilot frequency loop) and the
// delay sum (timing loop). The timing loop filters the delay left after the
// window shift it has already ordered, and orders a step of one sample when
// that reaches three quarters of a sample.
module tracking_loops (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         mode,
  input  logic               restart,

  input  logic               window_moved,
  input  logic               frequency_ready,
  input  logic signed [39:0] frequency_sum_re,
  input  logic signed [39:0] frequency_sum_im,
  input  logic               stats_ready,
  input  logic signed [39:0] doppler_sum_re,
  input  logic signed [39:0] doppler_sum_im,
  input  logic signed [39:0] delay_sum_re,
  input  logic signed [39:0] delay_sum_im,

  output logic               cordic_loops_start,
  output logic               cordic_loops_vectoring,
  output logic [39:0]        cordic_loops_x,
  output logic [39:0]        cordic_loops_y,
  output logic [15:0]        cordic_loops_angle,
  input  logic               cordic_done,
  input  logic [16:0]        cordic_magnitude,
  input  logic [15:0]        cordic_angle_out,
  input  logic [4:0]         cordic_shift_out,

  input  logic               register_request,
  input  logic               register_write,
  input  logic [9:0]         register_address,
  input  logic [31:0]        register_write_data,
  output logic [31:0]        tracking_loops_register_read_data,

  output logic               loop_update,
  output logic [31:0]        nco_frequency,
  output logic [1:0]         window_step,
  output logic               pilot_done,
  output logic               time_done,
  output logic               delay_loaded
);

  // One sample of delay turns the slope by 2^16 x / N; in phase units with 8 fractional bits
  function automatic logic [17:0] step_size(input logic [2:0] value);
    case (value)
      3'd0: step_size = 18'd58254;
      3'd1: step_size = 18'd32768;
      3'd2: step_size = 18'd47663;
      3'd3: step_size = 18'd37449;
      default: step_size = 18'd155345;
    endcase
  endfunction

  // Control registers
  logic        frc_enable;
  logic        frequency_enable;
  logic        timing_enable;
  logic [4:0]  frc_shift;
  logic [4:0]  frequency_shift;
  logic [3:0]  timing_filter_shift;
  logic [31:0] nco_initial;

  // Sequence counters from frequency_ready and stats_ready
  logic [5:0] frc_cycle;
  logic       frc_running;
  logic [5:0] pilot_cycle;
  logic       pilot_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frc_running <= 1'b0;
      frc_cycle <= '0;
      pilot_running <= 1'b0;
      pilot_cycle <= '0;
    end else if (restart) begin
      frc_running <= 1'b0;
      frc_cycle <= '0;
      pilot_running <= 1'b0;
      pilot_cycle <= '0;
    end else begin
      if (frequency_ready) begin
        frc_running <= 1'b1;
        frc_cycle <= 6'd1;
      end else if (frc_running) begin
        frc_running <= frc_cycle != 6'd22;
        frc_cycle <= frc_cycle + 6'd1;
      end
      if (stats_ready) begin
        pilot_running <= 1'b1;
        pilot_cycle <= 6'd1;
      end else if (pilot_running) begin
        pilot_running <= pilot_cycle != 6'd41;
        pilot_cycle <= pilot_cycle + 6'd1;
      end
    end
  end

  // The first symbol after a restart has no previous symbol in the carrier
  // store (slot_previous still equals slot_new), and after a window step the
  // two unrotated symbols differ by the step's phase slope. In both cases the
  // frequency-reference sum is vectored as zero and never added to the NCO
  // frequency.
  logic frc_primed;
  logic frc_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frc_primed <= 1'b0;
      frc_skip <= 1'b0;
    end else if (restart) begin
      frc_primed <= 1'b0;
      frc_skip <= 1'b0;
    end else if (frequency_ready) begin
      frc_primed <= 1'b1;
      frc_skip <= !frc_primed || window_moved;
    end
  end

  // CORDIC requests: frequency-reference sum, Doppler sum, delay sum
  logic doppler_result;
  logic delay_result;
  logic frc_result;

  assign frc_result = frc_running && frc_cycle == 6'd21;
  assign doppler_result = pilot_running && pilot_cycle == 6'd21;
  assign delay_result = pilot_running && pilot_cycle == 6'd38;
  // The register file's statistics interrupt: delay_status takes its result
  assign delay_loaded = delay_result;

  // The sums hold still from their ready pulse until the next phase, so the
  // request drives them straight from their registers and holds only selects.
  logic frequency_request;
  logic doppler_request;
  logic delay_request;
  logic request_frequency;
  logic request_doppler;
  logic request_delay;

  assign frequency_request = frequency_ready && !restart;
  assign doppler_request = stats_ready && !restart && !frequency_request;
  assign delay_request = pilot_running && pilot_cycle == 6'd17 && !frequency_request && !(stats_ready && !restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_loops_start <= 1'b0;
      request_frequency <= 1'b0;
      request_doppler <= 1'b0;
      request_delay <= 1'b0;
    end else begin
      cordic_loops_start <= frequency_request || doppler_request || delay_request;
      request_frequency <= frequency_request && frc_primed && !window_moved;
      request_doppler <= doppler_request;
      request_delay <= delay_request;
    end
  end

  assign cordic_loops_x = ({40{request_frequency}} & frequency_sum_re) | ({40{request_doppler}} & doppler_sum_re)
                        | ({40{request_delay}} & delay_sum_re);
  assign cordic_loops_y = ({40{request_frequency}} & frequency_sum_im) | ({40{request_doppler}} & doppler_sum_im)
                        | ({40{request_delay}} & delay_sum_im);

  assign cordic_loops_vectoring = cordic_loops_start;
  assign cordic_loops_angle = '0;

  // Frequency terms: angle 2^16 shifted right by the loop's gain shift
  logic signed [31:0] angle_scaled;
  logic signed [31:0] frequency_term;
  logic               frequency_add;
  logic [15:0]        frc_error;
  logic [15:0]        pilot_error;
  logic [21:0]        doppler_status;
  logic [21:0]        delay_status;

  logic [4:0]         gain_shift;

  assign angle_scaled = signed'({cordic_angle_out, 16'd0});
  assign gain_shift = doppler_result ? frequency_shift : frc_shift;

  // The term loads in every cycle, since nco_frequency adds it only in the
  // cycle after a result, and frequency_add clears with a restart.
  always_ff @(posedge clk) begin
    frequency_term <= angle_scaled >>> gain_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_add <= 1'b0;
      frc_error <= '0;
      pilot_error <= '0;
      doppler_status <= '0;
      delay_status <= '0;
    end else if (restart) begin
      frequency_add <= 1'b0;
      frc_error <= '0;
      pilot_error <= '0;
      doppler_status <= '0;
      delay_status <= '0;
    end else begin
      frequency_add <= (frc_result && frc_enable && !frc_skip) || (doppler_result && frequency_enable);
      if (frc_result) begin
        frc_error <= cordic_angle_out;
      end
      if (doppler_result) begin
        pilot_error <= cordic_angle_out;
        doppler_status <= {cordic_shift_out, cordic_magnitude};
      end
      if (delay_result) begin
        delay_status <= {cordic_shift_out, cordic_magnitude};
      end
    end
  end

  // Timing loop
  logic signed [15:0] slope;
  logic signed [31:0] error;
  logic signed [31:0] filtered;
  logic signed [31:0] filtered_next;
  logic signed [31:0] window_phase;
  logic [11:0]        window_shift;
  logic signed [31:0] step;
  logic signed [31:0] limit;
  logic [1:0]         step_code;
  logic [15:0]        timing_error;
  logic [15:0]        error_rounded;
  logic [23:0]        delay_left;

  assign step = signed'(32'(step_size(mode)));
  assign limit = (step + step + step) >>> 2;

  round_sat #(.IN_WIDTH(32), .SHIFT(8), .OUT_WIDTH(16)) u_round_error (
    .in_value  (error),
    .out_value (error_rounded)
  );

  always_comb begin
    if (filtered_next >= limit) begin
      step_code = 2'b01;
    end else if (filtered_next <= -limit) begin
      step_code = 2'b11;
    end else begin
      step_code = 2'b00;
    end
  end

  // The slope gives the delay only modulo one turn, so the error keeps the
  // low 24 bits of the delay left and takes them as a signed half turn.
  assign delay_left = 24'(-(32'(slope) <<< 8) - window_phase);

  // slope loads in every cycle, because it is read only in pilot cycle 39.
  // filtered_next is read only in pilot cycle 41.
  always_ff @(posedge clk) begin
    slope <= cordic_angle_out;
    if (pilot_running && pilot_cycle == 6'd40) begin
      filtered_next <= timing_enable ? filtered + ((error - filtered) >>> timing_filter_shift) : filtered;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      filtered <= '0;
      window_phase <= '0;
      window_shift <= '0;
      timing_error <= '0;
    end else if (restart) begin
      error <= '0;
      filtered <= '0;
      window_phase <= '0;
      window_shift <= '0;
      timing_error <= '0;
    end else if (pilot_running) begin
      if (pilot_cycle == 6'd39) begin
        error <= {{8{delay_left[23]}}, delay_left[23:0]};
      end
      if (pilot_cycle == 6'd41) begin
        timing_error <= error_rounded;
        if (timing_enable) begin
          case (step_code)
            2'b01: begin
              filtered <= filtered_next - step;
              window_phase <= window_phase + step;
              window_shift <= window_shift + 12'd1;
            end
            2'b11: begin
              filtered <= filtered_next + step;
              window_phase <= window_phase - step;
              window_shift <= window_shift - 12'd1;
            end
            default: filtered <= filtered_next;
          endcase
        end
      end
    end
  end

  // Results are taken at fixed cycles, so the CORDIC must be done exactly then
  always_ff @(posedge clk) begin
    if (frc_result || doppler_result || delay_result) begin
      assert (cordic_done) else $error("tracking_loops: CORDIC result not ready");
    end
  end

  // NCO frequency and loop outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_frequency <= '0;
      loop_update <= 1'b0;
      window_step <= '0;
      pilot_done <= 1'b0;
      time_done <= 1'b0;
    end else if (restart) begin
      nco_frequency <= nco_initial;
      loop_update <= 1'b0;
      window_step <= '0;
      pilot_done <= 1'b0;
      time_done <= 1'b0;
    end else begin
      if (frequency_add) begin
        nco_frequency <= nco_frequency + frequency_term;
      end
      pilot_done <= frc_running && frc_cycle == 6'd22;
      time_done <= pilot_running && pilot_cycle == 6'd41;
      loop_update <= (frc_running && frc_cycle == 6'd22) || (pilot_running && pilot_cycle == 6'd41);
      if (frc_running && frc_cycle == 6'd22) begin
        window_step <= 2'b00;
      end else if (pilot_running && pilot_cycle == 6'd41) begin
        window_step <= timing_enable ? step_code : 2'b00;
      end
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frc_enable <= 1'b0;
      frequency_enable <= 1'b0;
      timing_enable <= 1'b0;
      frc_shift <= 5'd12;
      frequency_shift <= 5'd16;
      timing_filter_shift <= 4'd3;
      nco_initial <= '0;
      tracking_loops_register_read_data <= '0;
    end else if (register_request) begin
      if (register_write) begin
        case (register_address)
          10'h034: begin
            frc_enable <= register_write_data[0];
            frequency_enable <= register_write_data[1];
            timing_enable <= register_write_data[2];
          end
          10'h035: begin
            frc_shift <= register_write_data[4:0];
            frequency_shift <= register_write_data[12:8];
            timing_filter_shift <= register_write_data[19:16];
          end
          10'h036: nco_initial <= register_write_data;
          default: begin
          end
        endcase
        tracking_loops_register_read_data <= '0;
      end else begin
        case (register_address)
          10'h034: tracking_loops_register_read_data <= {29'd0, timing_enable, frequency_enable, frc_enable};
          10'h035: tracking_loops_register_read_data <= {12'd0, timing_filter_shift, 3'd0, frequency_shift,
                                                         3'd0, frc_shift};
          10'h036: tracking_loops_register_read_data <= nco_initial;
          10'h037: tracking_loops_register_read_data <= nco_frequency;
          10'h038: tracking_loops_register_read_data <= {pilot_error, frc_error};
          10'h039: tracking_loops_register_read_data <= {4'd0, window_shift, timing_error};
          10'h03A: tracking_loops_register_read_data <= {3'd0, doppler_status[21:17], 7'd0, doppler_status[16:0]};
          10'h03B: tracking_loops_register_read_data <= {3'd0, delay_status[21:17], 7'd0, delay_status[16:0]};
          default: tracking_loops_register_read_data <= '0;
        endcase
      end
    end
  end

endmodule
