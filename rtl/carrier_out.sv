// East port of the readout phase.
// A carrier from the equalizer goes into the output register when the port is
// free, or else into the skid register, and waits there until car_ready takes
// the one ahead of it. The launch credit counts carriers launched and not yet
// gone, so a carrier is launched only when one of the two places is sure to be
// free for it. An abort drops every carrier, the one on the port included.
module carrier_out
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  mode,
  input  logic        restart,
  input  logic        readout_start,
  input  logic        readout_abort,
  input  logic        output_enable,
  input  logic        frame_first,

  input  logic        carrier_launch,
  input  logic        equalized_valid,
  input  logic [19:0] equalized_re,
  input  logic [19:0] equalized_im,
  input  logic [15:0] equalized_csi,

  input  logic        car_ready,
  output logic        car_valid,
  output logic [19:0] car_i,
  output logic [19:0] car_q,
  output logic [15:0] car_csi,
  output logic [8:0]  car_index,
  output logic        car_symbol_start,
  output logic        car_frame_start,

  output logic        east_credit,
  output logic        readout_done
);

  logic [8:0] carrier_last;

  always_ff @(posedge clk) begin
    if (readout_start) begin
      carrier_last <= carrier_count(mode) - 9'd1;
    end
  end

  // Port events
  logic       reading;
  logic       skid_valid;
  logic       car_last;
  logic [8:0] next_index;
  logic [1:0] outstanding;

  logic       taken;
  logic       withdrawn;
  logic       port_free;
  logic       arriving;
  logic       move;
  logic       dropped;
  logic       skid_load;
  logic       next_last;
  logic       done_now;
  logic [1:0] retired;

  assign taken = car_valid & car_ready;
  assign withdrawn = car_valid & ~car_ready & ~output_enable;
  assign port_free = ~car_valid | taken | withdrawn;
  assign arriving = equalized_valid & ~readout_abort;
  assign move = port_free & (skid_valid | arriving);
  assign dropped = move & ~output_enable;
  assign skid_load = arriving & ~(move & ~skid_valid);
  assign next_last = next_index == carrier_last;
  assign retired = 2'(taken | withdrawn) + 2'(dropped);
  assign done_now = reading & ~readout_abort
                  & (((taken | withdrawn) & car_last) | (dropped & next_last));

  assign east_credit = outstanding < 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      skid_valid <= 1'b0;
      next_index <= '0;
      outstanding <= '0;
      readout_done <= 1'b0;
    end else if (restart) begin
      reading <= 1'b0;
      skid_valid <= 1'b0;
      next_index <= '0;
      outstanding <= '0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= done_now;
      if (readout_start) begin
        reading <= 1'b1;
        next_index <= '0;
      end else if (readout_abort || done_now) begin
        reading <= 1'b0;
      end else if (move) begin
        next_index <= next_index + 9'd1;
      end

      if (readout_abort) begin
        skid_valid <= 1'b0;
        outstanding <= '0;
      end else begin
        skid_valid <= (skid_valid & ~move) | skid_load;
        outstanding <= outstanding + 2'(carrier_launch) - retired;
      end

      // The credit allows two carriers in the port, so none can meet a full skid
      assert (!(equalized_valid && skid_valid));
      assert (outstanding <= 2'd2);
    end
  end

  // Skid register
  logic [19:0] skid_re;
  logic [19:0] skid_im;
  logic [15:0] skid_csi;

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_re <= equalized_re;
      skid_im <= equalized_im;
      skid_csi <= equalized_csi;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_valid <= 1'b0;
      car_last <= 1'b0;
    end else if (restart || readout_abort) begin
      car_valid <= 1'b0;
      car_last <= 1'b0;
    end else if (move && output_enable) begin
      car_valid <= 1'b1;
      car_last <= next_last;
    end else if (port_free) begin
      car_valid <= 1'b0;
      car_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move && output_enable && !readout_abort) begin
      if (skid_valid) begin
        car_i <= skid_re;
        car_q <= skid_im;
        car_csi <= skid_csi;
      end else begin
        car_i <= equalized_re;
        car_q <= equalized_im;
        car_csi <= equalized_csi;
      end
      car_index <= next_index;
    end
  end

  // Symbol and frame flags are control outputs, so they leave reset known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_symbol_start <= 1'b0;
      car_frame_start <= 1'b0;
    end else if (move && output_enable && !readout_abort) begin
      car_symbol_start <= next_index == 9'd0;
      car_frame_start <= (next_index == 9'd0) & frame_first;
    end
  end

endmodule
