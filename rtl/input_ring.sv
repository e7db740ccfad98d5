// Ring of the last 2,048 rotated samples in u_ring0 and u_ring1, and the symbol timing.
// Each cycle grants the two memories to one access: a window read for
// fft_control, else the write of a rotated sample, else a correlator read.
// After acquisition the ring counts the samples of each symbol and, once the
// last one is written, pulses symbol_end with the window position and D.
module input_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [2:0]  mode,
  input  logic [8:0]  window_backoff,

  input  logic        rotated_valid,
  input  logic [31:0] rotated_sample,

  input  logic        loop_update,
  input  logic [1:0]  window_step,
  output logic        frequency_load,

  input  logic        timing_start,
  input  logic [10:0] timing_offset,
  output logic        symbol_end,
  output logic [10:0] window_start,
  output logic [11:0] timing_shift,

  input  logic        window_request,
  input  logic [9:0]  window_pair,
  output logic        window_valid,
  output logic [63:0] window_data,

  output logic        ring_sample_valid,
  output logic [31:0] ring_sample,
  input  logic        correlator_request,
  input  logic [10:0] correlator_index,
  output logic        correlator_grant,
  output logic        correlator_data_valid,
  output logic [31:0] correlator_data,

  output logic        ring0_enable,
  output logic        ring0_write,
  output logic [8:0]  ring0_address,
  output logic [63:0] ring0_write_data,
  output logic [1:0]  ring0_write_mask,
  input  logic [63:0] ring0_read_data,
  output logic        ring1_enable,
  output logic        ring1_write,
  output logic [8:0]  ring1_address,
  output logic [63:0] ring1_write_data,
  output logic [1:0]  ring1_write_mask,
  input  logic [63:0] ring1_read_data
);

  import demod_pkg::*;

  // Arbitration
  logic        write_waiting;
  logic        write_due;
  logic        write_grant;
  logic [10:0] write_index;

  assign write_due = rotated_valid || write_waiting;
  assign write_grant = write_due && !window_request;
  assign correlator_grant = correlator_request && !window_request && !write_due;

  // Window pair addresses
  logic [10:0] pair_first;
  logic [10:1] pair_second;

  assign pair_first = window_start + {window_pair, 1'b0};
  assign pair_second = pair_first[10:1] + 10'(pair_first[0]);

  // Memory requests for the next cycle
  logic [31:0] write_sample;
  logic [1:0]  write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
      ring0_enable <= 1'b0;
      ring1_enable <= 1'b0;
      ring0_write <= 1'b0;
      ring1_write <= 1'b0;
      ring_sample_valid <= 1'b0;
    end else begin
      write_waiting <= write_due && window_request && !restart;
      ring_sample_valid <= write_grant && !restart;
      if (window_request) begin
        ring0_enable <= 1'b1;
        ring1_enable <= 1'b1;
        ring0_write <= 1'b0;
        ring1_write <= 1'b0;
      end else if (write_grant && !restart) begin
        ring0_enable <= !write_index[0];
        ring1_enable <= write_index[0];
        ring0_write <= !write_index[0];
        ring1_write <= write_index[0];
      end else if (correlator_grant) begin
        ring0_enable <= !correlator_index[0];
        ring1_enable <= correlator_index[0];
        ring0_write <= 1'b0;
        ring1_write <= 1'b0;
      end else begin
        ring0_enable <= 1'b0;
        ring1_enable <= 1'b0;
        ring0_write <= 1'b0;
        ring1_write <= 1'b0;
      end
    end
  end

  // Addresses and mask are reset so that no memory pin is unknown after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring0_address <= '0;
      ring1_address <= '0;
      write_mask <= '0;
    end else if (window_request) begin
      ring0_address <= pair_first[0] ? pair_second[10:2] : pair_first[10:2];
      ring1_address <= pair_first[0] ? pair_first[10:2] : pair_second[10:2];
    end else if (write_grant) begin
      ring0_address <= write_index[10:2];
      ring1_address <= write_index[10:2];
      write_mask <= write_index[1] ? 2'b10 : 2'b01;
    end else if (correlator_grant) begin
      ring0_address <= correlator_index[10:2];
      ring1_address <= correlator_index[10:2];
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      write_sample <= rotated_sample;
    end
  end

  assign ring0_write_data = {write_sample, write_sample};
  assign ring1_write_data = {write_sample, write_sample};
  assign ring0_write_mask = write_mask;
  assign ring1_write_mask = write_mask;
  assign ring_sample = write_sample;

  // Read pipeline: which memory and half hold each element
  logic [2:0] window_stage;
  logic [2:0] correlator_stage;
  logic [2:0] first_memory;
  logic [2:0] first_element;
  logic [2:0] second_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stage <= '0;
      correlator_stage <= '0;
    end else begin
      window_stage <= {window_stage[1:0], window_request};
      correlator_stage <= restart ? 3'b000 : {correlator_stage[1:0], correlator_grant};
    end
  end

  always_ff @(posedge clk) begin
    first_memory[2:1] <= first_memory[1:0];
    first_element[2:1] <= first_element[1:0];
    second_element[2:1] <= second_element[1:0];
    if (window_request) begin
      first_memory[0] <= pair_first[0];
      first_element[0] <= pair_first[1];
      second_element[0] <= pair_second[1];
    end else begin
      first_memory[0] <= correlator_index[0];
      first_element[0] <= correlator_index[1];
      second_element[0] <= correlator_index[1];
    end
  end

  // Element select behind the capture registers
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [31:0] first_sample;
  logic [31:0] second_sample;

  assign first_word = first_memory[2] ? ring1_read_data : ring0_read_data;
  assign second_word = first_memory[2] ? ring0_read_data : ring1_read_data;
  assign first_sample = first_element[2] ? first_word[63:32] : first_word[31:0];
  assign second_sample = second_element[2] ? second_word[63:32] : second_word[31:0];

  assign window_valid = window_stage[2];
  assign window_data = {second_sample, first_sample};
  assign correlator_data_valid = correlator_stage[2];
  assign correlator_data = first_sample;

  // Symbol timing, committed in the cycle after the rotated sample arrives
  logic               commit;
  logic               timing_active;
  logic [10:0]        remaining;
  logic               update_pending;
  logic [1:0]         pending_step;
  logic signed [11:0] shift;

  logic [10:0]        size;
  logic [10:0]        length;
  logic signed [11:0] half;
  logic               last_sample;
  logic [10:0]        next_length;
  logic signed [11:0] next_shift;
  logic [11:0]        backoff_reduced;
  logic signed [11:0] backed_shift;
  logic signed [11:0] window_shift;

  assign size = fft_size(mode);
  assign length = symbol_length(mode);
  assign half = 12'(size >> 1);
  assign last_sample = timing_active && remaining == 11'd1;

  // D counts the backoff as a move of the window back, reduced into -N/2 to
  // N/2 - 1. A 9-bit backoff is below 2N in every mode.
  assign backoff_reduced = (12'(window_backoff) >= 12'(size)) ? 12'(window_backoff) - 12'(size) : 12'(window_backoff);
  assign backed_shift = shift - signed'(backoff_reduced);
  assign window_shift = (backed_shift < -half) ? backed_shift + signed'(12'(size)) : backed_shift;

  always_comb begin
    next_length = length;
    next_shift = shift;
    if (update_pending && pending_step == 2'b01) begin
      next_length = length + 11'd1;
      next_shift = (shift == half - 12'sd1) ? -half : shift + 12'sd1;
    end else if (update_pending && pending_step == 2'b11) begin
      next_length = length - 11'd1;
      next_shift = (shift == -half) ? half - 12'sd1 : shift - 12'sd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      write_index <= '0;
      timing_active <= 1'b0;
      remaining <= '0;
      update_pending <= 1'b0;
      pending_step <= '0;
      shift <= '0;
      symbol_end <= 1'b0;
      frequency_load <= 1'b0;
      window_start <= '0;
      timing_shift <= '0;
    end else if (restart) begin
      commit <= 1'b0;
      write_index <= '0;
      timing_active <= 1'b0;
      remaining <= '0;
      update_pending <= 1'b0;
      pending_step <= '0;
      shift <= '0;
      symbol_end <= 1'b0;
      frequency_load <= 1'b0;
      window_start <= '0;
      timing_shift <= '0;
    end else begin
      commit <= rotated_valid;
      symbol_end <= commit && last_sample;
      frequency_load <= commit && last_sample && update_pending;

      if (commit) begin
        write_index <= write_index + 11'd1;
      end

      if (timing_start) begin
        timing_active <= 1'b1;
        remaining <= timing_offset + 11'd1;
      end else if (commit && last_sample) begin
        remaining <= next_length;
        shift <= next_shift;
        window_start <= write_index - size + 11'd1 - 11'(window_backoff);
        timing_shift <= window_shift;
      end else if (commit && timing_active) begin
        remaining <= remaining - 11'd1;
      end

      if (loop_update) begin
        update_pending <= 1'b1;
        pending_step <= window_step;
      end else if (commit && last_sample) begin
        update_pending <= 1'b0;
      end
    end
  end

  // Rules the schedule keeps: acquisition comes between two samples, the
  // window step is one sample at most, and the FFT leaves a free cycle.
  logic window_request_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request_previous <= 1'b0;
    end else begin
      window_request_previous <= window_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(timing_start && commit));
      assert (!(loop_update && window_step == 2'b10));
      assert (!(window_request && window_request_previous));
      assert (!(rotated_valid && write_waiting));
    end
  end

endmodule
