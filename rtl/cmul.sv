// Complex multiplier, a*b or a*conj(b), exact, two register stages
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
  output logic signed [A_WIDTH+B_WIDTH:0] p_re,
  output logic signed [A_WIDTH+B_WIDTH:0] p_im
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;

  logic signed [PRODUCT_WIDTH-1:0] product_rr;
  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_ri;
  logic signed [PRODUCT_WIDTH-1:0] product_ir;
  logic                            conjugate_held;

  // Partial products
  always_ff @(posedge clk) begin
    product_rr <= PRODUCT_WIDTH'(a_re) * PRODUCT_WIDTH'(b_re);
    product_ii <= PRODUCT_WIDTH'(a_im) * PRODUCT_WIDTH'(b_im);
    product_ri <= PRODUCT_WIDTH'(a_re) * PRODUCT_WIDTH'(b_im);
    product_ir <= PRODUCT_WIDTH'(a_im) * PRODUCT_WIDTH'(b_re);
    conjugate_held <= conjugate_b;
  end

  // Sums, with the sign of b_im applied here so that -2^(B_WIDTH-1) needs no negation
  always_ff @(posedge clk) begin
    if (conjugate_held) begin
      p_re <= SUM_WIDTH'(product_rr) + SUM_WIDTH'(product_ii);
      p_im <= SUM_WIDTH'(product_ir) - SUM_WIDTH'(product_ri);
    end else begin
      p_re <= SUM_WIDTH'(product_rr) - SUM_WIDTH'(product_ii);
      p_im <= SUM_WIDTH'(product_ir) + SUM_WIDTH'(product_ri);
    end
  end

endmodule
