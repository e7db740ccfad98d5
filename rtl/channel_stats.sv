// Channel statistics of phase 3: power, Doppler and delay correlation sums
module channel_stats #(
  parameter int WORD_WIDTH = 18
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          restart,
  input  logic                          time_start,

  input  logic                          stats_pilots,
  input  logic [31:0]                   pilot_newest,
  input  logic [31:0]                   pilot_older,
  input  logic                          stats_grid,
  input  logic                          grid_first,
  input  logic [31:0]                   grid_estimate,
  input  logic                          sweep_done,

  output logic [WORD_WIDTH-1:0]         estimator_multiplier_stats_a_re,
  output logic [WORD_WIDTH-1:0]         estimator_multiplier_stats_a_im,
  output logic [15:0]                   estimator_multiplier_stats_b_re,
  output logic [15:0]                   estimator_multiplier_stats_b_im,
  output logic                          estimator_multiplier_stats_conjugate_b,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_re,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_im,

  input  logic                          register_request,
  input  logic                          register_write,
  input  logic [9:0]                    register_address,
  output logic [31:0]                   channel_stats_register_read_data,

  output logic                          stats_ready,
  output logic signed [39:0]            doppler_sum_re,
  output logic signed [39:0]            doppler_sum_im,
  output logic signed [39:0]            delay_sum_re,
  output logic signed [39:0]            delay_sum_im
);

  // The time filter leaves the multiplier free 3, 4 and 5 cycles before each of its grid
  // pulses (mod 8), so the Doppler product is issued 3 cycles after stats_pilots and
  // the power and delay products 6 and 7 cycles after stats_grid.
  logic [4:0] pilots_line;
  logic [8:0] grid_line;
  logic [8:0] done_line;
  logic [8:0] first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilots_line <= '0;
      grid_line <= '0;
      done_line <= '0;
      first_line <= '0;
    end else if (restart) begin
      pilots_line <= '0;
      grid_line <= '0;
      done_line <= '0;
      first_line <= '0;
    end else begin
      pilots_line <= {pilots_line[3:0], stats_pilots};
      if (stats_grid || grid_line != '0) begin
        grid_line <= {grid_line[7:0], stats_grid};
        first_line <= {first_line[7:0], stats_grid && grid_first};
      end
      if (sweep_done || done_line != '0) begin
        done_line <= {done_line[7:0], sweep_done};
      end
    end
  end

  // Operands. The pilots and the grid estimate are read from the time
  // filter's output registers, which hold them until its next carrier eight
  // cycles later, so only the estimate of the carrier before needs a copy.
  logic [31:0] previous;

  always_ff @(posedge clk) begin
    if (grid_line[5]) begin
      previous <= grid_estimate;
    end
  end

  // Operand a is always a 16-bit pilot or estimate, widened at the port
  logic [31:0] multiplier_value;

  assign estimator_multiplier_stats_a_re = WORD_WIDTH'(signed'(multiplier_value[15:0])) <<< (WORD_WIDTH - 16);
  assign estimator_multiplier_stats_a_im = WORD_WIDTH'(signed'(multiplier_value[31:16])) <<< (WORD_WIDTH - 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_value <= '0;
      estimator_multiplier_stats_b_re <= '0;
      estimator_multiplier_stats_b_im <= '0;
      estimator_multiplier_stats_conjugate_b <= 1'b0;
    end else if (pilots_line[1]) begin
      multiplier_value <= pilot_newest;
      estimator_multiplier_stats_b_re <= pilot_older[15:0];
      estimator_multiplier_stats_b_im <= pilot_older[31:16];
      estimator_multiplier_stats_conjugate_b <= 1'b1;
    end else if (grid_line[4] || grid_line[5]) begin
      multiplier_value <= grid_estimate;
      estimator_multiplier_stats_b_re <= grid_line[4] ? grid_estimate[15:0] : previous[15:0];
      estimator_multiplier_stats_b_im <= grid_line[4] ? grid_estimate[31:16] : previous[31:16];
      estimator_multiplier_stats_conjugate_b <= 1'b1;
    end else begin
      multiplier_value <= '0;
      estimator_multiplier_stats_b_re <= '0;
      estimator_multiplier_stats_b_im <= '0;
      estimator_multiplier_stats_conjugate_b <= 1'b0;
    end
  end

  // Sums; each product is an exact multiple of 2^(WORD_WIDTH - 16). The
  // Doppler, power and delay products come in different cycles of the time
  // filter's eight-cycle slot, so one adder serves each part.
  logic signed [WORD_WIDTH+16:0] product_re;
  logic signed [WORD_WIDTH+16:0] product_im;
  logic [39:0]                   power_sum;
  logic                          doppler_add;
  logic                          power_add;
  logic                          delay_add;
  logic signed [39:0]            base_re;
  logic signed [39:0]            base_im;
  logic signed [39:0]            next_re;
  logic signed [39:0]            next_im;

  assign product_re = estimator_multiplier_p_re >>> (WORD_WIDTH - 16);
  assign product_im = estimator_multiplier_p_im >>> (WORD_WIDTH - 16);
  assign doppler_add = pilots_line[4];
  assign power_add = grid_line[7];
  assign delay_add = grid_line[8] && !first_line[8];

  always_comb begin
    if (doppler_add) begin
      base_re = doppler_sum_re;
      base_im = doppler_sum_im;
    end else if (power_add) begin
      base_re = signed'(power_sum);
      base_im = delay_sum_im;
    end else begin
      base_re = delay_sum_re;
      base_im = delay_sum_im;
    end
  end

  assign next_re = base_re + 40'(product_re);
  assign next_im = base_im + 40'(product_im);

  always_ff @(posedge clk) begin
    if (time_start) begin
      doppler_sum_re <= '0;
      doppler_sum_im <= '0;
      delay_sum_re <= '0;
      delay_sum_im <= '0;
      power_sum <= '0;
    end else begin
      if (doppler_add) begin
        doppler_sum_re <= next_re;
        doppler_sum_im <= next_im;
      end
      if (power_add) begin
        power_sum <= next_re;
      end
      if (delay_add) begin
        delay_sum_re <= next_re;
        delay_sum_im <= next_im;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(doppler_add && (power_add || delay_add)) && !(power_add && delay_add));
  end

  // Registers
  logic [31:0] power_status;
  logic [15:0] count;
  logic [31:0] power_rounded;

  round_sat #(.IN_WIDTH(41), .SHIFT(8), .OUT_WIDTH(32), .OUT_UNSIGNED(1'b1)) u_round_power (
    .in_value  ({1'b0, power_sum}),
    .out_value (power_rounded)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_ready <= 1'b0;
      power_status <= '0;
      count <= '0;
    end else if (restart) begin
      stats_ready <= 1'b0;
      power_status <= '0;
      count <= '0;
    end else begin
      stats_ready <= done_line[8];
      if (done_line[8]) begin
        power_status <= power_rounded;
        count <= count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_stats_register_read_data <= '0;
    end else if (register_request) begin
      if (!register_write && register_address == 10'h03C) begin
        channel_stats_register_read_data <= power_status;
      end else if (!register_write && register_address == 10'h03D) begin
        channel_stats_register_read_data <= {16'd0, count};
      end else begin
        channel_stats_register_read_data <= '0;
      end
    end
  end

endmodule
