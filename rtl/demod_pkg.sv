// Mode parameters shared by every unit
package demod_pkg;

  localparam int MODE_A = 0;
  localparam int MODE_B = 1;
  localparam int MODE_C = 2;
  localparam int MODE_D = 3;
  localparam int MODE_E = 4;

  // FFT size, guard and symbol length in samples
  function automatic logic [10:0] fft_size(input logic [2:0] mode);
    case (mode)
      3'd0: fft_size = 11'd1152;
      3'd1: fft_size = 11'd1024;
      3'd2: fft_size = 11'd704;
      3'd3: fft_size = 11'd448;
      default: fft_size = 11'd432;
    endcase
  endfunction

  function automatic logic [9:0] guard_length(input logic [2:0] mode);
    case (mode)
      3'd0: guard_length = 10'd128;
      3'd1: guard_length = 10'd256;
      3'd2: guard_length = 10'd256;
      3'd3: guard_length = 10'd352;
      default: guard_length = 10'd48;
    endcase
  endfunction

  function automatic logic [10:0] symbol_length(input logic [2:0] mode);
    case (mode)
      3'd0: symbol_length = 11'd1280;
      3'd1: symbol_length = 11'd1280;
      3'd2: symbol_length = 11'd960;
      3'd3: symbol_length = 11'd800;
      default: symbol_length = 11'd480;
    endcase
  endfunction

  // Frame and pilot grid
  function automatic logic [5:0] frame_length(input logic [2:0] mode);
    case (mode)
      3'd0: frame_length = 6'd15;
      3'd1: frame_length = 6'd15;
      3'd2: frame_length = 6'd20;
      3'd3: frame_length = 6'd24;
      default: frame_length = 6'd40;
    endcase
  endfunction

  function automatic logic [2:0] pilot_period(input logic [2:0] mode);
    case (mode)
      3'd0: pilot_period = 3'd5;
      3'd1: pilot_period = 3'd3;
      3'd2: pilot_period = 3'd2;
      3'd3: pilot_period = 3'd3;
      default: pilot_period = 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] grid_spacing(input logic [2:0] mode);
    case (mode)
      3'd0: grid_spacing = 3'd4;
      3'd1: grid_spacing = 3'd2;
      3'd2: grid_spacing = 3'd2;
      3'd3: grid_spacing = 3'd1;
      default: grid_spacing = 3'd4;
    endcase
  endfunction

  function automatic logic [1:0] pilot_offset(input logic [2:0] mode);
    case (mode)
      3'd0: pilot_offset = 2'd2;
      3'd4: pilot_offset = 2'd2;
      default: pilot_offset = 2'd1;
    endcase
  endfunction

  // Lowest carrier, as a positive magnitude: kmin = -lowest_carrier
  function automatic logic [6:0] lowest_carrier(input logic [2:0] mode);
    case (mode)
      3'd0: lowest_carrier = 7'd114;
      3'd1: lowest_carrier = 7'd103;
      3'd2: lowest_carrier = 7'd69;
      3'd3: lowest_carrier = 7'd44;
      default: lowest_carrier = 7'd106;
    endcase
  endfunction

  function automatic logic [8:0] carrier_count(input logic [2:0] mode);
    case (mode)
      3'd0: carrier_count = 9'd229;
      3'd1: carrier_count = 9'd207;
      3'd2: carrier_count = 9'd139;
      3'd3: carrier_count = 9'd89;
      default: carrier_count = 9'd213;
    endcase
  endfunction

  function automatic logic [6:0] grid_count(input logic [2:0] mode);
    case (mode)
      3'd0: grid_count = 7'd58;
      3'd1: grid_count = 7'd104;
      3'd2: grid_count = 7'd70;
      3'd3: grid_count = 7'd89;
      default: grid_count = 7'd54;
    endcase
  endfunction

  // Twiddle W_N^n from the quarter-wave table: {quadrant, table address} of
  // the exponent n, given N/4, N/2 and 3N/4
  function automatic logic [10:0] twiddle_place(input logic [10:0] exponent, input logic [8:0] quarter,
                                                input logic [10:0] half, input logic [10:0] three_quarters);
    if (exponent >= three_quarters) begin
      twiddle_place = {2'd3, 9'(exponent - three_quarters)};
    end else if (exponent >= half) begin
      twiddle_place = {2'd2, 9'(exponent - half)};
    end else if (exponent >= 11'(quarter)) begin
      twiddle_place = {2'd1, 9'(exponent - 11'(quarter))};
    end else begin
      twiddle_place = {2'd0, 9'(exponent)};
    end
  endfunction

  // W^(n + k N/4) = (-j)^k W^n, on words with the real part in bits 15:0
  function automatic logic [31:0] twiddle_turn(input logic [31:0] stored, input logic [1:0] quadrant);
    case (quadrant)
      2'd0: twiddle_turn = {stored[31:16], stored[15:0]};
      2'd1: twiddle_turn = {-stored[15:0], stored[31:16]};
      2'd2: twiddle_turn = {-stored[31:16], -stored[15:0]};
      default: twiddle_turn = {stored[15:0], -stored[31:16]};
    endcase
  endfunction

  // D mod N for a window shift kept in -N/2 to N/2 - 1
  function automatic logic [10:0] shift_modulo(input logic [11:0] shift, input logic [10:0] size);
    shift_modulo = 11'(shift[11] ? shift + 12'(size) : shift);
  endfunction

endpackage
