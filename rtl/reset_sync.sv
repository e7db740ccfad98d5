// Reset synchronizer: asynchronous assertion, release after two flops
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic released
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan mode hands the reset to the tester
  assign rst_n_out = scan_mode ? rst_n_in : held;

  // the other clock domain samples the flop itself
  assign released = held;

endmodule
