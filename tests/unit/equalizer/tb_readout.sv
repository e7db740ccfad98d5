// Unit test of the readout phase: freq_wiener, equalizer and carrier_out against the model

module tb_readout #(
  parameter int WORD_WIDTH = 18
);

  import demod_pkg::*;

  localparam int MAX_CASES = 32;
  localparam int MAX_CARRIERS = 229;
  localparam int INFO_WORDS = 13;
  localparam int STORE_WORDS = 3 * 512;
  localparam int TIMEOUT = 200000;
  localparam logic [63:0] STALE_STORE = {4{16'h5a5a}};
  localparam logic [31:0] STALE_TAPS = {2{16'ha5a5}};

  // Case files
  string vectors;
  logic [31:0] info [1 + MAX_CASES * INFO_WORDS];
  logic [63:0] store_image [MAX_CASES * STORE_WORDS];
  logic [31:0] taps_image [MAX_CASES * 512];
  logic [66:0] expected [MAX_CASES * MAX_CARRIERS];

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // Sequencer side
  logic [2:0] mode = '0;
  logic [2:0] slot_out = '0;
  logic [1:0] delay_class = '0;
  logic       restart = 1'b0;
  logic       readout_start = 1'b0;
  logic       readout_abort = 1'b0;
  logic       output_enable = 1'b0;
  logic       frame_first = 1'b0;
  logic       car_ready = 1'b0;

  // Units
  logic                         cs_freq_read_enable;
  logic [1:0]                   cs_freq_bank;
  logic [8:0]                   cs_freq_address;
  logic                         cs_equalizer_read_enable;
  logic [1:0]                   cs_equalizer_bank;
  logic [8:0]                   cs_equalizer_address;
  logic [63:0]                  cs_read_data;
  logic                         taps_freq_enable;
  logic [8:0]                   taps_freq_address;
  logic [31:0]                  taps_read_data;
  logic [WORD_WIDTH-1:0]        multiplier_a_re;
  logic [WORD_WIDTH-1:0]        multiplier_a_im;
  logic [15:0]                  multiplier_b_re;
  logic [15:0]                  multiplier_b_im;
  logic                         multiplier_conjugate_b;
  logic signed [WORD_WIDTH+16:0] multiplier_p_re;
  logic signed [WORD_WIDTH+16:0] multiplier_p_im;
  logic                         carrier_launch;
  logic                         equalize_start;
  logic signed [15:0]           channel_re;
  logic signed [15:0]           channel_im;
  logic                         equalized_valid;
  logic [19:0]                  equalized_re;
  logic [19:0]                  equalized_im;
  logic [15:0]                  equalized_csi;
  logic                         east_credit;
  logic                         readout_done;
  logic                         car_valid;
  logic [19:0]                  car_i;
  logic [19:0]                  car_q;
  logic [15:0]                  car_csi;
  logic [8:0]                   car_index;
  logic                         car_symbol_start;
  logic                         car_frame_start;

  freq_wiener #(.WORD_WIDTH(WORD_WIDTH)) u_freq_wiener (
    .clk                                   (clk),
    .rst_n                                 (rst_n),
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
    .estimator_multiplier_freq_a_re        (multiplier_a_re),
    .estimator_multiplier_freq_a_im        (multiplier_a_im),
    .estimator_multiplier_freq_b_re        (multiplier_b_re),
    .estimator_multiplier_freq_b_im        (multiplier_b_im),
    .estimator_multiplier_freq_conjugate_b (multiplier_conjugate_b),
    .estimator_multiplier_p_re             (multiplier_p_re),
    .estimator_multiplier_p_im             (multiplier_p_im),
    .carrier_launch                        (carrier_launch),
    .equalize_start                        (equalize_start),
    .channel_re                            (channel_re),
    .channel_im                            (channel_im)
  );

  equalizer #(.WORD_WIDTH(WORD_WIDTH)) u_equalizer (
    .clk                      (clk),
    .rst_n                    (rst_n),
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
    .clk              (clk),
    .rst_n            (rst_n),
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

  // The estimator's multiplier, with this unit as its only client
  cmul #(.A_WIDTH(WORD_WIDTH), .B_WIDTH(16)) u_estimator_multiplier (
    .clk         (clk),
    .a_re        (multiplier_a_re),
    .a_im        (multiplier_a_im),
    .b_re        (multiplier_b_re),
    .b_im        (multiplier_b_im),
    .conjugate_b (multiplier_conjugate_b),
    .p_re        (multiplier_p_re),
    .p_im        (multiplier_p_im)
  );

  // Carrier store: data three cycles after the request, a marker when none was made
  int          case_number = 0;
  logic [63:0] store_stage [2];
  logic        store_read [2];
  logic        cs_read_enable;
  logic [1:0]  cs_bank;
  logic [8:0]  cs_address;

  assign cs_read_enable = cs_freq_read_enable | cs_equalizer_read_enable;
  assign cs_bank = cs_freq_bank | cs_equalizer_bank;
  assign cs_address = cs_freq_address | cs_equalizer_address;

  always @(posedge clk) begin
    store_read[0] <= cs_read_enable;
    store_stage[0] <= store_image[case_number * STORE_WORDS + int'(cs_bank) * 512 + int'(cs_address)];
    store_read[1] <= store_read[0];
    store_stage[1] <= store_stage[0];
    cs_read_data <= store_read[1] ? store_stage[1] : STALE_STORE;
  end

  // Tap memory: data two cycles after the request
  logic [31:0] taps_stage;
  logic        taps_read;

  always @(posedge clk) begin
    taps_read <= taps_freq_enable;
    taps_stage <= taps_image[case_number * 512 + int'(taps_freq_address)];
    taps_read_data <= taps_read ? taps_stage : STALE_TAPS;
  end

  // Failures
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 10) begin
      $display("FAIL case %0d: %s", case_number, text);
    end
  endfunction

  // Bus rules, every cycle
  int grid_reads = 0;
  int carrier_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({cs_freq_read_enable, cs_equalizer_read_enable, taps_freq_enable, car_valid,
                      readout_done, east_credit})) begin
        fail("a request, car_valid, readout_done or east_credit is unknown");
      end
      if (cs_freq_read_enable && cs_equalizer_read_enable) begin
        fail("both units read the carrier store in one cycle");
      end
      if (!cs_freq_read_enable && {cs_freq_bank, cs_freq_address} !== '0) begin
        fail("frequency filter drives the carrier-store bus while idle");
      end
      if (!cs_equalizer_read_enable && {cs_equalizer_bank, cs_equalizer_address} !== '0) begin
        fail("equalizer drives the carrier-store bus while idle");
      end
      if (!taps_freq_enable && taps_freq_address !== '0) begin
        fail("frequency filter drives the tap bus while idle");
      end
      if (multiplier_b_im !== '0 || multiplier_conjugate_b !== 1'b0) begin
        fail("frequency filter drives b_im or conjugate_b");
      end
      if (cs_freq_read_enable) begin
        grid_reads++;
      end
      if (cs_equalizer_read_enable) begin
        carrier_reads++;
      end
    end
  end

  // East port: an offer stands until it is taken
  logic        held = 1'b0;
  logic [66:0] held_word;
  logic [66:0] port_word;
  int          taken = 0;
  int          done_count = 0;
  longint      cycle = 0;
  longint      start_cycle = 0;
  longint      first_valid_cycle = -1;
  longint      last_take_cycle = -1;
  longint      done_cycle = -1;
  bit          timed = 1'b0;
  bit          dropping = 1'b0;
  int          carrier_cycles = 12;

  assign port_word = {car_i, car_q, car_csi, car_index, car_symbol_start, car_frame_start};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      if (held && !dropping) begin
        if (car_valid !== 1'b1) begin
          fail("car_valid fell before the carrier was taken");
        end else if (port_word !== held_word) begin
          fail("carrier changed while it waited");
        end
      end
      if (car_valid && first_valid_cycle < 0) begin
        first_valid_cycle <= cycle;
      end
      if (car_valid && car_ready) begin
        if (timed && taken > 0 && cycle - last_take_cycle != longint'(carrier_cycles)) begin
          fail($sformatf("carrier %0d left %0d cycles after the one before", taken, cycle - last_take_cycle));
        end
        if (port_word !== expected[case_number * MAX_CARRIERS + taken]) begin
          fail($sformatf("carrier %0d is %017h, the model gives %017h", taken, port_word,
                         expected[case_number * MAX_CARRIERS + taken]));
        end
        taken <= taken + 1;
        last_take_cycle <= cycle;
        held <= 1'b0;
      end else begin
        held <= car_valid;
        held_word <= port_word;
      end
      if (readout_done) begin
        done_count <= done_count + 1;
        done_cycle <= cycle;
      end
    end
  end

  // Random car_ready, with long low bursts where asked for
  int ready_percent = 100;
  int burst = 0;
  int burst_left = 0;
  bit ready_hold = 1'b0;

  always @(posedge clk) begin
    #1;
    if (burst_left > 0) begin
      burst_left <= burst_left - 1;
      car_ready <= 1'b0;
    end else begin
      if (burst > 0 && $urandom_range(99) < 3) begin
        burst_left <= $urandom_range(burst);
      end
      car_ready <= !ready_hold && ($urandom_range(99) < ready_percent);
    end
  end

  // The stalls must reach the skid register and the launch credit
  int skid_cycles = 0;
  int credit_stalls = 0;

  always @(posedge clk) begin
    if (u_carrier_out.skid_valid) begin
      skid_cycles++;
    end
    if (!east_credit) begin
      credit_stalls++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse(ref logic line);
    line = 1'b1;
    wait_cycles(1);
    line = 1'b0;
  endtask

  task automatic check_idle();
    if (cs_freq_read_enable || cs_equalizer_read_enable || taps_freq_enable) begin
      fail("memory request while idle");
    end
    if ({multiplier_a_re, multiplier_a_im, multiplier_b_re} !== '0) begin
      fail("multiplier operands not zero while idle");
    end
    if (car_valid) begin
      fail("car_valid while idle");
    end
  endtask

  // One readout per case
  task automatic run_case(input int number);
    int base;
    int carriers;
    int grid_carriers;
    int stop_kind;
    int stop_after;
    int wait_limit;

    base = 1 + number * INFO_WORDS;
    mode = info[base][2:0];
    slot_out = info[base + 1][2:0];
    delay_class = info[base + 2][1:0];
    frame_first = info[base + 3][0];
    ready_percent = int'(info[base + 4]);
    burst = int'(info[base + 12]);
    stop_kind = int'(info[base + 5]);
    stop_after = int'(info[base + 6]);
    carriers = int'(info[base + 8]);
    grid_carriers = int'(info[base + 9]);
    carrier_cycles = int'(info[base + 11]);
    case_number = number;

    taken = 0;
    done_count = 0;
    grid_reads = 0;
    carrier_reads = 0;
    first_valid_cycle = -1;
    last_take_cycle = -1;
    done_cycle = -1;
    dropping = 1'b0;
    ready_hold = 1'b0;
    timed = ready_percent == 100 && burst == 0 && stop_kind == 0 && info[base + 7][0];
    wait_cycles(2);

    start_cycle = cycle;
    readout_start = 1'b1;
    output_enable = info[base + 7][0];
    wait_cycles(1);
    readout_start = 1'b0;

    // Normal end: every carrier taken and readout_done seen
    if (stop_kind == 0) begin
      wait_limit = 0;
      while (done_count == 0 && wait_limit < TIMEOUT) begin
        wait_cycles(1);
        wait_limit++;
      end
      if (done_count == 0) begin
        fail("no readout_done");
      end
      wait_cycles(30);
      if (output_enable && taken != carriers) begin
        fail($sformatf("%0d carriers taken, %0d expected", taken, carriers));
      end
      if (!output_enable && (taken != 0 || first_valid_cycle >= 0)) begin
        fail("a carrier was offered while output_enable was low");
      end
      if (done_count != 1) begin
        fail($sformatf("%0d readout_done pulses", done_count));
      end
      if (grid_reads != 12 + grid_carriers - 1) begin
        fail($sformatf("%0d grid reads, %0d expected", grid_reads, 12 + grid_carriers - 1));
      end
      if (carrier_reads != carriers) begin
        fail($sformatf("%0d carrier reads, %0d expected", carrier_reads, carriers));
      end
      if (timed) begin
        if (first_valid_cycle - start_cycle != longint'(info[base + 10])) begin
          fail($sformatf("first carrier %0d cycles after readout_start, %0d expected",
                         first_valid_cycle - start_cycle, info[base + 10]));
        end
        if (done_cycle != last_take_cycle + 1) begin
          fail("readout_done not in the cycle after the last transfer");
        end
      end
      if (output_enable) begin
        $display("case %0d: mode %0d, %0d carriers, first after %0d cycles, done after %0d",
                 number, mode, taken, first_valid_cycle - start_cycle, done_cycle - start_cycle);
      end else begin
        $display("case %0d: mode %0d, output disabled, done after %0d", number, mode,
                 done_cycle - start_cycle);
      end
    end else begin

      // Stalled after some carriers, then aborted, restarted or reset
      wait_limit = 0;
      while (taken < stop_after && wait_limit < TIMEOUT) begin
        wait_cycles(1);
        wait_limit++;
      end
      ready_hold = 1'b1;
      wait_cycles(60);
      if (!car_valid) begin
        fail("no carrier waiting before the stop");
      end
      dropping = 1'b1;
      if (stop_kind == 1) begin
        pulse(readout_abort);
        wait_cycles(1);
      end else if (stop_kind == 2) begin
        pulse(restart);
        wait_cycles(1);
      end else begin
        rst_n = 1'b0;
        #0.1;
        if (car_valid) begin
          fail("car_valid high during the reset");
        end
        wait_cycles(3);
        rst_n = 1'b1;
        wait_cycles(2);
        pulse(restart);
      end
      if (car_valid) begin
        fail("car_valid still high two cycles after the stop");
      end
      ready_hold = 1'b0;
      wait_cycles(400);
      if (car_valid || done_count != 0) begin
        fail("carriers or readout_done after the stop");
      end
      if (taken < stop_after || taken > stop_after + 1) begin
        fail($sformatf("%0d carriers taken before the stop", taken));
      end
      $display("case %0d: mode %0d, stopped after %0d carriers", number, mode, taken);
    end
    output_enable = 1'b0;
    wait_cycles(5);
    check_idle();
  endtask

  initial begin
    int cases;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: no +vectors=DIR");
      $fatal(1);
    end
    info[0] = 'x;
    $readmemh({vectors, "/info.hex"}, info);
    $readmemh({vectors, "/store.hex"}, store_image);
    $readmemh({vectors, "/taps.hex"}, taps_image);
    $readmemh({vectors, "/expected.hex"}, expected);
    if ($isunknown(info[0]) || info[0] == 0 || info[0] > MAX_CASES) begin
      $display("FAIL: no cases in %s", vectors);
      $fatal(1);
    end
    cases = int'(info[0]);

    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);
    pulse(restart);
    wait_cycles(3);
    check_idle();

    for (int number = 0; number < cases; number++) begin
      run_case(number);
    end

    if (skid_cycles == 0 || credit_stalls == 0) begin
      fail($sformatf("stalls never filled the skid register (%0d cycles) or held a launch (%0d cycles)",
                     skid_cycles, credit_stalls));
    end
    if (failures != 0) begin
      $display("FAIL: %0d failures in %0d cases", failures, cases);
      $fatal(1);
    end
    $display("skid register full in %0d cycles, launch held by the east port in %0d", skid_cycles,
             credit_stalls);
    $display("PASS: %0d cases", cases);
    $finish;
  end

  initial begin
    #(longint'(TIMEOUT) * 20 * 9);
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
