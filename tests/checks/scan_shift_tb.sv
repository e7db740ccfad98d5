// Scan shift through all eight chains of the stitched netlist, from power-up
`timescale 1ns / 1ps

module scan_shift_tb;

  // Shift mode: both clocks at 40 ns from one tester source, in phase
  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;

  logic clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  demod dut (
    .core_clk         (clk),
    .reg_clk          (clk),
    .core_rst_n       (1'b1),
    .reg_rst_n        (1'b1),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .smp_valid        (1'b0),
    .smp_i            (16'd0),
    .smp_q            (16'd0),
    .smp_ready        (),
    .car_valid        (),
    .car_i            (),
    .car_q            (),
    .car_csi          (),
    .car_index        (),
    .car_symbol_start (),
    .car_frame_start  (),
    .car_ready        (1'b0),
    .host_req         (1'b0),
    .host_write       (1'b0),
    .host_addr        (10'd0),
    .host_wdata       (32'd0),
    .host_ack         (),
    .host_rdata       (),
    .host_irq         ()
  );

  // Chain lengths in flops and the parity of the inverters on each, as
  // traced in the layout: one line "chain flops latches parity" a chain
  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;
  int errors = 0;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int latches;
    int odd;
    if (!$value$plusargs("chains=%s", path)) begin
      path = "chains.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN FAIL cannot read %s", path);
      $finish;
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d %d", chain, flops, latches, odd) != 4 || chain != line) begin
        $error("SCAN FAIL line %0d of %s is not chain %0d", line + 1, path, line);
        $finish;
      end
      length[chain] = flops;
      parity[chain] = odd;
      if (flops > longest) longest = flops;
    end
    $fclose(file);
  end

  // Pattern: a 31-bit LFSR a chain, each from its own seed
  logic [30:0] lfsr [CHAINS];
  logic pattern [CHAINS][$];

  function automatic logic step(input int chain);
    logic bit_out = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], bit_out};
    return bit_out;
  endfunction

  // First edge at which each scan_out is known, and bits checked
  int first_known [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234_5677 + 31'(chain * 7919);
      first_known[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    #1;

    // A new bit goes in ahead of each rising edge. Edge t (from 1) takes
    // bit t - 1 into the first flop, so that bit leaves scan_out after edge
    // t + length - 1 and is seen there until the next edge.
    repeat (longest + EXTRA_BITS) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic value = step(chain);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk);
      edges++;
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic seen = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen)) begin
          first_known[chain] = edges;
        end
        if (edges >= length[chain]) begin
          automatic logic want = pattern[chain][edges - length[chain]] ^ parity[chain][0];
          checked[chain]++;
          if (seen !== want) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = edges;
          end
        end
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != length[chain] || wrong[chain] != 0 || checked[chain] == 0) begin
        errors++;
        $display("SCAN FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong (first after edge %0d)",
                 chain, length[chain],
                 first_known[chain] < 0 ? "never known" : $sformatf("first known after edge %0d", first_known[chain]),
                 wrong[chain], checked[chain], first_wrong[chain]);
      end else begin
        $display("SCAN chain %0d: %0d flops, first known after edge %0d, %0d bits right", chain,
                 length[chain], first_known[chain], checked[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
