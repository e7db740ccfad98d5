// The top-level testbench with a second, independent timer of every symbol at the ports
`timescale 1ns / 1ps

module latency_probe_tb;

  demod_tb bench ();

  // Carriers, symbol samples and frame symbols of each mode, from the
  // specification's mode table
  localparam int CARRIERS [5] = '{229, 207, 139, 89, 213};
  localparam int SYMBOL_SAMPLES [5] = '{1280, 1280, 960, 800, 480};
  localparam int FRAME_SYMBOLS [5] = '{15, 15, 20, 24, 40};

  logic [31:0] info [8];
  logic [31:0] release_sample [256];
  int symbols_expected = 0;
  int carriers = 0;
  int symbol_samples = 0;

  initial begin
    string root;
    string run;
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    if (!$value$plusargs("test=%s", run)) begin
      run = "mode_a";
    end
    info[2] = 32'hFFFF_FFFF;
    $readmemh({root, "/", run, "/info.hex"}, info);
    if (info[2] > 4 || info[4] == 0 || info[4] > 256) begin
      $display("LATENCY FAIL %s/%s/info.hex gives no mode or symbol count", root, run);
    end else begin
      symbols_expected = info[4];
      carriers = CARRIERS[info[2]];
      symbol_samples = SYMBOL_SAMPLES[info[2]];
      $readmemh({root, "/", run, "/release.hex"}, release_sample, 0, symbols_expected - 1);
      $display("LATENCY case %s mode %0d symbols %0d carriers %0d expected %0d frame %0d", run,
               info[2], symbols_expected, carriers, info[5], FRAME_SYMBOLS[info[2]]);
    end
  end

  // Everything below is sampled at the rising edge of core_clk, before the
  // design's own registers move, so it sees what the edge transfers.
  longint cycle = 0;
  longint accept_cycle [1 << 17];
  int transfers = 0;
  int symbol = -1;
  int carrier = 0;
  logic offered_before = 1'b0;
  logic taken_before = 1'b0;
  longint last_transfer = 0;
  longint latency_min = 0;
  longint latency_max = 0;
  longint symbol_cycles_max = 0;
  int symbols_timed = 0;
  int frame_starts = 0;
  int window_steps = 0;
  int faults = 0;

  function automatic void close_symbol();
    longint span;
    if (symbol < 0 || symbol >= symbols_expected) begin
      return;
    end
    if (carrier != carriers) begin
      $display("LATENCY FAIL symbol %0d has %0d carriers, not %0d", symbol, carrier, carriers);
      faults++;
    end
    span = last_transfer - accept_cycle[release_sample[symbol]];
    if (span > symbol_cycles_max) begin
      symbol_cycles_max = span;
    end
    $display("LATENCY symbol %0d last carrier %0d cycles after sample %0d", symbol, span,
             release_sample[symbol]);
  endfunction

  always @(posedge bench.core_clk) begin
    longint latency;
    int step;
    logic valid;
    logic ready;
    valid = bench.car_valid;
    ready = bench.car_ready;
    cycle++;

    // A core reset restarts the sample count
    if (bench.core_rst_n !== 1'b1) begin
      transfers = 0;
    end else if (bench.smp_valid === 1'b1 && bench.smp_ready === 1'b1) begin
      // Samples past the end of the case are the bench's own and are not timed
      if (transfers < info[0] && bench.sample_index != transfers) begin
        $display("LATENCY FAIL transfer %0d carries the bench's sample %0d", transfers,
                 bench.sample_index);
        faults++;
      end
      accept_cycle[transfers] = cycle;
      transfers++;
    end

    // A new offer of a first carrier: car_valid was raised by the previous edge
    if (valid === 1'b1 && bench.car_symbol_start === 1'b1 && (!offered_before || taken_before)) begin
      close_symbol();
      symbol++;
      carrier = 0;
      if (symbol < symbols_expected) begin
        if (release_sample[symbol] >= transfers) begin
          $display("LATENCY FAIL symbol %0d began before its sample %0d arrived", symbol,
                   release_sample[symbol]);
          faults++;
        end else begin
          latency = cycle - 1 - accept_cycle[release_sample[symbol]];
          $display("LATENCY symbol %0d first carrier %0d cycles after sample %0d", symbol,
                   latency, release_sample[symbol]);
          if (symbols_timed == 0 || latency < latency_min) latency_min = latency;
          if (symbols_timed == 0 || latency > latency_max) latency_max = latency;
          symbols_timed++;

          // Events between this symbol and the one before
          if (bench.car_frame_start === 1'b1) begin
            $display("LATENCY symbol %0d starts a frame", symbol);
            if (symbol > 0) frame_starts++;
          end
          if (symbol > 0) begin
            step = int'(release_sample[symbol] - release_sample[symbol - 1]) - symbol_samples;
            if (step != 0) begin
              $display("LATENCY symbol %0d released after a window step of %0d", symbol, step);
              window_steps++;
            end
          end
        end
      end
    end

    if (valid === 1'b1 && ready === 1'b1) begin
      carrier++;
      last_transfer = cycle;
    end
    offered_before = valid;
    taken_before = valid & ready;
  end

  final begin
    close_symbol();
    if (symbols_timed != symbols_expected) begin
      $display("LATENCY FAIL %0d of %0d symbols timed", symbols_timed, symbols_expected);
      faults++;
    end
    $display("LATENCY summary symbols %0d min %0d max %0d symbol_cycles %0d frame_starts %0d window_steps %0d faults %0d",
             symbols_timed, latency_min, latency_max, symbol_cycles_max, frame_starts,
             window_steps, faults);
  end

endmodule
