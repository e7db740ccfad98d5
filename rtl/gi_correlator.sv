// Guard-interval correlator for the five modes, on 8-bit samples.
// For each new sample it reads 15 older samples from the ring, three for each
// mode, and updates that mode's running correlation and energy through a
// pipeline of one complex multiplier and one squarer. The timing metric of
// each mode then feeds a peak search over status periods of 1,280 samples,
// a serial divider that turns each peak into a correlation coefficient, and,
// for the configured mode, the acquisition of the symbol timing.
module gi_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [2:0]  mode,

  input  logic        ring_sample_valid,
  input  logic [31:0] ring_sample,
  output logic        correlator_request,
  output logic [10:0] correlator_index,
  input  logic        correlator_grant,
  input  logic        correlator_data_valid,
  input  logic [31:0] correlator_data,

  output logic        timing_start,
  output logic [10:0] timing_offset,
  output logic        acquired,

  output logic        detection_valid,
  output logic [2:0]  detected_mode,
  output logic [39:0] correlation_peak
);

  import demod_pkg::*;

  localparam int READS = 15;
  localparam int MODE_COUNT = 5;
  localparam logic [11:0] STATUS_START = 12'd1279;
  localparam logic [10:0] STATUS_LAST = 11'd1279;

  localparam logic [1:0] ROLE_LEAVING = 2'd0;
  localparam logic [1:0] ROLE_LEAVING_DELAYED = 2'd1;
  localparam logic [1:0] ROLE_DELAYED = 2'd2;

  // Read order: for each mode r(n - Tg), r(n - Tg - Tu), then r(n - Tu)
  function automatic logic [2:0] read_mode(input logic [3:0] read);
    read_mode = 3'(read / 4'd3);
  endfunction

  function automatic logic [1:0] read_role(input logic [3:0] read);
    read_role = 2'(read % 4'd3);
  endfunction

  function automatic logic [10:0] read_lag(input logic [3:0] read);
    logic [2:0] read_mode_code;
    read_mode_code = read_mode(read);
    case (read_role(read))
      ROLE_LEAVING: read_lag = 11'(guard_length(read_mode_code));
      ROLE_LEAVING_DELAYED: read_lag = symbol_length(read_mode_code);
      default: read_lag = fft_size(read_mode_code);
    endcase
  endfunction

  // Sample count and per-sample flags. number wraps at 4,096, so its low
  // bits are the ring index, and mature marks that it has wrapped once.
  logic               counting;
  logic               mature;
  logic [11:0]        number;
  logic               job_begin;
  logic signed [7:0]  current_i;
  logic signed [7:0]  current_q;
  logic [7:0]         rounded_sample_i;
  logic [7:0]         rounded_sample_q;

  round_sat #(.IN_WIDTH(16), .SHIFT(8), .OUT_WIDTH(8)) u_round_sample_i (
    .in_value  (ring_sample[15:0]),
    .out_value (rounded_sample_i)
  );

  round_sat #(.IN_WIDTH(16), .SHIFT(8), .OUT_WIDTH(8)) u_round_sample_q (
    .in_value  (ring_sample[31:16]),
    .out_value (rounded_sample_q)
  );

  logic [10:0] symbol_samples;
  logic        status_active;
  logic        status_first;
  logic        status_last;
  logic [10:0] status_position;
  logic        acquiring;
  logic        acquisition_first;
  logic        acquisition_last;
  logic [10:0] acquisition_position;

  assign symbol_samples = symbol_length(mode);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      mature <= 1'b0;
      number <= '0;
      job_begin <= 1'b0;
      status_position <= '0;
    end else if (restart) begin
      counting <= 1'b0;
      mature <= 1'b0;
      number <= '0;
      job_begin <= 1'b0;
      status_position <= '0;
    end else begin
      job_begin <= ring_sample_valid;
      if (ring_sample_valid) begin
        counting <= 1'b1;
        if (counting) begin
          number <= number + 12'd1;
        end
        if (number == 12'hFFF) begin
          mature <= 1'b1;
        end
      end
      if (job_begin && (mature || number >= STATUS_START)) begin
        status_position <= ((!mature && number == STATUS_START) || status_position == STATUS_LAST) ? 11'd0 : status_position + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_sample_valid) begin
      current_i <= rounded_sample_i;
      current_q <= rounded_sample_q;
    end
  end

  // Flags of the sample in work, valid from the cycle after job_begin until the next sample
  always_ff @(posedge clk) begin
    if (job_begin) begin
      status_active <= mature || number >= STATUS_START;
      acquiring <= !acquired && !mature && number >= 12'(symbol_samples - 11'd1) && number <= 12'({symbol_samples, 1'b0} - 12'd2);
      acquisition_first <= number == 12'(symbol_samples - 11'd1);
      acquisition_last <= number == 12'({symbol_samples, 1'b0} - 12'd2);
      acquisition_position <= 11'(number - 12'(symbol_samples) + 12'd1);
    end
  end

  assign status_first = status_position == 11'd0;
  assign status_last = status_position == STATUS_LAST;

  // Read requests
  logic [3:0] request_read;
  logic [3:0] return_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlator_request <= 1'b0;
      request_read <= '0;
      return_read <= 4'(READS);
    end else if (restart) begin
      correlator_request <= 1'b0;
      request_read <= '0;
      return_read <= 4'(READS);
    end else begin
      if (job_begin) begin
        correlator_request <= 1'b1;
        request_read <= '0;
      end else if (correlator_grant) begin
        correlator_request <= request_read != 4'(READS - 1);
        request_read <= request_read + 4'd1;
      end
      if (job_begin) begin
        return_read <= '0;
      end else if (correlator_data_valid) begin
        return_read <= return_read + 4'd1;
      end
    end
  end

  assign correlator_index = number[10:0] - read_lag(request_read);

  // Stage 1: narrow the read sample, zero before the first sample
  logic               data_zero;
  logic [7:0]         rounded_data_i;
  logic [7:0]         rounded_data_q;
  logic               narrow_valid;
  logic [3:0]         narrow_read;
  logic signed [7:0]  narrow_i;
  logic signed [7:0]  narrow_q;

  round_sat #(.IN_WIDTH(16), .SHIFT(8), .OUT_WIDTH(8)) u_round_data_i (
    .in_value  (correlator_data[15:0]),
    .out_value (rounded_data_i)
  );

  round_sat #(.IN_WIDTH(16), .SHIFT(8), .OUT_WIDTH(8)) u_round_data_q (
    .in_value  (correlator_data[31:16]),
    .out_value (rounded_data_q)
  );

  assign data_zero = !mature && number < 12'(read_lag(return_read));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_valid <= 1'b0;
    end else begin
      narrow_valid <= correlator_data_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (correlator_data_valid) begin
      narrow_read <= return_read;
      narrow_i <= data_zero ? 8'sd0 : rounded_data_i;
      narrow_q <= data_zero ? 8'sd0 : rounded_data_q;
    end
  end

  // Stage 2: products. The squarer also takes the current sample in the cycle after job_begin.
  logic               energy_pending;
  logic signed [7:0]  square_i;
  logic signed [7:0]  square_q;
  logic [15:0]        square;
  logic [15:0]        current_energy;
  logic signed [7:0]  held_i;
  logic signed [7:0]  held_q;
  logic signed [7:0]  factor_i;
  logic signed [7:0]  factor_q;
  logic [1:0]         narrow_role;
  logic               product_valid;
  logic [3:0]         product_read;
  logic signed [16:0] product_real;
  logic signed [16:0] product_imaginary;
  logic [15:0]        product_square;

  assign energy_pending = job_begin;
  assign square_i = energy_pending ? current_i : narrow_i;
  assign square_q = energy_pending ? current_q : narrow_q;
  assign square = 16'(square_i * square_i) + 16'(square_q * square_q);

  assign narrow_role = read_role(narrow_read);
  assign factor_i = narrow_role == ROLE_DELAYED ? current_i : held_i;
  assign factor_q = narrow_role == ROLE_DELAYED ? current_q : held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= narrow_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_pending) begin
      current_energy <= square;
    end
    if (narrow_valid && narrow_role == ROLE_LEAVING) begin
      held_i <= narrow_i;
      held_q <= narrow_q;
    end
    if (narrow_valid) begin
      product_read <= narrow_read;
      product_real <= 17'(factor_i * narrow_i) + 17'(factor_q * narrow_q);
      product_imaginary <= 17'(factor_q * narrow_i) - 17'(factor_i * narrow_q);
      product_square <= square;
    end
  end

  // Stage 3: running sums of each mode
  logic signed [24:0] correlation_real [MODE_COUNT];
  logic signed [24:0] correlation_imaginary [MODE_COUNT];
  logic [24:0]        energy [MODE_COUNT];
  logic [2:0]         product_mode;
  logic [1:0]         product_role;
  logic signed [24:0] real_step;
  logic signed [24:0] imaginary_step;
  logic [24:0]        energy_step;
  logic               sum_done;
  logic [2:0]         sum_mode;

  assign product_mode = read_mode(product_read);
  assign product_role = read_role(product_read);

  always_comb begin
    real_step = '0;
    imaginary_step = '0;
    energy_step = -25'(product_square);
    if (product_role == ROLE_DELAYED) begin
      real_step = 25'(product_real);
      imaginary_step = 25'(product_imaginary);
      energy_step = 25'(product_square) + 25'(current_energy);
    end else if (product_role == ROLE_LEAVING_DELAYED) begin
      real_step = -25'(product_real);
      imaginary_step = -25'(product_imaginary);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MODE_COUNT; m++) begin
        correlation_real[m] <= '0;
        correlation_imaginary[m] <= '0;
        energy[m] <= '0;
      end
      sum_done <= 1'b0;
    end else if (restart) begin
      for (int m = 0; m < MODE_COUNT; m++) begin
        correlation_real[m] <= '0;
        correlation_imaginary[m] <= '0;
        energy[m] <= '0;
      end
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid && product_role == ROLE_DELAYED;
      if (product_valid) begin
        correlation_real[product_mode] <= correlation_real[product_mode] + real_step;
        correlation_imaginary[product_mode] <= correlation_imaginary[product_mode] + imaginary_step;
        energy[product_mode] <= energy[product_mode] + energy_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_mode <= product_mode;
    end
  end

  // Stage 4: absolute values
  logic               absolute_valid;
  logic [2:0]         absolute_mode;
  logic [24:0]        absolute_real;
  logic [24:0]        absolute_imaginary;
  logic [24:0]        absolute_energy;
  logic signed [24:0] selected_real;
  logic signed [24:0] selected_imaginary;

  assign selected_real = correlation_real[sum_mode];
  assign selected_imaginary = correlation_imaginary[sum_mode];

  always_ff @(posedge clk) begin
    if (sum_done) begin
      absolute_mode <= sum_mode;
      absolute_real <= selected_real[24] ? 25'(-selected_real) : 25'(selected_real);
      absolute_imaginary <= selected_imaginary[24] ? 25'(-selected_imaginary) : 25'(selected_imaginary);
      absolute_energy <= energy[sum_mode];
    end
  end

  // Stage 5: larger and smaller part
  logic        ordered_valid;
  logic [2:0]  ordered_mode;
  logic [24:0] larger;
  logic [23:0] smaller_half;
  logic [24:0] ordered_energy;

  always_ff @(posedge clk) begin
    if (absolute_valid) begin
      ordered_mode <= absolute_mode;
      ordered_energy <= absolute_energy;
      if (absolute_real >= absolute_imaginary) begin
        larger <= absolute_real;
        smaller_half <= absolute_imaginary[24:1];
      end else begin
        larger <= absolute_imaginary;
        smaller_half <= absolute_real[24:1];
      end
    end
  end

  // Stage 6: timing metric
  logic               metric_valid;
  logic [2:0]         metric_mode;
  logic signed [25:0] metric;
  logic [24:0]        metric_energy;

  always_ff @(posedge clk) begin
    if (ordered_valid) begin
      metric_mode <= ordered_mode;
      metric_energy <= ordered_energy;
      metric <= $signed({1'b0, larger}) + $signed({2'b00, smaller_half}) - $signed({3'b000, ordered_energy[24:2]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      ordered_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else if (restart) begin
      absolute_valid <= 1'b0;
      ordered_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      absolute_valid <= sum_done;
      ordered_valid <= absolute_valid;
      metric_valid <= ordered_valid;
    end
  end

  // Stage 7: peak of each mode in the status period
  logic signed [25:0] peak_metric [MODE_COUNT];
  logic [24:0]        peak_energy [MODE_COUNT];
  logic               peak_replace;
  logic [MODE_COUNT-1:0] period_done;

  assign peak_replace = status_first || metric > peak_metric[metric_mode];

  always_ff @(posedge clk) begin
    if (metric_valid && status_active && peak_replace) begin
      peak_metric[metric_mode] <= metric;
      peak_energy[metric_mode] <= metric_energy;
    end
  end

  // Acquisition for the configured mode
  logic signed [25:0] acquisition_peak;
  logic [10:0]        acquisition_offset;
  logic               acquisition_replace;
  logic               acquisition_update;

  assign acquisition_update = metric_valid && acquiring && metric_mode == mode;
  assign acquisition_replace = acquisition_first || metric > acquisition_peak;

  always_ff @(posedge clk) begin
    if (acquisition_update && acquisition_replace) begin
      acquisition_peak <= metric;
      acquisition_offset <= acquisition_position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_start <= 1'b0;
      timing_offset <= '0;
      acquired <= 1'b0;
    end else if (restart) begin
      timing_start <= 1'b0;
      timing_offset <= '0;
      acquired <= 1'b0;
    end else begin
      timing_start <= acquisition_update && acquisition_last;
      if (acquisition_update && acquisition_last) begin
        timing_offset <= acquisition_replace ? acquisition_position : acquisition_offset;
        acquired <= 1'b1;
      end
    end
  end

  // Coefficients: floor(256 A / E) by restoring division, one mode at a time
  logic        dividing;
  logic [2:0]  divide_mode;
  logic [3:0]  divide_step;
  logic [24:0] remainder;
  logic [24:0] divisor;
  logic [7:0]  quotient;
  logic [25:0] doubled;
  logic        divide_fits;
  logic [7:0]  best_peak;
  logic [2:0]  best_mode;
  logic [7:0]  finished_peak;
  logic [24:0] load_amplitude;

  assign doubled = {remainder[24:0], 1'b0};
  assign divide_fits = doubled >= {1'b0, divisor};
  assign finished_peak = divisor == '0 ? 8'd0 : quotient;
  assign load_amplitude = 25'(peak_metric[divide_mode]) + 25'(peak_energy[divide_mode][24:2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_done <= '0;
      dividing <= 1'b0;
      divide_mode <= '0;
      divide_step <= '0;
      best_peak <= '0;
      best_mode <= '0;
      detection_valid <= 1'b0;
      detected_mode <= '0;
      correlation_peak <= '0;
    end else if (restart) begin
      period_done <= '0;
      dividing <= 1'b0;
      divide_mode <= '0;
      divide_step <= '0;
      best_peak <= '0;
      best_mode <= '0;
      detection_valid <= 1'b0;
      detected_mode <= '0;
      correlation_peak <= '0;
    end else begin
      if (metric_valid && status_active && status_last) begin
        period_done[metric_mode] <= 1'b1;
      end

      if (!dividing) begin
        if (period_done[divide_mode]) begin
          dividing <= 1'b1;
          divide_step <= '0;
          period_done[divide_mode] <= 1'b0;
        end
      end else if (divide_step != 4'd8) begin
        divide_step <= divide_step + 4'd1;
      end else begin
        dividing <= 1'b0;
        correlation_peak[8 * divide_mode +: 8] <= finished_peak;
        if (divide_mode == 3'd0 || finished_peak > best_peak) begin
          best_peak <= finished_peak;
          best_mode <= divide_mode;
        end
        if (divide_mode == 3'(MODE_COUNT - 1)) begin
          divide_mode <= '0;
          detection_valid <= 1'b1;
          detected_mode <= (finished_peak > best_peak) ? divide_mode : best_mode;
        end else begin
          divide_mode <= divide_mode + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!dividing) begin
      remainder <= load_amplitude;
      divisor <= peak_energy[divide_mode];
      quotient <= '0;
    end else if (divide_step != 4'd8) begin
      remainder <= divide_fits ? 25'(doubled - {1'b0, divisor}) : doubled[24:0];
      quotient <= {quotient[6:0], divide_fits};
    end
  end

  // The next sample only comes once this one's reads are back, and a
  // tracker is only overwritten once the divider has taken its peak.
  assert property (@(posedge clk)
    !(ring_sample_valid && (correlator_request || return_read != 4'(READS))));
  assert property (@(posedge clk)
    !(metric_valid && status_active && peak_replace && period_done[metric_mode]));

endmodule
