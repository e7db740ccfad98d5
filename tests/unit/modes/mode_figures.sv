// Mode figures of demod_pkg, one line a mode
module mode_figures;

  import demod_pkg::*;

  initial begin
    for (int mode = MODE_A; mode <= MODE_E; mode++) begin
      $display("mode %0d fft_size %0d guard_length %0d symbol_length %0d frame_length %0d", mode,
               fft_size(3'(mode)), guard_length(3'(mode)), symbol_length(3'(mode)), frame_length(3'(mode)));
    end
    $finish;
  end

endmodule
