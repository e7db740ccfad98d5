// East port sink: compares every carrier with the model and times each symbol
`timescale 1ns / 1ps

module tb_carrier_checker #(
  parameter real DRIVE_NS = 1.0,
  parameter int MAX_SAMPLES = 1 << 17,
  parameter int MAX_CARRIERS = 1 << 14,
  parameter int MAX_SYMBOLS = 1 << 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  input  logic        smp_ready,
  input  int          sample_index,
  input  logic        car_valid,
  input  logic [19:0] car_i,
  input  logic [19:0] car_q,
  input  logic [15:0] car_csi,
  input  logic [8:0]  car_index,
  input  logic        car_symbol_start,
  input  logic        car_frame_start,
  output logic        car_ready
);

  import tb_pkg::*;

  // Expected output of one case
  logic [66:0] expected [MAX_CARRIERS];
  logic [31:0] release_sample [MAX_SYMBOLS];
  int carriers_per_symbol = 0;
  int expected_carriers = 0;
  int expected_symbols = 0;
  int latency_expected = 0;
  string case_name = "";

  // What the run asks for
  bit armed = 1'b0;
  bit comparing = 1'b0;
  bit latency_check = 1'b0;
  bit cut_allowed = 1'b0;
  bit quiet = 1'b0;
  int ready_percent = 100;
  bit ready_forced_low = 1'b0;

  // Progress
  longint cycle = 0;
  longint accept_cycle [MAX_SAMPLES];
  int accepted_last = -1;
  int symbol = -1;
  int carrier = 0;
  int symbols_done = 0;
  int carriers_seen = 0;
  int cut_symbols = 0;
  int mismatches = 0;
  int latency_seen = 0;
  longint symbol_cycles_max = 0;
  longint last_transfer_cycle = 0;
  logic [66:0] held_word;
  bit held = 1'b0;
  longint offer_cycle = 0;
  realtime offer_ns = 0.0;

  // Frame starts taken, and the time at which the last one was first presented
  int frame_starts = 0;
  realtime frame_start_ns = 0.0;

  // When the first carrier of the case's first symbol was presented, and when
  // the last carrier so far was taken
  realtime first_symbol_ns = 0.0;
  realtime last_transfer_ns = 0.0;

  // With car_ready high throughout, the interface document puts the carriers of a
  // symbol 12 cycles apart, so the last is presented 12 (C - 1) after the first.
  localparam int CARRIER_SPACING = 12;
  longint first_offer_cycle = 0;
  bit symbol_stalled = 1'b0;

  // car_ready, random only between the first and the last carrier of a symbol, so
  // that every first carrier is presented with car_ready high as L_mode requires.
  // It changes at the falling edge, which costs less than a delayed process.
  bit in_symbol = 1'b0;

  initial begin
    car_ready = 1'b0;
  end

  // A stall, once started, lasts 1 to 32 cycles, so that both single-cycle gaps
  // and stalls longer than the readout pipeline occur.
  int stall_left = 0;

  always @(negedge core_clk) begin
    if (ready_forced_low) begin
      car_ready <= 1'b0;
    end else if (ready_percent < 100 && in_symbol) begin
      if (stall_left == 0 && $urandom_range(99) >= ready_percent) begin
        stall_left = $urandom_range(32, 1);
      end
      car_ready <= (stall_left == 0);
      if (stall_left > 0) begin
        stall_left--;
      end
    end else begin
      stall_left = 0;
      car_ready <= 1'b1;
    end
  end

  // Fired at every carrier taken, for processes that wait on the east port
  event carrier_taken;

  task automatic load(input string directory, input int carriers, input int symbols,
                      input int per_symbol, input int latency);
    case_name = directory;
    if (carriers > MAX_CARRIERS || symbols > MAX_SYMBOLS) begin
      fail($sformatf("%s: %0d carriers in %0d symbols is more than the bench holds",
                     directory, carriers, symbols));
      return;
    end
    if (carriers != symbols * per_symbol) begin
      fail($sformatf("%s: %0d carriers are not %0d symbols of %0d", directory, carriers,
                     symbols, per_symbol));
    end
    if (carriers > 0) begin
      $readmemh({directory, "/expected.hex"}, expected, 0, carriers - 1);
    end
    if (symbols > 0) begin
      $readmemh({directory, "/release.hex"}, release_sample, 0, symbols - 1);
    end
    expected_carriers = carriers;
    expected_symbols = symbols;
    carriers_per_symbol = per_symbol;
    latency_expected = latency;
    symbol_cycles_max = 0;
    restart();
  endtask

  // Forgets what has left so far; the next symbol start is symbol 0 of the case.
  task automatic restart();
    symbol = -1;
    carrier = 0;
    symbols_done = 0;
    carriers_seen = 0;
    cut_symbols = 0;
    frame_starts = 0;
    latency_seen = 0;
    accepted_last = -1;
    held = 1'b0;
    in_symbol = 1'b0;
  endtask

  function automatic string field_report(input logic [66:0] want, input logic [66:0] seen);
    string text = "";
    if (want[66:47] !== seen[66:47]) begin
      text = {text, $sformatf(" car_i expected %0d seen %0d", $signed(want[66:47]), $signed(seen[66:47]))};
    end
    if (want[46:27] !== seen[46:27]) begin
      text = {text, $sformatf(" car_q expected %0d seen %0d", $signed(want[46:27]), $signed(seen[46:27]))};
    end
    if (want[26:11] !== seen[26:11]) begin
      text = {text, $sformatf(" car_csi expected 0x%04h seen 0x%04h", want[26:11], seen[26:11])};
    end
    if (want[10:2] !== seen[10:2]) begin
      text = {text, $sformatf(" car_index expected %0d seen %0d", want[10:2], seen[10:2])};
    end
    if (want[1] !== seen[1]) begin
      text = {text, $sformatf(" car_symbol_start expected %0b seen %0b", want[1], seen[1])};
    end
    if (want[0] !== seen[0]) begin
      text = {text, $sformatf(" car_frame_start expected %0b seen %0b", want[0], seen[0])};
    end
    return text;
  endfunction

  function automatic void symbol_begins();
    longint latency;
    if (symbol >= 0 && carrier != carriers_per_symbol) begin
      if (cut_allowed && cut_symbols == 0) begin
        cut_symbols++;
        symbols_done++;
        note($sformatf("symbol %0d cut after %0d of %0d carriers", symbol, carrier,
                       carriers_per_symbol));
      end else begin
        fail($sformatf("symbol %0d ended after %0d of %0d carriers", symbol, carrier,
                       carriers_per_symbol));
      end
    end
    symbol++;
    carrier = 0;
    first_offer_cycle = offer_cycle;
    if (symbol == 0) begin
      first_symbol_ns = offer_ns;
    end
    symbol_stalled = 1'b0;
    if (!comparing) begin
      return;
    end
    if (symbol >= expected_symbols) begin
      fail($sformatf("symbol %0d left, but %s expects %0d symbols", symbol, case_name,
                     expected_symbols));
      return;
    end
    if (int'(release_sample[symbol]) > accepted_last) begin
      fail($sformatf("symbol %0d presented before its release sample %0d was taken (last taken %0d)",
                     symbol, release_sample[symbol], accepted_last));
      return;
    end
    // L_mode ends at the edge that raises car_valid, one before the first edge that sees it.
    latency = offer_cycle - 1 - accept_cycle[release_sample[symbol]];
    if (!latency_check) begin
      return;
    end
    if (latency_expected != 0 && latency != latency_expected) begin
      fail($sformatf("symbol %0d presented %0d cycles after sample %0d, L_mode is %0d", symbol,
                     latency, release_sample[symbol], latency_expected));
    end else if (latency_seen != 0 && latency != latency_seen) begin
      fail($sformatf("symbol %0d presented %0d cycles after sample %0d, earlier symbols %0d",
                     symbol, latency, release_sample[symbol], latency_seen));
    end
    if (latency_seen == 0) begin
      latency_seen = int'(latency);
    end
  endfunction

  function automatic void take(input logic [66:0] seen);
    logic [66:0] want;
    int position;
    if (seen[1]) begin
      symbol_begins();
    end else if (symbol < 0) begin
      fail("first carrier without car_symbol_start");
      symbol = 0;
    end
    if (seen[0]) begin
      frame_starts++;
      frame_start_ns = offer_ns;
    end
    if (carrier >= carriers_per_symbol && carriers_per_symbol != 0) begin
      fail($sformatf("symbol %0d has more than %0d carriers", symbol, carriers_per_symbol));
    end
    carriers_seen++;
    last_transfer_cycle = cycle;
    last_transfer_ns = $realtime;
    if (comparing && symbol < expected_symbols) begin
      position = symbol * carriers_per_symbol + carrier;
      want = expected[position];
      if (seen !== want) begin
        mismatches++;
        if (mismatches == 1) begin
          fail($sformatf("first mismatch in %s at symbol %0d carrier %0d (line %0d of expected.hex):%s",
                         case_name, symbol, carrier, position + 1, field_report(want, seen)));
        end
      end
    end
    carrier++;
    in_symbol = (carrier < carriers_per_symbol);
    if (carrier == carriers_per_symbol) begin
      symbols_done++;
      if (latency_check && !symbol_stalled &&
          offer_cycle - first_offer_cycle != CARRIER_SPACING * (carriers_per_symbol - 1)) begin
        fail($sformatf("symbol %0d: last carrier presented %0d cycles after the first, not %0d",
                       symbol, offer_cycle - first_offer_cycle,
                       CARRIER_SPACING * (carriers_per_symbol - 1)));
      end
      if (comparing && symbol < expected_symbols && latency_check) begin
        if (cycle - accept_cycle[release_sample[symbol]] > symbol_cycles_max) begin
          symbol_cycles_max = cycle - accept_cycle[release_sample[symbol]];
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    logic [66:0] word;
    cycle <= cycle + 1;
    word = {car_i, car_q, car_csi, car_index, car_symbol_start, car_frame_start};
    if (armed) begin

      // nothing passes while the core is in reset
      if (core_rst_n !== 1'b1) begin
        if (smp_ready !== 1'b0) begin
          fail("smp_ready not low during core reset");
        end
        if (car_valid !== 1'b0) begin
          fail("car_valid not low during core reset");
        end
        held = 1'b0;
      end else begin
        if (quiet && smp_ready !== 1'b0) begin
          fail("smp_ready high before the block was enabled");
        end
        if (quiet && car_valid !== 1'b0) begin
          fail("car_valid high before the block was enabled");
        end
        if (smp_valid && smp_ready) begin
          accept_cycle[sample_index] = cycle;
          accepted_last = sample_index;
        end
        if (in_symbol && !car_ready) begin
          symbol_stalled = 1'b1;
        end

        // an offer stands until it is taken
        if (held && !cut_allowed) begin
          if (car_valid !== 1'b1) begin
            fail("car_valid fell before the carrier was taken");
          end else if (word !== held_word) begin
            fail($sformatf("carrier changed while car_ready was low:%s",
                           field_report(held_word, word)));
          end
        end
        if (car_valid === 1'b1 && !held) begin
          offer_cycle = cycle;
          offer_ns = $realtime;
        end
        if (car_valid === 1'b1 && car_ready) begin
          take(word);
          held = 1'b0;
          -> carrier_taken;
        end else if (car_valid === 1'b1) begin
          held = 1'b1;
          held_word = word;
        end else begin
          held = 1'b0;
          if (car_valid !== 1'b0) begin
            fail("car_valid unknown");
          end
        end
      end
    end
  end

  // Blocks until `count` symbols of the case are complete, or a check fails.
  task automatic wait_symbols(input int count);
    while (symbols_done < count && error_count == 0) begin
      @(carrier_taken);
    end
  endtask

endmodule
