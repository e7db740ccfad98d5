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

  // Flags of the sample in work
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

  // The narrowing, product and metric registers load in every cycle, because
  // each is read only in the cycle after its valid flag.
  always_ff @(posedge clk) begin
    narrow_read <= return_read;
    narrow_i <= data_zero ? 8'sd0 : rounded_data_i;
    narrow_q <= data_zero ? 8'sd0 : rounded_data_q;
  end

  // Stage 2: products, rounded to 13 bits, and squares, rounded to 12 bits.
  // The squarer also takes the current sample in the cycle after job_begin.
  logic               energy_pending;
  logic signed [7:0]  square_i;
  logic signed [7:0]  square_q;
  logic [15:0]        square;
  logic [11:0]        square_rounded;
  logic [11:0]        current_energy;
  logic signed [7:0]  held_i;
  logic signed [7:0]  held_q;
  logic signed [7:0]  factor_i;
  logic signed [7:0]  factor_q;
  logic signed [16:0] full_real;
  logic signed [16:0] full_imaginary;
  logic [12:0]        rounded_real;
  logic [12:0]        rounded_imaginary;
  logic [1:0]         narrow_role;
  logic               product_valid;
  logic [3:0]         product_read;
  logic signed [12:0] product_real;
  logic signed [12:0] product_imaginary;
  logic [11:0]        product_square;

  assign energy_pending = job_begin;
  assign square_i = energy_pending ? current_i : narrow_i;
  assign square_q = energy_pending ? current_q : narrow_q;
  assign square = 16'(square_i * square_i) + 16'(square_q * square_q);

  assign narrow_role = read_role(narrow_read);
  assign factor_i = narrow_role == ROLE_DELAYED ? current_i : held_i;
  assign factor_q = narrow_role == ROLE_DELAYED ? current_q : held_q;
  assign full_real = 17'(factor_i * narrow_i) + 17'(factor_q * narrow_q);
  assign full_imaginary = 17'(factor_q * narrow_i) - 17'(factor_i * narrow_q);

  round_sat #(.IN_WIDTH(17), .SHIFT(4), .OUT_WIDTH(13)) u_round_real (
    .in_value  (full_real),
    .out_value (rounded_real)
  );

  round_sat #(.IN_WIDTH(17), .SHIFT(4), .OUT_WIDTH(13)) u_round_imaginary (
    .in_value  (full_imaginary),
    .out_value (rounded_imaginary)
  );

  round_sat #(.IN_WIDTH(17), .SHIFT(4), .OUT_WIDTH(12), .OUT_UNSIGNED(1'b1)) u_round_square (
    .in_value  ({1'b0, square}),
    .out_value (square_rounded)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= narrow_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_pending) begin
      current_energy <= square_rounded;
    end
    if (narrow_valid && narrow_role == ROLE_LEAVING) begin
      held_i <= narrow_i;
      held_q <= narrow_q;
    end
    product_read <= narrow_read;
    product_real <= rounded_real;
    product_imaginary <= rounded_imaginary;
    product_square <= square_rounded;
  end

  // Stage 3: running sums. The five modes' sums rotate through a ring of
  // registers: the head takes the updates of the mode in work, and once its
  // last term is in, it moves to the tail and the next mode comes to the
  // head. Modes are worked in the order A to E, so the ring needs no index,
  // and the first sample after a restart starts every sum from zero.
  logic signed [20:0] real_sum [MODE_COUNT];
  logic signed [20:0] imaginary_sum [MODE_COUNT];
  logic [20:0]        energy_sum [MODE_COUNT];
  logic               first_sample;
  logic [1:0]         product_role;
  logic signed [20:0] real_base;
  logic signed [20:0] imaginary_base;
  logic [20:0]        energy_base;
  logic signed [20:0] real_next;
  logic signed [20:0] imaginary_next;
  logic [20:0]        energy_next;
  logic               sum_done;
  logic [2:0]         sum_mode;

  assign product_role = read_role(product_read);
  assign first_sample = !mature && number == 12'd0 && product_role == ROLE_LEAVING;
  assign real_base = first_sample ? 21'sd0 : real_sum[0];
  assign imaginary_base = first_sample ? 21'sd0 : imaginary_sum[0];
  assign energy_base = first_sample ? 21'd0 : energy_sum[0];

  always_comb begin
    real_next = real_base;
    imaginary_next = imaginary_base;
    energy_next = energy_base - 21'(product_square);
    if (product_role == ROLE_DELAYED) begin
      real_next = real_base + 21'(product_real);
      imaginary_next = imaginary_base + 21'(product_imaginary);
      energy_next = energy_base + 21'(product_square) + 21'(current_energy);
    end else if (product_role == ROLE_LEAVING_DELAYED) begin
      real_next = real_base - 21'(product_real);
      imaginary_next = imaginary_base - 21'(product_imaginary);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_role == ROLE_DELAYED) begin
      for (int m = 0; m < MODE_COUNT - 1; m++) begin
        real_sum[m] <= real_sum[m + 1];
        imaginary_sum[m] <= imaginary_sum[m + 1];
        energy_sum[m] <= energy_sum[m + 1];
      end
      real_sum[MODE_COUNT - 1] <= real_next;
      imaginary_sum[MODE_COUNT - 1] <= imaginary_next;
      energy_sum[MODE_COUNT - 1] <= energy_next;
    end else if (product_valid) begin
      real_sum[0] <= real_next;
      imaginary_sum[0] <= imaginary_next;
      energy_sum[0] <= energy_next;
    end
    sum_mode <= read_mode(product_read);
  end

  // Stage 4: larger and smaller part of P for the mode that has just moved
  // to the tail. The magnitudes are one's complement (x xor its sign), which
  // saves a carry chain and is at most one below |x|.
  logic [19:0]        magnitude_real;
  logic [19:0]        magnitude_imaginary;
  logic               ordered_valid;
  logic [2:0]         ordered_mode;
  logic [19:0]        larger;
  logic [18:0]        smaller_half;

  assign magnitude_real = real_sum[MODE_COUNT - 1][19:0] ^ {20{real_sum[MODE_COUNT - 1][20]}};
  assign magnitude_imaginary = imaginary_sum[MODE_COUNT - 1][19:0] ^ {20{imaginary_sum[MODE_COUNT - 1][20]}};

  always_ff @(posedge clk) begin
    if (sum_done) begin
      ordered_mode <= sum_mode;
      if (magnitude_real >= magnitude_imaginary) begin
        larger <= magnitude_real;
        smaller_half <= magnitude_imaginary[19:1];
      end else begin
        larger <= magnitude_imaginary;
        smaller_half <= magnitude_real[19:1];
      end
    end
  end

  // Stage 5: timing metric. The tail keeps its values for three cycles after
  // the move, because the next mode's three terms come first, so this stage
  // and the next read the energy from there.
  logic [20:0]        tail_energy;
  logic               metric_valid;
  logic [2:0]         metric_mode;
  logic signed [21:0] metric;
  logic [20:0]        metric_energy;

  assign tail_energy = energy_sum[MODE_COUNT - 1];
  assign metric_energy = tail_energy;

  always_ff @(posedge clk) begin
    metric_mode <= ordered_mode;
    metric <= $signed({2'b00, larger}) + $signed({3'b000, smaller_half}) - $signed({3'b000, tail_energy[20:2]});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      ordered_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else if (restart) begin
      sum_done <= 1'b0;
      ordered_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      sum_done <= product_valid && product_role == ROLE_DELAYED;
      ordered_valid <= sum_done;
      metric_valid <= ordered_valid;
    end
  end

  // Stage 6: peak of each mode in the status period, in a ring like the sums
  logic signed [21:0] peak_metric [MODE_COUNT];
  logic [20:0]        peak_energy [MODE_COUNT];
  logic               peak_replace;
  logic [2:0]         peak_turn;
  logic [MODE_COUNT-1:0] period_done;

  assign peak_replace = status_active && (status_first || metric > peak_metric[0]);

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      for (int m = 0; m < MODE_COUNT - 1; m++) begin
        peak_metric[m] <= peak_metric[m + 1];
        peak_energy[m] <= peak_energy[m + 1];
      end
      peak_metric[MODE_COUNT - 1] <= peak_replace ? metric : peak_metric[0];
      peak_energy[MODE_COUNT - 1] <= peak_replace ? metric_energy : peak_energy[0];
    end
  end

  // Acquisition for the configured mode
  logic signed [21:0] acquisition_peak;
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

  // Coefficients: min(255, floor(256 A / E)) by restoring division, one mode
  // at a time. After peak_turn peaks of a sample have rotated, the peak of
  // mode M sits at (M - peak_turn) mod 5.
  logic        dividing;
  logic [2:0]  divide_mode;
  logic [3:0]  divide_step;
  logic [20:0] remainder;
  logic [20:0] divisor;
  logic        saturated;
  logic [7:0]  quotient;
  logic [21:0] doubled;
  logic        divide_fits;
  logic [7:0]  best_peak;
  logic [2:0]  best_mode;
  logic [7:0]  finished_peak;
  logic [2:0]  peak_position;
  logic [20:0] load_metric;
  logic [20:0] load_energy;
  logic [20:0] load_amplitude;

  always_comb begin
    case (3'((4'(divide_mode) + 4'd5 - 4'(peak_turn)) % 4'd5))
      3'd0: peak_position = 3'd0;
      3'd1: peak_position = 3'd1;
      3'd2: peak_position = 3'd2;
      3'd3: peak_position = 3'd3;
      default: peak_position = 3'd4;
    endcase
    case (peak_position)
      3'd0: begin
        load_metric = peak_metric[0][20:0];
        load_energy = peak_energy[0];
      end
      3'd1: begin
        load_metric = peak_metric[1][20:0];
        load_energy = peak_energy[1];
      end
      3'd2: begin
        load_metric = peak_metric[2][20:0];
        load_energy = peak_energy[2];
      end
      3'd3: begin
        load_metric = peak_metric[3][20:0];
        load_energy = peak_energy[3];
      end
      default: begin
        load_metric = peak_metric[4][20:0];
        load_energy = peak_energy[4];
      end
    endcase
  end

  logic divide_ready;

  always_comb begin
    case (divide_mode)
      3'd0: divide_ready = period_done[0];
      3'd1: divide_ready = period_done[1];
      3'd2: divide_ready = period_done[2];
      3'd3: divide_ready = period_done[3];
      default: divide_ready = period_done[4];
    endcase
  end

  assign load_amplitude = load_metric + 21'(load_energy[20:2]);
  assign doubled = {remainder, 1'b0};
  assign divide_fits = doubled >= {1'b0, divisor};
  assign finished_peak = divisor == '0 ? 8'd0 : saturated ? 8'd255 : quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_turn <= '0;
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
      peak_turn <= '0;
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
      if (metric_valid) begin
        peak_turn <= (peak_turn == 3'(MODE_COUNT - 1)) ? 3'd0 : peak_turn + 3'd1;
      end
      if (metric_valid && status_active && status_last) begin
        period_done[metric_mode] <= 1'b1;
      end

      if (!dividing) begin
        if (divide_ready) begin
          dividing <= 1'b1;
          divide_step <= '0;
          period_done[divide_mode] <= 1'b0;
        end
      end else if (divide_step != 4'd8) begin
        divide_step <= divide_step + 4'd1;
      end else begin
        dividing <= 1'b0;
        // Constant slices, because synthesis mishandled the variable one
        for (int index = 0; index < MODE_COUNT; index++) begin
          if (divide_mode == 3'(index)) begin
            correlation_peak[8 * index +: 8] <= finished_peak;
          end
        end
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
      divisor <= load_energy;
      saturated <= load_amplitude >= load_energy;
      quotient <= '0;
    end else if (divide_step != 4'd8) begin
      remainder <= divide_fits ? 21'(doubled - {1'b0, divisor}) : doubled[20:0];
      quotient <= {quotient[6:0], divide_fits};
    end
  end

  // The next sample only comes once this one's reads are back, and a peak
  // is only replaced once the divider has taken it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(ring_sample_valid && (correlator_request || return_read != 4'(READS))));
      assert (!(metric_valid && peak_replace && period_done[metric_mode]));
      assert (!(metric_valid && metric_mode != peak_turn));
    end
  end

endmodule
