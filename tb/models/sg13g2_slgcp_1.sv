// Simulation model of the kit's latch clock gate, for Verilator runs only
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latched;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      open_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule
