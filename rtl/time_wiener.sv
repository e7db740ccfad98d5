// Time Wiener filter of phase 3.
// Every grid carrier takes an eight-cycle slot: its two pilot-history words
// and two tap words are read, the four pilots are multiplied by their real
// taps on the estimator's multiplier, summed in 40 bits and narrowed, and the
// estimate of symbol s = m - P is handed to channel_stats with the newest two
// pilots. The estimate is in the common reference of the restart, so we turn
// it back by conj(W_N^(k D)) with D of s, in the multiplier's free cycle of
// the slot, before it goes into the grid scratch of the carrier store.
module time_wiener
  import demod_pkg::*;
  import carrier_map_pkg::*;
#(
  parameter int WORD_WIDTH = 18
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2:0]                    mode,
  input  logic                          restart,
  input  logic                          time_start,
  input  logic [1:0]                    doppler_class,
  input  logic [2:0]                    symbol_row,
  input  logic [1:0]                    history_window,
  input  logic [2:0]                    history_phase,
  input  logic [11:0]                   timing_shift,

  output logic                          pilot_time_enable,
  output logic [7:0]                    pilot_time_address,
  input  logic [63:0]                   pilot_read_data,

  output logic                          taps_time_enable,
  output logic [8:0]                    taps_time_address,
  input  logic [31:0]                   taps_read_data,

  output logic                          twiddle_time_enable,
  output logic [8:0]                    twiddle_time_address,
  input  logic [31:0]                   twiddle_read_data,

  output logic [WORD_WIDTH-1:0]         estimator_multiplier_time_a_re,
  output logic [WORD_WIDTH-1:0]         estimator_multiplier_time_a_im,
  output logic [15:0]                   estimator_multiplier_time_b_re,
  output logic [15:0]                   estimator_multiplier_time_b_im,
  output logic                          estimator_multiplier_time_conjugate_b,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_re,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_im,

  output logic                          cs_time_write_enable,
  output logic [1:0]                    cs_time_write_bank,
  output logic [8:0]                    cs_time_write_address,
  output logic [63:0]                   cs_time_write_data,
  output logic [1:0]                    cs_time_write_mask,

  output logic                          stats_pilots,
  output logic [31:0]                   pilot_newest,
  output logic [31:0]                   pilot_older,
  output logic                          stats_grid,
  output logic                          grid_first,
  output logic [31:0]                   grid_estimate,
  output logic                          sweep_done
);

  localparam int SLOT_CYCLES = 8;

  // Pilot symbol offset h of each mode: grid carrier g has its pilot when l mod P = (g + h) mod P
  function automatic logic [2:0] grid_offset(input logic [2:0] value);
    case (value)
      3'd1: grid_offset = 3'd2;
      3'd3: grid_offset = 3'd0;
      default: grid_offset = 3'd1;
    endcase
  endfunction

  // Symbol constants
  logic [2:0] period;
  logic [6:0] grid_last;
  logic [6:0] empty_grid;
  logic       has_empty;
  logic [1:0] tap_class;
  logic [1:0] window;
  logic [2:0] phase;
  logic [1:0] grid_bank_held;
  logic [8:0] grid_base_held;

  always_ff @(posedge clk) begin
    if (time_start) begin
      period <= pilot_period(mode);
      grid_last <= grid_count(mode) - 7'd1;
      empty_grid <= lowest_carrier(mode);
      has_empty <= grid_spacing(mode) == 3'd1;
      tap_class <= doppler_class;
      window <= history_window;
      phase <= history_phase;
      grid_bank_held <= grid_bank(mode);
      grid_base_held <= grid_base(mode);
    end
  end

  // Request side: one carrier every eight cycles
  logic       issuing;
  logic [2:0] issue_cycle;
  logic [6:0] request_grid;
  logic [2:0] request_position;
  logic       request_last;
  logic [2:0] start_position;
  logic [3:0] row_less_offset;

  assign row_less_offset = {1'b0, symbol_row} + {1'b0, pilot_period(mode)} - {1'b0, grid_offset(mode)};
  assign start_position = (row_less_offset >= {1'b0, pilot_period(mode)})
                        ? 3'(row_less_offset - {1'b0, pilot_period(mode)}) : row_less_offset[2:0];
  assign request_last = request_grid == grid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_cycle <= '0;
      request_grid <= '0;
      request_position <= '0;
    end else if (restart) begin
      issuing <= 1'b0;
      issue_cycle <= '0;
      request_grid <= '0;
      request_position <= '0;
    end else if (time_start) begin
      issuing <= 1'b1;
      issue_cycle <= '0;
      request_grid <= '0;
      request_position <= start_position;
    end else if (issuing) begin
      issue_cycle <= issue_cycle + 3'd1;
      if (issue_cycle == 3'(SLOT_CYCLES - 1)) begin
        issuing <= !request_last;
        request_grid <= request_grid + 7'd1;
        request_position <= (request_position == 3'd0) ? period - 3'd1 : request_position - 3'd1;
      end
    end
  end

  // Reads in the first two cycles of the slot
  logic [1:0] request_newest;

  assign request_newest = (request_position > phase) ? window - 2'd1 : window;

  // The time tap sets fill the first 64 words of the tap memory
  logic [5:0] taps_time_word;

  assign taps_time_address = {3'd0, taps_time_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_time_enable <= 1'b0;
      pilot_time_address <= '0;
      taps_time_enable <= 1'b0;
      taps_time_word <= '0;
    end else if (issuing && issue_cycle <= 3'd1 && !restart) begin
      pilot_time_enable <= 1'b1;
      pilot_time_address <= {request_grid, issue_cycle[0]};
      taps_time_enable <= 1'b1;
      taps_time_word <= {tap_class, request_position, issue_cycle[0]};
    end else if (pilot_time_enable) begin
      pilot_time_enable <= 1'b0;
      pilot_time_address <= '0;
      taps_time_enable <= 1'b0;
      taps_time_word <= '0;
    end
  end

  // Work side: a carrier's read data arrives in slot cycles 3 and 4
  localparam int LINE = 15;

  logic [LINE-1:0] line_valid;
  logic [6:0]      issued_grid;
  logic [1:0]      issued_newest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (restart) begin
      line_valid <= '0;
    end else if (issuing || line_valid != '0) begin
      line_valid <= {line_valid[LINE-2:0], issuing && issue_cycle == 3'd0};
    end
  end

  // A carrier's grid index and newest slot are held from its issue until the
  // next issue eight cycles later, which is past their last use in line[7].
  always_ff @(posedge clk) begin
    if (issuing && issue_cycle == 3'd0) begin
      issued_grid <= request_grid;
      issued_newest <= request_newest;
    end
  end

  // line[k] is k + 1 cycles after issue cycle 0; the reads go out one and two cycles later
  logic [63:0] history_low;
  logic [63:0] history_high;
  logic [31:0] taps_low;
  logic [31:0] taps_high;

  always_ff @(posedge clk) begin
    if (line_valid[2]) begin
      history_low <= pilot_read_data;
      taps_low <= taps_read_data;
    end
    if (line_valid[3]) begin
      history_high <= pilot_read_data;
      taps_high <= taps_read_data;
    end
  end

  // Pilot of a given age, from slot (newest - age) mod 4
  function automatic logic [31:0] pilot_of(input logic [63:0] low, input logic [63:0] high,
                                           input logic [1:0] slot);
    case (slot)
      2'd0: pilot_of = low[31:0];
      2'd1: pilot_of = low[63:32];
      2'd2: pilot_of = high[31:0];
      default: pilot_of = high[63:32];
    endcase
  endfunction

  logic [1:0]  operation;
  logic        operating;
  logic [31:0] operand_pilot;
  logic [15:0] operand_tap;

  assign operating = |line_valid[7:4];

  always_comb begin
    operation = 2'd0;
    for (int k = 4; k < 8; k++) begin
      if (line_valid[k]) begin
        operation = 2'(k - 4);
      end
    end
  end

  always_comb begin
    operand_pilot = pilot_of(history_low, history_high, issued_newest - 2'd3 + operation);
    case (operation)
      2'd0: operand_tap = taps_low[15:0];
      2'd1: operand_tap = taps_low[31:16];
      2'd2: operand_tap = taps_high[15:0];
      default: operand_tap = taps_high[31:16];
    endcase
  end

  // Window turn: exponent (kmin D) mod N for g = 0, then a step of (x D)
  // mod N per carrier. Both are reduced by seven conditional subtractions of
  // N 2^6 down to N while the first carrier is read. D mod N is registered
  // ahead of the products to keep the multiply to one cycle.
  logic [10:0] size;
  logic [10:0] shift_reduced;
  logic [10:0] turn_shift;
  logic [17:0] turn_product;
  logic [12:0] turn_step;
  logic [16:0] turn_modulus;
  logic [3:0]  setup_count;
  logic [10:0] turn_exponent;
  logic [11:0] next_exponent;
  logic [1:0]  turn_quadrant;
  logic [8:0]  turn_address;
  logic [1:0]  quadrant_held;
  logic [8:0]  quarter;

  assign size = fft_size(mode);
  assign quarter = 9'(size >> 2);
  assign shift_reduced = shift_modulo(timing_shift, size);
  assign next_exponent = 12'(turn_exponent) + 12'(turn_step);

  assign {turn_quadrant, turn_address} = twiddle_place(turn_exponent, quarter, 11'(2 * quarter), 11'(3 * quarter));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_count <= '0;
      turn_shift <= '0;
      turn_product <= '0;
      turn_step <= '0;
      turn_modulus <= '0;
      turn_exponent <= '0;
      twiddle_time_enable <= 1'b0;
      twiddle_time_address <= '0;
      quadrant_held <= '0;
    end else if (restart) begin
      setup_count <= '0;
      twiddle_time_enable <= 1'b0;
      twiddle_time_address <= '0;
    end else begin
      twiddle_time_enable <= 1'b0;
      if (twiddle_time_enable) begin
        twiddle_time_address <= '0;
      end
      if (time_start) begin
        setup_count <= 4'd9;
        turn_shift <= shift_reduced;
      end else if (setup_count == 4'd9) begin
        setup_count <= 4'd8;
        turn_product <= 18'(lowest_carrier(mode)) * 18'(turn_shift);
        turn_step <= 13'(turn_shift) * 13'(grid_spacing(mode));
        turn_modulus <= {size, 6'd0};
      end else if (setup_count > 4'd1) begin
        setup_count <= setup_count - 4'd1;
        if (turn_product >= 18'(turn_modulus)) begin
          turn_product <= turn_product - 18'(turn_modulus);
        end
        if (17'(turn_step) >= turn_modulus) begin
          turn_step <= 13'(17'(turn_step) - turn_modulus);
        end
        turn_modulus <= turn_modulus >> 1;
      end else if (setup_count == 4'd1) begin
        setup_count <= '0;
        turn_exponent <= (turn_product == 18'd0) ? 11'd0 : 11'(18'(size) - turn_product);
      end else if (line_valid[8]) begin
        twiddle_time_enable <= 1'b1;
        twiddle_time_address <= turn_address;
        quadrant_held <= turn_quadrant;
        turn_exponent <= (next_exponent >= 12'(size)) ? 11'(next_exponent - 12'(size)) : 11'(next_exponent);
      end
    end
  end

  // The twiddle arrives with line[11] and is unfolded from the quarter wave
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  assign {twiddle_im, twiddle_re} = twiddle_turn(twiddle_read_data, quadrant_held);

  // The taps are real. The turn of the estimate takes slot cycle 4, which
  // neither the taps nor channel_stats use.
  logic [31:0] multiplier_pilot;
  logic [31:0] value;
  logic        turning;

  assign turning = line_valid[11];
  assign estimator_multiplier_time_a_re = WORD_WIDTH'(signed'(multiplier_pilot[15:0])) <<< (WORD_WIDTH - 16);
  assign estimator_multiplier_time_a_im = WORD_WIDTH'(signed'(multiplier_pilot[31:16])) <<< (WORD_WIDTH - 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_pilot <= '0;
      estimator_multiplier_time_b_re <= '0;
      estimator_multiplier_time_b_im <= '0;
      estimator_multiplier_time_conjugate_b <= 1'b0;
    end else if (operating && !restart) begin
      multiplier_pilot <= operand_pilot;
      estimator_multiplier_time_b_re <= operand_tap;
      estimator_multiplier_time_b_im <= '0;
      estimator_multiplier_time_conjugate_b <= 1'b0;
    end else if (turning && !restart) begin
      multiplier_pilot <= value;
      estimator_multiplier_time_b_re <= twiddle_re;
      estimator_multiplier_time_b_im <= twiddle_im;
      estimator_multiplier_time_conjugate_b <= 1'b1;
    end else begin
      multiplier_pilot <= '0;
      estimator_multiplier_time_b_re <= '0;
      estimator_multiplier_time_b_im <= '0;
      estimator_multiplier_time_conjugate_b <= 1'b0;
    end
  end

  // Products arrive in line[7] to line[10]
  logic signed [39:0]   sum_re;
  logic signed [39:0]   sum_im;
  logic [6:0]           sum_grid;

  always_ff @(posedge clk) begin
    if (line_valid[7]) begin
      sum_re <= 40'(estimator_multiplier_p_re);
      sum_im <= 40'(estimator_multiplier_p_im);
    end else if (|line_valid[10:8]) begin
      sum_re <= sum_re + 40'(estimator_multiplier_p_re);
      sum_im <= sum_im + 40'(estimator_multiplier_p_im);
    end
    if (line_valid[7]) begin
      sum_grid <= issued_grid;
    end
  end

  // Narrowing; the empty grid carrier repeats its neighbour
  logic [15:0] narrow_re;
  logic [15:0] narrow_im;
  logic        empty;

  round_sat #(.IN_WIDTH(40), .SHIFT(WORD_WIDTH - 1), .OUT_WIDTH(16)) u_round_re (
    .in_value  (sum_re),
    .out_value (narrow_re)
  );

  round_sat #(.IN_WIDTH(40), .SHIFT(WORD_WIDTH - 1), .OUT_WIDTH(16)) u_round_im (
    .in_value  (sum_im),
    .out_value (narrow_im)
  );

  assign empty = has_empty && sum_grid == empty_grid;
  assign value = empty ? grid_estimate : {narrow_im, narrow_re};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_grid <= 1'b0;
      grid_first <= 1'b0;
      grid_estimate <= '0;
      sweep_done <= 1'b0;
    end else if (line_valid[11] && !restart) begin
      stats_grid <= 1'b1;
      grid_first <= sum_grid == 7'd0;
      grid_estimate <= value;
      sweep_done <= sum_grid == grid_last;
    end else begin
      stats_grid <= 1'b0;
      grid_first <= 1'b0;
      sweep_done <= 1'b0;
    end
  end

  // The turned estimate arrives in line[14] and is written to the grid
  logic [15:0] turned_re;
  logic [15:0] turned_im;
  logic [31:0] write_value;

  round_sat #(.IN_WIDTH(WORD_WIDTH + 17), .SHIFT(WORD_WIDTH - 1), .OUT_WIDTH(16)) u_round_turned_re (
    .in_value  (estimator_multiplier_p_re),
    .out_value (turned_re)
  );

  round_sat #(.IN_WIDTH(WORD_WIDTH + 17), .SHIFT(WORD_WIDTH - 1), .OUT_WIDTH(16)) u_round_turned_im (
    .in_value  (estimator_multiplier_p_im),
    .out_value (turned_im)
  );

  assign cs_time_write_data = {write_value, write_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_time_write_enable <= 1'b0;
      cs_time_write_bank <= '0;
      cs_time_write_address <= '0;
      write_value <= '0;
      cs_time_write_mask <= '0;
    end else if (line_valid[14] && !restart) begin
      cs_time_write_enable <= 1'b1;
      cs_time_write_bank <= grid_bank_held;
      cs_time_write_address <= grid_base_held + 9'(sum_grid[6:1]);
      write_value <= {turned_im, turned_re};
      cs_time_write_mask <= sum_grid[0] ? 2'b10 : 2'b01;
    end else begin
      cs_time_write_enable <= 1'b0;
      cs_time_write_bank <= '0;
      cs_time_write_address <= '0;
      write_value <= '0;
      cs_time_write_mask <= '0;
    end
  end

  // The first turn must be set up before the first twiddle request
  always_ff @(posedge clk) begin
    if (line_valid[8]) begin
      assert (setup_count == 4'd0) else $error("time_wiener: window turn not set up");
    end
  end

  // Newest two pilots for the Doppler sum. They are held until the next
  // carrier's, because channel_stats reads them two cycles after the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_pilots <= 1'b0;
      pilot_newest <= '0;
      pilot_older <= '0;
    end else begin
      stats_pilots <= line_valid[5] && !restart;
      if (line_valid[5] && !restart) begin
        pilot_newest <= pilot_of(history_low, history_high, issued_newest);
        pilot_older <= pilot_of(history_low, history_high, issued_newest - 2'd1);
      end
    end
  end

endmodule
