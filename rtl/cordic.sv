// Shared iterative CORDIC of the estimator, one micro-rotation per cycle.
// Vectoring takes a 40-bit vector, shifts it right until it fits 16 bits and
// returns its magnitude (with the CORDIC gain), angle and shift. Rotation turns
// a 16-bit vector by a 16-bit angle. A request started in cycle t has its
// result in cycle t + 20, and a new request may start every 17 cycles.
module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               vectoring,
  input  logic signed [39:0] x_in,
  input  logic signed [39:0] y_in,
  input  logic [15:0]        angle_in,
  output logic               done,
  output logic signed [15:0] x_out,
  output logic signed [15:0] y_out,
  output logic [16:0]        magnitude,
  output logic [15:0]        angle_out,
  output logic [4:0]         shift_out
);

  localparam int ITERATIONS = 16;
  localparam int WIDTH = 21;
  localparam int ANGLE_WIDTH = 20;
  localparam int MAX_SHIFT = 24;

  // Angle of micro-rotation i, 2^20 per turn
  function automatic logic [ANGLE_WIDTH-1:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0: arctangent = 20'd131072;
      4'd1: arctangent = 20'd77376;
      4'd2: arctangent = 20'd40884;
      4'd3: arctangent = 20'd20753;
      4'd4: arctangent = 20'd10417;
      4'd5: arctangent = 20'd5213;
      4'd6: arctangent = 20'd2607;
      4'd7: arctangent = 20'd1304;
      4'd8: arctangent = 20'd652;
      4'd9: arctangent = 20'd326;
      4'd10: arctangent = 20'd163;
      4'd11: arctangent = 20'd81;
      4'd12: arctangent = 20'd41;
      4'd13: arctangent = 20'd20;
      4'd14: arctangent = 20'd10;
      default: arctangent = 20'd5;
    endcase
  endfunction

  // Input register
  logic               input_valid;
  logic               input_vectoring;
  logic signed [39:0] input_x;
  logic signed [39:0] input_y;
  logic [15:0]        input_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      input_vectoring <= vectoring;
      input_x <= x_in;
      input_y <= y_in;
      input_angle <= angle_in;
    end
  end

  // Normalizing shift: the least that brings both parts into 16 bits
  logic [4:0]         shift_next;
  logic signed [39:0] upper_x;
  logic signed [39:0] upper_y;

  always_comb begin
    shift_next = 5'(MAX_SHIFT);
    upper_x = '0;
    upper_y = '0;
    for (int candidate = MAX_SHIFT - 1; candidate >= 0; candidate--) begin
      upper_x = input_x >>> (15 + candidate);
      upper_y = input_y >>> (15 + candidate);
      if ((upper_x == 40'sd0 || upper_x == -40'sd1) && (upper_y == 40'sd0 || upper_y == -40'sd1)) begin
        shift_next = 5'(candidate);
      end
    end
  end

  logic               normal_valid;
  logic               normal_vectoring;
  logic signed [15:0] normal_x;
  logic signed [15:0] normal_y;
  logic [15:0]        normal_angle;
  logic [4:0]         normal_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      normal_vectoring <= input_vectoring;
      normal_x <= 16'(input_x >>> shift_next);
      normal_y <= 16'(input_y >>> shift_next);
      normal_angle <= input_angle;
      normal_shift <= shift_next;
    end
  end

  // Fold into the right half plane, or the angle into +-90 degrees
  logic                         fold;
  logic signed [WIDTH-1:0]      start_x;
  logic signed [WIDTH-1:0]      start_y;
  logic [ANGLE_WIDTH-1:0]       start_angle;

  always_comb begin
    if (normal_vectoring) begin
      fold = normal_x[15];
    end else begin
      fold = normal_angle[15] ^ normal_angle[14];
    end
    if (fold) begin
      start_x = -(WIDTH'(normal_x) <<< 3);
      start_y = -(WIDTH'(normal_y) <<< 3);
    end else begin
      start_x = WIDTH'(normal_x) <<< 3;
      start_y = WIDTH'(normal_y) <<< 3;
    end
    if (normal_vectoring) begin
      start_angle = fold ? 20'h80000 : 20'h00000;
    end else begin
      start_angle = {normal_angle, 4'h0} - (fold ? 20'h80000 : 20'h00000);
    end
  end

  // Micro-rotations
  logic                    running;
  logic                    finishing;
  logic [3:0]              iteration;
  logic                    iteration_vectoring;
  logic signed [WIDTH-1:0] vector_x;
  logic signed [WIDTH-1:0] vector_y;
  logic [ANGLE_WIDTH-1:0]  vector_angle;
  logic [4:0]              vector_shift;
  logic                    clockwise;
  logic signed [WIDTH-1:0] shifted_x;
  logic signed [WIDTH-1:0] shifted_y;

  assign clockwise = iteration_vectoring ? !vector_y[WIDTH-1] : vector_angle[ANGLE_WIDTH-1];
  assign shifted_x = vector_x >>> iteration;
  assign shifted_y = vector_y >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      iteration <= '0;
    end else begin
      finishing <= running && iteration == 4'(ITERATIONS - 1);
      if (normal_valid) begin
        running <= 1'b1;
        iteration <= '0;
      end else if (running) begin
        running <= iteration != 4'(ITERATIONS - 1);
        iteration <= iteration + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (normal_valid) begin
      iteration_vectoring <= normal_vectoring;
      vector_x <= start_x;
      vector_y <= start_y;
      vector_angle <= start_angle;
      vector_shift <= normal_shift;
    end else if (running) begin
      if (clockwise) begin
        vector_x <= vector_x + shifted_y;
        vector_y <= vector_y - shifted_x;
        vector_angle <= vector_angle + arctangent(iteration);
      end else begin
        vector_x <= vector_x - shifted_y;
        vector_y <= vector_y + shifted_x;
        vector_angle <= vector_angle - arctangent(iteration);
      end
    end
  end

  // Output narrowing
  logic [15:0] rounded_x;
  logic [15:0] rounded_y;
  logic [16:0] rounded_magnitude;

  round_sat #(.IN_WIDTH(WIDTH), .SHIFT(3), .OUT_WIDTH(16)) u_round_x (
    .in_value  (vector_x),
    .out_value (rounded_x)
  );

  round_sat #(.IN_WIDTH(WIDTH), .SHIFT(3), .OUT_WIDTH(16)) u_round_y (
    .in_value  (vector_y),
    .out_value (rounded_y)
  );

  round_sat #(.IN_WIDTH(WIDTH), .SHIFT(3), .OUT_WIDTH(17), .OUT_UNSIGNED(1'b1)) u_round_magnitude (
    .in_value  (vector_x),
    .out_value (rounded_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finishing;
    end
  end

  // Both clients read the results only in the cycle that done marks
  always_ff @(posedge clk) begin
    if (finishing) begin
      x_out <= rounded_x;
      y_out <= rounded_y;
      magnitude <= rounded_magnitude;
      angle_out <= 16'((vector_angle + 20'd8) >> 4);
      shift_out <= vector_shift;
    end
  end

  // A second request while one is in flight would corrupt both
  always_ff @(posedge clk) begin
    if (start) begin
      assert (!input_valid && !normal_valid && (!running || iteration > 4'd13))
        else $error("cordic: request while busy");
    end
  end

endmodule
