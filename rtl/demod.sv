// Harperbrook-DEMOD, DRM OFDM demodulator
module demod #(
  parameter int WORD_WIDTH = 18
) (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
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

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_reset_n)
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
  logic        register_active;

  reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .core_clk          (core_clk),
    .reg_rst_n         (reg_rst_n),
    .core_rst_n        (core_rst_n),
    .reg_reset_n       (reg_reset_n),
    .core_reset_n      (core_reset_n),
    .scan_mode         (scan_mode),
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
    .register_active           (register_active),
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
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .enable                 (enable),
    .restart_request        (restart_request),
    .mode_setting           (mode_setting),
    .doppler_setting        (doppler_setting),
    .delay_setting          (delay_setting),
    .register_active        (register_active),
    .symbol_end             (symbol_end),
    .acquired               (acquired),
    .frame_locked           (frame_locked),
    .symbol_in_frame        (symbol_in_frame),
    .fft_done               (fft_done),
    .pilot_done             (pilot_done),
    .time_done              (time_done),
    .readout_done           (readout_done),
    .run                    (run),
    .restart                (restart),
    .mode                   (mode),
    .idle                   (idle),
    .fft_start              (fft_start),
    .pilot_start            (pilot_start),
    .time_start             (time_start),
    .readout_start          (readout_start),
    .readout_abort          (readout_abort),
    .slot_new               (slot_new),
    .slot_previous          (slot_previous),
    .slot_out               (slot_out),
    .output_enable          (output_enable),
    .frame_first            (frame_first),
    .doppler_class          (doppler_class),
    .delay_class            (delay_class),
    .symbol_taken           (symbol_taken),
    .symbol_sent            (symbol_sent),
    .frame_sent             (frame_sent),
    .flush_done             (flush_done),
    .rate_error             (rate_error),
    .frontend_clock_enable  (frontend_clock_enable),
    .fft_clock_enable       (fft_clock_enable),
    .store_clock_enable     (store_clock_enable),
    .estimator_clock_enable (estimator_clock_enable),
    .readout_clock_enable   (readout_clock_enable)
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
  logic [10:0] window_start;
  logic [11:0] timing_shift;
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
    .clk        (core_clk),
    .enable     (ring0_enable),
    .write      (ring0_write),
    .address    (ring0_address),
    .write_data (ring0_write_data),
    .write_mask (ring0_write_mask),
    .read_data  (ring0_read_data)
  );

  sram_512x64 u_ring1 (
    .clk        (core_clk),
    .enable     (ring1_enable),
    .write      (ring1_write),
    .address    (ring1_address),
    .write_data (ring1_write_data),
    .write_mask (ring1_write_mask),
    .read_data  (ring1_read_data)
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
    .clk        (core_clk),
    .enable     (cs0_enable),
    .write      (cs0_write),
    .address    (cs0_address),
    .write_data (cs0_write_data),
    .write_mask (cs0_write_mask),
    .read_data  (cs0_read_data)
  );

  sram_512x64 u_cs1 (
    .clk        (core_clk),
    .enable     (cs1_enable),
    .write      (cs1_write),
    .address    (cs1_address),
    .write_data (cs1_write_data),
    .write_mask (cs1_write_mask),
    .read_data  (cs1_read_data)
  );

  sram_512x64 u_cs2 (
    .clk        (core_clk),
    .enable     (cs2_enable),
    .write      (cs2_write),
    .address    (cs2_address),
    .write_data (cs2_write_data),
    .write_mask (cs2_write_mask),
    .read_data  (cs2_read_data)
  );

  // Pilot history
  logic        pilot_enable;
  logic        pilot_write;
  logic [7:0]  pilot_address;
  logic [63:0] pilot_write_data;
  logic [1:0]  pilot_write_mask;
  logic [63:0] pilot_read_data;

  sram_256x64 u_pilot (
    .clk        (core_clk),
    .enable     (pilot_enable),
    .write      (pilot_write),
    .address    (pilot_address),
    .write_data (pilot_write_data),
    .write_mask (pilot_write_mask),
    .read_data  (pilot_read_data)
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
  logic        taps_freq_enable;
  logic [8:0]  taps_freq_address;

  // Every client drives zeros while it has no request. Only the register
  // file's loader writes these two memories.
  assign twiddle_enable = twiddle_loader_enable | twiddle_fft_enable;
  assign twiddle_write = twiddle_loader_write;
  assign twiddle_address = twiddle_loader_address | twiddle_fft_address;
  assign twiddle_write_data = twiddle_loader_write_data;

  assign taps_enable = taps_loader_enable | taps_freq_enable;
  assign taps_write = taps_loader_write;
  assign taps_address = taps_loader_address | taps_freq_address;
  assign taps_write_data = taps_loader_write_data;

  sram_512x32 u_twiddle (
    .clk        (core_clk),
    .enable     (twiddle_enable),
    .write      (twiddle_write),
    .address    (twiddle_address),
    .write_data (twiddle_write_data),
    .read_data  (twiddle_read_data)
  );

  sram_512x32 u_taps (
    .clk        (core_clk),
    .enable     (taps_enable),
    .write      (taps_write),
    .address    (taps_address),
    .write_data (taps_write_data),
    .read_data  (taps_read_data)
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

  assign estimator_multiplier_a_re = estimator_multiplier_freq_a_re;
  assign estimator_multiplier_a_im = estimator_multiplier_freq_a_im;
  assign estimator_multiplier_b_re = estimator_multiplier_freq_b_re;
  assign estimator_multiplier_b_im = estimator_multiplier_freq_b_im;
  assign estimator_multiplier_conjugate_b = estimator_multiplier_freq_conjugate_b;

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
    .timing_shift         (timing_shift),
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
    .cs_pilot_read_enable       (1'b0),
    .cs_pilot_bank              (2'd0),
    .cs_pilot_address           (9'd0),
    .cs_pilot_write_enable      (1'b0),
    .cs_pilot_write_bank        (2'd0),
    .cs_pilot_write_address     (9'd0),
    .cs_pilot_write_data        (64'd0),
    .cs_pilot_write_mask        (2'd0),
    .cs_frame_read_enable       (1'b0),
    .cs_frame_bank              (2'd0),
    .cs_frame_address           (9'd0),
    .cs_frame_write_enable      (1'b0),
    .cs_frame_write_bank        (2'd0),
    .cs_frame_write_address     (9'd0),
    .cs_frame_write_data        (64'd0),
    .cs_frame_write_mask        (2'd0),
    .cs_time_read_enable        (1'b0),
    .cs_time_bank               (2'd0),
    .cs_time_address            (9'd0),
    .cs_time_write_enable       (1'b0),
    .cs_time_write_bank         (2'd0),
    .cs_time_write_address      (9'd0),
    .cs_time_write_data         (64'd0),
    .cs_time_write_mask         (2'd0),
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

  // Units not yet in place: their outputs are held inactive and their
  // inputs left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;

  assign unused_inputs = ^{window_start, scan_in, register_request, register_write, register_address, register_write_data, pilot_start, time_start, slot_previous, doppler_class, pilot_read_data};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 8'd0;

  assign register_read_data = 32'd0;

  assign frame_locked = 1'b0;
  assign nco_frequency = 32'd0;
  assign loop_update = 1'b0;
  assign window_step = 2'd0;

  assign symbol_in_frame = 6'd0;
  assign pilot_done = 1'b0;
  assign time_done = 1'b0;



  assign pilot_enable = 1'b0;
  assign pilot_write = 1'b0;
  assign pilot_address = 8'd0;
  assign pilot_write_data = 64'd0;
  assign pilot_write_mask = 2'd0;


endmodule
