// Phase accumulator, one advance per sample
module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        load,
  input  logic [31:0] frequency,
  input  logic        advance,
  output logic [19:0] angle
);

  logic [31:0] phase;
  logic [31:0] active_frequency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      active_frequency <= '0;
    end else begin
      if (restart) begin
        phase <= '0;
      end else if (advance) begin
        phase <= phase + active_frequency;
      end
      if (load) begin
        active_frequency <= frequency;
      end
    end
  end

  assign angle = phase[31:12];

endmodule
