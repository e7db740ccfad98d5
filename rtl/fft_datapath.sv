// FFT arithmetic: twiddle rotation, multiplier, add and subtract with narrowing, write words.
// One multiplier operation enters per cycle. The control drives every select in the
// cycle it is used, so this module holds no sequence of its own. The add stage does
// the addition, subtraction, scaling, rounding and saturation in one cycle, so each
// word read by a butterfly is written back seven periods after its read.
module fft_datapath #(
  parameter int WORD_WIDTH = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cs_read_data,
  input  logic [31:0] twiddle_read_data,
  input  logic [63:0] window_data,
  input  logic [1:0]  twiddle_quadrant,
  input  logic [1:0]  multiplier_select,
  input  logic [1:0]  base_select,
  input  logic [1:0]  base_shift,
  input  logic [1:0]  output_shift,
  input  logic        result_slot,
  input  logic [2:0]  write_source,
  output logic [63:0] write_data
);

  localparam int W = WORD_WIDTH;
  localparam int WIDEN = W - 16;
  localparam int PRODUCT_WIDTH = W + 17;
  localparam int HIGH_WIDTH = W + 2;
  localparam int BASE_WIDTH = W + 5;
  localparam int SUM_WIDTH = W + 6;

  // Multiplier operand
  localparam logic [1:0] READ_ELEMENT0 = 2'd0;
  localparam logic [1:0] READ_ELEMENT1 = 2'd1;

  // Base operand
  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_HELD_ELEMENT0 = 2'd1;
  localparam logic [1:0] BASE_READ_ELEMENT0 = 2'd2;

  // Write word
  localparam logic [2:0] WRITE_FIRST = 3'd1;
  localparam logic [2:0] WRITE_FIRST_SWAPPED = 3'd2;
  localparam logic [2:0] WRITE_SECOND = 3'd3;
  localparam logic [2:0] WRITE_SECOND_SWAPPED = 3'd4;
  localparam logic [2:0] WRITE_WINDOW_FIRST = 3'd5;
  localparam logic [2:0] WRITE_WINDOW_SECOND = 3'd6;

  logic [63:0] read_held;

  always_ff @(posedge clk) begin
    read_held <= cs_read_data;
  end

  // Twiddle by quadrant, W^(n + k N/4) = (-j)^k W^n
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  always_ff @(posedge clk) begin
    {twiddle_im, twiddle_re} <= demod_pkg::twiddle_turn(twiddle_read_data, twiddle_quadrant);
  end

  // Multiplier
  logic [31:0]                     multiplier_word;
  logic signed [W-1:0]             operand_re;
  logic signed [W-1:0]             operand_im;
  logic signed [PRODUCT_WIDTH-1:0] product_re;
  logic signed [PRODUCT_WIDTH-1:0] product_im;

  always_comb begin
    case (multiplier_select)
      READ_ELEMENT0: multiplier_word = cs_read_data[31:0];
      READ_ELEMENT1: multiplier_word = cs_read_data[63:32];
      default: multiplier_word = read_held[63:32];
    endcase
  end

  assign operand_re = W'(signed'(multiplier_word[15:0])) <<< WIDEN;
  assign operand_im = W'(signed'(multiplier_word[31:16])) <<< WIDEN;

  cmul #(
    .A_WIDTH (W),
    .B_WIDTH (16)
  ) u_multiplier (
    .clk         (clk),
    .a_re        (operand_re),
    .a_im        (operand_im),
    .b_re        (twiddle_re),
    .b_im        (twiddle_im),
    .conjugate_b (1'b0),
    .p_re        (product_re),
    .p_im        (product_im)
  );

  // Base operand, widened, shifted for a sweep and with the rounding half of the narrowing added
  logic [31:0]                  base_word;
  logic signed [BASE_WIDTH-1:0] base_half;
  logic signed [BASE_WIDTH-1:0] base_re;
  logic signed [BASE_WIDTH-1:0] base_im;
  logic [1:0]                   shift_held;
  logic                         slot_held;

  always_comb begin
    case (base_select)
      BASE_ZERO: base_word = '0;
      BASE_HELD_ELEMENT0: base_word = read_held[31:0];
      BASE_READ_ELEMENT0: base_word = cs_read_data[31:0];
      default: base_word = read_held[63:32];
    endcase
  end

  assign base_half = (BASE_WIDTH'(1) <<< (WIDEN + 32'(output_shift))) >>> 1;

  always_ff @(posedge clk) begin
    base_re <= ((BASE_WIDTH'(signed'(base_word[15:0])) <<< WIDEN) <<< base_shift) + base_half;
    base_im <= ((BASE_WIDTH'(signed'(base_word[31:16])) <<< WIDEN) <<< base_shift) + base_half;
    shift_held <= output_shift;
    slot_held <= result_slot;
  end

  // Add and subtract. The product is rounded to W + 1 bits by its bit 14 as a carry in,
  // which never saturates because every twiddle component is at most 32767.
  logic signed [HIGH_WIDTH-1:0] high_re;
  logic signed [HIGH_WIDTH-1:0] high_im;
  logic signed [SUM_WIDTH-1:0]  sum_re;
  logic signed [SUM_WIDTH-1:0]  sum_im;
  logic signed [SUM_WIDTH-1:0]  difference_re;
  logic signed [SUM_WIDTH-1:0]  difference_im;

  assign high_re = HIGH_WIDTH'(product_re >>> 15);
  assign high_im = HIGH_WIDTH'(product_im >>> 15);
  assign sum_re = SUM_WIDTH'(base_re) + SUM_WIDTH'(high_re) + SUM_WIDTH'({1'b0, product_re[14]});
  assign sum_im = SUM_WIDTH'(base_im) + SUM_WIDTH'(high_im) + SUM_WIDTH'({1'b0, product_im[14]});
  assign difference_re = SUM_WIDTH'(base_re) + SUM_WIDTH'(~high_re) + SUM_WIDTH'({1'b0, ~product_re[14]});
  assign difference_im = SUM_WIDTH'(base_im) + SUM_WIDTH'(~high_im) + SUM_WIDTH'({1'b0, ~product_im[14]});

  // Narrowing: the half is already in the base, so only the shift and the clamp remain
  function automatic logic [15:0] narrow(input logic signed [SUM_WIDTH-1:0] value, input logic [1:0] shift);
    logic signed [SUM_WIDTH-1:0] shifted;
    shifted = value >>> (WIDEN + 32'(shift));
    if (shifted > SUM_WIDTH'(32767)) begin
      narrow = 16'h7FFF;
    end else if (shifted < -SUM_WIDTH'(32768)) begin
      narrow = 16'h8000;
    end else begin
      narrow = shifted[15:0];
    end
  endfunction

  logic [31:0] upper;
  logic [31:0] lower;

  assign upper = {narrow(sum_im, shift_held), narrow(sum_re, shift_held)};
  assign lower = {narrow(difference_im, shift_held), narrow(difference_re, shift_held)};

  // Results of the two operations of a pair, {lower, upper}
  logic [63:0] result0;
  logic [63:0] result1;

  always_ff @(posedge clk) begin
    if (!slot_held) begin
      result0 <= {lower, upper};
    end else begin
      result1 <= {lower, upper};
    end
  end

  // Write word
  logic [31:0] window_second;

  always_ff @(posedge clk) begin
    if (write_source == WRITE_WINDOW_FIRST) begin
      window_second <= window_data[63:32];
    end
  end

  // The word drives the carrier store's OR bus, so it is reset to zeros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      case (write_source)
        WRITE_FIRST: write_data <= {upper, result0[31:0]};
        WRITE_FIRST_SWAPPED: write_data <= {result0[63:32], lower};
        WRITE_SECOND: write_data <= {result1[63:32], result0[63:32]};
        WRITE_SECOND_SWAPPED: write_data <= {result0[31:0], result1[31:0]};
        WRITE_WINDOW_FIRST: write_data <= {window_data[31:0], window_data[31:0]};
        WRITE_WINDOW_SECOND: write_data <= {window_second, window_second};
        default: write_data <= '0;
      endcase
    end
  end

endmodule
