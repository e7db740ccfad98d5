// West port source: samples at a fixed or a random spacing
`timescale 1ns / 1ps

module tb_sample_driver #(
  parameter real DRIVE_NS = 1.0,
  parameter int MAX_SAMPLES = 1 << 17
) (
  input  logic        core_clk,
  output logic        smp_valid,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,
  input  logic        smp_ready,
  output int          sample_index
);

  import tb_pkg::*;

  logic [31:0] samples [MAX_SAMPLES];
  int sample_count = 0;
  int spacing = 48;

  // Random pacing: each gap drawn from spacing to spacing_max by a xorshift
  // generator of our own, so that the pattern is the same in every simulator
  int spacing_max = 0;
  logic [31:0] pacing_state = 32'd1;

  event sample_sent;

  // Time of the edge that transferred each sample, for checks timed from it
  realtime sent_ns [MAX_SAMPLES];

  // Index of the next sample to send
  int next_sample = 0;
  bit sending = 1'b0;
  bit stop_request = 1'b0;

  initial begin
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    sample_index = 0;
  end

  // core_clk period, measured once
  real period_ns = 0.0;

  initial begin
    real rise_ns;
    @(posedge core_clk);
    rise_ns = $realtime;
    @(posedge core_clk);
    period_ns = $realtime - rise_ns;
  end

  task automatic load(input string path, input int count, input int cycles_apart);
    if (count > MAX_SAMPLES) begin
      fail($sformatf("%s holds %0d samples, more than the bench's %0d", path, count, MAX_SAMPLES));
      return;
    end
    $readmemh(path, samples, 0, count - 1);
    sample_count = count;
    spacing = cycles_apart;
    spacing_max = 0;
    next_sample = 0;
  endtask

  // Zero samples after the case, for runs that go on past its end
  task automatic append_zeros(input int count);
    while (count > 0 && sample_count < MAX_SAMPLES) begin
      samples[sample_count] = '0;
      sample_count++;
      count--;
    end
  endtask

  task automatic pace(input int most, input logic [31:0] seed);
    spacing_max = most;
    pacing_state = (seed == 0) ? 32'd1 : seed;
  endtask

  function automatic int next_gap();
    if (spacing_max <= spacing) begin
      return spacing;
    end
    pacing_state ^= pacing_state << 13;
    pacing_state ^= pacing_state >> 17;
    pacing_state ^= pacing_state << 5;
    return spacing + int'(pacing_state % 32'(spacing_max - spacing + 1));
  endfunction

  // Sends samples from next_sample up to and including `last`, unless stopped.
  // smp_ready is never expected low here, because the radio front end can't wait.
  task automatic send_until(input int last);
    sending = 1'b1;
    while (next_sample <= last && next_sample < sample_count && !stop_request) begin

      // One delay to half a period before the edge, instead of a wake-up every cycle
      #((next_gap() - 1.5) * period_ns);
      @(posedge core_clk);
      #(DRIVE_NS);
      if (stop_request) begin
        break;
      end
      sample_index = next_sample;
      smp_i = samples[next_sample][15:0];
      smp_q = samples[next_sample][31:16];
      smp_valid = 1'b1;
      @(posedge core_clk);
      if (smp_ready !== 1'b1) begin
        fail($sformatf("smp_ready low when sample %0d was sent", next_sample));
      end
      sent_ns[next_sample] = $realtime;
      next_sample++;
      -> sample_sent;
      #(DRIVE_NS);
      smp_valid = 1'b0;
    end
    sending = 1'b0;
  endtask

  task automatic send_all();
    send_until(sample_count - 1);
  endtask

  // Two zero samples `gap` cycles apart, after the case, for the spacing rule
  task automatic send_pair(input int gap);
    for (int count = 0; count < 2; count++) begin
      #(DRIVE_NS);
      sample_index = sample_count;
      smp_i = '0;
      smp_q = '0;
      smp_valid = 1'b1;
      @(posedge core_clk);
      #(DRIVE_NS);
      smp_valid = 1'b0;
      if (count == 0) begin
        repeat (gap - 1) @(posedge core_clk);
      end
    end
  endtask

  // Ends a send_until in another process before its next sample.
  task automatic stop();
    stop_request = 1'b1;
    while (sending) begin
      @(posedge core_clk);
    end
    stop_request = 1'b0;
  endtask

  // Blocks until sample `index` has been accepted.
  task automatic wait_sample(input int index);
    while (next_sample <= index) begin
      @(sample_sent);
    end
  endtask

endmodule
