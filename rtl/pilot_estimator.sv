// Gain-pilot estimates and frequency-reference sum of phase 2.
// After the frame step, the sweep visits every pilot position of symbol l,
// one every 17 cycles (the CORDIC's rate): p = 0, -1, ... then p = 1, 2, ...
// The phase comes from the quadratic in the pilot table, walked by first and
// second differences, or from the override list. We add the window's turn
// W_N^(k D) of each pilot, which brings the unrotated cells into the common
// reference of the restart. The CORDIC turns the amplitude word into
// e^(-j phase) W_N^(k D) / A, and the product with the cell is written into
// the pilot history. The sweep then sums Y_m conj(Y_m-1) over the frequency
// references for the tracking loops.
module pilot_estimator
  import demod_pkg::*;
  import carrier_map_pkg::*;
#(
  parameter int WORD_WIDTH = 18
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2:0]                    mode,
  input  logic                          restart,
  input  logic                          pilot_start,
  input  logic [11:0]                   timing_shift,
  input  logic                          frame_done,
  input  logic                          frame_locked,
  input  logic [5:0]                    symbol_in_frame,
  input  logic [2:0]                    symbol_row,
  input  logic [2:0]                    slot_new,
  input  logic [2:0]                    slot_previous,

  output logic                          cs_pilot_read_enable,
  output logic [1:0]                    cs_pilot_bank,
  output logic [8:0]                    cs_pilot_address,
  input  logic [63:0]                   cs_read_data,

  output logic                          twiddle_pilot_enable,
  output logic [8:0]                    twiddle_pilot_address,
  input  logic [31:0]                   twiddle_read_data,

  output logic [WORD_WIDTH-1:0]         estimator_multiplier_pilot_a_re,
  output logic [WORD_WIDTH-1:0]         estimator_multiplier_pilot_a_im,
  output logic [15:0]                   estimator_multiplier_pilot_b_re,
  output logic [15:0]                   estimator_multiplier_pilot_b_im,
  output logic                          estimator_multiplier_pilot_conjugate_b,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_re,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_im,

  output logic                          cordic_pilot_start,
  output logic                          cordic_pilot_vectoring,
  output logic [39:0]                   cordic_pilot_x,
  output logic [39:0]                   cordic_pilot_y,
  output logic [15:0]                   cordic_pilot_angle,
  input  logic signed [15:0]            cordic_x_out,
  input  logic signed [15:0]            cordic_y_out,

  output logic                          pilot_pilot_enable,
  output logic                          pilot_pilot_write,
  output logic [7:0]                    pilot_pilot_address,
  output logic [63:0]                   pilot_pilot_write_data,
  output logic [1:0]                    pilot_pilot_write_mask,

  output logic                          history_clearing,
  output logic [1:0]                    history_window,
  output logic [2:0]                    history_phase,
  output logic                          frequency_ready,
  output logic signed [39:0]            frequency_sum_re,
  output logic signed [39:0]            frequency_sum_im
);

  localparam int SLOT_CYCLES = 17;
  localparam int SWEEP_START = 12;
  localparam logic [8:0] SYMBOL_WORD = 9'd320;
  localparam logic [8:0] MODE_WORD = 9'd360;
  localparam logic [8:0] AMPLITUDE_WORD = 9'd361;
  localparam logic [8:0] BOOST_WORD = 9'd362;
  localparam logic [8:0] FREQUENCY_WORD = 9'd363;
  localparam logic [8:0] OVERRIDE_WORD = 9'd368;

  // Sweep slots below and above p = 0, the largest over the rows of each mode
  function automatic logic [5:0] down_slots(input logic [2:0] value);
    case (value)
      3'd0: down_slots = 6'd7;
      3'd1: down_slots = 6'd19;
      3'd2: down_slots = 6'd19;
      3'd3: down_slots = 6'd16;
      default: down_slots = 6'd8;
    endcase
  endfunction

  function automatic logic [5:0] up_slots(input logic [2:0] value);
    case (value)
      3'd0: up_slots = 6'd5;
      3'd1: up_slots = 6'd17;
      3'd2: up_slots = 6'd17;
      3'd3: up_slots = 6'd14;
      default: up_slots = 6'd6;
    endcase
  endfunction

  function automatic logic [1:0] spacing_log2(input logic [2:0] value);
    case (grid_spacing(value))
      3'd4: spacing_log2 = 2'd2;
      3'd2: spacing_log2 = 2'd1;
      default: spacing_log2 = 2'd0;
    endcase
  endfunction

  // History slot counters: symbol m is t = q P + r since the restart
  logic [2:0] next_phase;
  logic [1:0] next_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase <= '0;
      next_window <= '0;
      history_phase <= '0;
      history_window <= '0;
    end else if (restart) begin
      next_phase <= '0;
      next_window <= '0;
      history_phase <= '0;
      history_window <= '0;
    end else if (frame_done) begin
      history_phase <= next_phase;
      history_window <= next_window;
      if (next_phase == pilot_period(mode) - 3'd1) begin
        next_phase <= '0;
        next_window <= next_window + 2'd1;
      end else begin
        next_phase <= next_phase + 3'd1;
      end
    end
  end

  // Step counter from frame_done
  logic        running;
  logic [10:0] cycle;
  logic [5:0]  slot_count;
  logic [10:0] frequency_start;
  logic [10:0] finish;

  assign slot_count = down_slots(mode) + up_slots(mode);
  assign frequency_start = 11'(SWEEP_START) + 11'(SLOT_CYCLES) * 11'(slot_count);
  assign finish = frequency_start + 11'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
    end else if (restart) begin
      running <= 1'b0;
      cycle <= '0;
    end else if (frame_done) begin
      running <= 1'b1;
      cycle <= 11'd1;
    end else if (running) begin
      running <= cycle != finish;
      cycle <= cycle + 11'd1;
    end
  end

  // Symbol constants
  logic [1:0]  new_bank;
  logic [8:0]  new_base;
  logic [1:0]  previous_bank;
  logic [8:0]  previous_base;
  logic        locked;
  logic [5:0]  symbol;
  logic [9:0]  first_carrier;
  logic [9:0]  carrier_step;

  always_ff @(posedge clk) begin
    if (frame_done) begin
      new_bank <= slot_bank(mode, slot_new);
      new_base <= slot_base(mode, slot_new);
      previous_bank <= slot_bank(mode, slot_previous);
      previous_base <= slot_base(mode, slot_previous);
      locked <= frame_locked;
      symbol <= symbol_in_frame;
      first_carrier <= 10'(pilot_offset(mode)) + 10'(lowest_carrier(mode))
                     + (10'(symbol_row) << spacing_log2(mode));
      carrier_step <= 10'(grid_spacing(mode)) * 10'(pilot_period(mode));
    end
  end

  // Table words
  logic [9:0]  coefficient_a;
  logic [9:0]  coefficient_b;
  logic [9:0]  coefficient_c;
  logic [15:0] amplitude_normal;
  logic [15:0] amplitude_boosted;
  logic [7:0]  boosted [4];
  logic [1:0]  frequency_count;
  logic [9:0]  frequency_word [3];

  always_ff @(posedge clk) begin
    if (running) begin
      case (cycle)
        11'd3: begin
          coefficient_a <= twiddle_read_data[9:0];
          coefficient_b <= twiddle_read_data[19:10];
          coefficient_c <= twiddle_read_data[29:20];
        end
        11'd4: begin
          amplitude_normal <= twiddle_read_data[15:0];
          amplitude_boosted <= twiddle_read_data[31:16];
        end
        11'd5: begin
          for (int i = 0; i < 4; i++) begin
            boosted[i] <= twiddle_read_data[8*i +: 8];
          end
        end
        11'd6: frequency_count <= twiddle_read_data[1:0];
        11'd7: frequency_word[0] <= twiddle_read_data[9:0];
        11'd8: frequency_word[1] <= twiddle_read_data[9:0];
        11'd9: frequency_word[2] <= twiddle_read_data[9:0];
        default: begin
        end
      endcase
    end
  end

  // Override list position, kept from symbol to symbol and reset at l = 0
  logic [4:0]  override_index;
  logic        override_valid;
  logic [5:0]  override_symbol;
  logic [8:0]  override_carrier;
  logic [9:0]  override_phase;
  logic        override_match;

  // Slot state: position and phase of the slot about to start
  logic              prepare;
  logic [5:0]        slot_index;
  logic signed [10:0] position;
  logic [9:0]        phase;
  logic [9:0]        difference;
  logic              position_valid;
  logic [7:0]        position_grid;
  logic              position_boosted;
  logic [9:0]        chosen_phase;
  logic [4:0]        slot_phase;
  logic              slot_start;

  // slot_phase is (cycle - SWEEP_START + 1) mod SLOT_CYCLES, so a slot starts when it is 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else if (cycle == 11'(SWEEP_START - 2) || slot_phase == 5'(SLOT_CYCLES - 1)) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 5'd1;
    end
  end

  assign slot_start = running && slot_phase == 5'd0;
  assign prepare = slot_start && cycle >= 11'(SWEEP_START - 1) && cycle < frequency_start - 11'd1;
  assign position_valid = locked && position >= 11'sd0
                          && position < signed'(11'(carrier_count(mode)));
  assign position_grid = 8'(position >> spacing_log2(mode));
  assign position_boosted = position_grid == boosted[0] || position_grid == boosted[1]
                            || position_grid == boosted[2] || position_grid == boosted[3];
  assign override_match = override_valid && override_symbol == symbol
                          && override_carrier == position[8:0];
  assign chosen_phase = override_match ? override_phase : phase;

  always_ff @(posedge clk) begin
    if (running && cycle == 11'd3) begin
      slot_index <= '0;
      position <= signed'({1'b0, first_carrier});
      phase <= twiddle_read_data[9:0];
      difference <= twiddle_read_data[19:10] - twiddle_read_data[29:20];
    end else if (prepare) begin
      slot_index <= slot_index + 6'd1;
      if (slot_index + 6'd1 < down_slots(mode)) begin
        position <= position - signed'({1'b0, carrier_step});
        phase <= phase - difference;
        difference <= difference - {coefficient_c[8:0], 1'b0};
      end else if (slot_index + 6'd1 == down_slots(mode)) begin
        position <= signed'({1'b0, first_carrier}) + signed'({1'b0, carrier_step});
        phase <= coefficient_a + coefficient_b + coefficient_c;
        difference <= coefficient_b + 10'(3 * coefficient_c);
      end else begin
        position <= position + signed'({1'b0, carrier_step});
        phase <= phase + difference;
        difference <= difference + {coefficient_c[8:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      override_index <= '0;
    end else if (restart) begin
      override_index <= '0;
    end else if (running && cycle == 11'd1 && symbol == 6'd0) begin
      override_index <= '0;
    end else if (prepare && position_valid && override_match) begin
      override_index <= override_index + 5'd1;
    end
  end

  // The head entry is read at cycle 7 and again after every match
  logic read_head;
  logic head_pending;
  logic [1:0] head_delay;
  logic [4:0] head_index;

  assign head_index = (cycle == 11'd7) ? override_index : override_index + 5'd1;

  assign read_head = (running && cycle == 11'd7) || (prepare && position_valid && override_match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pending <= 1'b0;
      head_delay <= '0;
    end else begin
      head_pending <= read_head || (head_pending && head_delay != 2'd2);
      head_delay <= read_head ? 2'd0 : head_delay + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      override_valid <= 1'b0;
      override_symbol <= '0;
      override_carrier <= '0;
      override_phase <= '0;
    end else if (head_pending && head_delay == 2'd2) begin
      override_valid <= twiddle_read_data[25];
      override_symbol <= twiddle_read_data[5:0];
      override_carrier <= twiddle_read_data[14:6];
      override_phase <= twiddle_read_data[24:15];
    end else if (prepare && position_valid && override_match) begin
      override_valid <= 1'b0;
    end
  end

  // Table requests: setup words at cycles 1 to 7, override heads during the sweep
  logic [8:0] setup_address;
  logic       setup_read;

  always_comb begin
    setup_read = running && cycle <= 11'd6;
    case (cycle[2:0])
      3'd1: setup_address = AMPLITUDE_WORD;
      3'd2: setup_address = BOOST_WORD;
      3'd3: setup_address = MODE_WORD;
      3'd4: setup_address = FREQUENCY_WORD;
      3'd5: setup_address = FREQUENCY_WORD + 9'd1;
      default: setup_address = FREQUENCY_WORD + 9'd2;
    endcase
  end

  // The enable takes every slot start in place of read_head, which keeps the
  // position compares off the clock gate. Outside it the registers are zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_pilot_enable <= 1'b0;
      twiddle_pilot_address <= '0;
    end else if (frame_done || (running && cycle <= 11'd7) || slot_start || twiddle_pilot_enable) begin
      if (frame_done) begin
        twiddle_pilot_enable <= 1'b1;
        twiddle_pilot_address <= SYMBOL_WORD + 9'(symbol_in_frame);
      end else if (setup_read) begin
        twiddle_pilot_enable <= 1'b1;
        twiddle_pilot_address <= setup_address;
      end else if (read_head) begin
        twiddle_pilot_enable <= 1'b1;
        twiddle_pilot_address <= OVERRIDE_WORD + 9'(head_index);
      end else begin
        twiddle_pilot_enable <= 1'b0;
        twiddle_pilot_address <= '0;
      end
    end
  end

  // Window turn, once per symbol: (q, r) = divmod((D mod N) 2^16, N) by
  // restoring division during the frame step
  logic [10:0] size;
  logic [10:0] shift_reduced;
  logic [4:0]  divide_count;
  logic [11:0] divide_doubled;
  logic [15:0] turn_quotient;
  logic [10:0] turn_remainder;

  assign size = fft_size(mode);
  assign shift_reduced = shift_modulo(timing_shift, size);
  assign divide_doubled = {turn_remainder, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= '0;
      turn_quotient <= '0;
      turn_remainder <= '0;
    end else if (restart) begin
      divide_count <= '0;
      turn_quotient <= '0;
      turn_remainder <= '0;
    end else if (pilot_start) begin
      divide_count <= 5'd16;
      turn_quotient <= '0;
      turn_remainder <= shift_reduced;
    end else if (divide_count != 5'd0) begin
      divide_count <= divide_count - 5'd1;
      if (divide_doubled >= 12'(size)) begin
        turn_remainder <= 11'(divide_doubled - 12'(size));
        turn_quotient <= {turn_quotient[14:0], 1'b1};
      end else begin
        turn_remainder <= 11'(divide_doubled);
        turn_quotient <= {turn_quotient[14:0], 1'b0};
      end
    end
  end

  // Per pilot, Horner over the bits of k mod N, most significant first, keeps
  // k' D 2^16 = Q N + R for the bits k' taken so far, and the turn is Q
  // rounded by R. The first position is below 64, so its run takes 6 steps
  // and the turn is registered before the first slot.
  logic        horner_load;
  logic        prepare_held;
  logic [10:0] horner_bits;
  logic [3:0]  horner_count;
  logic [15:0] horner_quotient;
  logic [10:0] horner_remainder;
  logic [11:0] first_frequency;
  logic [11:0] position_frequency;
  logic [12:0] horner_sum;
  logic [15:0] horner_step;
  logic [15:0] window_turn;

  assign first_frequency = 12'(first_carrier) - 12'(lowest_carrier(mode));
  assign position_frequency = 12'(position) - 12'(lowest_carrier(mode));
  assign horner_load = running && (cycle == 11'd3 || (cycle > 11'd3 && prepare_held));
  assign horner_sum = {horner_remainder, 1'b0} + (horner_bits[10] ? 13'(turn_remainder) : 13'd0);
  assign horner_step = {horner_quotient[14:0], 1'b0} + (horner_bits[10] ? turn_quotient : 16'd0);

  logic turn_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_held <= 1'b0;
      turn_ready <= 1'b0;
    end else begin
      prepare_held <= prepare;
      turn_ready <= horner_count == 4'd0 && !horner_load;
    end
  end

  // The turn follows the Horner registers, which hold while turn_ready is high
  always_ff @(posedge clk) begin
    if (!turn_ready) begin
      window_turn <= horner_quotient + 16'({horner_remainder, 1'b0} >= 12'(size));
    end
    if (horner_load) begin
      horner_quotient <= '0;
      horner_remainder <= '0;
      if (cycle == 11'd3) begin
        horner_bits <= {first_frequency[5:0], 5'd0};
        horner_count <= 4'd6;
      end else begin
        horner_bits <= position_frequency[11] ? 11'(position_frequency + 12'(size)) : position_frequency[10:0];
        horner_count <= 4'd11;
      end
    end else if (horner_count != 4'd0) begin
      horner_count <= horner_count - 4'd1;
      horner_bits <= {horner_bits[9:0], 1'b0};
      if (horner_sum >= 13'({size, 1'b0})) begin
        horner_remainder <= 11'(horner_sum - 13'({size, 1'b0}));
        horner_quotient <= horner_step + 16'd2;
      end else if (horner_sum >= 13'(size)) begin
        horner_remainder <= 11'(horner_sum - 13'(size));
        horner_quotient <= horner_step + 16'd1;
      end else begin
        horner_remainder <= 11'(horner_sum);
        horner_quotient <= horner_step;
      end
    end
  end

  // Slot issue: CORDIC request and cell read in the first cycle of the slot
  logic [15:0] cordic_amplitude;
  logic        flight_valid;
  logic [6:0]  flight_grid;
  logic        flight_element;
  logic [31:0] flight_cell;
  logic        stage_valid;
  logic [6:0]  stage_grid;

  // Enabled at every slot start in place of prepare, as the table requests are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_pilot_start <= 1'b0;
      cordic_amplitude <= '0;
      cordic_pilot_angle <= '0;
    end else if (slot_start || cordic_pilot_start) begin
      if (prepare && position_valid) begin
        cordic_pilot_start <= 1'b1;
        cordic_amplitude <= position_boosted ? amplitude_boosted : amplitude_normal;
        cordic_pilot_angle <= -({chosen_phase, 6'd0} + window_turn);
      end else begin
        cordic_pilot_start <= 1'b0;
        cordic_amplitude <= '0;
        cordic_pilot_angle <= '0;
      end
    end
  end

  assign cordic_pilot_vectoring = 1'b0;
  assign cordic_pilot_x = 40'(cordic_amplitude);
  assign cordic_pilot_y = '0;

  // Frequency-reference reads: new cell then previous cell, four cycles apart
  logic [3:0]  frequency_cycle;
  logic [1:0]  frequency_index;
  logic        frequency_read_new;
  logic        frequency_read_previous;
  logic [8:0]  frequency_carrier;

  assign frequency_cycle = 4'(cycle - frequency_start);
  assign frequency_index = frequency_cycle[3:2];
  assign frequency_carrier = frequency_word[frequency_index][8:0];
  assign frequency_read_new = running && cycle >= frequency_start - 11'd1 && cycle < frequency_start + 11'd11
                              && frequency_cycle[1:0] == 2'd3
                              && 2'(frequency_index + 2'd1) < frequency_count;
  assign frequency_read_previous = running && cycle >= frequency_start && cycle < frequency_start + 11'd12
                                   && frequency_cycle[1:0] == 2'd0 && frequency_index < frequency_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_pilot_read_enable <= 1'b0;
      cs_pilot_bank <= '0;
      cs_pilot_address <= '0;
    end else if (prepare && position_valid) begin
      cs_pilot_read_enable <= 1'b1;
      cs_pilot_bank <= new_bank;
      cs_pilot_address <= new_base + 9'(position[9:1]);
    end else if (frequency_read_new) begin
      cs_pilot_read_enable <= 1'b1;
      cs_pilot_bank <= new_bank;
      cs_pilot_address <= new_base + 9'(frequency_word[2'(frequency_index + 2'd1)][8:1]);
    end else if (frequency_read_previous) begin
      cs_pilot_read_enable <= 1'b1;
      cs_pilot_bank <= previous_bank;
      cs_pilot_address <= previous_base + (frequency_carrier >> 1);
    end else begin
      cs_pilot_read_enable <= 1'b0;
      cs_pilot_bank <= '0;
      cs_pilot_address <= '0;
    end
  end

  // Flight registers hold a slot until the next one starts, the stage registers until its write.
  // The multiplier takes the cell straight from flight_cell, in the cycle before the next cell
  // replaces it.
  logic        sweep_active;

  assign sweep_active = running && cycle >= 11'(SWEEP_START) && cycle < frequency_start + 11'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else if (restart || frame_done) begin
      flight_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (prepare) begin
        flight_valid <= position_valid;
      end
      if (sweep_active && slot_phase == 5'd0) begin
        stage_valid <= flight_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      flight_grid <= position_grid[6:0];
      flight_element <= position[0];
    end
    if (sweep_active && slot_phase == 5'd4) begin
      flight_cell <= flight_element ? cs_read_data[63:32] : cs_read_data[31:0];
    end
    if (sweep_active && slot_phase == 5'd0) begin
      stage_grid <= flight_grid;
    end
  end

  // Estimate: cell times the CORDIC output, 20 cycles after the slot start
  logic multiply_pilot;
  logic narrow_pilot;
  logic multiply_frequency;
  logic [31:0] frequency_new;
  logic signed [WORD_WIDTH+16:0] frequency_product_re;
  logic signed [WORD_WIDTH+16:0] frequency_product_im;
  logic        frequency_negate;
  logic        accumulate_frequency;
  logic [1:0]  frequency_last;
  logic [31:0] frequency_previous;
  logic [31:0] multiplier_cell;

  assign frequency_last = 2'(frequency_index - 2'd1);
  assign estimator_multiplier_pilot_a_re = WORD_WIDTH'(signed'(multiplier_cell[15:0])) <<< (WORD_WIDTH - 16);
  assign estimator_multiplier_pilot_a_im = WORD_WIDTH'(signed'(multiplier_cell[31:16])) <<< (WORD_WIDTH - 16);
  assign frequency_previous = frequency_word[frequency_last][0] ? cs_read_data[63:32] : cs_read_data[31:0];

  assign multiply_pilot = sweep_active && stage_valid && slot_phase == 5'd4 && cycle >= 11'(SWEEP_START + 20);
  assign narrow_pilot = sweep_active && stage_valid && slot_phase == 5'd7 && cycle >= 11'(SWEEP_START + 23);
  assign multiply_frequency = running && cycle >= frequency_start + 11'd4 && cycle < frequency_start + 11'd16
                              && frequency_cycle[1:0] == 2'd0 && frequency_last < frequency_count;
  assign accumulate_frequency = running && cycle >= frequency_start + 11'd7 && cycle < frequency_start + 11'd19
                                && frequency_cycle[1:0] == 2'd3 && frequency_last < frequency_count;

  // Loaded in every cycle, since the multiplier takes it in the cycle after its read returns
  always_ff @(posedge clk) begin
    frequency_new <= frequency_word[frequency_index][0] ? cs_read_data[63:32] : cs_read_data[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_cell <= '0;
      estimator_multiplier_pilot_b_re <= '0;
      estimator_multiplier_pilot_b_im <= '0;
      estimator_multiplier_pilot_conjugate_b <= 1'b0;
    end else if (multiply_pilot) begin
      multiplier_cell <= flight_cell;
      estimator_multiplier_pilot_b_re <= cordic_x_out;
      estimator_multiplier_pilot_b_im <= cordic_y_out;
      estimator_multiplier_pilot_conjugate_b <= 1'b0;
    end else if (multiply_frequency) begin
      multiplier_cell <= frequency_new;
      estimator_multiplier_pilot_b_re <= frequency_previous[15:0];
      estimator_multiplier_pilot_b_im <= frequency_previous[31:16];
      estimator_multiplier_pilot_conjugate_b <= 1'b1;
    end else begin
      multiplier_cell <= '0;
      estimator_multiplier_pilot_b_re <= '0;
      estimator_multiplier_pilot_b_im <= '0;
      estimator_multiplier_pilot_conjugate_b <= 1'b0;
    end
  end

  // Narrowing and history write
  logic [15:0] estimate_re;
  logic [15:0] estimate_im;

  round_sat #(.IN_WIDTH(WORD_WIDTH + 17), .SHIFT(WORD_WIDTH - 1), .OUT_WIDTH(16)) u_round_estimate_re (
    .in_value  (estimator_multiplier_p_re),
    .out_value (estimate_re)
  );

  round_sat #(.IN_WIDTH(WORD_WIDTH + 17), .SHIFT(WORD_WIDTH - 1), .OUT_WIDTH(16)) u_round_estimate_im (
    .in_value  (estimator_multiplier_p_im),
    .out_value (estimate_im)
  );

  logic [8:0]  clear_count;
  logic [31:0] history_value;

  assign history_clearing = !clear_count[8];
  assign pilot_pilot_write_data = {history_value, history_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (restart) begin
      clear_count <= '0;
    end else if (history_clearing) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // Enabled in slot phase 7 of a valid stage in place of narrow_pilot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_pilot_enable <= 1'b0;
      pilot_pilot_write <= 1'b0;
      pilot_pilot_address <= '0;
      history_value <= '0;
      pilot_pilot_write_mask <= '0;
    end else if (history_clearing || (running && stage_valid && slot_phase == 5'd7) || pilot_pilot_enable) begin
      if (history_clearing && !restart) begin
        pilot_pilot_enable <= 1'b1;
        pilot_pilot_write <= 1'b1;
        pilot_pilot_address <= clear_count[7:0];
        history_value <= '0;
        pilot_pilot_write_mask <= 2'b11;
      end else if (narrow_pilot) begin
        pilot_pilot_enable <= 1'b1;
        pilot_pilot_write <= 1'b1;
        pilot_pilot_address <= {stage_grid, history_window[1]};
        history_value <= {estimate_im, estimate_re};
        pilot_pilot_write_mask <= history_window[0] ? 2'b10 : 2'b01;
      end else begin
        pilot_pilot_enable <= 1'b0;
        pilot_pilot_write <= 1'b0;
        pilot_pilot_address <= '0;
        history_value <= '0;
        pilot_pilot_write_mask <= '0;
      end
    end
  end

  // Frequency-reference sum
  assign frequency_negate = frequency_word[frequency_last][9];
  assign frequency_product_re = estimator_multiplier_p_re >>> (WORD_WIDTH - 16);
  assign frequency_product_im = estimator_multiplier_p_im >>> (WORD_WIDTH - 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_sum_re <= '0;
      frequency_sum_im <= '0;
      frequency_ready <= 1'b0;
    end else if (restart) begin
      frequency_sum_re <= '0;
      frequency_sum_im <= '0;
      frequency_ready <= 1'b0;
    end else begin
      frequency_ready <= running && cycle == finish;
      if (frame_done) begin
        frequency_sum_re <= '0;
        frequency_sum_im <= '0;
      end else if (accumulate_frequency) begin
        if (frequency_negate) begin
          frequency_sum_re <= frequency_sum_re - 40'(frequency_product_re);
          frequency_sum_im <= frequency_sum_im - 40'(frequency_product_im);
        end else begin
          frequency_sum_re <= frequency_sum_re + 40'(frequency_product_re);
          frequency_sum_im <= frequency_sum_im + 40'(frequency_product_im);
        end
      end
    end
  end

  // The clear must end before the first pilot phase, and a pilot phase must end before the next
  always_ff @(posedge clk) begin
    if (prepare) begin
      assert (turn_ready && divide_count == 5'd0)
        else $error("pilot_estimator: window turn not ready for its slot");
    end
    if (running && cycle == 11'd3) begin
      assert (first_frequency < 12'd64) else $error("pilot_estimator: first pilot above 63");
    end
    if (frame_done) begin
      assert (!history_clearing) else $error("pilot_estimator: pilot phase during the history clear");
      assert (!running) else $error("pilot_estimator: pilot phase while busy");
    end
  end

endmodule
