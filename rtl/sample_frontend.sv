// West port registers, sample spacing check, NCO and rotator.
// Every sample taken advances the NCO and starts the rotator, whose result
// goes to the input ring 20 cycles later. A sample closer than 48 cycles to
// the last one taken is dropped and flagged in a sticky bit.
module sample_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        restart,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        smp_ready,

  input  logic [31:0] nco_frequency,
  input  logic        frequency_load,

  output logic        rotated_valid,
  output logic [31:0] rotated_sample,

  output logic        spacing_error,
  input  logic        spacing_error_clear
);

  localparam int SPACING = 48;

  // Pin registers
  logic        port_valid;
  logic [15:0] port_i;
  logic [15:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      smp_ready <= run;
      port_valid <= smp_valid && smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      port_i <= smp_i;
      port_q <= smp_q;
    end
  end

  // No sample is taken in a restart cycle or the one after it, in which the
  // NCO loads its start frequency.
  logic restart_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_delayed <= 1'b1;
    end else begin
      restart_delayed <= restart;
    end
  end

  // Spacing check
  logic [5:0] since_taken;
  logic       spacing_met;
  logic       arrival;
  logic       take;

  assign spacing_met = since_taken == 6'(SPACING);
  assign arrival = port_valid && !restart && !restart_delayed;
  assign take = arrival && spacing_met;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_taken <= 6'(SPACING);
      spacing_error <= 1'b0;
    end else begin
      if (restart) begin
        since_taken <= 6'(SPACING);
      end else if (take) begin
        since_taken <= 6'd1;
      end else if (!spacing_met) begin
        since_taken <= since_taken + 6'd1;
      end

      if (arrival && !spacing_met) begin
        spacing_error <= 1'b1;
      end else if (spacing_error_clear) begin
        spacing_error <= 1'b0;
      end
    end
  end

  // NCO and rotator
  logic [19:0] angle;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (restart),
    .load      (restart_delayed || frequency_load),
    .frequency (nco_frequency),
    .advance   (take),
    .angle     (angle)
  );

  rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .start        (take),
    .sample_i     (port_i),
    .sample_q     (port_q),
    .angle        (angle),
    .result_valid (rotated_valid),
    .result_i     (rotated_i),
    .result_q     (rotated_q)
  );

  assign rotated_sample = {rotated_q, rotated_i};

endmodule
