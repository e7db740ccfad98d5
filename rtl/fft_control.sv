// Phase 1 sequence: window copy, mixed-radix FFT in the carrier store, carrier extraction.
// A generator walks the loops of each step and issues one multiplier operation per cycle.
// Each operation then runs through the twiddle exponent stages to the request cycle, where
// the carrier-store read and the twiddle read are presented together, and its write is
// queued for the cycle it falls due. Every count is fixed by the mode, so phase 1 takes the
// same number of cycles for every symbol.
module fft_control
  import demod_pkg::*;
  import carrier_map_pkg::*;
#(
  parameter int WORD_WIDTH = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [2:0]  mode,
  input  logic        fft_start,
  output logic        fft_done,
  input  logic [2:0]  slot_new,

  output logic        window_request,
  output logic [9:0]  window_pair,
  input  logic        window_valid,
  input  logic [63:0] window_data,

  output logic        cs_fft_read_enable,
  output logic [1:0]  cs_fft_bank,
  output logic [8:0]  cs_fft_address,
  output logic        cs_fft_write_enable,
  output logic [1:0]  cs_fft_write_bank,
  output logic [8:0]  cs_fft_write_address,
  output logic [63:0] cs_fft_write_data,
  output logic [1:0]  cs_fft_write_mask,
  input  logic [63:0] cs_read_data,

  output logic        twiddle_fft_enable,
  output logic [8:0]  twiddle_fft_address,
  input  logic [31:0] twiddle_read_data
);

  // Operation kinds
  localparam logic [1:0] KIND_COPY = 2'd0;
  localparam logic [1:0] KIND_BUTTERFLY = 2'd1;
  localparam logic [1:0] KIND_ACCUMULATE = 2'd2;
  localparam logic [1:0] KIND_EXTRACT = 2'd3;

  // Datapath selects, as in fft_datapath
  localparam logic [1:0] READ_ELEMENT0 = 2'd0;
  localparam logic [1:0] READ_ELEMENT1 = 2'd1;
  localparam logic [1:0] HELD_ELEMENT1 = 2'd2;
  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_HELD_ELEMENT0 = 2'd1;
  localparam logic [1:0] BASE_READ_ELEMENT0 = 2'd2;
  localparam logic [1:0] BASE_HELD_ELEMENT1 = 2'd3;
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] WRITE_FIRST = 3'd1;
  localparam logic [2:0] WRITE_FIRST_SWAPPED = 3'd2;
  localparam logic [2:0] WRITE_SECOND = 3'd3;
  localparam logic [2:0] WRITE_SECOND_SWAPPED = 3'd4;
  localparam logic [2:0] WRITE_WINDOW_FIRST = 3'd5;
  localparam logic [2:0] WRITE_WINDOW_SECOND = 3'd6;

  // Write delay after the request cycle: 4 (copy), 6 (sweep, extraction), 7 (butterfly), 8 (extraction, odd lowest carrier)
  localparam logic [1:0] DELAY_4 = 2'd0;
  localparam logic [1:0] DELAY_6 = 2'd1;
  localparam logic [1:0] DELAY_7 = 2'd2;
  localparam logic [1:0] DELAY_8 = 2'd3;

  localparam int GAP_CYCLES = 8;
  localparam int DRAIN_CYCLES = 16;

  // Mode constants
  function automatic logic [3:0] rows_log_of(input logic [2:0] value);
    case (value)
      3'd0: rows_log_of = 4'd7;
      3'd1: rows_log_of = 4'd10;
      3'd2: rows_log_of = 4'd6;
      3'd3: rows_log_of = 4'd6;
      default: rows_log_of = 4'd4;
    endcase
  endfunction

  function automatic logic [4:0] columns_of(input logic [2:0] value);
    case (value)
      3'd0: columns_of = 5'd9;
      3'd1: columns_of = 5'd1;
      3'd2: columns_of = 5'd11;
      3'd3: columns_of = 5'd7;
      default: columns_of = 5'd27;
    endcase
  endfunction

  function automatic logic [3:0] radix_of(input logic [2:0] value);
    case (value)
      3'd0: radix_of = 4'd3;
      3'd1: radix_of = 4'd1;
      3'd2: radix_of = 4'd11;
      3'd3: radix_of = 4'd7;
      default: radix_of = 4'd3;
    endcase
  endfunction

  function automatic logic [1:0] sweeps_of(input logic [2:0] value);
    case (value)
      3'd0: sweeps_of = 2'd2;
      3'd1: sweeps_of = 2'd0;
      3'd2: sweeps_of = 2'd1;
      3'd3: sweeps_of = 2'd1;
      default: sweeps_of = 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] sweep_shift_of(input logic [2:0] value);
    case (value)
      3'd2: sweep_shift_of = 2'd3;
      3'd3: sweep_shift_of = 2'd3;
      default: sweep_shift_of = 2'd1;
    endcase
  endfunction

  // Digits of k div N1 for the lowest used bin, lowest digit first
  function automatic logic [11:0] extract_digits_of(input logic [2:0] value);
    case (value)
      3'd0: extract_digits_of = {4'd0, 4'd2, 4'd2};
      3'd1: extract_digits_of = {4'd0, 4'd0, 4'd0};
      3'd2: extract_digits_of = {4'd0, 4'd0, 4'd9};
      3'd3: extract_digits_of = {4'd0, 4'd0, 4'd6};
      default: extract_digits_of = {4'd2, 4'd0, 4'd2};
    endcase
  endfunction

  logic [10:0] size;
  logic [8:0]  quarter;
  logic [3:0]  rows_log;
  logic [4:0]  columns;
  logic [3:0]  radix;
  logic [1:0]  sweeps;
  logic [6:0]  lowest;
  logic        lowest_odd;
  logic [3:0]  segment_log;
  logic [1:0]  last_segment;
  logic [3:0]  scratch_stride_log;
  logic [1:0]  sweep_shift;
  logic [11:0] extract_digits;
  logic [1:0]  store_bank;
  logic [8:0]  store_base;
  logic [13:0] size_times8;
  logic [12:0] size_times4;
  logic [11:0] size_times2;
  logic [10:0] quarter_times2;
  logic [10:0] quarter_times3;

  // Taken at fft_start, because the mode and slot_new hold until fft_done. Mode A runs its
  // sweeps in four segments of 16 words per column, for lack of scratch room.
  always_ff @(posedge clk) begin
    if (fft_start) begin
      size <= fft_size(mode);
      quarter <= 9'(fft_size(mode) >> 2);
      rows_log <= rows_log_of(mode);
      columns <= columns_of(mode);
      radix <= radix_of(mode);
      sweeps <= sweeps_of(mode);
      lowest <= lowest_carrier(mode);
      lowest_odd <= 1'(lowest_carrier(mode) & 7'd1);
      segment_log <= (mode == 3'd0) ? 4'd4 : rows_log_of(mode) - 4'd1;
      last_segment <= (mode == 3'd0) ? 2'd3 : 2'd0;
      scratch_stride_log <= (mode == 3'd0) ? 4'd3 : rows_log_of(mode) - 4'd2;
      sweep_shift <= sweep_shift_of(mode);
      extract_digits <= extract_digits_of(mode);
      store_bank <= slot_bank(mode, slot_new);
      store_base <= slot_base(mode, slot_new);
      size_times8 <= 14'(fft_size(mode)) << 3;
      size_times4 <= 13'(fft_size(mode)) << 2;
      size_times2 <= 12'(fft_size(mode)) << 1;
      quarter_times2 <= 11'(fft_size(mode) >> 1);
      quarter_times3 <= 11'(fft_size(mode) >> 2) + 11'(fft_size(mode) >> 1);
    end
  end

  // Generator
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COPY,
    STATE_RADIX2,
    STATE_SWEEP,
    STATE_EXTRACT,
    STATE_GAP,
    STATE_DRAIN
  } state_t;

  state_t      state;
  state_t      resume;
  logic        op;
  logic [4:0]  wait_count;

  // Copy counters: sample n = N2 row + column
  logic [9:0]  pair;
  logic [9:0]  copy_row;
  logic [4:0]  copy_column;

  // Radix-2 counters
  logic [3:0]  stage;
  logic [4:0]  column;
  logic [7:0]  pair_index;

  // Sweep counters
  logic [1:0]  segment;
  logic [1:0]  sweep;
  logic [3:0]  digit;
  logic [4:0]  column_out;
  logic [3:0]  slot0;
  logic [3:0]  slot1;
  logic [3:0]  slot2;
  logic [8:0]  word_index;

  // Extraction counters
  logic [6:0]  extract_index;
  logic [9:0]  bin_row;
  logic [3:0]  bin_digit0;
  logic [3:0]  bin_digit1;
  logic [3:0]  bin_digit2;

  // Loop ends
  logic        copy_last_column;
  logic        copy_last_pair;
  logic        radix2_last_index;
  logic        radix2_last_column;
  logic        radix2_last_stage;
  logic        sweep_last_word;
  logic        sweep_last_column;
  logic        sweep_last_digit;
  logic        sweep_last_sweep;
  logic        sweep_last_segment;
  logic        extract_last;
  logic [9:0]  rows_mask;

  assign rows_mask = 10'((11'd1 << rows_log) - 11'd1);
  assign copy_last_column = copy_column == columns - 5'd1;
  assign copy_last_pair = pair == 10'((size >> 1) - 11'd1);
  assign radix2_last_index = pair_index == 8'((10'd1 << (rows_log - 4'd2)) - 10'd1);
  assign radix2_last_column = column == columns - 5'd1;
  assign radix2_last_stage = stage == rows_log - 4'd1;
  assign sweep_last_word = word_index == 9'((10'd1 << segment_log) - 10'd1);
  assign sweep_last_column = column_out == columns - 5'd1;
  assign sweep_last_digit = digit == radix - 4'd1;
  assign sweep_last_sweep = sweep == sweeps - 2'd1;
  assign sweep_last_segment = segment == last_segment;
  assign extract_last = extract_index == lowest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      resume <= STATE_IDLE;
      op <= 1'b0;
      wait_count <= '0;
      fft_done <= 1'b0;
      pair <= '0;
      copy_row <= '0;
      copy_column <= '0;
      stage <= '0;
      column <= '0;
      pair_index <= '0;
      segment <= '0;
      sweep <= '0;
      digit <= '0;
      column_out <= '0;
      slot0 <= '0;
      slot1 <= '0;
      slot2 <= '0;
      word_index <= '0;
      extract_index <= '0;
      bin_row <= '0;
      bin_digit0 <= '0;
      bin_digit1 <= '0;
      bin_digit2 <= '0;
    end else if (restart) begin
      state <= STATE_IDLE;
      op <= 1'b0;
      fft_done <= 1'b0;
    end else begin
      fft_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          op <= 1'b0;
          if (fft_start) begin
            state <= STATE_COPY;
            pair <= '0;
            copy_row <= '0;
            copy_column <= '0;
          end
        end

        STATE_COPY: begin
          op <= ~op;
          if (copy_last_column) begin
            copy_column <= '0;
            copy_row <= copy_row + 10'd1;
          end else begin
            copy_column <= copy_column + 5'd1;
          end
          if (op) begin
            pair <= pair + 10'd1;
            if (copy_last_pair) begin
              state <= STATE_GAP;
              resume <= STATE_RADIX2;
              wait_count <= 5'(GAP_CYCLES - 1);
              stage <= '0;
              column <= '0;
              pair_index <= '0;
            end
          end
        end

        STATE_RADIX2: begin
          op <= ~op;
          if (op) begin
            pair_index <= pair_index + 8'd1;
            if (radix2_last_index) begin
              pair_index <= '0;
              column <= column + 5'd1;
              if (radix2_last_column) begin
                column <= '0;
                stage <= stage + 4'd1;
                state <= STATE_GAP;
                wait_count <= 5'(GAP_CYCLES - 1);
                if (!radix2_last_stage) begin
                  resume <= STATE_RADIX2;
                end else if (sweeps != 2'd0) begin
                  resume <= STATE_SWEEP;
                end else begin
                  resume <= STATE_EXTRACT;
                end
                segment <= '0;
                sweep <= '0;
                digit <= '0;
                column_out <= '0;
                slot0 <= '0;
                slot1 <= '0;
                slot2 <= '0;
                word_index <= '0;
              end
            end
          end
        end

        STATE_SWEEP: begin
          op <= ~op;
          if (op) begin
            word_index <= word_index + 9'd1;
            if (sweep_last_word) begin
              word_index <= '0;
              column_out <= column_out + 5'd1;
              slot0 <= slot0 + 4'd1;
              if (slot0 == radix - 4'd1) begin
                slot0 <= '0;
                slot1 <= slot1 + 4'd1;
                if (slot1 == radix - 4'd1) begin
                  slot1 <= '0;
                  slot2 <= slot2 + 4'd1;
                end
              end
              if (sweep_last_column) begin
                column_out <= '0;
                slot0 <= '0;
                slot1 <= '0;
                slot2 <= '0;
                digit <= digit + 4'd1;
                if (sweep_last_digit) begin
                  digit <= '0;
                  sweep <= sweep + 2'd1;
                  state <= STATE_GAP;
                  wait_count <= 5'(GAP_CYCLES - 1);
                  resume <= STATE_SWEEP;
                  if (sweep_last_sweep) begin
                    sweep <= '0;
                    segment <= segment + 2'd1;
                    if (sweep_last_segment) begin
                      resume <= STATE_EXTRACT;
                    end
                  end
                end
              end
            end
          end
        end

        STATE_EXTRACT: begin
          op <= ~op;
          if (op) begin
            extract_index <= extract_index + 7'd1;
            bin_row <= (bin_row + 10'd2) & rows_mask;
            if (((bin_row + 10'd2) & rows_mask) == 10'd0) begin
              bin_digit0 <= bin_digit0 + 4'd1;
              if (bin_digit0 == radix - 4'd1) begin
                bin_digit0 <= '0;
                bin_digit1 <= bin_digit1 + 4'd1;
                if (bin_digit1 == radix - 4'd1) begin
                  bin_digit1 <= '0;
                  bin_digit2 <= (bin_digit2 == radix - 4'd1) ? 4'd0 : bin_digit2 + 4'd1;
                end
              end
            end
            if (extract_last) begin
              state <= STATE_DRAIN;
              wait_count <= 5'(DRAIN_CYCLES - 1);
            end
          end
        end

        STATE_GAP: begin
          op <= 1'b0;
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= resume;
            if (resume == STATE_EXTRACT) begin
              extract_index <= '0;
              bin_row <= 10'(size - 11'(lowest)) & rows_mask & 10'h3FE;
              bin_digit0 <= extract_digits[3:0];
              bin_digit1 <= extract_digits[7:4];
              bin_digit2 <= extract_digits[11:8];
            end
          end
        end

        STATE_DRAIN: begin
          op <= 1'b0;
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= STATE_IDLE;
            fft_done <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Word of an element pair and its column: half by parity, address inside the half
  logic        issue_scratch;
  logic [8:0]  issue_word;
  logic [4:0]  issue_column;
  logic [8:0]  workspace_address;
  logic [8:0]  scratch_address;
  logic [8:0]  segment_mask;

  assign segment_mask = 9'((10'd1 << segment_log) - 10'd1);
  assign workspace_address = 9'((14'(issue_column) << (rows_log - 4'd2)) + 14'(issue_word >> 1));
  assign scratch_address = quarter + 9'((14'(issue_column) << scratch_stride_log) + 14'(9'(issue_word & segment_mask) >> 1));

  // Loop indexes to words
  logic [9:0] copy_row_mirrored;
  logic [9:0] copy_row_reversed;
  logic [8:0] butterfly_low;
  logic [8:0] butterfly_high;
  logic [3:0] pair_bit;
  logic       butterfly_swap;
  logic [8:0] butterfly_word;
  logic [8:0] sweep_word;
  logic [4:0] sweep_column_in;
  logic [3:0] summed_slot_value;
  logic [3:0] power;
  logic [4:0] digit_sum;
  logic [4:0] sweep_reached;
  logic [9:0] sweep_row;
  logic [8:0] extract_word;
  logic [4:0] extract_column;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      copy_row_mirrored[i] = copy_row[9 - i];
    end
  end

  assign copy_row_reversed = copy_row_mirrored >> (4'd10 - rows_log);

  // Radix-2: the pair of words differs in bit `stage`, or in bit 0 for the last stage
  assign pair_bit = radix2_last_stage ? 4'd0 : stage;
  assign butterfly_low = 9'(((9'(pair_index) >> pair_bit) << (pair_bit + 4'd1)) | 9'(pair_index & 8'((9'd1 << pair_bit) - 9'd1)));
  assign butterfly_high = butterfly_low | 9'(10'd1 << pair_bit);
  assign butterfly_swap = ^butterfly_low;
  assign butterfly_word = (op ^ butterfly_swap) ? butterfly_high : butterfly_low;

  // Sweeps visit the words of a segment in Gray order, so consecutive steps alternate halves
  assign sweep_word = (9'(segment) << segment_log) | (word_index ^ (word_index >> 1));

  always_comb begin
    power = 4'd1;
    summed_slot_value = slot0;
    digit_sum = 5'(slot0);
    case (sweeps)
      2'd2: begin
        if (sweep == 2'd0) begin
          power = 4'd3;
          summed_slot_value = slot1;
          digit_sum = 5'(slot1);
        end else begin
          digit_sum = 5'(slot1) + 5'(slot0) * 5'd3;
        end
      end
      2'd3: begin
        if (sweep == 2'd0) begin
          power = 4'd9;
          summed_slot_value = slot2;
          digit_sum = 5'(slot2);
        end else if (sweep == 2'd1) begin
          power = 4'd3;
          summed_slot_value = slot1;
          digit_sum = 5'(slot2) + 5'(slot1) * 5'd3;
        end else begin
          digit_sum = 5'(slot2) + 5'(slot1) * 5'd3 + 5'(slot0) * 5'd9;
        end
      end
      default: begin
      end
    endcase
  end

  assign sweep_reached = digit_sum;
  assign sweep_column_in = 5'(7'(column_out) + 7'(signed'(5'(digit) - 5'(summed_slot_value))) * 7'(power));

  // Bin q of a column is element q mod 2 of word {q[a-2:1], q[a-1]}
  assign sweep_row = 10'(sweep_word & 9'((10'd1 << (rows_log - 4'd1)) - 10'd2)) | 10'(op) | (10'(sweep_word[0]) << (rows_log - 4'd1));
  assign extract_word = 9'((bin_row & 10'((11'd1 << (rows_log - 4'd1)) - 11'd2)) | ((bin_row >> (rows_log - 4'd1)) & 10'd1));

  always_comb begin
    case (sweeps)
      2'd2: extract_column = 5'(bin_digit0 * 4'd3 + bin_digit1);
      2'd3: extract_column = 5'(bin_digit0 * 4'd9 + bin_digit1 * 4'd3 + bin_digit2);
      default: extract_column = 5'(bin_digit0);
    endcase
  end

  // Issued operation
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic        issue_read;
  logic        issue_write;
  logic        issue_writeback;
  logic [1:0]  issue_bank;
  logic [8:0]  issue_address;
  logic [1:0]  issue_mask;
  logic [1:0]  issue_delay;
  logic [2:0]  issue_source;
  logic [1:0]  issue_multiplier_select;
  logic [1:0]  issue_base_select;
  logic [1:0]  issue_base_shift;
  logic [1:0]  issue_shift;
  logic [4:0]  issue_factor;
  logic [10:0] issue_exponent_base;
  logic [3:0]  issue_power;
  logic        issue_in_scratch;
  logic        issue_out_scratch;

  assign issue_in_scratch = sweep[0];
  assign issue_out_scratch = ~sweep[0];

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = KIND_COPY;
    issue_read = 1'b0;
    issue_write = 1'b0;
    issue_writeback = 1'b0;
    issue_scratch = 1'b0;
    issue_word = '0;
    issue_column = '0;
    issue_bank = '0;
    issue_address = '0;
    issue_mask = 2'b11;
    issue_delay = DELAY_4;
    issue_source = WRITE_ZERO;
    issue_multiplier_select = READ_ELEMENT0;
    issue_base_select = BASE_ZERO;
    issue_base_shift = '0;
    issue_shift = '0;
    issue_factor = '0;
    issue_exponent_base = '0;
    issue_power = 4'd1;

    case (state)
      STATE_COPY: begin
        issue_valid = 1'b1;
        issue_read = ~op;
        issue_write = 1'b1;
        issue_word = copy_row_reversed[9:1];
        issue_column = copy_column;
        issue_bank = {1'b0, ^issue_word};
        issue_address = workspace_address;
        issue_mask = copy_row_reversed[0] ? 2'b10 : 2'b01;
        issue_source = op ? WRITE_WINDOW_SECOND : WRITE_WINDOW_FIRST;
      end

      STATE_RADIX2: begin
        issue_valid = 1'b1;
        issue_kind = KIND_BUTTERFLY;
        issue_read = 1'b1;
        issue_write = 1'b1;
        issue_writeback = 1'b1;
        issue_word = butterfly_word;
        issue_column = column;
        issue_bank = {1'b0, ^issue_word};
        issue_address = workspace_address;
        issue_delay = DELAY_7;
        if (op) begin
          issue_source = butterfly_swap ? WRITE_SECOND_SWAPPED : WRITE_SECOND;
        end else begin
          issue_source = butterfly_swap ? WRITE_FIRST_SWAPPED : WRITE_FIRST;
        end
        issue_multiplier_select = READ_ELEMENT1;
        issue_base_select = BASE_HELD_ELEMENT0;
        issue_shift = {1'b0, ~stage[0] | (stage == 4'd9)};
        issue_factor = columns;
        issue_exponent_base = 11'(butterfly_word & 9'((10'd1 << stage) - 10'd1)) << (rows_log - 4'd1 - stage);
      end

      STATE_SWEEP: begin
        issue_valid = 1'b1;
        issue_kind = KIND_ACCUMULATE;
        issue_read = ~op | (digit != 4'd0);
        issue_write = op;
        issue_writeback = op & (digit != 4'd0);
        issue_word = sweep_word;
        issue_scratch = op ? issue_out_scratch : issue_in_scratch;
        issue_column = op ? column_out : sweep_column_in;
        issue_bank = {1'b0, ^issue_word};
        issue_address = issue_scratch ? scratch_address : workspace_address;
        issue_delay = DELAY_6;
        issue_source = WRITE_FIRST;
        issue_multiplier_select = op ? HELD_ELEMENT1 : READ_ELEMENT0;
        if (digit != 4'd0) begin
          issue_base_select = op ? BASE_HELD_ELEMENT1 : BASE_READ_ELEMENT0;
        end
        issue_base_shift = sweep_shift;
        issue_shift = sweep_shift;
        issue_factor = 5'(digit);
        issue_exponent_base = 11'((16'(sweep_reached) << rows_log) | 16'(sweep_row));
        issue_power = power;
      end

      STATE_EXTRACT: begin
        issue_valid = 1'b1;
        issue_kind = KIND_EXTRACT;
        issue_read = ~op;
        issue_write = op;
        issue_word = extract_word;
        issue_scratch = sweeps[0];
        issue_column = extract_column;
        if (op) begin
          issue_bank = store_bank;
          issue_address = store_base + 9'(extract_index);
        end else begin
          issue_bank = {1'b0, ^issue_word};
          issue_address = issue_scratch ? scratch_address : workspace_address;
        end
        issue_mask = extract_last ? 2'b01 : 2'b11;
        issue_delay = lowest_odd ? DELAY_8 : DELAY_6;
        issue_source = lowest_odd ? WRITE_SECOND_SWAPPED : WRITE_FIRST;
        issue_multiplier_select = op ? HELD_ELEMENT1 : READ_ELEMENT0;
        issue_factor = 5'd1;
      end

      default: begin
      end
    endcase
  end

  // Exponent stages: n = factor x power x base mod N, then quadrant and quarter-wave address
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        read;
    logic        write;
    logic        writeback;
    logic [1:0]  bank;
    logic [8:0]  address;
    logic [1:0]  mask;
    logic [1:0]  delay;
    logic [2:0]  source;
    logic [1:0]  multiplier_select;
    logic [1:0]  base_select;
    logic [1:0]  base_shift;
    logic [1:0]  shift;
    logic        op;
    logic [9:0]  pair;
  } operation_t;

  localparam int STAGES = 7;

  operation_t  operation [1:STAGES];
  logic [4:0]  factor1;
  logic [10:0] exponent_base1;
  logic [3:0]  power1;
  logic [4:0]  factor2;
  logic [10:0] exponent2;
  logic [13:0] product3;
  logic [13:0] reduced4;
  logic [12:0] reduced5;
  logic [11:0] reduced6;
  logic [10:0] exponent7;

  // One conditional subtraction per stage, since the product is below 10 N

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= STAGES; i++) begin
        operation[i] <= '0;
      end
    end else begin
      operation[1] <= '0;
      if (issue_valid && !restart) begin
        operation[1].valid <= 1'b1;
        operation[1].kind <= issue_kind;
        operation[1].read <= issue_read;
        operation[1].write <= issue_write;
        operation[1].writeback <= issue_writeback;
        operation[1].bank <= issue_bank;
        operation[1].address <= issue_address;
        operation[1].mask <= issue_mask;
        operation[1].delay <= issue_delay;
        operation[1].source <= issue_source;
        operation[1].multiplier_select <= issue_multiplier_select;
        operation[1].base_select <= issue_base_select;
        operation[1].base_shift <= issue_base_shift;
        operation[1].shift <= issue_shift;
        operation[1].op <= op;
        operation[1].pair <= pair;
      end
      for (int i = 2; i <= STAGES; i++) begin
        operation[i] <= restart ? '0 : operation[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    factor1 <= issue_factor;
    exponent_base1 <= issue_exponent_base;
    power1 <= issue_power;
    factor2 <= factor1;
    exponent2 <= 11'(exponent_base1 * 11'(power1));
    product3 <= 14'(factor2) * 14'(exponent2);
    reduced4 <= (product3 >= size_times8) ? product3 - size_times8 : product3;
    reduced5 <= 13'((reduced4 >= 14'(size_times4)) ? reduced4 - 14'(size_times4) : reduced4);
    reduced6 <= 12'((reduced5 >= 13'(size_times2)) ? reduced5 - 13'(size_times2) : reduced5);
    exponent7 <= 11'((reduced6 >= 12'(size)) ? reduced6 - 12'(size) : reduced6);
  end

  // Request cycle: carrier-store read or window request, twiddle read
  logic [1:0]  quadrant;
  logic [1:0]  quadrant1;
  logic [1:0]  quadrant2;
  logic [1:0]  next_quadrant;
  logic [8:0]  next_twiddle_address;
  logic        request_valid;
  logic        request_write;
  logic        request_writeback;
  logic [1:0]  request_bank;
  logic [8:0]  request_address;
  logic [1:0]  request_mask;
  logic [1:0]  request_delay;
  logic [2:0]  request_source;
  logic [1:0]  request_multiplier_select;
  logic [1:0]  request_base_select;
  logic [1:0]  request_base_shift;
  logic [1:0]  request_shift;
  logic        request_op;

  assign {next_quadrant, next_twiddle_address} = twiddle_place(exponent7, quarter, quarter_times2, quarter_times3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_writeback <= 1'b0;
      request_bank <= '0;
      request_address <= '0;
      request_mask <= '0;
      request_delay <= '0;
      request_source <= '0;
      request_multiplier_select <= '0;
      request_base_select <= '0;
      request_base_shift <= '0;
      request_shift <= '0;
      request_op <= 1'b0;
      cs_fft_read_enable <= 1'b0;
      cs_fft_bank <= '0;
      cs_fft_address <= '0;
      window_request <= 1'b0;
      window_pair <= '0;
      twiddle_fft_enable <= 1'b0;
      twiddle_fft_address <= '0;
      quadrant <= '0;
    end else begin
      request_valid <= operation[STAGES].valid & ~restart;
      request_write <= operation[STAGES].write;
      request_writeback <= operation[STAGES].writeback;
      request_bank <= operation[STAGES].bank;
      request_address <= operation[STAGES].address;
      request_mask <= operation[STAGES].mask;
      request_delay <= operation[STAGES].delay;
      request_source <= operation[STAGES].source;
      request_multiplier_select <= operation[STAGES].multiplier_select;
      request_base_select <= operation[STAGES].base_select;
      request_base_shift <= operation[STAGES].base_shift;
      request_shift <= operation[STAGES].shift;
      request_op <= operation[STAGES].op;
      cs_fft_read_enable <= 1'b0;
      cs_fft_bank <= '0;
      cs_fft_address <= '0;
      window_request <= 1'b0;
      twiddle_fft_enable <= 1'b0;
      twiddle_fft_address <= '0;
      quadrant <= '0;
      if (operation[STAGES].valid && !restart) begin
        if (operation[STAGES].kind == KIND_COPY) begin
          window_request <= operation[STAGES].read;
          if (operation[STAGES].read) begin
            window_pair <= operation[STAGES].pair;
          end
        end else begin
          cs_fft_read_enable <= operation[STAGES].read;
          cs_fft_bank <= operation[STAGES].read ? operation[STAGES].bank : 2'd0;
          cs_fft_address <= operation[STAGES].read ? operation[STAGES].address : 9'd0;
          twiddle_fft_enable <= 1'b1;
          twiddle_fft_address <= next_twiddle_address;
          quadrant <= next_quadrant;
        end
      end
    end
  end

  // Datapath selects, each in the cycle it is used
  logic [1:0] multiplier_select;
  logic [1:0] base_select;
  logic [1:0] base_shift;
  logic [1:0] output_shift;
  logic       result_slot;
  logic [1:0] multiplier_select1;
  logic [1:0] multiplier_select2;
  logic [1:0] base_select1;
  logic [1:0] base_select2;
  logic [1:0] base_select3;
  logic [1:0] base_shift1;
  logic [1:0] base_shift2;
  logic [1:0] base_shift3;
  logic [1:0] output_shift1;
  logic [1:0] output_shift2;
  logic [1:0] output_shift3;
  logic       result_slot1;
  logic       result_slot2;
  logic       result_slot3;

  always_ff @(posedge clk) begin
    quadrant1 <= quadrant;
    quadrant2 <= quadrant1;
    multiplier_select1 <= request_multiplier_select;
    multiplier_select2 <= multiplier_select1;
    multiplier_select <= multiplier_select2;
    base_select1 <= request_base_select;
    base_select2 <= base_select1;
    base_select3 <= base_select2;
    base_select <= base_select3;
    base_shift1 <= request_base_shift;
    base_shift2 <= base_shift1;
    base_shift3 <= base_shift2;
    base_shift <= base_shift3;
    output_shift1 <= request_shift;
    output_shift2 <= output_shift1;
    output_shift3 <= output_shift2;
    output_shift <= output_shift3;
    result_slot1 <= request_op;
    result_slot2 <= result_slot1;
    result_slot3 <= result_slot2;
    result_slot <= result_slot3;
  end

  // Write queue: entry k holds the write presented k cycles from now
  typedef struct packed {
    logic       write;
    logic       writeback;
    logic [1:0] bank;
    logic [8:0] address;
    logic [1:0] mask;
    logic [2:0] source;
  } write_t;

  localparam int QUEUE = 7;

  write_t     queue [1:QUEUE];
  write_t     queued;
  logic [2:0] queue_slot;
  logic [2:0] write_source;

  assign queued.write = 1'b1;
  assign queued.writeback = request_writeback;
  assign queued.bank = request_bank;
  assign queued.address = request_address;
  assign queued.mask = request_mask;
  assign queued.source = request_source;

  always_comb begin
    case (request_delay)
      DELAY_4: queue_slot = 3'd3;
      DELAY_6: queue_slot = 3'd5;
      DELAY_7: queue_slot = 3'd6;
      default: queue_slot = 3'd7;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= QUEUE; i++) begin
        queue[i] <= '0;
      end
    end else begin
      for (int i = 1; i < QUEUE; i++) begin
        queue[i] <= queue[i + 1];
      end
      queue[QUEUE] <= '0;
      if (request_valid && request_write) begin
        queue[queue_slot] <= queued;
      end
      if (restart) begin
        for (int i = 1; i <= QUEUE; i++) begin
          queue[i] <= '0;
        end
      end
    end
  end

  assign write_source = queue[1].write ? queue[1].source : WRITE_ZERO;

  logic cs_fft_writeback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_fft_write_enable <= 1'b0;
      cs_fft_write_bank <= '0;
      cs_fft_write_address <= '0;
      cs_fft_write_mask <= '0;
      cs_fft_writeback <= 1'b0;
    end else begin
      cs_fft_write_enable <= queue[1].write;
      cs_fft_write_bank <= queue[1].bank;
      cs_fft_write_address <= queue[1].address;
      cs_fft_write_mask <= queue[1].mask;
      cs_fft_writeback <= queue[1].writeback;
    end
  end

  fft_datapath #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_datapath (
    .clk               (clk),
    .rst_n             (rst_n),
    .cs_read_data      (cs_read_data),
    .twiddle_read_data (twiddle_read_data),
    .window_data       (window_data),
    .twiddle_quadrant  (quadrant2),
    .multiplier_select (multiplier_select),
    .base_select       (base_select),
    .base_shift        (base_shift),
    .output_shift      (output_shift),
    .result_slot       (result_slot),
    .write_source      (write_source),
    .write_data        (cs_fft_write_data)
  );

  // Checks

  // Every word written back depends on both reads of its pair or sweep step,
  // so the limit of 8 periods counts from the earlier of the two. That is the
  // read of operation 0, one cycle before the read of operation 1.
  localparam int DISTANCE = 8;

  logic       read_history_valid [1:DISTANCE];
  logic       read_history_op [1:DISTANCE];
  logic [1:0] read_history_bank [1:DISTANCE];
  logic [8:0] read_history_address [1:DISTANCE];
  logic       writeback_found;
  logic [2:0] window_history;

  always_comb begin
    writeback_found = 1'b0;
    for (int i = 1; i <= DISTANCE; i++) begin
      if (read_history_valid[i] && read_history_bank[i] == cs_fft_write_bank && read_history_address[i] == cs_fft_write_address
          && (!read_history_op[i] || (i < DISTANCE && read_history_valid[i + 1] && !read_history_op[i + 1]))) begin
        writeback_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= DISTANCE; i++) begin
        read_history_valid[i] <= 1'b0;
        read_history_op[i] <= 1'b0;
        read_history_bank[i] <= '0;
        read_history_address[i] <= '0;
      end
      window_history <= '0;
    end else begin
      read_history_valid[1] <= cs_fft_read_enable;
      read_history_op[1] <= request_op;
      read_history_bank[1] <= cs_fft_bank;
      read_history_address[1] <= cs_fft_address;
      for (int i = 2; i <= DISTANCE; i++) begin
        read_history_valid[i] <= read_history_valid[i - 1];
        read_history_op[i] <= read_history_op[i - 1];
        read_history_bank[i] <= read_history_bank[i - 1];
        read_history_address[i] <= read_history_address[i - 1];
      end
      window_history <= {window_history[1:0], window_request};

      assert (!(cs_fft_writeback && cs_fft_write_enable) || writeback_found)
        else $error("fft_control: write-back to bank %0d word %0d more than %0d periods after the first read it depends on", cs_fft_write_bank, cs_fft_write_address, DISTANCE);
      assert (!(cs_fft_read_enable && cs_fft_write_enable && cs_fft_bank == cs_fft_write_bank))
        else $error("fft_control: read and write to bank %0d in one cycle", cs_fft_bank);
      assert (window_valid == window_history[2])
        else $error("fft_control: window data not three cycles after its request");
      assert (!(request_valid && request_write && queue_slot != 3'(QUEUE) && queue[queue_slot + 3'd1].write))
        else $error("fft_control: two writes due in one cycle");
      assert (!operation[STAGES].valid || exponent7 < size)
        else $error("fft_control: twiddle exponent %0d out of range", exponent7);
      assert (!fft_done || (queue[1].write == 1'b0 && !request_valid && !cs_fft_read_enable && !cs_fft_write_enable))
        else $error("fft_control: done with work in flight");
    end
  end

endmodule
