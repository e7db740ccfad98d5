// Round half up by SHIFT bits, then saturate to OUT_WIDTH bits
module round_sat #(
  parameter int IN_WIDTH = 40,
  parameter int SHIFT = 0,
  parameter int OUT_WIDTH = 16,
  parameter bit OUT_UNSIGNED = 1'b0
) (
  input  logic signed [IN_WIDTH-1:0] in_value,
  output logic        [OUT_WIDTH-1:0] out_value
);

  // A negative SHIFT widens by a left shift, as in the model
  localparam int LEFT = (SHIFT < 0) ? -SHIFT : 0;
  localparam int RIGHT = (SHIFT > 0) ? SHIFT : 0;
  localparam int SPAN = IN_WIDTH + LEFT + 1;
  localparam int FULL = (SPAN > OUT_WIDTH + 2) ? SPAN : OUT_WIDTH + 2;

  localparam logic signed [FULL-1:0] HALF = (FULL'(1) << RIGHT) >> 1;
  localparam logic signed [FULL-1:0] UPPER = (FULL'(1) << (OUT_UNSIGNED ? OUT_WIDTH : OUT_WIDTH - 1)) - FULL'(1);
  localparam logic signed [FULL-1:0] LOWER = OUT_UNSIGNED ? '0 : -(FULL'(1) << (OUT_WIDTH - 1));

  logic signed [FULL-1:0] extended;
  logic signed [FULL-1:0] scaled;

  assign extended = FULL'(in_value);
  assign scaled = ((extended <<< LEFT) + HALF) >>> RIGHT;

  always_comb begin
    if (scaled > UPPER) begin
      out_value = UPPER[OUT_WIDTH-1:0];
    end else if (scaled < LOWER) begin
      out_value = LOWER[OUT_WIDTH-1:0];
    end else begin
      out_value = scaled[OUT_WIDTH-1:0];
    end
  end

endmodule
