// Carrier-store memory map: FFT region, symbol slots and grid-estimate scratch
package carrier_map_pkg;

  import demod_pkg::*;

  // Words the FFT uses at the bottom of banks 0 and 1 (workspace half and scratch half)
  function automatic logic [8:0] fft_words(input logic [2:0] mode);
    case (mode)
      3'd0: fft_words = 9'd360;
      3'd1: fft_words = 9'd256;
      3'd2: fft_words = 9'd352;
      3'd3: fft_words = 9'd224;
      default: fft_words = 9'd216;
    endcase
  endfunction

  // Workspace half, N/4 words
  function automatic logic [8:0] workspace_words(input logic [2:0] mode);
    workspace_words = 9'(fft_size(mode) >> 2);
  endfunction

  // Two carriers per word
  function automatic logic [8:0] slot_words(input logic [2:0] mode);
    slot_words = 9'((carrier_count(mode) + 9'd1) >> 1);
  endfunction

  // Slots 0 and 1 sit above the FFT region of banks 0 and 1, the others and the
  // grid estimates in bank 2. The bank functions take the mode for a uniform
  // interface, though the present map does not depend on it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] slot_bank(input logic [2:0] mode, input logic [2:0] slot);
    if (slot < 3'd2) begin
      slot_bank = slot[1:0];
    end else begin
      slot_bank = 2'd2;
    end
  endfunction

  function automatic logic [1:0] grid_bank(input logic [2:0] mode);
    grid_bank = 2'd2;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [8:0] slot_base(input logic [2:0] mode, input logic [2:0] slot);
    if (slot < 3'd2) begin
      slot_base = fft_words(mode);
    end else begin
      slot_base = 9'(slot_words(mode) * 9'(slot - 3'd2));
    end
  endfunction

  function automatic logic [8:0] grid_base(input logic [2:0] mode);
    grid_base = 9'(slot_words(mode) * 9'(pilot_period(mode) - 3'd1));
  endfunction

endpackage
