// Complex multiplier, a*b or a*conj(b), exact, two register stages.
// It takes three real products instead of four: k1 = a_re (b_re + b_im),
// k2 = b_im (a_re + a_im) and k3 = b_re (a_im - a_re), so that a*b is
// (k1 - k2) + j(k1 + k3). Conjugating b turns k1 into a_re (b_re - b_im) and
// the sign of k2, and leaves k3 and the imaginary sum as they are.
module cmul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16
) (
  input  logic                            clk,
  input  logic signed [A_WIDTH-1:0]       a_re,
  input  logic signed [A_WIDTH-1:0]       a_im,
  input  logic signed [B_WIDTH-1:0]       b_re,
  input  logic signed [B_WIDTH-1:0]       b_im,
  input  logic                            conjugate_b,
  input  logic                            result_load = 1'b1,
  output logic signed [A_WIDTH+B_WIDTH:0] p_re,
  output logic signed [A_WIDTH+B_WIDTH:0] p_im
);

  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1;

  logic signed [A_WIDTH:0]     a_sum;
  logic signed [A_WIDTH:0]     a_difference;
  logic signed [B_WIDTH:0]     b_mixed;
  logic signed [SUM_WIDTH-1:0] product_k1;
  logic signed [SUM_WIDTH-1:0] product_k2;
  logic signed [SUM_WIDTH-1:0] product_k3;
  logic                        conjugate_held;

  // Pre-adders, one bit wider so that no sum wraps
  assign a_sum = (A_WIDTH + 1)'(a_re) + (A_WIDTH + 1)'(a_im);
  assign a_difference = (A_WIDTH + 1)'(a_im) - (A_WIDTH + 1)'(a_re);
  assign b_mixed = conjugate_b ? (B_WIDTH + 1)'(b_re) - (B_WIDTH + 1)'(b_im)
                               : (B_WIDTH + 1)'(b_re) + (B_WIDTH + 1)'(b_im);

  // Products
  always_ff @(posedge clk) begin
    product_k1 <= SUM_WIDTH'(a_re) * SUM_WIDTH'(b_mixed);
    product_k2 <= SUM_WIDTH'(b_im) * SUM_WIDTH'(a_sum);
    product_k3 <= SUM_WIDTH'(b_re) * SUM_WIDTH'(a_difference);
    conjugate_held <= conjugate_b;
  end

  // Sums. Each result fits in SUM_WIDTH bits, so a wrap of the terms on the way cancels.
  // An instance that leaves result_load open loads them in every cycle.
  always_ff @(posedge clk) begin
    if (result_load) begin
      if (conjugate_held) begin
        p_re <= product_k1 + product_k2;
      end else begin
        p_re <= product_k1 - product_k2;
      end
      p_im <= product_k1 + product_k3;
    end
  end

endmodule
