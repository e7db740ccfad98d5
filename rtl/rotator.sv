// Iterative CORDIC that rotates one sample by minus the NCO angle.
// A start loads the sample turned by whole quarter turns, then 18 cycles of
// micro-rotations drive the residual angle z towards zero, and a last cycle
// rounds x and y to 16 bits. The gain is K/2 (0.8234). result_valid pulses
// 20 cycles after start, and the result is held until the next start.
module rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        start,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [19:0] angle,
  output logic        result_valid,
  output logic [15:0] result_i,
  output logic [15:0] result_q
);

  localparam int STEPS = 18;

  // atan(2^-i) in units of 2^-20 turn
  function automatic logic [17:0] step_angle(input logic [4:0] step);
    case (step)
      5'd0: step_angle = 18'd131072;
      5'd1: step_angle = 18'd77376;
      5'd2: step_angle = 18'd40884;
      5'd3: step_angle = 18'd20753;
      5'd4: step_angle = 18'd10417;
      5'd5: step_angle = 18'd5213;
      5'd6: step_angle = 18'd2607;
      5'd7: step_angle = 18'd1304;
      5'd8: step_angle = 18'd652;
      5'd9: step_angle = 18'd326;
      5'd10: step_angle = 18'd163;
      5'd11: step_angle = 18'd81;
      5'd12: step_angle = 18'd41;
      5'd13: step_angle = 18'd20;
      5'd14: step_angle = 18'd10;
      5'd15: step_angle = 18'd5;
      5'd16: step_angle = 18'd3;
      default: step_angle = 18'd1;
    endcase
  endfunction

  logic               busy;
  logic               rounding;
  logic [4:0]         step;
  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [19:0] z;

  // Quarter turns
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;

  assign wide_i = {sample_i[15], sample_i};
  assign wide_q = {sample_q[15], sample_q};

  always_comb begin
    case (angle[19:18])
      2'd0: begin
        turned_i = wide_i;
        turned_q = wide_q;
      end
      2'd1: begin
        turned_i = wide_q;
        turned_q = -wide_i;
      end
      2'd2: begin
        turned_i = -wide_i;
        turned_q = -wide_q;
      end
      default: begin
        turned_i = -wide_q;
        turned_q = wide_i;
      end
    endcase
  end

  // Micro-rotation
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic signed [19:0] z_step;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign z_step = {2'b00, step_angle(step)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      rounding <= 1'b0;
      step <= '0;
    end else if (restart) begin
      busy <= 1'b0;
      rounding <= 1'b0;
      step <= '0;
    end else begin
      rounding <= busy && step == 5'(STEPS - 1);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        if (step == 5'(STEPS - 1)) begin
          busy <= 1'b0;
        end
        step <= step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= {turned_i[16], turned_i, 4'b0000};
      y <= {turned_q[16], turned_q, 4'b0000};
      z <= -$signed({2'b00, angle[17:0]});
    end else if (busy) begin
      if (!z[19]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - z_step;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + z_step;
      end
    end
  end

  // Narrowing to 16 bits
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;

  round_sat #(
    .IN_WIDTH  (22),
    .SHIFT     (5),
    .OUT_WIDTH (16)
  ) u_round_i (
    .in_value  (x),
    .out_value (rounded_i)
  );

  round_sat #(
    .IN_WIDTH  (22),
    .SHIFT     (5),
    .OUT_WIDTH (16)
  ) u_round_q (
    .in_value  (y),
    .out_value (rounded_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= rounding && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (rounding) begin
      result_i <= rounded_i;
      result_q <= rounded_q;
    end
  end

  // A new sample never arrives while one is in work, because the west port
  // keeps 48 cycles between samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(start && (busy || rounding)));
    end
  end

endmodule
