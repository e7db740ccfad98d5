// Self-checking top-level testbench of demod, one run per +test=NAME
`timescale 1ns / 1ps

module demod_tb;

  import tb_pkg::*;

  // Clocks
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.217;

  real core_period_ns;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.695;
    end

    // Split the period on the 1 ps grid so that both halves are exact.
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Ports
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_ready;
  logic        car_valid;
  logic [19:0] car_i;
  logic [19:0] car_q;
  logic [15:0] car_csi;
  logic [8:0]  car_index;
  logic        car_symbol_start;
  logic        car_frame_start;
  logic        car_ready;
  logic        host_req;
  logic        host_write;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;
  logic [7:0]  scan_out;
  int          sample_index;

  demod dut (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_ready        (smp_ready),
    .car_valid        (car_valid),
    .car_i            (car_i),
    .car_q            (car_q),
    .car_csi          (car_csi),
    .car_index        (car_index),
    .car_symbol_start (car_symbol_start),
    .car_frame_start  (car_frame_start),
    .car_ready        (car_ready),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .host_irq         (host_irq),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  tb_host_driver u_host (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata)
  );

  tb_sample_driver u_west (
    .core_clk     (core_clk),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_ready    (smp_ready),
    .sample_index (sample_index)
  );

  tb_carrier_checker u_east (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .sample_index     (sample_index),
    .car_valid        (car_valid),
    .car_i            (car_i),
    .car_q            (car_q),
    .car_csi          (car_csi),
    .car_index        (car_index),
    .car_symbol_start (car_symbol_start),
    .car_frame_start  (car_frame_start),
    .car_ready        (car_ready)
  );

  // Register map
  localparam logic [9:0] ID            = 10'h000;
  localparam logic [9:0] CONTROL       = 10'h001;
  localparam logic [9:0] MODE          = 10'h002;
  localparam logic [9:0] STATUS        = 10'h003;
  localparam logic [9:0] IRQ_STATUS    = 10'h004;
  localparam logic [9:0] IRQ_ENABLE    = 10'h005;
  localparam logic [9:0] CLASS         = 10'h006;
  localparam logic [9:0] SYMBOL_COUNT  = 10'h008;
  localparam logic [9:0] OUTPUT_COUNT  = 10'h009;
  localparam logic [9:0] FRAME_COUNT   = 10'h00A;
  localparam logic [9:0] DISCARD_COUNT = 10'h00B;
  localparam logic [9:0] OVERRUN_COUNT = 10'h00C;
  localparam logic [9:0] COEF_ADDR     = 10'h010;
  localparam logic [9:0] COEF_DATA     = 10'h011;

  localparam logic [9:0] FRONTEND_CONTROL = 10'h020;
  localparam logic [9:0] FRONTEND_STATUS  = 10'h021;
  localparam logic [9:0] FRAME_CONTROL    = 10'h030;
  localparam logic [9:0] FRAME_STATUS     = 10'h031;
  localparam logic [9:0] LOOP_CONTROL     = 10'h034;
  localparam logic [9:0] LOOP_GAINS       = 10'h035;
  localparam logic [9:0] NCO_INITIAL      = 10'h036;
  localparam logic [9:0] CORRELATION_A    = 10'h022;
  localparam logic [9:0] NCO_FREQUENCY    = 10'h037;
  localparam logic [9:0] FREQUENCY_ERROR  = 10'h038;
  localparam logic [9:0] TIMING_STATUS    = 10'h039;
  localparam logic [9:0] DOPPLER_STAT     = 10'h03A;
  localparam logic [9:0] DELAY_STAT       = 10'h03B;
  localparam logic [9:0] POWER_STAT       = 10'h03C;
  localparam logic [9:0] STAT_COUNT       = 10'h03D;

  localparam logic [31:0] ID_VALUE = 32'h4842_0005;

  localparam logic [31:0] ENABLE  = 32'h1;
  localparam logic [31:0] RESTART = 32'h2;

  localparam logic [31:0] RUNNING      = 32'h01;
  localparam logic [31:0] IDLE         = 32'h02;
  localparam logic [31:0] ACQUIRED     = 32'h04;
  localparam logic [31:0] FRAME_LOCKED = 32'h08;
  localparam logic [31:0] OUTPUT       = 32'h10;

  localparam logic [31:0] IRQ_OVERRUN      = 32'h01;
  localparam logic [31:0] IRQ_IDLE         = 32'h02;
  localparam logic [31:0] IRQ_ACQUIRED     = 32'h04;
  localparam logic [31:0] IRQ_FRAME_LOCKED = 32'h08;
  localparam logic [31:0] IRQ_COEF_ERROR   = 32'h10;
  localparam logic [31:0] IRQ_RATE_ERROR   = 32'h20;
  localparam logic [31:0] IRQ_FRAME_START  = 32'h40;
  localparam logic [31:0] IRQ_STATISTICS   = 32'h80;
  localparam logic [31:0] IRQ_ALL          = 32'hFF;

  localparam logic [31:0] TAP_MEMORY = 32'h1_0000;

  // The three statistics of a run, DELAY_STAT last
  localparam logic [9:0] STATISTICS [3] = '{POWER_STAT, DOPPLER_STAT, DELAY_STAT};

  // Lines of status.hex, one for each status register that the model keeps
  localparam int STATUS_WORDS = 16;

  // Carriers and pilot period of each mode, from the specification's mode table
  localparam int CARRIERS [5] = '{229, 207, 139, 89, 213};
  localparam int PILOT_PERIOD [5] = '{5, 3, 2, 3, 4};
  localparam int FRAME_SYMBOLS [5] = '{15, 15, 20, 24, 40};
  localparam int SYMBOL_SAMPLES [5] = '{1280, 1280, 960, 800, 480};

  // Run state
  string case_root;

  longint cycle = 0;
  longint watchdog_cycles = 0;
  bit run_over = 1'b0;
  int symbol_cycles_max = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // IRQ_STATUS.frame_start as the bench expects it, and the last rise of host_irq
  bit frame_start_set = 1'b0;
  realtime irq_rise_ns = 0.0;

  always @(posedge host_irq) begin
    irq_rise_ns = $realtime;
  end

  // Last rise and fall of host_req, for the steady window of workload_c
  realtime request_rise_ns = 0.0;
  realtime request_fall_ns = 0.0;

  always @(posedge host_req) begin
    request_rise_ns = $realtime;
  end

  always @(negedge host_req) begin
    request_fall_ns = $realtime;
  end

  // A run that hangs is cut off here. Each run raises the limit by what its cases need.
  always @(posedge core_clk) begin
    if (!run_over && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no progress to the end of the run after %0d core_clk cycles",
                     cycle));
      finish_run();
    end
  end

  task automatic finish_run();
    run_over = 1'b1;

    // A netlist keeps no reg_port to bind the crossing check to, so its absence is
    // only reported here. make sim fails an RTL run that lacks the bound line.
    if (crossing_checkers == 0) begin
      note("register port crossing check not bound");
    end else begin
      note($sformatf("register port crossing check bound to %0d reg_port", crossing_checkers));
    end
    note($sformatf("%0d core_clk cycles", cycle));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d error(s)", run_name, error_count);
    end
    $finish;

    // $finish ends the run at the end of this time step, so the caller must not go on.
    forever begin
      @(posedge core_clk);
    end
  endtask

  // A failed check ends the run at once, so that a broken design costs little time.
  task automatic stop_on_error();
    if (error_count != 0) begin
      finish_run();
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // Case files
  logic [31:0] info [8];
  logic [41:0] setup_writes [256];
  logic [31:0] twiddle_image [512];
  logic [31:0] tap_image [512];
  logic [79:0] events [64];
  logic [41:0] status_words [STATUS_WORDS];

  string case_dir;
  int case_mode;
  int case_samples;
  int case_symbols;
  int case_events;
  int case_frames;

  task automatic load_case(input string name);
    case_dir = {case_root, "/", name};
    info[2] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/info.hex"}, info);
    if (info[2] > 4) begin
      fail($sformatf("%s/info.hex is missing or gives no mode", case_dir));
      finish_run();
    end
    case_mode = info[2];
    case_samples = info[0];
    case_symbols = info[4];
    case_events = info[7];
    if (info[3] > 256 || case_events > 64) begin
      fail($sformatf("%s: %0d register writes or %0d events are more than the bench holds",
                     case_dir, info[3], case_events));
      finish_run();
    end
    if (info[6] < 48) begin
      fail($sformatf("%s: sample spacing %0d is under the specification's 48 cycles",
                     case_dir, info[6]));
    end
    if (info[3] > 0) begin
      $readmemh({case_dir, "/setup.hex"}, setup_writes, 0, info[3] - 1);
    end
    $readmemh({case_dir, "/twiddle.hex"}, twiddle_image);
    $readmemh({case_dir, "/taps.hex"}, tap_image);
    if (case_events > 0) begin
      $readmemh({case_dir, "/events.hex"}, events, 0, case_events - 1);
    end
    foreach (status_words[index]) begin
      status_words[index] = '0;
    end
    $readmemh({case_dir, "/status.hex"}, status_words);
    foreach (status_words[index]) begin
      if (!(status_words[index][41:32] inside {[FRONTEND_STATUS:STAT_COUNT]})) begin
        fail($sformatf("%s/status.hex is missing, short or names a register out of range",
                       case_dir));
        break;
      end
    end
    u_west.load({case_dir, "/samples.hex"}, case_samples, info[6]);
    u_east.load(case_dir, info[1], case_symbols, CARRIERS[case_mode], info[5]);
    case_frames = 0;
    for (int symbol = 0; symbol < case_symbols; symbol++) begin
      case_frames += u_east.expected[symbol * CARRIERS[case_mode]][0];
    end
    watchdog_cycles = cycle + longint'(case_samples) * info[6] + 200_000;
    note($sformatf("case %s: mode %0d, %0d samples %0d cycles apart, %0d symbols expected",
                   name, case_mode, case_samples, info[6], case_symbols));
    stop_on_error();
  endtask

  // Resets
  task automatic reset_block();
    u_east.armed = 1'b0;
    u_host.armed = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      core_cycles(8);
      reg_cycles(8);
    join
    u_east.armed = 1'b1;
    u_host.armed = 1'b1;
    @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b1;
    @(posedge reg_clk);
    #(2.0);
    reg_rst_n = 1'b1;

    // nothing is pending, so host_irq stays low
    for (int count = 1; count <= 4; count++) begin
      @(posedge reg_clk);
      #(1.0);
      if (host_irq !== 1'b0) begin
        fail($sformatf("host_irq %b in reg_clk cycle %0d after reset, with no event pending",
                       host_irq, count));
      end
    end
  endtask

  // Register access
  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    u_host.write(address, data);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    u_host.read(address, data);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input string what);
    u_host.expect_read(address, value, mask, what);
  endtask

  // Set-up as the interface document gives it: registers, then both images, then enable.
  task automatic load_images();
    write_register(COEF_ADDR, 32'h0);
    for (int word = 0; word < 512; word++) begin
      write_register(COEF_DATA, twiddle_image[word]);
    end
    write_register(COEF_ADDR, TAP_MEMORY);
    for (int word = 0; word < 512; word++) begin
      write_register(COEF_DATA, tap_image[word]);
    end
  endtask

  task automatic set_up(input logic [31:0] irq_enable);
    for (int index = 0; index < info[3]; index++) begin
      write_register(setup_writes[index][41:32], setup_writes[index][31:0]);
    end
    load_images();
    write_register(IRQ_ENABLE, irq_enable);
    stop_on_error();
  endtask

  task automatic enable_block();
    int waited = 0;
    write_register(CONTROL, ENABLE);
    while (smp_ready !== 1'b1 && waited < 64) begin
      @(posedge core_clk);
      waited++;
    end
    if (smp_ready !== 1'b1) begin
      fail("smp_ready still low 64 cycles after CONTROL.enable was acknowledged");
    end
    expect_register(STATUS, RUNNING | (case_mode << 8), RUNNING | IDLE | 32'h700,
                    "STATUS after enable");
    stop_on_error();
  endtask

  // Polls STATUS until the flush has ended
  task automatic wait_idle(input int limit_cycles);
    logic [31:0] status;
    longint start = cycle;
    do begin
      read_register(STATUS, status);
    end while (!status[1] && cycle - start < limit_cycles && error_count == 0);
    if (!status[1]) begin
      fail($sformatf("STATUS.idle not set %0d cycles after the flush started", limit_cycles));
    end
  endtask

  task automatic check_counters();
    expect_register(OUTPUT_COUNT, case_symbols, 32'hFFFF, "OUTPUT_COUNT at the end of the case");
    expect_register(FRAME_COUNT, case_frames, 32'hFFFF, "FRAME_COUNT at the end of the case");
    expect_register(IRQ_STATUS, frame_start_set ? IRQ_FRAME_START : 32'h0, IRQ_FRAME_START,
                    "IRQ_STATUS.frame_start at the end of the case");
    expect_register(OVERRUN_COUNT, 0, 32'hFFFF, "OVERRUN_COUNT at the end of the case");
    expect_register(STATUS, RUNNING | ACQUIRED | FRAME_LOCKED | OUTPUT | (case_mode << 8),
                    32'h71F, "STATUS at the end of the case");
    expect_register(FRAME_STATUS, 32'h1, 32'h1, "FRAME_STATUS.locked at the end of the case");
    expect_register(FRONTEND_STATUS, 32'h0, 32'h1, "FRONTEND_STATUS.spacing_error");
  endtask

  task automatic flush_and_check();
    logic [31:0] symbols;
    logic [31:0] outputs;
    logic [31:0] status;
    read_register(SYMBOL_COUNT, symbols);
    read_register(OUTPUT_COUNT, outputs);
    write_register(CONTROL, 32'h0);
    if (smp_ready !== 1'b0) begin
      fail("smp_ready still high after CONTROL.enable was cleared");
    end
    wait_idle(100_000);
    expect_register(IRQ_STATUS, IRQ_IDLE, IRQ_IDLE, "IRQ_STATUS.idle after the flush");
    expect_register(DISCARD_COUNT, symbols[15:0] - outputs[15:0], 32'hFFFF,
                    "DISCARD_COUNT after the flush");
    read_register(STATUS, status);
    if (status[0] || !status[1]) begin
      fail($sformatf("STATUS 0x%08h after the flush, expected idle and not running", status));
    end
    stop_on_error();
  endtask

  // Samples and events
  task automatic register_event(input logic [9:0] address, input logic [31:0] data);
    note($sformatf("event: write 0x%08h to 0x%03h", data, address));
    write_register(address, data);
  endtask

  // Sends the whole case, making each event once its sample has been accepted.
  task automatic stream_case();
    for (int index = 0; index < case_events; index++) begin
      int at = int'(events[index][79:48]);
      u_west.send_until(at);
      stop_on_error();
      case (events[index][47:44])
        4'd1: begin
          fork
            automatic logic [79:0] entry = events[index];
            register_event(entry[41:32], entry[31:0]);
          join_none
        end
        4'd2: core_reset_event(at);
        default: fail($sformatf("%s: event %0d has unknown kind %0d", case_dir, index,
                                events[index][47:44]));
      endcase
    end
    u_west.send_all();
  endtask

  // Waits for every expected symbol, then for a quiet spell with no extra carrier.
  task automatic finish_case();
    int latency;
    u_east.wait_symbols(case_symbols);
    core_cycles(4 * CARRIERS[case_mode] + 64);
    stop_on_error();
    if (u_east.symbols_done != case_symbols) begin
      fail($sformatf("%0d of %0d symbols left", u_east.symbols_done, case_symbols));
    end
    latency = u_east.latency_seen;
    note($sformatf("L_mode measured %0d cycles, symbol_cycles %0d", latency,
                   u_east.symbol_cycles_max));
    if (info[5] == 0) begin
      note("the case gives no L_mode, so only its constancy was checked");
    end
    if (u_east.symbol_cycles_max > symbol_cycles_max) begin
      symbol_cycles_max = int'(u_east.symbol_cycles_max);
    end
    stop_on_error();
  endtask

  task automatic start_checking();
    u_east.restart();
    u_east.comparing = 1'b1;
    u_east.latency_check = 1'b1;
  endtask

  // Front-end and estimator status at the end of a case: the fields that the
  // interface document fixes, and zeros in every bit it does not list
  task automatic check_unit_status();
    logic [31:0] frontend;
    logic [31:0] peak [5];
    logic [31:0] value;
    int strongest = 0;

    read_register(FRONTEND_STATUS, frontend);
    if (frontend & 32'hFFFF_FF8C) begin
      fail($sformatf("FRONTEND_STATUS 0x%08h has unlisted bits set", frontend));
    end
    if (!frontend[1] || frontend[6:4] != case_mode) begin
      fail($sformatf("FRONTEND_STATUS 0x%08h, expected a valid detection of mode %0d",
                     frontend, case_mode));
    end
    for (int mode = 0; mode < 5; mode++) begin
      read_register(CORRELATION_A + 10'(mode), peak[mode]);
      if (peak[mode][31:8] != 0) begin
        fail($sformatf("CORRELATION_%c 0x%08h has unlisted bits set", 8'("A" + mode), peak[mode]));
      end
      if (peak[mode][7:0] > peak[strongest][7:0]) begin
        strongest = mode;
      end
    end
    note($sformatf("detected mode %0d, correlation coefficients %0d %0d %0d %0d %0d",
                   frontend[6:4], peak[0][7:0], peak[1][7:0], peak[2][7:0], peak[3][7:0],
                   peak[4][7:0]));
    if (frontend[6:4] != strongest) begin
      fail($sformatf("detected mode %0d, but mode %0d has the largest coefficient (%0d, %0d, %0d, %0d, %0d)",
                     frontend[6:4], strongest, peak[0][7:0], peak[1][7:0], peak[2][7:0],
                     peak[3][7:0], peak[4][7:0]));
    end

    expect_register(FRAME_STATUS, 32'h1, 32'hFF00_C0FF, "FRAME_STATUS at the end of the case");
    read_register(NCO_FREQUENCY, value);
    read_register(FREQUENCY_ERROR, value);
    expect_register(TIMING_STATUS, 32'h0, 32'hF000_0000, "TIMING_STATUS unlisted bits");
    expect_register(DOPPLER_STAT, 32'h0, 32'hE0FE_0000, "DOPPLER_STAT unlisted bits");
    expect_register(DELAY_STAT, 32'h0, 32'hE0FE_0000, "DELAY_STAT unlisted bits");
    read_register(POWER_STAT, value);
    expect_register(STAT_COUNT, case_symbols, 32'hFFFF_FFFF,
                    "STAT_COUNT, one phase 3 for every symbol sent");
  endtask

  // Every status register that the model keeps, against its value at the end of the case
  task automatic check_model_status();
    foreach (status_words[index]) begin
      expect_register(status_words[index][41:32], status_words[index][31:0], 32'hFFFF_FFFF,
                      "status register at the end of the case, against the model");
    end
    stop_on_error();
  endtask

  // A sample 47 cycles after the last one is dropped and flagged.
  task automatic check_spacing_rule();
    u_west.send_pair(47);
    expect_register(FRONTEND_STATUS, 32'h1, 32'h1,
                    "FRONTEND_STATUS.spacing_error after samples 47 cycles apart");
    write_register(FRONTEND_STATUS, 32'h0);
    expect_register(FRONTEND_STATUS, 32'h1, 32'h1, "spacing_error after a write of 0");
    write_register(FRONTEND_STATUS, 32'h1);
    expect_register(FRONTEND_STATUS, 32'h0, 32'h1, "spacing_error after a write of 1");
  endtask

  // The sample-clock offset of mode_c must have moved the FFT window.
  task automatic check_window_steps();
    logic [31:0] timing;
    read_register(TIMING_STATUS, timing);
    note($sformatf("window shift %0d samples since the restart", $signed(timing[27:16])));
    if (timing[27:16] == 12'd0) begin
      fail("TIMING_STATUS.window_shift is 0, so no window step was taken");
    end
  endtask

  // Acquisition and frame lock, both enabled, and no other event but the
  // statistics of the symbols taken
  task automatic check_lock_events();
    if (host_irq !== 1'b1) begin
      fail("host_irq low after acquisition and frame lock with both enabled");
    end
    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_STATISTICS |
                    (frame_start_set ? IRQ_FRAME_START : 32'h0), IRQ_ALL,
                    "IRQ_STATUS at the end of the case");
  endtask

  function automatic int first_frame_symbol();
    for (int symbol = 0; symbol < case_symbols; symbol++) begin
      if (u_east.expected[symbol * CARRIERS[case_mode]][0]) begin
        return symbol;
      end
    end
    return -1;
  endfunction

  // The next frame start on the east port, with frame_start enabled alone. FRAME_COUNT
  // counts up 37 cycles before the carrier is presented, which is 38 before the first
  // edge that sees car_valid, and host_irq must rise within five reg_clk cycles after
  // that cycle. One core_clk cycle is allowed either side for where the count starts.
  task automatic check_frame_start(input int frames_before, input logic [31:0] enables);
    int seen = u_east.frame_starts;
    realtime count_ns;

    write_register(IRQ_ENABLE, IRQ_FRAME_START);
    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_STATISTICS, 32'hFFFF_FFFF,
                    "IRQ_STATUS before the frame start");
    expect_register(FRAME_COUNT, frames_before, 32'hFFFF, "FRAME_COUNT before the frame start");
    if (host_irq !== 1'b0) begin
      fail("host_irq high before the frame start, with frame_start enabled alone");
    end
    stop_on_error();

    while (u_east.frame_starts == seen && error_count == 0) begin
      @(u_east.carrier_taken);
    end
    count_ns = u_east.frame_start_ns - 38 * core_period_ns;
    if (host_irq !== 1'b1) begin
      fail("host_irq low at car_frame_start, with frame_start enabled alone");
    end else if (irq_rise_ns <= count_ns - core_period_ns ||
                 irq_rise_ns > count_ns + 2 * core_period_ns + 5 * REG_PERIOD_NS) begin
      fail($sformatf("host_irq rose %0.1f ns after FRAME_COUNT counted up, outside -%0.1f to %0.1f ns",
                     irq_rise_ns - count_ns, core_period_ns,
                     2 * core_period_ns + 5 * REG_PERIOD_NS));
    end
    note($sformatf("frame start: host_irq rose %0.1f ns after FRAME_COUNT counted up",
                   irq_rise_ns - count_ns));
    expect_register(FRAME_COUNT, frames_before + 1, 32'hFFFF, "FRAME_COUNT after the frame start");
    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_FRAME_START | IRQ_STATISTICS,
                    32'hFFFF_FFFF, "IRQ_STATUS after the frame start");
    frame_start_set = 1'b1;

    // a write of 0 leaves it, and without its enable it raises no interrupt
    write_register(IRQ_STATUS, 32'h0);
    expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_FRAME_START | IRQ_STATISTICS,
                    32'hFFFF_FFFF, "IRQ_STATUS.frame_start after a write of 0");
    write_register(IRQ_ENABLE, IRQ_ALL & ~(IRQ_FRAME_START | IRQ_ACQUIRED | IRQ_FRAME_LOCKED |
                                           IRQ_STATISTICS));
    reg_cycles(5);
    if (host_irq !== 1'b0) begin
      fail("host_irq high with IRQ_STATUS.frame_start set but not enabled");
    end
    write_register(IRQ_ENABLE, enables);
    stop_on_error();
  endtask

  // Runs in parallel with the stream of a case that sends a frame start.
  task automatic frame_start_in_case();
    int first = first_frame_symbol();
    while (u_east.symbol < first - 1 && error_count == 0) begin
      @(u_east.carrier_taken);
    end
    check_frame_start(0, IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
  endtask

  // Zero samples after the case until the next frame start has been sent. The frame
  // lock is kept to the next restart, so the schedule goes on without a signal.
  task automatic frame_start_after_case(input logic [31:0] enables);
    int fill = (FRAME_SYMBOLS[case_mode] + PILOT_PERIOD[case_mode] + 1) * SYMBOL_SAMPLES[case_mode];

    note("zero samples after the case, to the next frame start");
    u_east.comparing = 1'b0;
    u_west.append_zeros(fill);
    watchdog_cycles = cycle + longint'(fill) * info[6] + 200_000;
    fork
      u_west.send_all();
      begin
        check_frame_start(case_frames, enables);
        u_west.stop();
      end
    join
  endtask

  // Cleared by a write of 1 after a restart, which must have kept it
  task automatic clear_frame_start();
    expect_register(IRQ_STATUS, frame_start_set ? IRQ_FRAME_START : 32'h0, IRQ_FRAME_START,
                    "IRQ_STATUS.frame_start kept over the restart");
    write_register(IRQ_STATUS, IRQ_FRAME_START);
    expect_register(IRQ_STATUS, 32'h0, IRQ_FRAME_START, "IRQ_STATUS.frame_start after a write of 1");
    frame_start_set = 1'b0;
  endtask

  // A core reset clears frame_start, statistics and their enables, and host_irq falls.
  task automatic check_frame_start_reset();
    write_register(IRQ_ENABLE, IRQ_FRAME_START | IRQ_STATISTICS);
    reg_cycles(5);
    if (host_irq !== 1'b1) begin
      fail("host_irq low with IRQ_STATUS.frame_start and statistics set and enabled");
    end
    @(posedge reg_clk);
    #(2.0);
    core_rst_n = 1'b0;
    for (int count = 1; count <= 6; count++) begin
      @(posedge reg_clk);
      #(1.0);
      if (count >= 4 && host_irq !== 1'b0) begin
        fail($sformatf("host_irq still high %0d reg_clk cycles into the core reset", count));
        break;
      end
    end
    @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b1;
    frame_start_set = 1'b0;
    expect_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF,
                    "IRQ_STATUS after a core reset with frame_start and statistics set");
    expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a core reset");
    reg_cycles(5);
    if (host_irq !== 1'b0) begin
      fail("host_irq high after the core reset");
    end
  endtask

  // DELAY_STAT takes its result, and IRQ_STATUS.statistics its event, in the
  // core_clk cycle that begins this many edges after the transfer of the last
  // sample of s + P (the specification's Statistics event). The interrupt
  // request rises two edges after that cycle begins, and host_irq at the third
  // reg_clk edge after the request (the specification's Interrupt timing).
  localparam int STATISTICS_CYCLES [5] = '{13428, 8190, 12242, 6610, 6438};

  // A write is aimed only where its request flag's reg_clk edge falls at least
  // this far from every core_clk edge.
  localparam real AIM_MARGIN_NS = 0.1;

  function automatic realtime reg_edge_after(input realtime time_ns);
    realtime first_ns = REG_PHASE_NS + REG_PERIOD_NS / 2.0;
    real edges = $floor((time_ns - first_ns) / REG_PERIOD_NS) + 1.0;
    return first_ns + (edges < 0.0 ? 0.0 : edges) * REG_PERIOD_NS;
  endfunction

  // Start of the event cycle of output symbol s, once its release sample is sent
  function automatic realtime statistics_event_ns(input int symbol);
    return u_west.sent_ns[u_east.release_sample[symbol]] + STATISTICS_CYCLES[case_mode] * u_west.period_ns;
  endfunction

  function automatic realtime statistics_rise_ns(input realtime event_ns);
    return reg_edge_after(event_ns + 2 * u_west.period_ns) + 2 * REG_PERIOD_NS;
  endfunction

  // The reg_clk edge after which host_req must rise for a write to be made in
  // the core_clk cycle that begins at landing_ns. The request flag rises two
  // reg_clk edges later, and the write is made in the cycle that begins at the
  // fourth core_clk edge after the flag (the specification's Interrupt timing).
  // 0 when no reg_clk edge lies clear of the core_clk edges around it.
  function automatic realtime aim_edge_ns(input realtime landing_ns);
    realtime period = u_west.period_ns;
    realtime flag_ns = reg_edge_after(landing_ns - 4 * period);
    if (flag_ns < landing_ns - 4 * period + AIM_MARGIN_NS ||
        flag_ns > landing_ns - 3 * period - AIM_MARGIN_NS) begin
      return 0.0;
    end
    return flag_ns - 2 * REG_PERIOD_NS;
  endfunction

  function automatic bit same_time(input realtime first_ns, input realtime second_ns);
    return first_ns - second_ns < 0.001 && second_ns - first_ns < 0.001;
  endfunction

  int statistics_timed = 0;
  int clears_in_event = 0;
  int clears_after_event = 0;

  // One statistics event, with statistics enabled alone and clear before it. A
  // clearing write goes into the event's own cycle, where the event must win,
  // or, if the bit may be left clear, into the cycle after, where it must clear
  // the bit. Each is tried in turn, the cycle after first when asked, and is
  // placed where a reg_clk edge allows it. host_irq must rise exactly at the
  // predicted reg_clk edge, and after a clear in the cycle after only if a
  // reg_clk edge sees the one-cycle request.
  task automatic check_statistics_event(input int symbol, input bit may_clear, input bit after_first,
                                        output bit set);
    realtime event_ns = statistics_event_ns(symbol);
    realtime rise_ns = statistics_rise_ns(event_ns);
    realtime rise_before = irq_rise_ns;
    realtime period = u_west.period_ns;
    realtime aim_ns = 0.0;
    int aim = -1;
    bit placed = 1'b0;
    bit rises;
    string what;

    for (int choice = 0; choice <= int'(may_clear) && aim < 0; choice++) begin
      int offset = (may_clear && after_first) ? 1 - choice : choice;
      aim_ns = aim_edge_ns(event_ns + offset * period);
      if (aim_ns != 0.0) begin
        aim = offset;
      end
    end
    if (aim >= 0) begin
      u_host.write_at(aim_ns, IRQ_STATUS, IRQ_STATISTICS, placed);
      if (!placed) begin
        note($sformatf("statistics of symbol %0d: the port was busy, so no clearing write was placed",
                       symbol));
        aim = -1;
      end
    end
    if ($realtime < rise_ns + 1.0) begin
      #(rise_ns + 1.0 - $realtime);
    end

    rises = aim != 1 || reg_edge_after(event_ns + 2 * period) < event_ns + 3 * period;
    what = "";
    if (aim == 0) begin
      what = " with a clearing write in the event's cycle";
    end else if (aim == 1) begin
      what = " with a clearing write in the cycle after";
    end
    if (rises && same_time(irq_rise_ns, rise_before)) begin
      fail($sformatf("statistics of symbol %0d%s: host_irq still low at %0.3f ns, where it must rise (event cycle from %0.3f ns)",
                     symbol, what, rise_ns, event_ns));
    end else if (rises && !same_time(irq_rise_ns, rise_ns)) begin
      fail($sformatf("statistics of symbol %0d%s: host_irq rose at %0.3f ns, expected at %0.3f ns (event cycle from %0.3f ns)",
                     symbol, what, irq_rise_ns, rise_ns, event_ns));
    end else if (!rises && !same_time(irq_rise_ns, rise_before)) begin
      fail($sformatf("statistics of symbol %0d%s: host_irq rose at %0.3f ns, though no reg_clk edge sees the request",
                     symbol, what, irq_rise_ns));
    end
    note($sformatf("statistics of symbol %0d: event cycle from %0.3f ns, host_irq %s%s", symbol, event_ns,
                   rises ? $sformatf("rose at %0.3f ns", rise_ns) : string'("stayed low"), what));
    statistics_timed++;
    clears_in_event += int'(aim == 0);
    clears_after_event += int'(aim == 1);
    set = aim != 1;
  endtask

  // Each output symbol's statistics event in turn, cleared after each but the
  // last. Odd symbols try the clearing write in the cycle after the event first.
  task automatic time_statistics(input int symbol, input bit last);
    logic [31:0] status;
    bit set;

    u_west.wait_sample(int'(u_east.release_sample[symbol]));
    if (host_irq !== 1'b0) begin
      fail($sformatf("host_irq high ahead of the statistics of symbol %0d, with statistics enabled alone",
                     symbol));
    end
    check_statistics_event(symbol, !last, symbol % 2 == 1, set);
    read_register(IRQ_STATUS, status);
    if (status[7] !== set) begin
      fail($sformatf("IRQ_STATUS 0x%08h after the statistics of symbol %0d, statistics expected %0d",
                     status, symbol, set));
    end
    if (!last) begin
      if (status[7]) begin
        write_register(IRQ_STATUS, IRQ_STATISTICS);
      end
      reg_cycles(5);
      if (host_irq !== 1'b0) begin
        fail($sformatf("host_irq high after the statistics of symbol %0d were cleared", symbol));
      end
    end
  endtask

  // The first statistics interrupt after a restart, with statistics enabled alone
  // from before CONTROL.enable. The restart loads DELAY_STAT with 0, which is no
  // event. Until its predicted cycle no statistic may be loaded and neither the
  // bit nor host_irq may be seen. Then host_irq must rise at its reg_clk edge, and
  // all three statistics of the run must be in place.
  localparam realtime STATISTICS_POLL_GAP_NS = 5000.0;

  task automatic statistics_after_restart(input logic [31:0] enables);
    logic [31:0] count;
    logic [31:0] delay;
    logic [31:0] status;
    logic [31:0] value;
    realtime stop_ns = 0.0;
    int first_release = int'(u_east.release_sample[0]);
    int polls = 0;
    bit irq;
    bit set;

    expect_register(IRQ_ENABLE, IRQ_STATISTICS, 32'hFFFF_FFFF, "IRQ_ENABLE over the restart");
    if (host_irq !== 1'b0) begin
      fail("host_irq high after the restart, with statistics enabled alone and clear");
    end

    // The event's cycle is known once the first release sample has been sent, and
    // the polls end early enough to leave the port free for the aimed write.
    while ((stop_ns == 0.0 || $realtime < stop_ns) && error_count == 0) begin
      if (stop_ns == 0.0 && u_west.next_sample > first_release) begin
        stop_ns = statistics_event_ns(0) - STATISTICS_POLL_GAP_NS;
      end
      reg_cycles(100);
      polls++;
      irq = host_irq;
      read_register(STAT_COUNT, count);
      read_register(DELAY_STAT, delay);
      read_register(IRQ_STATUS, status);
      if (count != 0 || delay != 0) begin
        fail($sformatf("STAT_COUNT %0d and DELAY_STAT 0x%08h before the first statistics event", count, delay));
      end
      if ((status & ~(IRQ_ACQUIRED | IRQ_FRAME_LOCKED)) != 0 || irq) begin
        fail($sformatf("IRQ_STATUS 0x%08h and host_irq %b before the first statistics event", status, irq));
      end
    end
    stop_on_error();

    check_statistics_event(0, 1'b0, 1'b0, set);
    note($sformatf("statistics: first event after the restart timed after %0d polls", polls));

    // all three statistics of the run are in place
    expect_register(IRQ_STATUS, IRQ_STATISTICS, IRQ_STATISTICS, "IRQ_STATUS.statistics after the first event");
    expect_register(STAT_COUNT, 32'd1, 32'hFFFF_FFFF, "STAT_COUNT at the first statistics interrupt");
    foreach (STATISTICS[index]) begin
      read_register(STATISTICS[index], value);
      if (value == 0) begin
        fail($sformatf("statistics register 0x%03h still 0 at the first statistics interrupt",
                       STATISTICS[index]));
      end
    end
    write_register(IRQ_ENABLE, enables);
    stop_on_error();
  endtask

  // One mode from reset to its last expected symbol
  task automatic run_mode(input string name);
    mode_case(name, 1'b1, 1'b0);
    $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
  endtask

  // A mode case from reset, or from the idle state after an earlier case's flush,
  // in which case enable restarts the block in the new mode. With run_on, zero
  // samples follow the case up to the next frame start.
  task automatic mode_case(input string name, input bit from_reset, input bit run_on);
    load_case(name);
    if (from_reset) begin
      reset_block();
      frame_start_set = 1'b0;
      expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    end
    set_up(IRQ_STATISTICS);
    start_checking();
    enable_block();
    if (!from_reset && (run_on || case_frames > 0)) begin
      clear_frame_start();
    end
    fork
      stream_case();
      begin
        statistics_after_restart(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
        if (case_frames > 0) begin
          frame_start_in_case();
        end
      end
    join
    finish_case();
    check_lock_events();
    if (name == "mode_c") begin
      check_window_steps();
    end
    check_unit_status();
    check_model_status();
    check_counters();
    if (name == "mode_e") begin
      check_spacing_rule();
    end
    if (run_on) begin
      frame_start_after_case(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
    end
    flush_and_check();
  endtask

  // Core reset alone, from an event of the core_reset case. The first reset cuts a
  // write in mid-handshake; the second is short and is followed by a write in the
  // first reg_clk cycle after it ends.
  localparam logic [31:0] HELD_ENABLES = IRQ_OVERRUN | IRQ_COEF_ERROR | IRQ_RATE_ERROR;
  localparam logic [31:0] FIRST_ENABLES = IRQ_ACQUIRED | IRQ_FRAME_LOCKED;

  bit core_reset_seen = 1'b0;

  task automatic check_reset_values(input string what);
    expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, what);
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(MODE, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(STATUS, IDLE, 32'hFFFF_FFFF, what);
    expect_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(CLASS, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(SYMBOL_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(OUTPUT_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(DISCARD_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(COEF_ADDR, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(FRONTEND_CONTROL, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(FRONTEND_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(FRAME_CONTROL, 32'd112, 32'hFFFF_FFFF, what);
    expect_register(FRAME_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(LOOP_CONTROL, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(LOOP_GAINS, 32'h0003_100C, 32'hFFFF_FFFF, what);
    expect_register(NCO_INITIAL, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(TIMING_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(STAT_COUNT, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_images_kept();
    write_register(COEF_ADDR, 32'd0);
    for (int word = 0; word < 4; word++) begin
      expect_register(COEF_DATA, twiddle_image[word], 32'hFFFF_FFFF,
                      $sformatf("twiddle word %0d kept over the core reset", word));
    end
    write_register(COEF_ADDR, TAP_MEMORY | 32'd508);
    for (int word = 508; word < 512; word++) begin
      expect_register(COEF_DATA, tap_image[word], 32'hFFFF_FFFF,
                      $sformatf("tap word %0d kept over the core reset", word));
    end
  endtask

  // A write is timed first. The next one is cut by a core reset 0.5 ns before the
  // reg_clk edge two before the one at which its host_ack would be seen, where the
  // acknowledge is in the reg_clk synchronizer. Acknowledged during the reset, it
  // was made before it and is not made again. Otherwise it is made after it.
  localparam logic [31:0] LATE_ENABLES = IRQ_OVERRUN | IRQ_IDLE;

  task automatic cut_acknowledge();
    logic [31:0] data;
    bit acked;
    bit acked_in_reset;
    bit idle;
    int edges = 0;

    u_host.raise(1'b1, IRQ_ENABLE, FIRST_ENABLES);
    do begin
      @(posedge reg_clk);
      edges++;
    end while (host_ack !== 1'b1 && edges < 200);
    u_host.lower();
    u_host.await_idle(200, idle);
    if (edges < 4 || edges >= 200 || !idle) begin
      fail($sformatf("the timed write took %0d reg_clk edges to host_ack", edges));
      return;
    end

    note($sformatf("core reset while the acknowledge crosses, %0d edges after host_req", edges - 2));
    u_host.raise(1'b1, IRQ_ENABLE, LATE_ENABLES);
    reg_cycles(edges - 3);
    #(REG_PERIOD_NS - 0.5);
    core_rst_n = 1'b0;
    fork
      begin
        u_host.await_ack(200, acked, data);
        acked_in_reset = (core_rst_n === 1'b0);
        u_host.lower();
        u_host.await_idle(200, idle);
        if (!acked || !idle) begin
          fail("the write cut in its acknowledge did not complete");
        end
      end
      begin
        reg_cycles(6);
        @(posedge core_clk);
        #(1.0);
        core_rst_n = 1'b1;
      end
    join
    note($sformatf("the cut write was acknowledged %s the core reset",
                   acked_in_reset ? "during" : "after"));
    expect_register(IRQ_ENABLE, acked_in_reset ? 32'h0 : LATE_ENABLES, 32'hFFFF_FFFF,
                    acked_in_reset ? "write acknowledged during the core reset, not made again" :
                                     "write acknowledged after the core reset, made then");
  endtask

  // Writes held over core resets of four lengths, one reg_clk cycle apart. The core
  // then takes each request at a different count of reg_clk edges after it was
  // raised, so the port must hold host_write as it came, not just at one phase.
  localparam logic [31:0] HOLD_ENABLES [4] = '{IRQ_OVERRUN, IRQ_IDLE | IRQ_RATE_ERROR,
                                               IRQ_COEF_ERROR, IRQ_IDLE};

  task automatic hold_over_resets();
    logic [31:0] data;
    for (int index = 0; index < 4; index++) begin
      u_host.raise(1'b1, IRQ_ENABLE, HOLD_ENABLES[index]);
      @(posedge reg_clk);
      #(2.0);
      core_rst_n = 1'b0;
      reg_cycles(6 + index);
      @(posedge core_clk);
      #(1.0);
      core_rst_n = 1'b1;
      u_host.complete(1'b1, IRQ_ENABLE, data);
      expect_register(IRQ_ENABLE, HOLD_ENABLES[index], 32'hFFFF_FFFF,
                      $sformatf("write held over a core reset of %0d reg_clk cycles", 6 + index));
    end
  endtask

  task automatic core_reset_event(input int at);
    logic [31:0] data;
    bit irq_before;

    note($sformatf("core reset after sample %0d, %s", at,
                   u_east.in_symbol ? "in the middle of a symbol's readout" :
                                      "between readouts"));
    core_reset_seen = 1'b1;
    irq_before = host_irq;
    u_host.raise(1'b1, IRQ_ENABLE, HELD_ENABLES);
    @(posedge reg_clk);
    #(2.0);
    if (host_ack !== 1'b0) begin
      fail("host_ack high one cycle after host_req rose");
    end
    core_rst_n = 1'b0;
    #(0.5);
    if (smp_ready !== 1'b0 || car_valid !== 1'b0) begin
      fail($sformatf("smp_ready %b and car_valid %b did not fall at once at the core reset",
                     smp_ready, car_valid));
    end

    // host_irq falls within four reg_clk cycles, and the access waits
    for (int count = 1; count <= 40; count++) begin
      @(posedge reg_clk);
      #(1.0);
      if (count >= 4 && host_irq !== 1'b0) begin
        fail($sformatf("host_irq still high %0d reg_clk cycles into the core reset", count));
        break;
      end
      if (host_ack !== 1'b0) begin
        fail("host_ack rose while the core was in reset");
        break;
      end
    end
    if (!irq_before) begin
      note("host_irq was low before the core reset, so its fall was not seen");
    end
    stop_on_error();

    @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b1;
    u_east.quiet = 1'b1;
    u_host.complete(1'b1, IRQ_ENABLE, data);
    expect_register(IRQ_ENABLE, HELD_ENABLES, 32'hFFFF_FFFF,
                    "write held over the core reset and made after it");
    hold_over_resets();

    // short reset, then an access in the first reg_clk cycle after it
    write_register(COEF_ADDR, TAP_MEMORY | 32'h0A5);
    @(posedge reg_clk);
    #(2.0);
    core_rst_n = 1'b0;
    reg_cycles(3);
    @(posedge reg_clk);
    #(2.0);
    core_rst_n = 1'b1;
    u_host.access_now(1'b1, IRQ_ENABLE, FIRST_ENABLES, data);
    expect_register(IRQ_ENABLE, FIRST_ENABLES, 32'hFFFF_FFFF,
                    "write in the first cycle after the core reset");
    cut_acknowledge();
    write_register(IRQ_ENABLE, 32'h0);
    check_reset_values("register after the core reset");
    check_images_kept();
    stop_on_error();

    // the case goes on from a new set-up
    set_up(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
    u_east.quiet = 1'b0;
    start_checking();
    enable_block();
  endtask

  task automatic run_core_reset();
    load_case("core_reset");
    reset_block();
    set_up(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);

    // the carriers before the reset follow the port rules only
    u_east.restart();
    enable_block();
    stream_case();
    if (!core_reset_seen) begin
      fail("the core_reset case has no core reset event");
    end
    finish_case();
    check_model_status();
    check_counters();
    check_restart_while_running();
    flush_and_check();
  endtask

  // CONTROL.restart written while running: a flush, then a restart
  task automatic check_restart_while_running();
    logic [31:0] symbols;
    logic [31:0] outputs;
    read_register(SYMBOL_COUNT, symbols);
    read_register(OUTPUT_COUNT, outputs);
    write_register(CONTROL, ENABLE | RESTART);
    expect_register(CONTROL, ENABLE, 32'hFFFF_FFFF, "CONTROL after restart was written");
    wait_idle_event(100_000);
    expect_register(STATUS, RUNNING | (case_mode << 8), RUNNING | IDLE | 32'h700,
                    "STATUS after the restart that followed the flush");
    expect_register(SYMBOL_COUNT, 32'h0, 32'hFFFF, "SYMBOL_COUNT after the restart");
    expect_register(OUTPUT_COUNT, 32'h0, 32'hFFFF, "OUTPUT_COUNT after the restart");
    expect_register(DISCARD_COUNT, symbols[15:0] - outputs[15:0], 32'hFFFF,
                    "DISCARD_COUNT kept over the restart");
    if (smp_ready !== 1'b1) begin
      fail("smp_ready low after the restart that followed the flush");
    end
    stop_on_error();
  endtask

  // Register port reset alone, in mid-traffic: once while an access waits for its
  // acknowledge and once after host_ack has risen. Processing must go on bit-exact.
  localparam logic [31:0] CUT_ENABLES = IRQ_OVERRUN | IRQ_FRAME_LOCKED | IRQ_RATE_ERROR;
  localparam logic [31:0] IGNORED_ENABLES = IRQ_COEF_ERROR;
  localparam logic [31:0] ACKED_ENABLES = IRQ_IDLE | IRQ_ACQUIRED | IRQ_FRAME_LOCKED |
                                          IRQ_FRAME_START;
  localparam logic [31:0] CORE_CUT_ENABLES = IRQ_ACQUIRED | IRQ_FRAME_LOCKED | IRQ_COEF_ERROR;

  // Waits for the middle of a readout, or goes on at once when none is left.
  task automatic wait_mid_symbol();
    while (!(u_east.in_symbol && u_east.carrier >= CARRIERS[case_mode] / 4) &&
           u_east.symbols_done < case_symbols && error_count == 0) begin
      @(u_east.carrier_taken);
    end
    if (!u_east.in_symbol) begin
      note("no readout left, so the reset falls between readouts");
    end
  endtask

  // Once back, host_irq must stay high, because the interrupt is still pending.
  task automatic irq_returns(input string what);
    int back = 0;
    for (int count = 1; count <= 8; count++) begin
      @(posedge reg_clk);
      #(1.0);
      if (back == 0 && host_irq === 1'b1) begin
        back = count;
      end else if (back != 0 && host_irq !== 1'b1) begin
        fail($sformatf("host_irq back in reg_clk cycle %0d %s, low again in cycle %0d",
                       back, what, count));
        return;
      end
    end
    if (back == 0 || back > 5) begin
      fail($sformatf("host_irq not back within five reg_clk cycles %s", what));
    end
  endtask

  task automatic run_reg_reset();
    logic [31:0] earlier [4];
    logic [31:0] later [4];
    logic [9:0] kept [4] = '{CONTROL, MODE, CLASS, COEF_ADDR};
    logic [31:0] data;
    bit acked;

    load_case("reg_reset");
    reset_block();
    set_up(IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
    start_checking();
    enable_block();
    fork
      stream_case();
      begin
        for (int index = 0; index < 4; index++) begin
          read_register(kept[index], earlier[index]);
        end

        // reset while the write waits for its acknowledge
        wait_mid_symbol();
        if (host_irq !== 1'b1) begin
          fail("host_irq low after acquisition and frame lock with both enabled");
        end
        note("reg reset while a write waits for host_ack");
        u_host.raise(1'b1, IRQ_ENABLE, CUT_ENABLES);
        @(posedge reg_clk);
        #(2.0);
        reg_rst_n = 1'b0;
        u_host.abandon();
        #(0.5);
        if (host_ack !== 1'b0 || host_irq !== 1'b0) begin
          fail($sformatf("host_ack %b and host_irq %b did not fall at once at the reg reset",
                         host_ack, host_irq));
        end

        // a request made during the reset is ignored
        @(posedge reg_clk);
        #(2.0);
        u_host.drive_request(1'b1, IRQ_ENABLE, IGNORED_ENABLES);
        reg_cycles(6);
        #(2.0);
        u_host.abandon();
        reg_cycles(2);

        // a read in the first cycle after the reset, and host_irq back within five
        @(posedge reg_clk);
        #(2.0);
        reg_rst_n = 1'b1;
        fork
          u_host.access_now(1'b0, IRQ_ENABLE, 32'h0, data);
          irq_returns("after the reg reset");
        join
        if (data !== (IRQ_ACQUIRED | IRQ_FRAME_LOCKED) && data !== CUT_ENABLES) begin
          fail($sformatf("IRQ_ENABLE 0x%08h after a write of 0x%08h was cut, expected it or 0x%08h",
                         data, CUT_ENABLES, IRQ_ACQUIRED | IRQ_FRAME_LOCKED));
        end
        write_register(IRQ_ENABLE, IRQ_ACQUIRED | IRQ_FRAME_LOCKED);

        // reset after host_ack has risen
        wait_mid_symbol();
        note("reg reset after host_ack rose");
        u_host.raise(1'b1, IRQ_ENABLE, ACKED_ENABLES);
        u_host.await_ack(200, acked, data);
        if (!acked) begin
          fail("no host_ack for the write before the second reg reset");
        end
        #(2.0);
        reg_rst_n = 1'b0;
        u_host.abandon();
        #(0.5);
        if (host_ack !== 1'b0) begin
          fail("host_ack did not fall at once at the reg reset");
        end
        reg_cycles(3);
        @(posedge reg_clk);
        #(2.0);
        reg_rst_n = 1'b1;
        expect_register(IRQ_ENABLE, ACKED_ENABLES, 32'hFFFF_FFFF,
                        "write acknowledged before the reg reset");
        write_register(IRQ_ENABLE, IRQ_ACQUIRED | IRQ_FRAME_LOCKED);

        // reset 0.5 ns before a core_clk edge while the core makes the write. Four
        // reg_clk edges after host_req the request has crossed, and the access
        // itself takes five core_clk cycles.
        wait_mid_symbol();
        note("reg reset just before a core_clk edge while the core makes a write");
        u_host.raise(1'b1, IRQ_ENABLE, CORE_CUT_ENABLES);
        reg_cycles(4);
        @(posedge core_clk);
        #(core_period_ns - 0.5);
        reg_rst_n = 1'b0;
        u_host.abandon();
        reg_cycles(4);
        @(posedge reg_clk);
        #(2.0);
        reg_rst_n = 1'b1;
        read_register(IRQ_ENABLE, data);
        if (data !== (IRQ_ACQUIRED | IRQ_FRAME_LOCKED) && data !== CORE_CUT_ENABLES) begin
          fail($sformatf("IRQ_ENABLE 0x%08h after a write of 0x%08h was cut in the core, expected it or 0x%08h",
                         data, CORE_CUT_ENABLES, IRQ_ACQUIRED | IRQ_FRAME_LOCKED));
        end
        write_register(IRQ_ENABLE, IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
        for (int index = 0; index < 4; index++) begin
          read_register(kept[index], later[index]);
          if (later[index] !== earlier[index]) begin
            fail($sformatf("register 0x%03h changed from 0x%08h to 0x%08h over the reg resets",
                           kept[index], earlier[index], later[index]));
          end
        end
      end
    join
    stop_on_error();

    // enable set again during the flush: the flush ends, then the block restarts
    core_cycles(200);
    write_register(CONTROL, 32'h0);
    expect_register(STATUS, 32'h0, RUNNING | IDLE, "STATUS during the flush");
    write_register(CONTROL, ENABLE);
    finish_case();
    wait_idle_event(100_000);
    expect_register(STATUS, RUNNING | (case_mode << 8), RUNNING | IDLE | 32'h700,
                    "STATUS after a flush with enable set again");
    expect_register(SYMBOL_COUNT, 32'h0, 32'hFFFF, "SYMBOL_COUNT after the restart");
    expect_register(OUTPUT_COUNT, 32'h0, 32'hFFFF, "OUTPUT_COUNT after the restart");
    check_discard_at_least(PILOT_PERIOD[case_mode]);
  endtask

  // Polls IRQ_STATUS until the flush has ended
  task automatic wait_idle_event(input int limit_cycles);
    logic [31:0] status;
    longint start = cycle;
    do begin
      read_register(IRQ_STATUS, status);
    end while (!status[1] && cycle - start < limit_cycles && error_count == 0);
    if (!status[1]) begin
      fail($sformatf("IRQ_STATUS.idle not set %0d cycles after the flush started", limit_cycles));
    end
  endtask

  task automatic check_discard_at_least(input int least);
    logic [31:0] discarded;
    read_register(DISCARD_COUNT, discarded);
    if (discarded[15:0] < least) begin
      fail($sformatf("DISCARD_COUNT %0d, under the %0d symbols of one pilot period",
                     discarded[15:0], least));
    end
  endtask

  task automatic wait_status(input logic [31:0] bits);
    logic [31:0] status;
    do begin
      reg_cycles(100);
      read_register(STATUS, status);
    end while ((status & bits) != bits && error_count == 0);
  endtask

  // Every address that holds no register is written with ones and must read 0,
  // and the writable registers must keep their values. This catches a decoder
  // that lets any address bit alias another register.
  localparam int KEPT_COUNT = 10;

  function automatic bit register_at(input int address);
    return (address <= 'h006) || (address >= 'h008 && address <= 'h00C) ||
           (address == 'h010) || (address == 'h011) ||
           (address >= 'h020 && address <= 'h026) || (address >= 'h030 && address <= 'h03D);
  endfunction

  task automatic sweep_empty_addresses();
    logic [9:0] kept [KEPT_COUNT] = '{CONTROL, MODE, IRQ_ENABLE, CLASS, COEF_ADDR, FRONTEND_CONTROL,
                                     FRAME_CONTROL, LOOP_CONTROL, LOOP_GAINS, NCO_INITIAL};
    logic [31:0] earlier [KEPT_COUNT];
    logic [31:0] data;
    int wrong = 0;

    for (int index = 0; index < KEPT_COUNT; index++) begin
      read_register(kept[index], earlier[index]);
    end
    for (int address = 0; address < 1024; address++) begin
      if (!register_at(address)) begin
        write_register(10'(address), 32'hFFFF_FFFF);
        read_register(10'(address), data);
        if (data !== 32'h0) begin
          if (wrong == 0) begin
            fail($sformatf("address 0x%03h holds no register but read 0x%08h", address, data));
          end
          wrong++;
        end
      end
    end
    for (int index = 0; index < KEPT_COUNT; index++) begin
      expect_register(kept[index], earlier[index], 32'hFFFF_FFFF,
                      "register after ones were written to every empty address");
    end
  endtask

  // Requests that meet on one register or resource, each with the outcome that the
  // interface document gives
  task automatic run_host_order();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] class_value;
    int other_mode;

    load_case("host_order");
    reset_block();
    set_up(IRQ_COEF_ERROR);
    start_checking();
    enable_block();
    read_register(CLASS, class_value);
    fork
      stream_case();
      begin
        // after frame lock, so that every event but coef_error has happened, and
        // before the last schedule, which the flush below needs in flight
        wait_status(FRAME_LOCKED);

        // addresses with no register, read-only registers and unlisted bits
        sweep_empty_addresses();
        write_register(ID, 32'h0);
        expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        read_register(OUTPUT_COUNT, first);
        write_register(OUTPUT_COUNT, first + 32'h100);
        read_register(OUTPUT_COUNT, second);
        if (second[15:0] - first[15:0] > 1) begin
          fail($sformatf("OUTPUT_COUNT went from %0d to %0d over a write", first, second));
        end
        write_register(IRQ_ENABLE, 32'hFFFF_FF00 | IRQ_STATISTICS | IRQ_FRAME_START | IRQ_COEF_ERROR);
        expect_register(IRQ_ENABLE, IRQ_STATISTICS | IRQ_FRAME_START | IRQ_COEF_ERROR, 32'hFFFF_FFFF,
                        "IRQ_ENABLE unlisted bits");
        write_register(IRQ_ENABLE, IRQ_FRAME_START | IRQ_COEF_ERROR);
        write_register(CLASS, 32'hFFFF_FFF0 | class_value);
        expect_register(CLASS, class_value, 32'hFFFF_FFFF, "CLASS unlisted bits");
        write_register(COEF_ADDR, 32'hFFFF_FFFF);
        expect_register(COEF_ADDR, 32'h0001_01FF, 32'hFFFF_FFFF, "COEF_ADDR unlisted bits");

        // MODE while running waits for the next restart, and 5 to 7 are ignored
        other_mode = (case_mode + 1) % 5;
        write_register(MODE, other_mode);
        expect_register(MODE, other_mode, 32'hFFFF_FFFF, "MODE written while running");
        expect_register(STATUS, case_mode << 8, 32'h700, "STATUS.mode after MODE was written");
        write_register(MODE, 32'd7);
        expect_register(MODE, other_mode, 32'hFFFF_FFFF, "MODE after a write of 7");
        write_register(MODE, case_mode);

        // COEF_DATA while running is refused and flagged
        write_register(COEF_ADDR, TAP_MEMORY | 32'd5);
        write_register(COEF_DATA, ~tap_image[5]);
        expect_register(COEF_ADDR, TAP_MEMORY | 32'd5, 32'hFFFF_FFFF,
                        "COEF_ADDR after a refused COEF_DATA write");
        expect_register(COEF_DATA, 32'h0, 32'hFFFF_FFFF, "COEF_DATA read while running");
        expect_register(COEF_ADDR, TAP_MEMORY | 32'd5, 32'hFFFF_FFFF,
                        "COEF_ADDR after a refused COEF_DATA read");
        expect_register(IRQ_STATUS, IRQ_COEF_ERROR, IRQ_COEF_ERROR,
                        "IRQ_STATUS.coef_error after a refused access");
        reg_cycles(5);
        if (host_irq !== 1'b1) begin
          fail("host_irq low with IRQ_STATUS.coef_error set and enabled");
        end

        // write one to clear, zero to leave
        write_register(IRQ_STATUS, 32'h0);
        expect_register(IRQ_STATUS, IRQ_COEF_ERROR | IRQ_ACQUIRED | IRQ_FRAME_LOCKED,
                        IRQ_ALL, "IRQ_STATUS after a write of 0");
        write_register(IRQ_STATUS, IRQ_COEF_ERROR);
        expect_register(IRQ_STATUS, IRQ_ACQUIRED | IRQ_FRAME_LOCKED, IRQ_ALL,
                        "IRQ_STATUS after coef_error was cleared");
        reg_cycles(5);
        if (host_irq !== 1'b0) begin
          fail("host_irq high five reg_clk cycles after the last enabled event was cleared");
        end
        write_register(IRQ_STATUS, IRQ_ACQUIRED);
        expect_register(IRQ_STATUS, IRQ_FRAME_LOCKED, IRQ_ALL,
                        "IRQ_STATUS after acquired was cleared");

        // Statistics are taken only once the pilot history is full after frame
        // lock, so none has been loaded yet and IRQ_STATUS.statistics is clear.
        expect_register(STAT_COUNT, 32'h0, 32'hFFFF_FFFF, "STAT_COUNT before the pilot history is full");
      end
    join
    stop_on_error();

    // restart written during a flush has no further effect
    core_cycles(200);
    write_register(CONTROL, 32'h0);
    write_register(CONTROL, RESTART);
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after restart during a flush");
    expect_register(STATUS, 32'h0, RUNNING | IDLE, "STATUS during the flush");
    finish_case();
    wait_idle_event(100_000);
    read_register(SYMBOL_COUNT, first);
    read_register(OUTPUT_COUNT, second);
    expect_register(DISCARD_COUNT, first[15:0] - second[15:0], 32'hFFFF, "DISCARD_COUNT");
    expect_register(OUTPUT_COUNT, case_symbols, 32'hFFFF, "OUTPUT_COUNT after the flush");
    reg_cycles(100);
    expect_register(STATUS, IDLE, RUNNING | IDLE, "STATUS after restart during a flush");
    if (smp_ready !== 1'b0) begin
      fail("smp_ready high after a flush with no restart");
    end

    // coefficient memories once idle: the refused write left no trace, and the address wraps
    write_register(COEF_ADDR, TAP_MEMORY | 32'd5);
    expect_register(COEF_DATA, tap_image[5], 32'hFFFF_FFFF, "tap word 5 after a refused write");
    expect_register(COEF_ADDR, TAP_MEMORY | 32'd6, 32'hFFFF_FFFF, "COEF_ADDR after a read");
    write_register(COEF_ADDR, 32'd511);
    expect_register(COEF_DATA, twiddle_image[511], 32'hFFFF_FFFF, "twiddle word 511");
    expect_register(COEF_DATA, twiddle_image[0], 32'hFFFF_FFFF, "twiddle word 0 after 511");
    expect_register(IRQ_STATUS, 32'h0, IRQ_COEF_ERROR, "IRQ_STATUS.coef_error while idle");
  endtask

  // Random car_ready stalls inside symbols, then one stall past the limit
  localparam int OVERRUN_READY_EDGE = 7;

  task automatic run_backpressure();
    int target;
    logic [31:0] status;
    longint edge_zero;

    load_case("backpressure");
    reset_block();
    set_up(IRQ_OVERRUN);
    start_checking();
    if (case_symbols < 3) begin
      fail($sformatf("backpressure needs at least 3 symbols, the case has %0d", case_symbols));
      finish_run();
    end
    target = case_symbols - 2;
    enable_block();
    u_east.ready_percent = 60;
    fork
      stream_case();
      begin
        while (u_east.symbol < target && error_count == 0) begin
          @(u_east.carrier_taken);
        end
        u_east.ready_percent = 100;
        u_east.ready_forced_low = 1'b1;
        u_east.cut_allowed = 1'b1;
        note($sformatf("car_ready held low from carrier %0d of symbol %0d", u_east.carrier, target));
        if (host_irq !== 1'b0) begin
          fail("host_irq high before the overrun");
        end

        // The readout must end before the last sample of s + P + 1. Edges count
        // from the one that transfers that sample, and from edge 25 on the cut
        // symbol must be off the port for good. car_ready is high at edge 7 alone.
        // The carrier taken there frees a place, and the carrier launched into it
        // starts its equalizer read in the very cycle of the overrun, which must
        // drop it. The carrier behind the taken one waits on the port to the cut.
        u_west.wait_sample(u_east.release_sample[target + 1]);
        @(posedge core_clk);
        edge_zero = u_east.accept_cycle[u_east.release_sample[target + 1]];
        while (u_east.cycle - edge_zero < 32) begin
          if (u_east.cycle - edge_zero > 24 && car_valid !== 1'b0) begin
            fail($sformatf("car_valid high at edge %0d after the last sample of s + P + 1",
                           u_east.cycle - edge_zero));
          end
          u_east.ready_forced_low = (u_east.cycle - edge_zero != OVERRUN_READY_EDGE - 1);
          @(posedge core_clk);
        end
        u_east.ready_forced_low = 1'b0;
        while (u_east.symbol == target && error_count == 0) begin
          @(u_east.carrier_taken);
          if (u_east.symbol == target) begin
            fail($sformatf("carrier %0d of the cut symbol %0d sent after edge 24",
                           u_east.carrier - 1, target));
          end
        end
        u_east.cut_allowed = 1'b0;
        expect_register(IRQ_STATUS, IRQ_OVERRUN, IRQ_OVERRUN, "IRQ_STATUS.overrun");
        expect_register(OVERRUN_COUNT, 32'd1, 32'hFFFF, "OVERRUN_COUNT");
        if (host_irq !== 1'b1) begin
          fail("host_irq low after an overrun with overrun enabled");
        end
        write_register(IRQ_STATUS, IRQ_OVERRUN);
        reg_cycles(5);
        if (host_irq !== 1'b0) begin
          fail("host_irq high five reg_clk cycles after overrun was cleared");
        end
      end
    join
    finish_case();
    if (u_east.cut_symbols != 1) begin
      fail($sformatf("%0d symbols were cut, expected the one held past the limit",
                     u_east.cut_symbols));
    end
    expect_register(OUTPUT_COUNT, case_symbols, 32'hFFFF, "OUTPUT_COUNT after the overrun");
    expect_register(OVERRUN_COUNT, 32'd1, 32'hFFFF, "OVERRUN_COUNT at the end");
  endtask

  // The mode_c case, with every sample gap drawn from 48 to PACING_MOST cycles and
  // with car_ready stalls. Loop updates follow symbols, not cycles, so the carriers
  // and the status must still match the case exactly. The case runs nowhere else
  // in the list, so this run also takes the interrupt checks of a mode run. While
  // it streams, statistics is enabled alone and every symbol's event is timed.
  localparam int PACING_MOST = 160;
  localparam logic [31:0] PACING_SEED = 32'h2545_F491;

  task automatic run_pacing();
    load_case("mode_c");
    u_west.pace(PACING_MOST, PACING_SEED);
    watchdog_cycles = cycle + longint'(case_samples) * PACING_MOST + 200_000;
    reset_block();
    set_up(IRQ_STATISTICS);
    start_checking();
    enable_block();
    u_east.ready_percent = 60;
    fork
      stream_case();
      for (int symbol = 0; symbol < case_symbols; symbol++) begin
        time_statistics(symbol, symbol == case_symbols - 1);
      end
    join
    finish_case();
    u_east.ready_percent = 100;
    note($sformatf("%0d statistics events timed, %0d with a clearing write in the event's cycle and %0d in the cycle after",
                   statistics_timed, clears_in_event, clears_after_event));
    write_register(IRQ_ENABLE, IRQ_ACQUIRED | IRQ_FRAME_LOCKED);
    reg_cycles(5);
    check_lock_events();
    check_window_steps();
    check_unit_status();
    check_model_status();
    check_counters();
    flush_and_check();
  endtask

  // The stretch of workload_c from the first carrier of its first symbol to the
  // last carrier of its last, in which the block receives steadily in mode C and
  // the port is quiet. Its ends are printed in whole ns inside the stretch.
  task automatic check_steady_window();
    realtime from_ns = u_east.first_symbol_ns;
    realtime to_ns = u_east.last_transfer_ns;
    if (request_rise_ns > from_ns || request_fall_ns > from_ns || host_req !== 1'b0) begin
      fail($sformatf("register access in the steady window of %s, %0.3f to %0.3f ns (host_req last rose at %0.3f ns)",
                     case_dir, from_ns, to_ns, request_rise_ns));
    end
    $display("FIGURE steady_from_ns %0d", longint'($ceil(from_ns)));
    $display("FIGURE steady_to_ns %0d", longint'($floor(to_ns)));
  endtask

  // All five modes in sequence, the first from reset and each later one after a
  // flush, a coefficient reload and a restart. The mode cases run here with the
  // checks of a mode run, so that each mode's acquisition and fill is simulated
  // once. workload_c, with the slow sample clock, runs with only the error events
  // enabled. Only mode_a sends a frame start, so every later case goes on with zero
  // samples to its next one.
  localparam logic [31:0] ERROR_ENABLES = IRQ_OVERRUN | IRQ_RATE_ERROR | IRQ_COEF_ERROR;

  task automatic run_workload();
    string segments [5] = '{"mode_a", "mode_b", "workload_c", "mode_d", "mode_e"};
    logic [31:0] kept;
    foreach (segments[index]) begin
      if (segments[index] != "workload_c") begin
        mode_case(segments[index], index == 0, index > 0);
      end else begin
        load_case(segments[index]);
        set_up(ERROR_ENABLES);
        start_checking();
        enable_block();
        clear_frame_start();
        stream_case();
        finish_case();
        check_steady_window();
        expect_register(IRQ_STATUS, IRQ_STATISTICS, IRQ_STATISTICS,
                        "IRQ_STATUS.statistics with only error events enabled");
        if (host_irq !== 1'b0) begin
          fail("host_irq high with only error events enabled");
        end
        check_unit_status();
        check_model_status();
        check_counters();
        frame_start_after_case(ERROR_ENABLES);
        flush_and_check();
      end
      // statistics is cleared for the next restart, and kept after the last
      // case for the core reset
      kept = (index == $size(segments) - 1) ? IRQ_STATISTICS : 32'h0;
      if (frame_start_set) begin
        kept |= IRQ_FRAME_START;
      end
      write_register(IRQ_STATUS, IRQ_ALL & ~(kept | IRQ_FRAME_START));
      expect_register(IRQ_STATUS, kept, 32'hFFFF_FFFF, "IRQ_STATUS after the other bits were cleared");
      reg_cycles(5);
      if (host_irq !== 1'b0) begin
        fail("host_irq high with only frame_start or statistics set, neither enabled");
      end
    end
    check_frame_start_reset();
    $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "mode_a";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    watchdog_cycles = 100_000;
    case (run_name)
      "mode_a", "mode_b", "mode_c", "mode_d", "mode_e": run_mode(run_name);
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "host_order": run_host_order();
      "backpressure": run_backpressure();
      "pacing": run_pacing();
      "workload": run_workload();
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    finish_run();
  end

endmodule
