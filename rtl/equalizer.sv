// Equalizer of the readout phase.
// For each carrier it reads Y from the symbol's slot, forms |H|^2 and then
// Y conj(H) on its own multiplier, and narrows them to the east-port formats.
// The narrowed Y conj(H) goes straight from the multiplier's output register
// to the east port's output or skid register, which saves a stage.
module equalizer
  import demod_pkg::*;
  import carrier_map_pkg::*;
#(
  parameter int WORD_WIDTH = 18
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          mode,
  input  logic [2:0]          slot_out,
  input  logic                restart,
  input  logic                readout_start,
  input  logic                readout_abort,
  input  logic                equalize_start,
  input  logic signed [15:0]  channel_re,
  input  logic signed [15:0]  channel_im,

  output logic                cs_equalizer_read_enable,
  output logic [1:0]          cs_equalizer_bank,
  output logic [8:0]          cs_equalizer_address,
  input  logic [63:0]         cs_read_data,

  output logic                equalized_valid,
  output logic [19:0]         equalized_re,
  output logic [19:0]         equalized_im,
  output logic [15:0]         equalized_csi
);

  localparam int PRODUCT_WIDTH = WORD_WIDTH + 17;
  localparam int EQUALIZED_SHIFT = WORD_WIDTH - 16 + 11;
  localparam int CSI_SHIFT = WORD_WIDTH - 16 + 15;

  logic stop;

  assign stop = restart | readout_abort;

  // Slot of the symbol, taken at readout_start
  logic [1:0] slot_bank_held;
  logic [8:0] slot_base_held;

  always_ff @(posedge clk) begin
    if (readout_start) begin
      slot_bank_held <= slot_bank(mode, slot_out);
      slot_base_held <= slot_base(mode, slot_out);
    end
  end

  // Carrier read, two values a word
  logic [8:0] carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
      cs_equalizer_read_enable <= 1'b0;
      cs_equalizer_bank <= '0;
      cs_equalizer_address <= '0;
    end else begin
      if (readout_start || stop) begin
        carrier <= '0;
      end else if (equalize_start) begin
        carrier <= carrier + 9'd1;
      end
      cs_equalizer_read_enable <= equalize_start & ~stop;
      cs_equalizer_bank <= (equalize_start && !stop) ? slot_bank_held : 2'd0;
      cs_equalizer_address <= (equalize_start && !stop) ? slot_base_held + 9'(carrier[8:1]) : 9'd0;
    end
  end

  // Stage tokens after the read: |H|^2 operands in 1, Y in 2, products in 3 and 4
  logic [4:0] stage;
  logic [2:0] element;
  logic       select_channel;
  logic       select_low;
  logic       select_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      select_channel <= 1'b0;
      select_low <= 1'b0;
      select_high <= 1'b0;
    end else if (stop) begin
      stage <= '0;
      select_channel <= 1'b0;
      select_low <= 1'b0;
      select_high <= 1'b0;
    end else begin
      stage <= {stage[3:0], cs_equalizer_read_enable};
      select_channel <= stage[0];
      select_low <= stage[1] & ~element[2];
      select_high <= stage[1] & element[2];
    end
  end

  assign equalized_valid = stage[4];

  always_ff @(posedge clk) begin
    element <= {element[1:0], carrier[0]};
  end

  // One multiplier, |H|^2 first and Y conj(H) one cycle later. The operand
  // select is a one-hot AND-OR from registers, because the read data leaves
  // only the multiplier's own stage before the first register.
  logic signed [WORD_WIDTH-1:0]    multiplier_a_re;
  logic signed [WORD_WIDTH-1:0]    multiplier_a_im;
  logic signed [PRODUCT_WIDTH-1:0] product_re;
  logic signed [PRODUCT_WIDTH-1:0] product_im;
  logic [15:0]                     operand_re;
  logic [15:0]                     operand_im;

  assign operand_re = ({16{select_channel}} & channel_re)
                    | ({16{select_low}} & cs_read_data[15:0])
                    | ({16{select_high}} & cs_read_data[47:32]);
  assign operand_im = ({16{select_channel}} & channel_im)
                    | ({16{select_low}} & cs_read_data[31:16])
                    | ({16{select_high}} & cs_read_data[63:48]);
  assign multiplier_a_re = WORD_WIDTH'(operand_re) << (WORD_WIDTH - 16);
  assign multiplier_a_im = WORD_WIDTH'(operand_im) << (WORD_WIDTH - 16);

  cmul #(
    .A_WIDTH (WORD_WIDTH),
    .B_WIDTH (16)
  ) u_multiplier (
    .clk         (clk),
    .a_re        (multiplier_a_re),
    .a_im        (multiplier_a_im),
    .b_re        (channel_re),
    .b_im        (channel_im),
    .conjugate_b (1'b1),
    .result_load (stage[2] | stage[3]),
    .p_re        (product_re),
    .p_im        (product_im)
  );

  // Narrowing
  logic [15:0] narrow_csi;

  round_sat #(
    .IN_WIDTH  (PRODUCT_WIDTH),
    .SHIFT     (EQUALIZED_SHIFT),
    .OUT_WIDTH (20)
  ) u_narrow_re (
    .in_value  (product_re),
    .out_value (equalized_re)
  );

  round_sat #(
    .IN_WIDTH  (PRODUCT_WIDTH),
    .SHIFT     (EQUALIZED_SHIFT),
    .OUT_WIDTH (20)
  ) u_narrow_im (
    .in_value  (product_im),
    .out_value (equalized_im)
  );

  round_sat #(
    .IN_WIDTH     (PRODUCT_WIDTH),
    .SHIFT        (CSI_SHIFT),
    .OUT_WIDTH    (16),
    .OUT_UNSIGNED (1'b1)
  ) u_narrow_csi (
    .in_value  (product_re),
    .out_value (narrow_csi)
  );

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      equalized_csi <= narrow_csi;
    end
  end

endmodule
