// Harperbrook-DEMOD, DRM OFDM demodulator
module demod #(
  parameter int WORD_WIDTH = 16
) (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // read only by the chains that the layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        smp_ready,

  output logic        car_valid,
  output logic [19:0] car_i,
  output logic [19:0] car_q,
  output logic [15:0] car_csi,
  output logic [8:0]  car_index,
  output logic        car_symbol_start,
  output logic        car_frame_start,
  input  logic        car_ready,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_irq
);

  // Resets
  logic core_reset_n;
  logic reg_reset_n;
  logic core_released;
  logic reg_released;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n),
    .released  (core_released)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_reset_n),
    .released  (reg_released)
  );

  // Register port and registers
  logic        access_request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        interrupt_request;

  logic        register_request;
  logic        register_write;
  logic [9:0]  register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        estimator_register_active;
  logic        frontend_register_active;

  reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .core_clk          (core_clk),
    .reg_reset_n       (reg_reset_n),
    .core_reset_n      (core_reset_n),
    .reg_released      (reg_released),
    .core_released     (core_released),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack),
    .host_rdata        (host_rdata),
    .host_irq          (host_irq),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .interrupt_request (interrupt_request)
  );

  logic        enable;
  logic        restart_request;
  logic [2:0]  mode_setting;
  logic [1:0]  doppler_setting;
  logic [1:0]  delay_setting;

  logic        twiddle_loader_enable;
  logic        twiddle_loader_write;
  logic [8:0]  twiddle_loader_address;
  logic [31:0] twiddle_loader_write_data;
  logic        taps_loader_enable;
  logic        taps_loader_write;
  logic [8:0]  taps_loader_address;
  logic [31:0] taps_loader_write_data;
  logic [31:0] twiddle_read_data;
  logic [31:0] taps_read_data;

  logic [8:0]  window_backoff;
  logic        spacing_error;
  logic        spacing_error_clear;
  logic        detection_valid;
  logic [2:0]  detected_mode;
  logic [39:0] correlation_peak;

  // Schedule
  logic        run;
  logic        restart;
  logic [2:0]  mode;
  logic        idle;
  logic        fft_start;
  logic        pilot_start;
  logic        time_start;
  logic        readout_start;
  logic        readout_abort;
  logic [2:0]  slot_new;
  logic [2:0]  slot_previous;
  logic [2:0]  slot_out;
  logic [11:0] timing_shift;
  logic [11:0] shift_new;
  logic [11:0] shift_out;
  logic        window_moved;
  logic        output_enable;
  logic        frame_first;
  logic [1:0]  doppler_class;
  logic [1:0]  delay_class;
  logic        symbol_taken;
  logic        symbol_sent;
  logic        frame_sent;
  logic        flush_done;
  logic        rate_error;

  logic        symbol_end;
  logic        acquired;
  logic        frame_locked;
  logic [5:0]  symbol_in_frame;
  logic        fft_done;
  logic        pilot_done;
  logic        time_done;
  logic        readout_done;
  logic        delay_loaded;
  logic        history_clearing;

  reg_file u_reg_file (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .access_request            (access_request),
    .access_write              (access_write),
    .access_address            (access_address),
    .access_write_data         (access_write_data),
    .access_done               (access_done),
    .access_read_data          (access_read_data),
    .interrupt_request         (interrupt_request),
    .register_request          (register_request),
    .register_write            (register_write),
    .register_address          (register_address),
    .register_write_data       (register_write_data),
    .register_read_data        (register_read_data),
    .estimator_register_active (estimator_register_active),
    .frontend_register_active  (frontend_register_active),
    .twiddle_loader_enable     (twiddle_loader_enable),
    .twiddle_loader_write      (twiddle_loader_write),
    .twiddle_loader_address    (twiddle_loader_address),
    .twiddle_loader_write_data (twiddle_loader_write_data),
    .twiddle_read_data         (twiddle_read_data),
    .taps_loader_enable        (taps_loader_enable),
    .taps_loader_write         (taps_loader_write),
    .taps_loader_address       (taps_loader_address),
    .taps_loader_write_data    (taps_loader_write_data),
    .taps_read_data            (taps_read_data),
    .enable                    (enable),
    .restart_request           (restart_request),
    .mode_setting              (mode_setting),
    .doppler_setting           (doppler_setting),
    .delay_setting             (delay_setting),
    .running                   (run),
    .idle                      (idle),
    .output_enable             (output_enable),
    .mode                      (mode),
    .doppler_class             (doppler_class),
    .delay_class               (delay_class),
    .restart                   (restart),
    .symbol_taken              (symbol_taken),
    .symbol_sent               (symbol_sent),
    .frame_sent                (frame_sent),
    .delay_loaded              (delay_loaded),
    .readout_abort             (readout_abort),
    .flush_done                (flush_done),
    .rate_error                (rate_error),
    .acquired                  (acquired),
    .frame_locked              (frame_locked),
    .window_backoff            (window_backoff),
    .spacing_error             (spacing_error),
    .spacing_error_clear       (spacing_error_clear),
    .detection_valid           (detection_valid),
    .detected_mode             (detected_mode),
    .correlation_peak          (correlation_peak)
  );

  logic frontend_clock_enable;
  logic fft_clock_enable;
  logic store_clock_enable;
  logic estimator_clock_enable;
  logic readout_clock_enable;

  // The front end raises symbol_end 22 edges after the west transfer of a
  // symbol's last sample, and the readout raises car_valid 37 edges after
  // readout_start.
  sequencer #(
    .FRONTEND_DELAY (22),
    .READOUT_DELAY  (37)
  ) u_sequencer (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .enable                    (enable),
    .restart_request           (restart_request),
    .mode_setting              (mode_setting),
    .doppler_setting           (doppler_setting),
    .delay_setting             (delay_setting),
    .estimator_register_active (estimator_register_active),
    .frontend_register_active  (frontend_register_active),
    .symbol_end                (symbol_end),
    .acquired                  (acquired),
    .frame_locked              (frame_locked),
    .symbol_in_frame           (symbol_in_frame),
    .fft_done                  (fft_done),
    .pilot_done                (pilot_done),
    .time_done                 (time_done),
    .readout_done              (readout_done),
    .history_clearing          (history_clearing),
    .timing_shift              (timing_shift),
    .run                       (run),
    .restart                   (restart),
    .mode                      (mode),
    .idle                      (idle),
    .fft_start                 (fft_start),
    .pilot_start               (pilot_start),
    .time_start                (time_start),
    .readout_start             (readout_start),
    .readout_abort             (readout_abort),
    .slot_new                  (slot_new),
    .slot_previous             (slot_previous),
    .slot_out                  (slot_out),
    .shift_new                 (shift_new),
    .shift_out                 (shift_out),
    .window_moved              (window_moved),
    .output_enable             (output_enable),
    .frame_first               (frame_first),
    .doppler_class             (doppler_class),
    .delay_class               (delay_class),
    .symbol_taken              (symbol_taken),
    .symbol_sent               (symbol_sent),
    .frame_sent                (frame_sent),
    .flush_done                (flush_done),
    .rate_error                (rate_error),
    .frontend_clock_enable     (frontend_clock_enable),
    .fft_clock_enable          (fft_clock_enable),
    .store_clock_enable        (store_clock_enable),
    .estimator_clock_enable    (estimator_clock_enable),
    .readout_clock_enable      (readout_clock_enable)
  );

  // Unit clock gates
  logic frontend_clk;
  logic fft_clk;
  logic store_clk;
  logic estimator_clk;
  logic readout_clk;

  clock_gate u_frontend_clock_gate (
    .clk         (core_clk),
    .enable      (frontend_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (frontend_clk)
  );

  clock_gate u_fft_clock_gate (
    .clk         (core_clk),
    .enable      (fft_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  clock_gate u_store_clock_gate (
    .clk         (core_clk),
    .enable      (store_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  clock_gate u_estimator_clock_gate (
    .clk         (core_clk),
    .enable      (estimator_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (estimator_clk)
  );

  clock_gate u_readout_clock_gate (
    .clk         (core_clk),
    .enable      (readout_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // Front end
  logic        ring0_enable;
  logic        ring0_write;
  logic [8:0]  ring0_address;
  logic [63:0] ring0_write_data;
  logic [1:0]  ring0_write_mask;
  logic [63:0] ring0_read_data;
  logic        ring1_enable;
  logic        ring1_write;
  logic [8:0]  ring1_address;
  logic [63:0] ring1_write_data;
  logic [1:0]  ring1_write_mask;
  logic [63:0] ring1_read_data;

  logic        rotated_valid;
  logic [31:0] rotated_sample;
  logic        frequency_load;
  logic [31:0] nco_frequency;
  logic        loop_update;
  logic [1:0]  window_step;
  logic        timing_start;
  logic [10:0] timing_offset;
  // The ring resolves window pairs itself, so no unit reads window_start
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] window_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        window_request;
  logic [9:0]  window_pair;
  logic        window_valid;
  logic [63:0] window_data;
  logic        ring_sample_valid;
  logic [31:0] ring_sample;
  logic        correlator_request;
  logic [10:0] correlator_index;
  logic        correlator_grant;
  logic        correlator_data_valid;
  logic [31:0] correlator_data;

  sample_frontend u_sample_frontend (
    .clk                 (frontend_clk),
    .rst_n               (core_reset_n),
    .run                 (run),
    .restart             (restart),
    .smp_valid           (smp_valid),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .smp_ready           (smp_ready),
    .nco_frequency       (nco_frequency),
    .frequency_load      (frequency_load),
    .rotated_valid       (rotated_valid),
    .rotated_sample      (rotated_sample),
    .spacing_error       (spacing_error),
    .spacing_error_clear (spacing_error_clear)
  );

  input_ring u_input_ring (
    .clk                   (frontend_clk),
    .rst_n                 (core_reset_n),
    .restart               (restart),
    .mode                  (mode),
    .window_backoff        (window_backoff),
    .rotated_valid         (rotated_valid),
    .rotated_sample        (rotated_sample),
    .loop_update           (loop_update),
    .window_step           (window_step),
    .frequency_load        (frequency_load),
    .timing_start          (timing_start),
    .timing_offset         (timing_offset),
    .symbol_end            (symbol_end),
    .window_start          (window_start),
    .timing_shift          (timing_shift),
    .window_request        (window_request),
    .window_pair           (window_pair),
    .window_valid          (window_valid),
    .window_data           (window_data),
    .ring_sample_valid     (ring_sample_valid),
    .ring_sample           (ring_sample),
    .correlator_request    (correlator_request),
    .correlator_index      (correlator_index),
    .correlator_grant      (correlator_grant),
    .correlator_data_valid (correlator_data_valid),
    .correlator_data       (correlator_data),
    .ring0_enable          (ring0_enable),
    .ring0_write           (ring0_write),
    .ring0_address         (ring0_address),
    .ring0_write_data      (ring0_write_data),
    .ring0_write_mask      (ring0_write_mask),
    .ring0_read_data       (ring0_read_data),
    .ring1_enable          (ring1_enable),
    .ring1_write           (ring1_write),
    .ring1_address         (ring1_address),
    .ring1_write_data      (ring1_write_data),
    .ring1_write_mask      (ring1_write_mask),
    .ring1_read_data       (ring1_read_data)
  );

  gi_correlator u_gi_correlator (
    .clk                   (frontend_clk),
    .rst_n                 (core_reset_n),
    .restart               (restart),
    .mode                  (mode),
    .ring_sample_valid     (ring_sample_valid),
    .ring_sample           (ring_sample),
    .correlator_request    (correlator_request),
    .correlator_index      (correlator_index),
    .correlator_grant      (correlator_grant),
    .correlator_data_valid (correlator_data_valid),
    .correlator_data       (correlator_data),
    .timing_start          (timing_start),
    .timing_offset         (timing_offset),
    .acquired              (acquired),
    .detection_valid       (detection_valid),
    .detected_mode         (detected_mode),
    .correlation_peak      (correlation_peak)
  );

  // Input ring memories
  sram_512x64 u_ring0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ring0_enable),
    .write       (ring0_write),
    .address     (ring0_address),
    .write_data  (ring0_write_data),
    .write_mask  (ring0_write_mask),
    .read_data   (ring0_read_data)
  );

  sram_512x64 u_ring1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (ring1_enable),
    .write       (ring1_write),
    .address     (ring1_address),
    .write_data  (ring1_write_data),
    .write_mask  (ring1_write_mask),
    .read_data   (ring1_read_data)
  );

  // Carrier store memories
  logic        cs0_enable;
  logic        cs0_write;
  logic [8:0]  cs0_address;
  logic [63:0] cs0_write_data;
  logic [1:0]  cs0_write_mask;
  logic [63:0] cs0_read_data;
  logic        cs1_enable;
  logic        cs1_write;
  logic [8:0]  cs1_address;
  logic [63:0] cs1_write_data;
  logic [1:0]  cs1_write_mask;
  logic [63:0] cs1_read_data;
  logic        cs2_enable;
  logic        cs2_write;
  logic [8:0]  cs2_address;
  logic [63:0] cs2_write_data;
  logic [1:0]  cs2_write_mask;
  logic [63:0] cs2_read_data;

  sram_512x64 u_cs0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cs0_enable),
    .write       (cs0_write),
    .address     (cs0_address),
    .write_data  (cs0_write_data),
    .write_mask  (cs0_write_mask),
    .read_data   (cs0_read_data)
  );

  sram_512x64 u_cs1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cs1_enable),
    .write       (cs1_write),
    .address     (cs1_address),
    .write_data  (cs1_write_data),
    .write_mask  (cs1_write_mask),
    .read_data   (cs1_read_data)
  );

  sram_512x64 u_cs2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (cs2_enable),
    .write       (cs2_write),
    .address     (cs2_address),
    .write_data  (cs2_write_data),
    .write_mask  (cs2_write_mask),
    .read_data   (cs2_read_data)
  );

  // Pilot history
  logic        pilot_enable;
  logic        pilot_write;
  logic [7:0]  pilot_address;
  logic [63:0] pilot_write_data;
  logic [1:0]  pilot_write_mask;
  logic [63:0] pilot_read_data;

  logic        pilot_pilot_enable;
  logic        pilot_pilot_write;
  logic [7:0]  pilot_pilot_address;
  logic [63:0] pilot_pilot_write_data;
  logic [1:0]  pilot_pilot_write_mask;
  logic        pilot_time_enable;
  logic [7:0]  pilot_time_address;

  // pilot_estimator writes and time_wiener reads
  assign pilot_enable = pilot_pilot_enable | pilot_time_enable;
  assign pilot_write = pilot_pilot_write;
  assign pilot_address = pilot_pilot_address | pilot_time_address;
  assign pilot_write_data = pilot_pilot_write_data;
  assign pilot_write_mask = pilot_pilot_write_mask;

  sram_256x64 u_pilot (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (pilot_enable),
    .write       (pilot_write),
    .address     (pilot_address),
    .write_data  (pilot_write_data),
    .write_mask  (pilot_write_mask),
    .read_data   (pilot_read_data)
  );

  // Twiddle and tap memories
  logic        twiddle_enable;
  logic        twiddle_write;
  logic [8:0]  twiddle_address;
  logic [31:0] twiddle_write_data;
  logic        taps_enable;
  logic        taps_write;
  logic [8:0]  taps_address;
  logic [31:0] taps_write_data;

  logic        twiddle_fft_enable;
  logic [8:0]  twiddle_fft_address;
  logic        twiddle_pilot_enable;
  logic [8:0]  twiddle_pilot_address;
  logic        twiddle_frame_enable;
  logic [8:0]  twiddle_frame_address;
  logic        twiddle_time_enable;
  logic [8:0]  twiddle_time_address;
  logic        taps_time_enable;
  logic [8:0]  taps_time_address;
  logic        taps_freq_enable;
  logic [8:0]  taps_freq_address;

  // Every client drives zeros while it has no request. Only the register
  // file's loader writes these two memories.
  assign twiddle_enable = twiddle_loader_enable | twiddle_fft_enable | twiddle_pilot_enable | twiddle_frame_enable | twiddle_time_enable;
  assign twiddle_write = twiddle_loader_write;
  assign twiddle_address = twiddle_loader_address | twiddle_fft_address | twiddle_pilot_address | twiddle_frame_address | twiddle_time_address;
  assign twiddle_write_data = twiddle_loader_write_data;

  assign taps_enable = taps_loader_enable | taps_time_enable | taps_freq_enable;
  assign taps_write = taps_loader_write;
  assign taps_address = taps_loader_address | taps_time_address | taps_freq_address;
  assign taps_write_data = taps_loader_write_data;

  sram_512x32 u_twiddle (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (twiddle_enable),
    .write       (twiddle_write),
    .address     (twiddle_address),
    .write_data  (twiddle_write_data),
    .read_data   (twiddle_read_data)
  );

  sram_512x32 u_taps (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (taps_enable),
    .write       (taps_write),
    .address     (taps_address),
    .write_data  (taps_write_data),
    .read_data   (taps_read_data)
  );

  // Estimator multiplier
  logic [WORD_WIDTH-1:0]        estimator_multiplier_a_re;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_a_im;
  logic [15:0]                  estimator_multiplier_b_re;
  logic [15:0]                  estimator_multiplier_b_im;
  logic                         estimator_multiplier_conjugate_b;
  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_re;
  logic signed [WORD_WIDTH+16:0] estimator_multiplier_p_im;

  logic [WORD_WIDTH-1:0]        estimator_multiplier_freq_a_re;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_freq_a_im;
  logic [15:0]                  estimator_multiplier_freq_b_re;
  logic [15:0]                  estimator_multiplier_freq_b_im;
  logic                         estimator_multiplier_freq_conjugate_b;

  logic [WORD_WIDTH-1:0]        estimator_multiplier_frame_a_re;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_frame_a_im;
  logic [15:0]                  estimator_multiplier_frame_b_re;
  logic [15:0]                  estimator_multiplier_frame_b_im;
  logic                         estimator_multiplier_frame_conjugate_b;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_pilot_a_re;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_pilot_a_im;
  logic [15:0]                  estimator_multiplier_pilot_b_re;
  logic [15:0]                  estimator_multiplier_pilot_b_im;
  logic                         estimator_multiplier_pilot_conjugate_b;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_time_a_re;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_time_a_im;
  logic [15:0]                  estimator_multiplier_time_b_re;
  logic [15:0]                  estimator_multiplier_time_b_im;
  logic                         estimator_multiplier_time_conjugate_b;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_stats_a_re;
  logic [WORD_WIDTH-1:0]        estimator_multiplier_stats_a_im;
  logic [15:0]                  estimator_multiplier_stats_b_re;
  logic [15:0]                  estimator_multiplier_stats_b_im;
  logic                         estimator_multiplier_stats_conjugate_b;

  assign estimator_multiplier_a_re = estimator_multiplier_frame_a_re | estimator_multiplier_pilot_a_re | estimator_multiplier_time_a_re | estimator_multiplier_stats_a_re | estimator_multiplier_freq_a_re;
  assign estimator_multiplier_a_im = estimator_multiplier_frame_a_im | estimator_multiplier_pilot_a_im | estimator_multiplier_time_a_im | estimator_multiplier_stats_a_im | estimator_multiplier_freq_a_im;
  assign estimator_multiplier_b_re = estimator_multiplier_frame_b_re | estimator_multiplier_pilot_b_re | estimator_multiplier_time_b_re | estimator_multiplier_stats_b_re | estimator_multiplier_freq_b_re;
  assign estimator_multiplier_b_im = estimator_multiplier_frame_b_im | estimator_multiplier_pilot_b_im | estimator_multiplier_time_b_im | estimator_multiplier_stats_b_im | estimator_multiplier_freq_b_im;
  assign estimator_multiplier_conjugate_b = estimator_multiplier_frame_conjugate_b | estimator_multiplier_pilot_conjugate_b | estimator_multiplier_time_conjugate_b | estimator_multiplier_stats_conjugate_b | estimator_multiplier_freq_conjugate_b;

  cmul #(
    .A_WIDTH (WORD_WIDTH),
    .B_WIDTH (16)
  ) u_estimator_multiplier (
    .clk         (estimator_clk),
    .a_re        (estimator_multiplier_a_re),
    .a_im        (estimator_multiplier_a_im),
    .b_re        (estimator_multiplier_b_re),
    .b_im        (estimator_multiplier_b_im),
    .conjugate_b (estimator_multiplier_conjugate_b),
    .p_re        (estimator_multiplier_p_re),
    .p_im        (estimator_multiplier_p_im)
  );

  // Phase 1: FFT
  logic        cs_fft_read_enable;
  logic [1:0]  cs_fft_bank;
  logic [8:0]  cs_fft_address;
  logic        cs_fft_write_enable;
  logic [1:0]  cs_fft_write_bank;
  logic [8:0]  cs_fft_write_address;
  logic [63:0] cs_fft_write_data;
  logic [1:0]  cs_fft_write_mask;
  logic [63:0] cs_read_data;

  fft_control #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_fft_control (
    .clk                  (fft_clk),
    .rst_n                (core_reset_n),
    .restart              (restart),
    .mode                 (mode),
    .fft_start            (fft_start),
    .fft_done             (fft_done),
    .slot_new             (slot_new),
    .window_request       (window_request),
    .window_pair          (window_pair),
    .window_valid         (window_valid),
    .window_data          (window_data),
    .cs_fft_read_enable   (cs_fft_read_enable),
    .cs_fft_bank          (cs_fft_bank),
    .cs_fft_address       (cs_fft_address),
    .cs_fft_write_enable  (cs_fft_write_enable),
    .cs_fft_write_bank    (cs_fft_write_bank),
    .cs_fft_write_address (cs_fft_write_address),
    .cs_fft_write_data    (cs_fft_write_data),
    .cs_fft_write_mask    (cs_fft_write_mask),
    .cs_read_data         (cs_read_data),
    .twiddle_fft_enable   (twiddle_fft_enable),
    .twiddle_fft_address  (twiddle_fft_address),
    .twiddle_read_data    (twiddle_read_data)
  );

  // Carrier store
  logic        cs_pilot_read_enable;
  logic [1:0]  cs_pilot_bank;
  logic [8:0]  cs_pilot_address;
  logic        cs_frame_read_enable;
  logic [1:0]  cs_frame_bank;
  logic [8:0]  cs_frame_address;
  logic        cs_time_write_enable;
  logic [1:0]  cs_time_write_bank;
  logic [8:0]  cs_time_write_address;
  logic [63:0] cs_time_write_data;
  logic [1:0]  cs_time_write_mask;

  logic        cs_freq_read_enable;
  logic [1:0]  cs_freq_bank;
  logic [8:0]  cs_freq_address;
  logic        cs_equalizer_read_enable;
  logic [1:0]  cs_equalizer_bank;
  logic [8:0]  cs_equalizer_address;

  carrier_store u_carrier_store (
    .clk                        (store_clk),
    .rst_n                      (core_reset_n),
    .cs_fft_read_enable         (cs_fft_read_enable),
    .cs_fft_bank                (cs_fft_bank),
    .cs_fft_address             (cs_fft_address),
    .cs_fft_write_enable        (cs_fft_write_enable),
    .cs_fft_write_bank          (cs_fft_write_bank),
    .cs_fft_write_address       (cs_fft_write_address),
    .cs_fft_write_data          (cs_fft_write_data),
    .cs_fft_write_mask          (cs_fft_write_mask),
    .cs_pilot_read_enable       (cs_pilot_read_enable),
    .cs_pilot_bank              (cs_pilot_bank),
    .cs_pilot_address           (cs_pilot_address),
    .cs_pilot_write_enable      (1'b0),
    .cs_pilot_write_bank        (2'd0),
    .cs_pilot_write_address     (9'd0),
    .cs_pilot_write_data        (64'd0),
    .cs_pilot_write_mask        (2'd0),
    .cs_frame_read_enable       (cs_frame_read_enable),
    .cs_frame_bank              (cs_frame_bank),
    .cs_frame_address           (cs_frame_address),
    .cs_frame_write_enable      (1'b0),
    .cs_frame_write_bank        (2'd0),
    .cs_frame_write_address     (9'd0),
    .cs_frame_write_data        (64'd0),
    .cs_frame_write_mask        (2'd0),
    .cs_time_read_enable        (1'b0),
    .cs_time_bank               (2'd0),
    .cs_time_address            (9'd0),
    .cs_time_write_enable       (cs_time_write_enable),
    .cs_time_write_bank         (cs_time_write_bank),
    .cs_time_write_address      (cs_time_write_address),
    .cs_time_write_data         (cs_time_write_data),
    .cs_time_write_mask         (cs_time_write_mask),
    .cs_freq_read_enable        (cs_freq_read_enable),
    .cs_freq_bank               (cs_freq_bank),
    .cs_freq_address            (cs_freq_address),
    .cs_freq_write_enable       (1'b0),
    .cs_freq_write_bank         (2'd0),
    .cs_freq_write_address      (9'd0),
    .cs_freq_write_data         (64'd0),
    .cs_freq_write_mask         (2'd0),
    .cs_equalizer_read_enable   (cs_equalizer_read_enable),
    .cs_equalizer_bank          (cs_equalizer_bank),
    .cs_equalizer_address       (cs_equalizer_address),
    .cs_equalizer_write_enable  (1'b0),
    .cs_equalizer_write_bank    (2'd0),
    .cs_equalizer_write_address (9'd0),
    .cs_equalizer_write_data    (64'd0),
    .cs_equalizer_write_mask    (2'd0),
    .cs_read_data               (cs_read_data),
    .cs0_enable                 (cs0_enable),
    .cs0_write                  (cs0_write),
    .cs0_address                (cs0_address),
    .cs0_write_data             (cs0_write_data),
    .cs0_write_mask             (cs0_write_mask),
    .cs0_read_data              (cs0_read_data),
    .cs1_enable                 (cs1_enable),
    .cs1_write                  (cs1_write),
    .cs1_address                (cs1_address),
    .cs1_write_data             (cs1_write_data),
    .cs1_write_mask             (cs1_write_mask),
    .cs1_read_data              (cs1_read_data),
    .cs2_enable                 (cs2_enable),
    .cs2_write                  (cs2_write),
    .cs2_address                (cs2_address),
    .cs2_write_data             (cs2_write_data),
    .cs2_write_mask             (cs2_write_mask),
    .cs2_read_data              (cs2_read_data)
  );

  // Phase 4: frequency filter, equalizer and east port
  logic                carrier_launch;
  logic                equalize_start;
  logic signed [15:0]  channel_re;
  logic signed [15:0]  channel_im;
  logic                east_credit;
  logic                equalized_valid;
  logic [19:0]         equalized_re;
  logic [19:0]         equalized_im;
  logic [15:0]         equalized_csi;

  freq_wiener #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_freq_wiener (
    .clk                                   (readout_clk),
    .rst_n                                 (core_reset_n),
    .mode                                  (mode),
    .restart                               (restart),
    .readout_start                         (readout_start),
    .readout_abort                         (readout_abort),
    .delay_class                           (delay_class),
    .east_credit                           (east_credit),
    .cs_freq_read_enable                   (cs_freq_read_enable),
    .cs_freq_bank                          (cs_freq_bank),
    .cs_freq_address                       (cs_freq_address),
    .cs_read_data                          (cs_read_data),
    .taps_freq_enable                      (taps_freq_enable),
    .taps_freq_address                     (taps_freq_address),
    .taps_read_data                        (taps_read_data),
    .estimator_multiplier_freq_a_re        (estimator_multiplier_freq_a_re),
    .estimator_multiplier_freq_a_im        (estimator_multiplier_freq_a_im),
    .estimator_multiplier_freq_b_re        (estimator_multiplier_freq_b_re),
    .estimator_multiplier_freq_b_im        (estimator_multiplier_freq_b_im),
    .estimator_multiplier_freq_conjugate_b (estimator_multiplier_freq_conjugate_b),
    .estimator_multiplier_p_re             (estimator_multiplier_p_re),
    .estimator_multiplier_p_im             (estimator_multiplier_p_im),
    .carrier_launch                        (carrier_launch),
    .equalize_start                        (equalize_start),
    .channel_re                            (channel_re),
    .channel_im                            (channel_im)
  );

  equalizer #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_equalizer (
    .clk                      (readout_clk),
    .rst_n                    (core_reset_n),
    .mode                     (mode),
    .slot_out                 (slot_out),
    .restart                  (restart),
    .readout_start            (readout_start),
    .readout_abort            (readout_abort),
    .equalize_start           (equalize_start),
    .channel_re               (channel_re),
    .channel_im               (channel_im),
    .cs_equalizer_read_enable (cs_equalizer_read_enable),
    .cs_equalizer_bank        (cs_equalizer_bank),
    .cs_equalizer_address     (cs_equalizer_address),
    .cs_read_data             (cs_read_data),
    .equalized_valid          (equalized_valid),
    .equalized_re             (equalized_re),
    .equalized_im             (equalized_im),
    .equalized_csi            (equalized_csi)
  );

  carrier_out u_carrier_out (
    .clk              (readout_clk),
    .rst_n            (core_reset_n),
    .mode             (mode),
    .restart          (restart),
    .readout_start    (readout_start),
    .readout_abort    (readout_abort),
    .output_enable    (output_enable),
    .frame_first      (frame_first),
    .carrier_launch   (carrier_launch),
    .equalized_valid  (equalized_valid),
    .equalized_re     (equalized_re),
    .equalized_im     (equalized_im),
    .equalized_csi    (equalized_csi),
    .car_ready        (car_ready),
    .car_valid        (car_valid),
    .car_i            (car_i),
    .car_q            (car_q),
    .car_csi          (car_csi),
    .car_index        (car_index),
    .car_symbol_start (car_symbol_start),
    .car_frame_start  (car_frame_start),
    .east_credit      (east_credit),
    .readout_done     (readout_done)
  );

  // Phases 2 and 3: frame, pilots, time filter, statistics and loops
  logic                frame_done;
  logic [2:0]          symbol_row;
  logic [1:0]          history_window;
  logic [2:0]          history_phase;
  logic                frequency_ready;
  logic signed [39:0]  frequency_sum_re;
  logic signed [39:0]  frequency_sum_im;
  logic                stats_pilots;
  logic [31:0]         pilot_newest;
  logic [31:0]         pilot_older;
  logic                stats_grid;
  logic                grid_first;
  logic [31:0]         grid_estimate;
  logic                sweep_done;
  logic                stats_ready;
  logic signed [39:0]  doppler_sum_re;
  logic signed [39:0]  doppler_sum_im;
  logic signed [39:0]  delay_sum_re;
  logic signed [39:0]  delay_sum_im;

  logic [31:0] frame_sync_register_read_data;
  logic [31:0] channel_stats_register_read_data;
  logic [31:0] tracking_loops_register_read_data;

  assign register_read_data = frame_sync_register_read_data | channel_stats_register_read_data | tracking_loops_register_read_data;

  // Shared CORDIC, used by pilot_estimator and tracking_loops in turn
  logic               cordic_pilot_start;
  logic               cordic_pilot_vectoring;
  logic [39:0]        cordic_pilot_x;
  logic [39:0]        cordic_pilot_y;
  logic [15:0]        cordic_pilot_angle;
  logic               cordic_loops_start;
  logic               cordic_loops_vectoring;
  logic [39:0]        cordic_loops_x;
  logic [39:0]        cordic_loops_y;
  logic [15:0]        cordic_loops_angle;
  logic               cordic_done;
  logic signed [15:0] cordic_x_out;
  logic signed [15:0] cordic_y_out;
  logic [16:0]        cordic_magnitude;
  logic [15:0]        cordic_angle_out;
  logic [4:0]         cordic_shift_out;

  cordic u_cordic (
    .clk       (estimator_clk),
    .rst_n     (core_reset_n),
    .start     (cordic_pilot_start | cordic_loops_start),
    .vectoring (cordic_pilot_vectoring | cordic_loops_vectoring),
    .x_in      (cordic_pilot_x | cordic_loops_x),
    .y_in      (cordic_pilot_y | cordic_loops_y),
    .angle_in  (cordic_pilot_angle | cordic_loops_angle),
    .done      (cordic_done),
    .x_out     (cordic_x_out),
    .y_out     (cordic_y_out),
    .magnitude (cordic_magnitude),
    .angle_out (cordic_angle_out),
    .shift_out (cordic_shift_out)
  );

  frame_sync #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_frame_sync (
    .clk                                    (estimator_clk),
    .rst_n                                  (core_reset_n),
    .mode                                   (mode),
    .restart                                (restart),
    .pilot_start                            (pilot_start),
    .slot_new                               (slot_new),
    .cs_frame_read_enable                   (cs_frame_read_enable),
    .cs_frame_bank                          (cs_frame_bank),
    .cs_frame_address                       (cs_frame_address),
    .cs_read_data                           (cs_read_data),
    .twiddle_frame_enable                   (twiddle_frame_enable),
    .twiddle_frame_address                  (twiddle_frame_address),
    .twiddle_read_data                      (twiddle_read_data),
    .estimator_multiplier_frame_a_re        (estimator_multiplier_frame_a_re),
    .estimator_multiplier_frame_a_im        (estimator_multiplier_frame_a_im),
    .estimator_multiplier_frame_b_re        (estimator_multiplier_frame_b_re),
    .estimator_multiplier_frame_b_im        (estimator_multiplier_frame_b_im),
    .estimator_multiplier_frame_conjugate_b (estimator_multiplier_frame_conjugate_b),
    .estimator_multiplier_p_re              (estimator_multiplier_p_re),
    .estimator_multiplier_p_im              (estimator_multiplier_p_im),
    .register_request                       (register_request),
    .register_write                         (register_write),
    .register_address                       (register_address),
    .register_write_data                    (register_write_data),
    .frame_sync_register_read_data          (frame_sync_register_read_data),
    .frame_done                             (frame_done),
    .frame_locked                           (frame_locked),
    .symbol_in_frame                        (symbol_in_frame),
    .symbol_row                             (symbol_row)
  );

  pilot_estimator #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_pilot_estimator (
    .clk                                    (estimator_clk),
    .rst_n                                  (core_reset_n),
    .mode                                   (mode),
    .restart                                (restart),
    .pilot_start                            (pilot_start),
    .timing_shift                           (shift_new),
    .frame_done                             (frame_done),
    .frame_locked                           (frame_locked),
    .symbol_in_frame                        (symbol_in_frame),
    .symbol_row                             (symbol_row),
    .slot_new                               (slot_new),
    .slot_previous                          (slot_previous),
    .cs_pilot_read_enable                   (cs_pilot_read_enable),
    .cs_pilot_bank                          (cs_pilot_bank),
    .cs_pilot_address                       (cs_pilot_address),
    .cs_read_data                           (cs_read_data),
    .twiddle_pilot_enable                   (twiddle_pilot_enable),
    .twiddle_pilot_address                  (twiddle_pilot_address),
    .twiddle_read_data                      (twiddle_read_data),
    .estimator_multiplier_pilot_a_re        (estimator_multiplier_pilot_a_re),
    .estimator_multiplier_pilot_a_im        (estimator_multiplier_pilot_a_im),
    .estimator_multiplier_pilot_b_re        (estimator_multiplier_pilot_b_re),
    .estimator_multiplier_pilot_b_im        (estimator_multiplier_pilot_b_im),
    .estimator_multiplier_pilot_conjugate_b (estimator_multiplier_pilot_conjugate_b),
    .estimator_multiplier_p_re              (estimator_multiplier_p_re),
    .estimator_multiplier_p_im              (estimator_multiplier_p_im),
    .cordic_pilot_start                     (cordic_pilot_start),
    .cordic_pilot_vectoring                 (cordic_pilot_vectoring),
    .cordic_pilot_x                         (cordic_pilot_x),
    .cordic_pilot_y                         (cordic_pilot_y),
    .cordic_pilot_angle                     (cordic_pilot_angle),
    .cordic_x_out                           (cordic_x_out),
    .cordic_y_out                           (cordic_y_out),
    .pilot_pilot_enable                     (pilot_pilot_enable),
    .pilot_pilot_write                      (pilot_pilot_write),
    .pilot_pilot_address                    (pilot_pilot_address),
    .pilot_pilot_write_data                 (pilot_pilot_write_data),
    .pilot_pilot_write_mask                 (pilot_pilot_write_mask),
    .history_clearing                       (history_clearing),
    .history_window                         (history_window),
    .history_phase                          (history_phase),
    .frequency_ready                        (frequency_ready),
    .frequency_sum_re                       (frequency_sum_re),
    .frequency_sum_im                       (frequency_sum_im)
  );

  time_wiener #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_time_wiener (
    .clk                                   (estimator_clk),
    .rst_n                                 (core_reset_n),
    .mode                                  (mode),
    .restart                               (restart),
    .time_start                            (time_start),
    .doppler_class                         (doppler_class),
    .symbol_row                            (symbol_row),
    .history_window                        (history_window),
    .history_phase                         (history_phase),
    .timing_shift                          (shift_out),
    .pilot_time_enable                     (pilot_time_enable),
    .pilot_time_address                    (pilot_time_address),
    .pilot_read_data                       (pilot_read_data),
    .taps_time_enable                      (taps_time_enable),
    .taps_time_address                     (taps_time_address),
    .taps_read_data                        (taps_read_data),
    .twiddle_time_enable                   (twiddle_time_enable),
    .twiddle_time_address                  (twiddle_time_address),
    .twiddle_read_data                     (twiddle_read_data),
    .estimator_multiplier_time_a_re        (estimator_multiplier_time_a_re),
    .estimator_multiplier_time_a_im        (estimator_multiplier_time_a_im),
    .estimator_multiplier_time_b_re        (estimator_multiplier_time_b_re),
    .estimator_multiplier_time_b_im        (estimator_multiplier_time_b_im),
    .estimator_multiplier_time_conjugate_b (estimator_multiplier_time_conjugate_b),
    .estimator_multiplier_p_re             (estimator_multiplier_p_re),
    .estimator_multiplier_p_im             (estimator_multiplier_p_im),
    .cs_time_write_enable                  (cs_time_write_enable),
    .cs_time_write_bank                    (cs_time_write_bank),
    .cs_time_write_address                 (cs_time_write_address),
    .cs_time_write_data                    (cs_time_write_data),
    .cs_time_write_mask                    (cs_time_write_mask),
    .stats_pilots                          (stats_pilots),
    .pilot_newest                          (pilot_newest),
    .pilot_older                           (pilot_older),
    .stats_grid                            (stats_grid),
    .grid_first                            (grid_first),
    .grid_estimate                         (grid_estimate),
    .sweep_done                            (sweep_done)
  );

  channel_stats #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_channel_stats (
    .clk                                    (estimator_clk),
    .rst_n                                  (core_reset_n),
    .restart                                (restart),
    .time_start                             (time_start),
    .stats_pilots                           (stats_pilots),
    .pilot_newest                           (pilot_newest),
    .pilot_older                            (pilot_older),
    .stats_grid                             (stats_grid),
    .grid_first                             (grid_first),
    .grid_estimate                          (grid_estimate),
    .sweep_done                             (sweep_done),
    .estimator_multiplier_stats_a_re        (estimator_multiplier_stats_a_re),
    .estimator_multiplier_stats_a_im        (estimator_multiplier_stats_a_im),
    .estimator_multiplier_stats_b_re        (estimator_multiplier_stats_b_re),
    .estimator_multiplier_stats_b_im        (estimator_multiplier_stats_b_im),
    .estimator_multiplier_stats_conjugate_b (estimator_multiplier_stats_conjugate_b),
    .estimator_multiplier_p_re              (estimator_multiplier_p_re),
    .estimator_multiplier_p_im              (estimator_multiplier_p_im),
    .register_request                       (register_request),
    .register_write                         (register_write),
    .register_address                       (register_address),
    .channel_stats_register_read_data       (channel_stats_register_read_data),
    .stats_ready                            (stats_ready),
    .doppler_sum_re                         (doppler_sum_re),
    .doppler_sum_im                         (doppler_sum_im),
    .delay_sum_re                           (delay_sum_re),
    .delay_sum_im                           (delay_sum_im)
  );

  tracking_loops u_tracking_loops (
    .clk                               (estimator_clk),
    .rst_n                             (core_reset_n),
    .mode                              (mode),
    .restart                           (restart),
    .window_moved                      (window_moved),
    .frequency_ready                   (frequency_ready),
    .frequency_sum_re                  (frequency_sum_re),
    .frequency_sum_im                  (frequency_sum_im),
    .stats_ready                       (stats_ready),
    .doppler_sum_re                    (doppler_sum_re),
    .doppler_sum_im                    (doppler_sum_im),
    .delay_sum_re                      (delay_sum_re),
    .delay_sum_im                      (delay_sum_im),
    .cordic_loops_start                (cordic_loops_start),
    .cordic_loops_vectoring            (cordic_loops_vectoring),
    .cordic_loops_x                    (cordic_loops_x),
    .cordic_loops_y                    (cordic_loops_y),
    .cordic_loops_angle                (cordic_loops_angle),
    .cordic_done                       (cordic_done),
    .cordic_magnitude                  (cordic_magnitude),
    .cordic_angle_out                  (cordic_angle_out),
    .cordic_shift_out                  (cordic_shift_out),
    .register_request                  (register_request),
    .register_write                    (register_write),
    .register_address                  (register_address),
    .register_write_data               (register_write_data),
    .tracking_loops_register_read_data (tracking_loops_register_read_data),
    .loop_update                       (loop_update),
    .nco_frequency                     (nco_frequency),
    .window_step                       (window_step),
    .pilot_done                        (pilot_done),
    .time_done                         (time_done),
    .delay_loaded                      (delay_loaded)
  );

  // The scan chains are stitched in the layout, which also drives scan_out
  assign scan_out = 8'd0;

endmodule
