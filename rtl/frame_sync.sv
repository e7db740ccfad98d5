// Frame search and count of phase 2.
// Every symbol, pairs of time-reference cells one to three carriers apart are
// multiplied, one conjugated, with their known phase difference removed, and
// summed per spacing. A frame start is taken when the coherent sums are large
// against the sum of the products' magnitudes. Once locked, l counts up every
// symbol, and the test at l = 0 confirms the lock or, before confirmation,
// drops it.
module frame_sync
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
  input  logic [2:0]                    slot_new,

  output logic                          cs_frame_read_enable,
  output logic [1:0]                    cs_frame_bank,
  output logic [8:0]                    cs_frame_address,
  input  logic [63:0]                   cs_read_data,

  output logic                          twiddle_frame_enable,
  output logic [8:0]                    twiddle_frame_address,
  input  logic [31:0]                   twiddle_read_data,

  output logic [WORD_WIDTH-1:0]         estimator_multiplier_frame_a_re,
  output logic [WORD_WIDTH-1:0]         estimator_multiplier_frame_a_im,
  output logic [15:0]                   estimator_multiplier_frame_b_re,
  output logic [15:0]                   estimator_multiplier_frame_b_im,
  output logic                          estimator_multiplier_frame_conjugate_b,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_re,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_im,

  input  logic                          register_request,
  input  logic                          register_write,
  input  logic [9:0]                    register_address,
  input  logic [31:0]                   register_write_data,
  output logic [31:0]                   frame_sync_register_read_data,

  output logic                          frame_done,
  output logic                          frame_locked,
  output logic [5:0]                    symbol_in_frame,
  output logic [2:0]                    symbol_row
);

  localparam int PAIRS = 64;
  localparam int LINE = 14;
  localparam int SUM_WIDTH = 40;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 10;
  localparam logic [8:0] MODE_WORD = 9'd360;
  localparam logic [8:0] PAIR_WORD = 9'd400;
  localparam logic [9:0] THRESHOLD_RESET = 10'd112;

  // Step timing in cycles after pilot_start
  localparam int FIRST_READ = 2;
  localparam int LAST_READ = FIRST_READ + 2 * (PAIRS - 1);
  localparam int ENERGY_DONE = LAST_READ + 16;
  localparam int MULTIPLY_DONE = ENERGY_DONE + 10;
  localparam int DECISION = MULTIPLY_DONE + 1;

  // Step counter
  logic       running;
  logic [7:0] cycle;
  logic [1:0] bank;
  logic [8:0] base;
  logic [6:0] pair_count;
  logic [6:0] pair_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
    end else if (restart) begin
      running <= 1'b0;
      cycle <= '0;
    end else if (pilot_start) begin
      running <= 1'b1;
      cycle <= 8'd1;
    end else if (running) begin
      running <= cycle != 8'(DECISION);
      cycle <= cycle + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_start) begin
      bank <= slot_bank(mode, slot_new);
      base <= slot_base(mode, slot_new);
    end
    if (running && cycle == 8'd3) begin
      pair_count <= twiddle_read_data[14:8];
    end
  end

  // Table reads: the mode word, then one pair word every other cycle
  logic read_mode_word;
  logic read_pair_word;

  assign read_mode_word = pilot_start;
  assign read_pair_word = running && cycle >= 8'(FIRST_READ - 1) && cycle < 8'(LAST_READ)
                          && cycle[0] == 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_frame_enable <= 1'b0;
      twiddle_frame_address <= '0;
      pair_index <= '0;
    end else begin
      twiddle_frame_enable <= read_mode_word | read_pair_word;
      if (read_mode_word) begin
        twiddle_frame_address <= MODE_WORD;
        pair_index <= '0;
      end else if (read_pair_word) begin
        twiddle_frame_address <= PAIR_WORD + 9'(pair_index);
        pair_index <= pair_index + 7'd1;
      end else if (twiddle_frame_enable) begin
        twiddle_frame_address <= '0;
      end
    end
  end

  // Pair pipeline, one pair every other cycle; line[k] holds a pair k + 1 cycles after its word arrived.
  // The last pair leaves the line before DECISION, so the line shifts only while running.
  logic       arrive;
  logic [6:0] arrive_index;
  logic [LINE-1:0]  line_valid;
  logic [1:0]       line_spacing [LINE];
  logic [8:0]       line_carrier [2];
  logic [19:0]      line_reference [5];
  logic [5:0]       line_element_a;
  logic [4:0]       line_element_b;

  assign arrive = running && cycle >= 8'(FIRST_READ + 2) && cycle <= 8'(LAST_READ + 2)
                  && cycle[0] == 1'b0;
  assign arrive_index = 7'((cycle - 8'(FIRST_READ + 2)) >> 1);

  logic [8:0] arrive_carrier;
  logic [1:0] arrive_spacing;
  logic       partner_element;

  assign arrive_carrier = twiddle_read_data[8:0];
  assign arrive_spacing = twiddle_read_data[10:9];
  assign partner_element = arrive_carrier[0] ^ arrive_spacing[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (restart) begin
      line_valid <= '0;
    end else if (running) begin
      line_valid <= {line_valid[LINE-2:0], arrive && arrive_index < pair_count};
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      line_spacing[0] <= arrive_spacing;
      line_carrier[0] <= arrive_carrier;
      line_reference[0] <= twiddle_read_data[30:11];
      line_element_a <= {line_element_a[4:0], arrive_carrier[0]};
      line_element_b <= {line_element_b[3:0], partner_element};
      for (int k = 1; k < LINE; k++) begin
        line_spacing[k] <= line_spacing[k-1];
      end
      line_carrier[1] <= line_carrier[0];
      for (int k = 1; k < 5; k++) begin
        line_reference[k] <= line_reference[k-1];
      end
    end
  end

  // Cell reads: b one cycle after the pair word arrives, a one cycle later
  logic [8:0] read_carrier_b;

  assign read_carrier_b = line_carrier[0] + 9'(line_spacing[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_frame_read_enable <= 1'b0;
      cs_frame_bank <= '0;
      cs_frame_address <= '0;
    end else if (line_valid[0]) begin
      cs_frame_read_enable <= 1'b1;
      cs_frame_bank <= bank;
      cs_frame_address <= base + (read_carrier_b >> 1);
    end else if (line_valid[1]) begin
      cs_frame_read_enable <= 1'b1;
      cs_frame_bank <= bank;
      cs_frame_address <= base + 9'(line_carrier[1][8:1]);
    end else begin
      cs_frame_read_enable <= 1'b0;
      cs_frame_bank <= '0;
      cs_frame_address <= '0;
    end
  end

  // b arrives 5 cycles after its word (line[4]), a one cycle later
  logic [31:0] cell_b;
  logic [31:0] cell_a;
  logic [31:0] held_a;

  assign cell_b = line_element_b[4] ? cs_read_data[63:32] : cs_read_data[31:0];
  assign cell_a = line_element_a[5] ? cs_read_data[63:32] : cs_read_data[31:0];

  always_ff @(posedge clk) begin
    if (line_valid[5]) begin
      held_a <= cell_a;
    end
  end

  // Turned b, then D = turned b times conj(a)
  logic [WORD_WIDTH-1:0] turned_re;
  logic [WORD_WIDTH-1:0] turned_im;

  round_sat #(.IN_WIDTH(WORD_WIDTH + 17), .SHIFT(15), .OUT_WIDTH(WORD_WIDTH)) u_round_turned_re (
    .in_value  (estimator_multiplier_p_re),
    .out_value (turned_re)
  );

  round_sat #(.IN_WIDTH(WORD_WIDTH + 17), .SHIFT(15), .OUT_WIDTH(WORD_WIDTH)) u_round_turned_im (
    .in_value  (estimator_multiplier_p_im),
    .out_value (turned_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimator_multiplier_frame_a_re <= '0;
      estimator_multiplier_frame_a_im <= '0;
      estimator_multiplier_frame_b_re <= '0;
      estimator_multiplier_frame_b_im <= '0;
      estimator_multiplier_frame_conjugate_b <= 1'b0;
    end else if (line_valid[4]) begin
      estimator_multiplier_frame_a_re <= WORD_WIDTH'(signed'(cell_b[15:0])) <<< (WORD_WIDTH - 16);
      estimator_multiplier_frame_a_im <= WORD_WIDTH'(signed'(cell_b[31:16])) <<< (WORD_WIDTH - 16);
      estimator_multiplier_frame_b_re <= {line_reference[4][9:0], 6'd0};
      estimator_multiplier_frame_b_im <= {line_reference[4][19:10], 6'd0};
      estimator_multiplier_frame_conjugate_b <= 1'b0;
    end else if (line_valid[7]) begin
      estimator_multiplier_frame_a_re <= turned_re;
      estimator_multiplier_frame_a_im <= turned_im;
      estimator_multiplier_frame_b_re <= held_a[15:0];
      estimator_multiplier_frame_b_im <= held_a[31:16];
      estimator_multiplier_frame_conjugate_b <= 1'b1;
    end else begin
      estimator_multiplier_frame_a_re <= '0;
      estimator_multiplier_frame_a_im <= '0;
      estimator_multiplier_frame_b_re <= '0;
      estimator_multiplier_frame_b_im <= '0;
      estimator_multiplier_frame_conjugate_b <= 1'b0;
    end
  end

  // Sums per spacing and the magnitude sum. Once the last pair is in, the
  // three spacing sums go through the same magnitude stages, one a cycle, and
  // add up into the coherent part.
  localparam int GROUP_FIRST = ENERGY_DONE - 1;

  logic [SUM_WIDTH-1:0] product_re;
  logic [SUM_WIDTH-1:0] product_im;
  logic signed [SUM_WIDTH-1:0] d_re;
  logic signed [SUM_WIDTH-1:0] d_im;
  logic signed [SUM_WIDTH-1:0] sum_re [3];
  logic signed [SUM_WIDTH-1:0] sum_im [3];
  logic                 group_turn;
  logic                 group_larger;
  logic                 group_accumulate;
  logic [1:0]           group_spacing;
  logic signed [SUM_WIDTH-1:0] spacing_re;
  logic signed [SUM_WIDTH-1:0] spacing_im;
  logic signed [SUM_WIDTH-1:0] magnitude_re;
  logic signed [SUM_WIDTH-1:0] magnitude_im;
  logic [SUM_WIDTH-1:0] absolute_re;
  logic [SUM_WIDTH-1:0] absolute_im;
  logic [SUM_WIDTH-1:0] larger;
  logic [SUM_WIDTH-1:0] smaller;
  logic [SUM_WIDTH+1:0] accumulate_base;
  logic [SUM_WIDTH+1:0] accumulated;
  logic [SUM_WIDTH-1:0] energy;
  logic [SUM_WIDTH+1:0] coherent;

  round_sat #(.IN_WIDTH(WORD_WIDTH + 17), .SHIFT(WORD_WIDTH - 16), .OUT_WIDTH(SUM_WIDTH)) u_round_d_re (
    .in_value  (estimator_multiplier_p_re),
    .out_value (product_re)
  );

  round_sat #(.IN_WIDTH(WORD_WIDTH + 17), .SHIFT(WORD_WIDTH - 16), .OUT_WIDTH(SUM_WIDTH)) u_round_d_im (
    .in_value  (estimator_multiplier_p_im),
    .out_value (product_im)
  );

  // The group flags are decoded a cycle ahead, so that the sum selects start
  // from registers.
  logic [1:0] turn_spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_turn <= 1'b0;
      group_larger <= 1'b0;
      group_accumulate <= 1'b0;
    end else if (restart || pilot_start) begin
      group_turn <= 1'b0;
      group_larger <= 1'b0;
      group_accumulate <= 1'b0;
    end else begin
      group_turn <= running && cycle >= 8'(GROUP_FIRST - 1) && cycle <= 8'(GROUP_FIRST + 1);
      group_larger <= group_turn;
      group_accumulate <= group_larger;
    end
  end

  always_ff @(posedge clk) begin
    turn_spacing <= 2'(cycle - 8'(GROUP_FIRST - 2));
  end

  assign group_spacing = group_turn ? turn_spacing : line_spacing[11];

  always_comb begin
    case (group_spacing)
      2'd1: begin
        spacing_re = sum_re[0];
        spacing_im = sum_im[0];
      end
      2'd2: begin
        spacing_re = sum_re[1];
        spacing_im = sum_im[1];
      end
      default: begin
        spacing_re = sum_re[2];
        spacing_im = sum_im[2];
      end
    endcase
  end

  assign magnitude_re = group_turn ? spacing_re : d_re;
  assign magnitude_im = group_turn ? spacing_im : d_im;
  assign accumulate_base = group_accumulate ? coherent : (SUM_WIDTH + 2)'(energy);
  assign accumulated = accumulate_base + (SUM_WIDTH + 2)'(larger) + (SUM_WIDTH + 2)'(smaller >> 1);

  // The stage registers load in every cycle, because each value is only read
  // in the cycle after the one that makes it valid.
  always_ff @(posedge clk) begin
    d_re <= product_re;
    d_im <= product_im;
    absolute_re <= magnitude_re[SUM_WIDTH-1] ? -magnitude_re : magnitude_re;
    absolute_im <= magnitude_im[SUM_WIDTH-1] ? -magnitude_im : magnitude_im;
    larger <= (absolute_re > absolute_im) ? absolute_re : absolute_im;
    smaller <= (absolute_re > absolute_im) ? absolute_im : absolute_re;
  end

  always_ff @(posedge clk) begin
    if (pilot_start) begin
      for (int group = 0; group < 3; group++) begin
        sum_re[group] <= '0;
        sum_im[group] <= '0;
      end
      energy <= '0;
      coherent <= '0;
    end else begin
      if (line_valid[11]) begin
        for (int group = 0; group < 3; group++) begin
          if (line_spacing[11] == 2'(group + 1)) begin
            sum_re[group] <= spacing_re + d_re;
            sum_im[group] <= spacing_im + d_im;
          end
        end
      end
      if (line_valid[13]) begin
        energy <= accumulated[SUM_WIDTH-1:0];
      end
      if (group_accumulate) begin
        coherent <= accumulated;
      end
    end
  end

  // Threshold times energy, one bit a cycle from the lowest, shifting the
  // partial product right so that energy is always added at the same place
  logic [9:0]               threshold;
  logic [3:0]               bit_index;
  logic [PRODUCT_WIDTH-1:0] limit;
  logic [SUM_WIDTH:0]       limit_upper;

  assign bit_index = 4'(cycle - 8'(ENERGY_DONE + 1));
  assign limit_upper = (SUM_WIDTH + 1)'(limit[PRODUCT_WIDTH-1:10]) + (threshold[bit_index] ? (SUM_WIDTH + 1)'(energy) : '0);

  always_ff @(posedge clk) begin
    if (running && cycle == 8'(ENERGY_DONE)) begin
      limit <= '0;
    end else if (running && cycle > 8'(ENERGY_DONE) && cycle <= 8'(MULTIPLY_DONE)) begin
      limit <= {limit_upper, limit[9:1]};
    end
  end

  // Decision
  logic       passed;
  logic       confirmed;
  logic [5:0] next_symbol;
  logic [2:0] next_row;
  logic [7:0] misses;
  logic [31:0] metric_status;
  logic [31:0] energy_status;
  logic [31:0] metric_rounded;
  logic [31:0] energy_rounded;

  assign passed = ((PRODUCT_WIDTH + 1)'(coherent) << 7) >= (PRODUCT_WIDTH + 1)'(limit);
  assign next_symbol = (symbol_in_frame == frame_length(mode) - 6'd1) ? 6'd0 : symbol_in_frame + 6'd1;
  assign next_row = (next_symbol == 6'd0 || symbol_row == pilot_period(mode) - 3'd1) ? 3'd0
                  : symbol_row + 3'd1;

  round_sat #(.IN_WIDTH(SUM_WIDTH + 3), .SHIFT(8), .OUT_WIDTH(32), .OUT_UNSIGNED(1'b1)) u_round_metric (
    .in_value  ({1'b0, coherent}),
    .out_value (metric_rounded)
  );

  round_sat #(.IN_WIDTH(SUM_WIDTH + 1), .SHIFT(8), .OUT_WIDTH(32), .OUT_UNSIGNED(1'b1)) u_round_energy (
    .in_value  ({1'b0, energy}),
    .out_value (energy_rounded)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_locked <= 1'b0;
      confirmed <= 1'b0;
      symbol_in_frame <= '0;
      symbol_row <= '0;
      misses <= '0;
      metric_status <= '0;
      energy_status <= '0;
      frame_done <= 1'b0;
    end else if (restart) begin
      frame_locked <= 1'b0;
      confirmed <= 1'b0;
      symbol_in_frame <= '0;
      symbol_row <= '0;
      misses <= '0;
      metric_status <= '0;
      energy_status <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= running && cycle == 8'(DECISION);
      if (running && cycle == 8'(DECISION)) begin
        metric_status <= metric_rounded;
        energy_status <= energy_rounded;
        if (!frame_locked) begin
          if (passed) begin
            frame_locked <= 1'b1;
            confirmed <= 1'b0;
            symbol_in_frame <= '0;
            symbol_row <= '0;
          end
        end else begin
          symbol_in_frame <= next_symbol;
          symbol_row <= next_row;
          if (next_symbol == 6'd0) begin
            if (passed) begin
              confirmed <= 1'b1;
            end else if (confirmed) begin
              misses <= (misses == 8'hFF) ? misses : misses + 8'd1;
            end else begin
              frame_locked <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Registers
  logic own_address;
  logic unused_bits;

  assign unused_bits = ^{twiddle_read_data[31], register_write_data[31:10]};

  assign own_address = register_address >= 10'h030 && register_address <= 10'h033;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
      frame_sync_register_read_data <= '0;
    end else if (register_request) begin
      if (register_write && register_address == 10'h030) begin
        threshold <= register_write_data[9:0];
      end
      if (!register_write && own_address) begin
        case (register_address[1:0])
          2'd0: frame_sync_register_read_data <= {22'd0, threshold};
          2'd1: frame_sync_register_read_data <= {8'd0, misses, 2'd0, symbol_in_frame, 7'd0, frame_locked};
          2'd2: frame_sync_register_read_data <= metric_status;
          default: frame_sync_register_read_data <= energy_status;
        endcase
      end else begin
        frame_sync_register_read_data <= '0;
      end
    end
  end

endmodule
