// FFT and carrier store against the model: every case of cases.txt, slot contents compared word by word
`timescale 1ns/1ps

module tb_fft #(
  parameter int WORD_WIDTH = 18
);

  import demod_pkg::*;
  import carrier_map_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Unit
  logic        restart = 1'b0;
  logic [2:0]  mode = '0;
  logic        fft_start = 1'b0;
  logic        fft_done;
  logic [2:0]  slot_new = '0;
  logic        window_request;
  logic [9:0]  window_pair;
  logic        window_valid;
  logic [63:0] window_data;

  logic        cs_fft_read_enable;
  logic [1:0]  cs_fft_bank;
  logic [8:0]  cs_fft_address;
  logic        cs_fft_write_enable;
  logic [1:0]  cs_fft_write_bank;
  logic [8:0]  cs_fft_write_address;
  logic [63:0] cs_fft_write_data;
  logic [1:0]  cs_fft_write_mask;
  logic [63:0] cs_read_data;

  logic        twiddle_fft_enable;
  logic [8:0]  twiddle_fft_address;
  logic [31:0] twiddle_read_data;

  fft_control #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_fft (
    .clk                  (clk),
    .rst_n                (rst_n),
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

  // Testbench clients: writes on the time filter's port, reads on the equalizer's
  logic        bench_write_enable = 1'b0;
  logic [1:0]  bench_write_bank = '0;
  logic [8:0]  bench_write_address = '0;
  logic [63:0] bench_write_data = '0;
  logic [1:0]  bench_write_mask = '0;
  logic        bench_read_enable = 1'b0;
  logic [1:0]  bench_read_bank = '0;
  logic [8:0]  bench_read_address = '0;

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

  carrier_store u_store (
    .clk                        (clk),
    .rst_n                      (rst_n),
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
    .cs_time_write_enable       (bench_write_enable),
    .cs_time_write_bank         (bench_write_bank),
    .cs_time_write_address      (bench_write_address),
    .cs_time_write_data         (bench_write_data),
    .cs_time_write_mask         (bench_write_mask),
    .cs_freq_read_enable        (1'b0),
    .cs_freq_bank               (2'd0),
    .cs_freq_address            (9'd0),
    .cs_freq_write_enable       (1'b0),
    .cs_freq_write_bank         (2'd0),
    .cs_freq_write_address      (9'd0),
    .cs_freq_write_data         (64'd0),
    .cs_freq_write_mask         (2'd0),
    .cs_equalizer_read_enable   (bench_read_enable),
    .cs_equalizer_bank          (bench_read_bank),
    .cs_equalizer_address       (bench_read_address),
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

  sram_512x64 u_cs0 (
    .clk         (clk),
    .test_enable (1'b0),
    .enable      (cs0_enable),
    .write       (cs0_write),
    .address     (cs0_address),
    .write_data  (cs0_write_data),
    .write_mask  (cs0_write_mask),
    .read_data   (cs0_read_data)
  );

  sram_512x64 u_cs1 (
    .clk         (clk),
    .test_enable (1'b0),
    .enable      (cs1_enable),
    .write       (cs1_write),
    .address     (cs1_address),
    .write_data  (cs1_write_data),
    .write_mask  (cs1_write_mask),
    .read_data   (cs1_read_data)
  );

  sram_512x64 u_cs2 (
    .clk         (clk),
    .test_enable (1'b0),
    .enable      (cs2_enable),
    .write       (cs2_write),
    .address     (cs2_address),
    .write_data  (cs2_write_data),
    .write_mask  (cs2_write_mask),
    .read_data   (cs2_read_data)
  );

  // Twiddle memory, loaded by the bench while the unit is idle
  logic        loader_enable = 1'b0;
  logic [8:0]  loader_address = '0;
  logic [31:0] loader_data = '0;

  sram_512x32 u_twiddle (
    .clk         (clk),
    .test_enable (1'b0),
    .enable      (twiddle_fft_enable | loader_enable),
    .write       (loader_enable),
    .address     (twiddle_fft_address | loader_address),
    .write_data  (loader_data),
    .read_data   (twiddle_read_data)
  );

  // Input ring: the pair three cycles after its request
  logic [31:0] window [0:1151];
  logic [2:0]  ring_valid = '0;
  logic [9:0]  ring_pair [0:2];

  always_ff @(posedge clk) begin
    ring_valid <= {ring_valid[1:0], window_request};
    ring_pair[0] <= window_pair;
    ring_pair[1] <= ring_pair[0];
    ring_pair[2] <= ring_pair[1];
  end

  assign window_valid = ring_valid[2];
  assign window_data = ring_valid[2] ? {window[2 * ring_pair[2] + 1], window[2 * ring_pair[2]]} : 64'd0;

  // Fill pattern of words the unit must leave alone
  function automatic logic [63:0] pattern(input logic [1:0] bank, input logic [8:0] address);
    pattern = {16'hA5C3, 5'd0, bank, address, 16'h3C5A, 5'd0, bank, address};
  endfunction

  task automatic bench_write(input logic [1:0] bank, input logic [8:0] address, input logic [63:0] data);
    @(negedge clk);
    bench_write_enable = 1'b1;
    bench_write_bank = bank;
    bench_write_address = address;
    bench_write_data = data;
    bench_write_mask = 2'b11;
    @(negedge clk);
    bench_write_enable = 1'b0;
    bench_write_bank = '0;
    bench_write_address = '0;
    bench_write_data = '0;
    bench_write_mask = '0;
  endtask

  // One read, its word three cycles later
  task automatic bench_read(input logic [1:0] bank, input logic [8:0] address, output logic [63:0] data);
    @(negedge clk);
    bench_read_enable = 1'b1;
    bench_read_bank = bank;
    bench_read_address = address;
    @(negedge clk);
    bench_read_enable = 1'b0;
    bench_read_bank = '0;
    bench_read_address = '0;
    repeat (2) @(negedge clk);
    data = cs_read_data;
  endtask

  // Words outside the FFT region: every slot and the grid scratch
  function automatic logic protected_word(input logic [2:0] run_mode, input logic [1:0] bank, input logic [8:0] address);
    protected_word = (bank == 2'd2) || (address >= fft_words(run_mode));
  endfunction

  logic [31:0] twiddle_image [0:319];
  logic [31:0] expected [0:228];
  int          errors = 0;
  int          cycles_of_mode [0:4];

  initial begin
    string       directory;
    int          cases;
    int          case_index;
    int          run_mode;
    int          run_slot;
    int          cycles;
    int          carriers;
    logic [63:0] word;
    logic [1:0]  bank;
    logic [8:0]  base;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL no +vectors=DIR");
    end
    cases = $fopen({directory, "/cases.txt"}, "r");
    if (cases == 0) begin
      $fatal(1, "FAIL cannot open %s/cases.txt", directory);
    end
    for (int m = 0; m < 5; m++) begin
      cycles_of_mode[m] = -1;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    case_index = 0;
    while ($fscanf(cases, "%d %d", run_mode, run_slot) == 2) begin
      mode = 3'(run_mode);
      slot_new = 3'(run_slot);
      $readmemh($sformatf("%s/twiddle_%0d.hex", directory, run_mode), twiddle_image);
      $readmemh($sformatf("%s/window_%0d.hex", directory, case_index), window);
      $readmemh($sformatf("%s/expect_%0d.hex", directory, case_index), expected);
      carriers = int'(carrier_count(mode));

      // Twiddles through the memory port
      for (int i = 0; i < 320; i++) begin
        @(negedge clk);
        loader_enable = 1'b1;
        loader_address = 9'(i);
        loader_data = twiddle_image[i];
      end
      @(negedge clk);
      loader_enable = 1'b0;
      loader_address = '0;
      loader_data = '0;

      // Every word outside the FFT region gets the pattern
      for (int b = 0; b < 3; b++) begin
        for (int a = 0; a < 512; a++) begin
          if (protected_word(mode, 2'(b), 9'(a))) begin
            bench_write(2'(b), 9'(a), pattern(2'(b), 9'(a)));
          end
        end
      end

      // Phase 1
      @(negedge clk);
      fft_start = 1'b1;
      @(negedge clk);
      fft_start = 1'b0;
      cycles = 1;
      while (!fft_done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 20000) begin
          $fatal(1, "FAIL case %0d: no fft_done", case_index);
        end
      end
      if (cycles_of_mode[run_mode] < 0) begin
        cycles_of_mode[run_mode] = cycles;
      end else if (cycles_of_mode[run_mode] != cycles) begin
        $display("FAIL case %0d: phase 1 took %0d cycles, %0d before in this mode", case_index, cycles, cycles_of_mode[run_mode]);
        errors++;
      end

      // The new slot against the model, the last odd element left alone
      bank = slot_bank(mode, slot_new);
      base = slot_base(mode, slot_new);
      for (int w = 0; w < (carriers + 1) / 2; w++) begin
        bench_read(bank, base + 9'(w), word);
        if (word[31:0] !== expected[2 * w]) begin
          if (errors < 10) begin
            $display("FAIL case %0d: carrier %0d is %08h, the model gives %08h", case_index, 2 * w, word[31:0], expected[2 * w]);
          end
          errors++;
        end
        if (2 * w + 1 < carriers) begin
          if (word[63:32] !== expected[2 * w + 1]) begin
            if (errors < 10) begin
              $display("FAIL case %0d: carrier %0d is %08h, the model gives %08h", case_index, 2 * w + 1, word[63:32], expected[2 * w + 1]);
            end
            errors++;
          end
        end else if (word[63:32] !== pattern(bank, base + 9'(w)) >> 32) begin
          $display("FAIL case %0d: element 1 of the last slot word was written", case_index);
          errors++;
        end
      end

      // Everything else outside the FFT region is untouched
      for (int b = 0; b < 3; b++) begin
        for (int a = 0; a < 512; a++) begin
          if (protected_word(mode, 2'(b), 9'(a)) && !(2'(b) == bank && 9'(a) >= base && 9'(a) < base + slot_words(mode))) begin
            bench_read(2'(b), 9'(a), word);
            if (word !== pattern(2'(b), 9'(a))) begin
              if (errors < 10) begin
                $display("FAIL case %0d: bank %0d word %0d changed to %016h", case_index, b, a, word);
              end
              errors++;
            end
          end
        end
      end

      $display("case %0d: mode %0d slot %0d, %0d cycles, %0d errors so far", case_index, run_mode, run_slot, cycles, errors);
      case_index++;
    end
    $fclose(cases);

    if (case_index == 0) begin
      $fatal(1, "FAIL no cases read");
    end
    for (int m = 0; m < 5; m++) begin
      $display("FIGURE fft_cycles mode %0d %0d", m, cycles_of_mode[m]);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d differences in %0d cases", errors, case_index);
    end
    $display("PASS %0d cases", case_index);
    $finish;
  end

endmodule
