// Revision field on tie cells. Each bit has a tie-high and a tie-low cell of
// its own and is wired to one of them, so a metal-only change can set any
// bit. Synthesis would fold a constant into the read mux instead.
module revision_code #(
  parameter logic [15:0] VALUE = 16'h0005
) (
  output logic [15:0] revision
);

  for (genvar index = 0; index < 16; index++) begin : bits
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
