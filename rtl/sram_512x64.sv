// 512 x 64 single-port memory with half-word write mask
module sram_512x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;

  // A_REN is tied high, so a write also drives the written word on A_DOUT
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (1'b1),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({{32{write_mask[1]}}, {32{write_mask[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Capture at the macro pins, clocked only at the edge after a read. The
  // word that a write drives is never taken, so read_data keeps the last word
  // read until the next read.
  logic read_due;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_due <= enable & ~write;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_due),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
