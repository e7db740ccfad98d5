// Per-symbol schedule, restart and flush, and the unit clock gates.
// Every symbol taken starts the FFT, pilot, time and readout phases in turn,
// each on the done of the one before, except the readout, which is released a
// fixed count after symbol_end so that L_mode never varies. The time and
// readout phases run only once the pilot history is full after frame lock.
module sequencer #(
  parameter int FRONTEND_DELAY = 22,
  parameter int READOUT_DELAY = 12
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable,
  input  logic       restart_request,
  input  logic [2:0] mode_setting,
  input  logic [1:0] doppler_setting,
  input  logic [1:0] delay_setting,
  input  logic       estimator_register_active,
  input  logic       frontend_register_active,

  input  logic       symbol_end,
  input  logic       acquired,
  input  logic       frame_locked,
  input  logic [5:0] symbol_in_frame,
  input  logic       fft_done,
  input  logic       pilot_done,
  input  logic       time_done,
  input  logic       readout_done,
  input  logic       history_clearing,
  input  logic [11:0] timing_shift,

  output logic       run,
  output logic       restart,
  output logic [2:0] mode,
  output logic       idle,
  output logic       fft_start,
  output logic       pilot_start,
  output logic       time_start,
  output logic       readout_start,
  output logic       readout_abort,
  output logic [2:0] slot_new,
  output logic [2:0] slot_previous,
  output logic [2:0] slot_out,
  output logic [11:0] shift_new,
  output logic [11:0] shift_out,
  output logic       window_moved,
  output logic       output_enable,
  output logic       frame_first,
  output logic [1:0] doppler_class,
  output logic [1:0] delay_class,

  output logic       symbol_taken,
  output logic       symbol_sent,
  output logic       frame_sent,
  output logic       flush_done,
  output logic       rate_error,

  output logic       frontend_clock_enable,
  output logic       fft_clock_enable,
  output logic       store_clock_enable,
  output logic       estimator_clock_enable,
  output logic       readout_clock_enable
);

  import demod_pkg::*;

  // L_mode in core_clk cycles, from the west transfer of the last sample of
  // s + P to the edge that raises car_valid for the first carrier of s
  function automatic logic [14:0] symbol_latency(input logic [2:0] mode_code);
    case (mode_code)
      3'(MODE_A): symbol_latency = 15'd13800;
      3'(MODE_B): symbol_latency = 15'd8500;
      3'(MODE_C): symbol_latency = 15'd12600;
      3'(MODE_D): symbol_latency = 15'd6900;
      default: symbol_latency = 15'd6800;
    endcase
  endfunction

  // readout_start rises three edges after release_count reaches the release point
  localparam logic [14:0] RELEASE_OFFSET = 15'(FRONTEND_DELAY + READOUT_DELAY + 3);

  // Control state
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_RESTART,
    STATE_RUN,
    STATE_FLUSH
  } control_state_t;

  control_state_t state;
  control_state_t state_next;

  logic schedule_busy;
  logic early_busy;
  logic take;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (enable) begin
          state_next = STATE_PREPARE;
        end
      end
      STATE_PREPARE: begin
        state_next = STATE_RESTART;
      end
      STATE_RESTART: begin
        state_next = STATE_RUN;
      end
      STATE_RUN: begin
        if (!enable || restart_request) begin
          state_next = STATE_FLUSH;
        end
      end
      default: begin
        if (!schedule_busy) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      run <= 1'b0;
      restart <= 1'b0;
      idle <= 1'b1;
      mode <= 3'd0;
      flush_done <= 1'b0;
    end else begin
      state <= state_next;
      run <= state_next == STATE_RUN;
      restart <= state_next == STATE_RESTART;
      idle <= state_next == STATE_IDLE;
      flush_done <= state == STATE_FLUSH && state_next == STATE_IDLE;
      if (state == STATE_IDLE && state_next == STATE_PREPARE) begin
        mode <= mode_setting;
      end
    end
  end

  // Symbols taken
  logic       symbol_end_seen;
  logic [2:0] pilot_period_value;

  assign pilot_period_value = pilot_period(mode);
  assign symbol_end_seen = symbol_end & run & acquired;
  assign take = symbol_end_seen & ~early_busy;

  // Schedule phases
  logic fft_pending;
  logic fft_active;
  logic pilot_pending;
  logic pilot_active;
  logic time_pending;
  logic time_active;
  logic readout_waiting;
  logic readout_pending;
  logic readout_active;
  logic [1:0] abort_drain;

  logic [14:0] release_count;
  logic        release_counting;
  logic [14:0] release_point;
  logic        release_now;

  logic [4:0] fill_count;
  logic       fill_reached;
  logic [5:0] frame_start_slots;

  assign early_busy = fft_pending | fft_active | pilot_pending | pilot_active | time_pending | time_active | readout_waiting | readout_pending;
  assign schedule_busy = early_busy | readout_active;

  assign release_point = symbol_latency(mode) - RELEASE_OFFSET;
  assign release_now = release_counting & (release_count == release_point);
  assign fill_reached = frame_locked & (fill_count >= 5'(4 * pilot_period_value - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_pending <= 1'b0;
      fft_active <= 1'b0;
      pilot_pending <= 1'b0;
      pilot_active <= 1'b0;
      time_pending <= 1'b0;
      time_active <= 1'b0;
      readout_waiting <= 1'b0;
      readout_pending <= 1'b0;
      readout_active <= 1'b0;
      abort_drain <= 2'd0;
      fft_start <= 1'b0;
      pilot_start <= 1'b0;
      time_start <= 1'b0;
      readout_start <= 1'b0;
      readout_abort <= 1'b0;
      release_count <= 15'd0;
      release_counting <= 1'b0;
      symbol_taken <= 1'b0;
      symbol_sent <= 1'b0;
      frame_sent <= 1'b0;
      rate_error <= 1'b0;
    end else begin
      fft_start <= fft_pending;
      pilot_start <= pilot_pending;
      time_start <= time_pending;
      readout_start <= readout_pending;
      readout_abort <= take & readout_active;
      symbol_taken <= take;
      symbol_sent <= readout_pending;
      frame_sent <= readout_pending & frame_start_slots[slot_out];
      rate_error <= symbol_end_seen & early_busy;

      // FFT
      fft_pending <= take;
      if (fft_pending) begin
        fft_active <= 1'b1;
      end else if (fft_done) begin
        fft_active <= 1'b0;
      end

      // Pilot estimation
      pilot_pending <= fft_active & fft_done;
      if (pilot_pending) begin
        pilot_active <= 1'b1;
      end else if (pilot_done) begin
        pilot_active <= 1'b0;
      end

      // Time filter, only when every grid carrier has four pilots
      time_pending <= pilot_active & pilot_done & fill_reached;
      if (time_pending) begin
        time_active <= 1'b1;
      end else if (time_done) begin
        time_active <= 1'b0;
      end

      // Readout, released at a fixed count from symbol_end
      if (take) begin
        release_count <= 15'd0;
        release_counting <= 1'b1;
      end else if (release_now) begin
        release_counting <= 1'b0;
      end else if (release_counting) begin
        release_count <= release_count + 15'd1;
      end
      if (time_active & time_done) begin
        readout_waiting <= 1'b1;
      end else if (release_now) begin
        readout_waiting <= 1'b0;
      end
      readout_pending <= release_now & readout_waiting;
      if (readout_pending) begin
        readout_active <= 1'b1;
      end else if (take | readout_done) begin
        readout_active <= 1'b0;
      end
      if (take & readout_active) begin
        abort_drain <= 2'd3;
      end else if (abort_drain != 2'd0) begin
        abort_drain <= abort_drain - 2'd1;
      end
    end
  end

  // Slots: symbol m goes to slot m mod (P + 1), and s = m - P sits in the slot
  // that m + 1 will take, so slot_out doubles as the next slot_new.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_new <= 3'd0;
      slot_previous <= 3'd0;
      slot_out <= 3'd0;
    end else if (restart) begin
      slot_new <= 3'd0;
      slot_previous <= 3'd0;
      slot_out <= 3'd0;
    end else if (take) begin
      slot_new <= slot_out;
      slot_previous <= slot_new;
      slot_out <= (slot_out == pilot_period_value) ? 3'd0 : slot_out + 3'd1;
    end
  end

  // Window shift D of each slot, taken at fft_start as the FFT window is
  // cut. Pilots of m are turned by D of m and the grid of s by D of s, and a
  // change between m - 1 and m stops the frequency-reference loop for m.
  logic [11:0] slot_shifts [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        slot_shifts[i] <= '0;
      end
      shift_new <= '0;
      shift_out <= '0;
      window_moved <= 1'b0;
    end else if (restart) begin
      for (int i = 0; i < 6; i++) begin
        slot_shifts[i] <= '0;
      end
      shift_new <= '0;
      shift_out <= '0;
      window_moved <= 1'b0;
    end else begin
      if (fft_start) begin
        slot_shifts[slot_new] <= timing_shift;
      end
      // read only at pilot_start and time_start, a cycle later
      if (pilot_pending) begin
        shift_new <= slot_shifts[slot_new];
      end
      if (time_pending) begin
        shift_out <= slot_shifts[slot_out];
      end
      window_moved <= slot_shifts[slot_new] != slot_shifts[slot_previous];
    end
  end

  // Fill count, frame starts and output flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 5'd0;
      frame_start_slots <= 6'd0;
      output_enable <= 1'b0;
      frame_first <= 1'b0;
    end else if (restart) begin
      fill_count <= 5'd0;
      frame_start_slots <= 6'd0;
      output_enable <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      if (pilot_active & pilot_done) begin
        if (!frame_locked) begin
          fill_count <= 5'd0;
        end else if (!fill_reached) begin
          fill_count <= fill_count + 5'd1;
        end
        frame_start_slots[slot_new] <= symbol_in_frame == 6'd0;
      end
      if (readout_pending) begin
        output_enable <= 1'b1;
        frame_first <= frame_start_slots[slot_out];
      end else if (pilot_active & pilot_done & ~frame_locked) begin
        output_enable <= 1'b0;
      end
    end
  end

  // Tap classes, committed with fft_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_class <= 2'd0;
      delay_class <= 2'd0;
    end else if (fft_pending) begin
      doppler_class <= doppler_setting;
      delay_class <= delay_setting;
    end
  end

  // Clock gates
  logic around_restart;

  assign around_restart = (state_next == STATE_PREPARE) | (state_next == STATE_RESTART);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontend_clock_enable <= 1'b0;
      fft_clock_enable <= 1'b0;
      store_clock_enable <= 1'b0;
      estimator_clock_enable <= 1'b0;
      readout_clock_enable <= 1'b0;
    end else begin
      // run is the front end's own input, so it keeps its clock for the
      // cycle in which run falls and smp_ready follows it
      frontend_clock_enable <= around_restart | frontend_register_active | (state_next == STATE_RUN) | run | take | fft_pending | fft_active;
      fft_clock_enable <= around_restart | take | fft_pending | (fft_active & ~fft_done);
      store_clock_enable <= around_restart | take | fft_pending | fft_active | pilot_pending | pilot_active | time_pending | time_active | (release_now & readout_waiting) | readout_pending | (readout_active & ~readout_done) | (abort_drain != 2'd0) | (take & readout_active);
      // pilot_estimator clears the pilot history after every reset and
      // restart, and its clock must run until the clear is over
      estimator_clock_enable <= around_restart | estimator_register_active | restart | history_clearing | (fft_active & fft_done) | pilot_pending | pilot_active | time_pending | time_active | (release_now & readout_waiting) | readout_pending | (readout_active & ~readout_done) | (abort_drain != 2'd0) | (take & readout_active);
      readout_clock_enable <= around_restart | (release_now & readout_waiting) | readout_pending | (readout_active & ~readout_done) | (abort_drain != 2'd0) | (take & readout_active);
    end
  end

  // Checks
  logic [14:0] fft_done_count;
  logic [14:0] pilot_done_count;
  logic [14:0] time_done_count;
  logic        fft_done_seen;
  logic        pilot_done_seen;
  logic        time_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_done_seen <= 1'b0;
      pilot_done_seen <= 1'b0;
      time_done_seen <= 1'b0;
    end else if (restart) begin
      fft_done_seen <= 1'b0;
      pilot_done_seen <= 1'b0;
      time_done_seen <= 1'b0;
    end else begin
      // every phase ends the same count after symbol_end as it did first
      if (fft_active & fft_done) begin
        fft_done_seen <= 1'b1;
        assert (!fft_done_seen || release_count == fft_done_count);
      end
      if (pilot_active & pilot_done) begin
        pilot_done_seen <= 1'b1;
        assert (!pilot_done_seen || release_count == pilot_done_count);
      end
      if (time_active & time_done) begin
        time_done_seen <= 1'b1;
        assert (!time_done_seen || release_count == time_done_count);
      end
      // phases 1 to 3 must be over before the readout is released
      if (release_now) begin
        assert (!(fft_pending || fft_active || pilot_pending || pilot_active || time_pending || time_active));
      end
      // a done comes only from a phase that was started
      assert (!(fft_done && !fft_active));
      assert (!(pilot_done && !pilot_active));
      assert (!(time_done && !time_active));
    end
  end

  always_ff @(posedge clk) begin
    if (fft_active & fft_done & ~fft_done_seen) begin
      fft_done_count <= release_count;
    end
    if (pilot_active & pilot_done & ~pilot_done_seen) begin
      pilot_done_count <= release_count;
    end
    if (time_active & time_done & ~time_done_seen) begin
      time_done_count <= release_count;
    end
  end

endmodule
