// Frequency Wiener filter of the readout phase.
// Each carrier's estimate H is the sum of 12 real taps times the grid
// estimates around it, one multiply-accumulate a cycle on the estimator's
// multiplier. The 12 grid values sit in a shift register that moves one grid
// carrier on whenever the carrier index crosses a grid carrier, so the carrier
// store is read once per shift. The unit also launches every carrier of the
// readout, when the east port has room for it.
module freq_wiener
  import demod_pkg::*;
  import carrier_map_pkg::*;
#(
  parameter int WORD_WIDTH = 18
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2:0]                   mode,
  input  logic                         restart,
  input  logic                         readout_start,
  input  logic                         readout_abort,
  input  logic [1:0]                   delay_class,
  input  logic                         east_credit,

  output logic                         cs_freq_read_enable,
  output logic [1:0]                   cs_freq_bank,
  output logic [8:0]                   cs_freq_address,
  input  logic [63:0]                  cs_read_data,

  output logic                         taps_freq_enable,
  output logic [8:0]                   taps_freq_address,
  input  logic [31:0]                  taps_read_data,

  output logic [WORD_WIDTH-1:0]        estimator_multiplier_freq_a_re,
  output logic [WORD_WIDTH-1:0]        estimator_multiplier_freq_a_im,
  output logic [15:0]                  estimator_multiplier_freq_b_re,
  output logic [15:0]                  estimator_multiplier_freq_b_im,
  output logic                         estimator_multiplier_freq_conjugate_b,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_re,
  input  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_im,

  output logic                         carrier_launch,
  output logic                         equalize_start,
  output logic signed [15:0]           channel_re,
  output logic signed [15:0]           channel_im
);

  localparam int TAPS = 12;
  localparam int LAST_TAP = TAPS - 1;
  localparam int CENTRE = 5;
  localparam int ACCUMULATOR_WIDTH = 40;
  localparam logic [8:0] TAP_FIRST_WORD = 9'd64;

  // Symbol constants, taken at readout_start
  logic [8:0] carrier_last;
  logic [6:0] grid_last;
  logic [1:0] spacing_mask;
  logic [1:0] tap_class;
  logic [1:0] grid_bank_held;
  logic [8:0] grid_base_held;

  always_ff @(posedge clk) begin
    if (readout_start) begin
      carrier_last <= carrier_count(mode) - 9'd1;
      grid_last <= grid_count(mode) - 7'd1;
      spacing_mask <= 2'(grid_spacing(mode) - 3'd1);
      tap_class <= delay_class;
      grid_bank_held <= grid_bank(mode);
      grid_base_held <= grid_base(mode);
    end
  end

  // Readout state
  logic       stop;
  logic       running;
  logic       filling;
  logic [3:0] fill_count;
  logic [8:0] next_carrier;
  logic       carriers_left;
  logic       launch_now;
  logic [1:0] next_offset;
  logic [3:0] issue_index;
  logic [1:0] issue_offset;

  assign stop = restart | readout_abort;
  assign carriers_left = next_carrier <= carrier_last;
  assign next_offset = next_carrier[1:0] & spacing_mask;

  // A carrier is launched when the previous one has issued its last tap, the
  // window is full and the east port has a place for it. The fill holds the
  // first launch one cycle past its last read, so that the first tap's window
  // read comes after the last shift.
  assign launch_now = running & carriers_left & ~filling & east_credit
                    & ~(taps_freq_enable & (issue_index != 4'(LAST_TAP)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      filling <= 1'b0;
      fill_count <= '0;
      next_carrier <= '0;
    end else if (stop) begin
      running <= 1'b0;
      filling <= 1'b0;
      fill_count <= '0;
      next_carrier <= '0;
    end else if (readout_start) begin
      assert (!running);
      running <= 1'b1;
      filling <= 1'b1;
      fill_count <= '0;
      next_carrier <= '0;
    end else begin
      if (filling) begin
        fill_count <= fill_count + 4'd1;
      end
      if (filling && fill_count == 4'(TAPS)) begin
        filling <= 1'b0;
      end
      if (launch_now) begin
        next_carrier <= next_carrier + 9'd1;
      end
      if (running && !carriers_left && !taps_freq_enable) begin
        running <= 1'b0;
      end
    end
  end

  // Tap reads, 3 cycles ahead of the multiplier, two taps a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_freq_enable <= 1'b0;
      taps_freq_address <= '0;
      issue_index <= '0;
      issue_offset <= '0;
      carrier_launch <= 1'b0;
    end else begin
      carrier_launch <= launch_now & ~stop;
      if (stop) begin
        taps_freq_enable <= 1'b0;
        taps_freq_address <= '0;
        issue_index <= '0;
      end else if (launch_now) begin
        taps_freq_enable <= 1'b1;
        taps_freq_address <= TAP_FIRST_WORD + 9'({tap_class, next_offset, 3'd0});
        issue_index <= '0;
        issue_offset <= next_offset;
      end else if (taps_freq_enable && issue_index != 4'(LAST_TAP)) begin
        taps_freq_address <= TAP_FIRST_WORD + 9'({tap_class, issue_offset, 3'((issue_index + 4'd1) >> 1)});
        issue_index <= issue_index + 4'd1;
      end else if (taps_freq_enable) begin
        taps_freq_enable <= 1'b0;
        taps_freq_address <= '0;
        issue_index <= '0;
      end
    end
  end

  // Grid reads: 12 to fill the window, then one for every later grid carrier
  logic signed [7:0] grid_next;
  logic [6:0]        grid_clamped;
  logic              grid_read;
  logic              shift_needed;

  assign shift_needed = (next_carrier <= carrier_last) && ((next_carrier[1:0] & spacing_mask) == 2'd0);
  assign grid_read = ~stop & ((filling & fill_count < 4'(TAPS))
                            | (taps_freq_enable & issue_index == 4'd9 & shift_needed));

  always_comb begin
    if (grid_next < 8'sd0) begin
      grid_clamped = '0;
    end else if (grid_next > signed'({1'b0, grid_last})) begin
      grid_clamped = grid_last;
    end else begin
      grid_clamped = grid_next[6:0];
    end
  end

  logic [3:0] grid_pending;
  logic [3:0] grid_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_freq_read_enable <= 1'b0;
      cs_freq_bank <= '0;
      cs_freq_address <= '0;
      grid_next <= '0;
      grid_pending <= '0;
      grid_element <= '0;
    end else begin
      cs_freq_read_enable <= grid_read;
      cs_freq_bank <= grid_read ? grid_bank_held : 2'd0;
      cs_freq_address <= grid_read ? grid_base_held + 9'(grid_clamped[6:1]) : 9'd0;
      grid_pending <= stop ? 4'd0 : {grid_pending[2:0], grid_read};
      grid_element <= {grid_element[2:0], grid_clamped[0]};
      if (readout_start) begin
        grid_next <= -8'(CENTRE);
      end else if (grid_read) begin
        grid_next <= grid_next + 8'sd1;
      end
    end
  end

  // Window of grid estimates, moved on as the read data arrives
  logic [15:0] window_re [TAPS];
  logic [15:0] window_im [TAPS];
  logic [15:0] arriving_re;
  logic [15:0] arriving_im;

  assign arriving_re = grid_element[3] ? cs_read_data[47:32] : cs_read_data[15:0];
  assign arriving_im = grid_element[3] ? cs_read_data[63:48] : cs_read_data[31:16];

  always_ff @(posedge clk) begin
    if (grid_pending[3]) begin
      for (int j = 0; j < LAST_TAP; j++) begin
        window_re[j] <= window_re[j+1];
        window_im[j] <= window_im[j+1];
      end
      window_re[LAST_TAP] <= arriving_re;
      window_im[LAST_TAP] <= arriving_im;
    end
  end

  // Tap data arrives two cycles after its read
  logic       fetch_valid [2];
  logic [3:0] fetch_index [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid[0] <= 1'b0;
      fetch_valid[1] <= 1'b0;
    end else begin
      fetch_valid[0] <= taps_freq_enable & ~stop;
      fetch_valid[1] <= fetch_valid[0] & ~stop;

      // A shift may only meet the last window read of a carrier
      assert (!(grid_pending[3] && fetch_valid[1] && fetch_index[1] != 4'(LAST_TAP)));
    end
  end

  always_ff @(posedge clk) begin
    fetch_index[0] <= issue_index;
    fetch_index[1] <= fetch_index[0];
  end

  // Window read for the tap in flight
  logic [15:0] picked_re;
  logic [15:0] picked_im;

  always_comb begin
    picked_re = '0;
    picked_im = '0;
    for (int j = 0; j < TAPS; j++) begin
      if (fetch_index[1] == 4'(j)) begin
        picked_re = window_re[j];
        picked_im = window_im[j];
      end
    end
  end

  // Multiplier operands, zero when idle because they drive an OR bus
  logic       operand_valid;
  logic [3:0] operand_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      estimator_multiplier_freq_a_re <= '0;
      estimator_multiplier_freq_a_im <= '0;
      estimator_multiplier_freq_b_re <= '0;
    end else if (fetch_valid[1] && !stop) begin
      operand_valid <= 1'b1;
      operand_index <= fetch_index[1];
      estimator_multiplier_freq_a_re <= WORD_WIDTH'(picked_re) << (WORD_WIDTH - 16);
      estimator_multiplier_freq_a_im <= WORD_WIDTH'(picked_im) << (WORD_WIDTH - 16);
      estimator_multiplier_freq_b_re <= fetch_index[1][0] ? taps_read_data[31:16] : taps_read_data[15:0];
    end else begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      estimator_multiplier_freq_a_re <= '0;
      estimator_multiplier_freq_a_im <= '0;
      estimator_multiplier_freq_b_re <= '0;
    end
  end

  // Taps are real
  assign estimator_multiplier_freq_b_im = '0;
  assign estimator_multiplier_freq_conjugate_b = 1'b0;

  // Products arrive two cycles after the operands
  logic [1:0] product_valid;
  logic [1:0] product_first;
  logic [1:0] product_last;
  logic       sum_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_first <= '0;
      product_last <= '0;
      sum_ready <= 1'b0;
      equalize_start <= 1'b0;
    end else if (stop) begin
      product_valid <= '0;
      product_first <= '0;
      product_last <= '0;
      sum_ready <= 1'b0;
      equalize_start <= 1'b0;
    end else begin
      product_valid <= {product_valid[0], operand_valid};
      product_first <= {product_first[0], operand_valid & (operand_index == 4'd0)};
      product_last <= {product_last[0], operand_valid & (operand_index == 4'(LAST_TAP))};
      sum_ready <= product_valid[1] & product_last[1];
      equalize_start <= operand_valid & (operand_index == 4'(LAST_TAP));
    end
  end

  // Accumulation, 40 bits
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_re;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_im;

  always_ff @(posedge clk) begin
    if (product_valid[1]) begin
      if (product_first[1]) begin
        sum_re <= ACCUMULATOR_WIDTH'(estimator_multiplier_p_re);
        sum_im <= ACCUMULATOR_WIDTH'(estimator_multiplier_p_im);
      end else begin
        sum_re <= sum_re + ACCUMULATOR_WIDTH'(estimator_multiplier_p_re);
        sum_im <= sum_im + ACCUMULATOR_WIDTH'(estimator_multiplier_p_im);
      end
    end
  end

  // Narrowing to 16 bits: taps are Q1.15 and the grid values were widened
  logic [15:0] narrow_re;
  logic [15:0] narrow_im;

  round_sat #(
    .IN_WIDTH  (ACCUMULATOR_WIDTH),
    .SHIFT     (WORD_WIDTH - 1),
    .OUT_WIDTH (16)
  ) u_narrow_re (
    .in_value  (sum_re),
    .out_value (narrow_re)
  );

  round_sat #(
    .IN_WIDTH  (ACCUMULATOR_WIDTH),
    .SHIFT     (WORD_WIDTH - 1),
    .OUT_WIDTH (16)
  ) u_narrow_im (
    .in_value  (sum_im),
    .out_value (narrow_im)
  );

  always_ff @(posedge clk) begin
    if (sum_ready) begin
      channel_re <= narrow_re;
      channel_im <= narrow_im;
    end
  end

endmodule
