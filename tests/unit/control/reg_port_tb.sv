// Register port test: handshake rules, registers, coefficient access,
// interrupt, and each reset alone in the middle of an access
module reg_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL    = 10'h001;
  localparam logic [9:0] ADDRESS_MODE       = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDRESS_CLASS      = 10'h006;
  localparam logic [9:0] ADDRESS_COEF_ADDR  = 10'h010;
  localparam logic [9:0] ADDRESS_COEF_DATA  = 10'h011;
  localparam logic [9:0] ADDRESS_BACKOFF    = 10'h020;
  localparam logic [9:0] ADDRESS_UNUSED     = 10'h3A5;

  // Revision 3
  localparam logic [31:0] ID_VALUE = 32'h4842_0005;

  // Clocks with an odd ratio, so the crossing meets every phase
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever #4.3475 core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #10.0 reg_clk = ~reg_clk;
  end

  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [9:0]  host_addr = 10'd0;
  logic [31:0] host_wdata = 32'd0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;

  // Control part of the top
  logic core_reset_n;
  logic reg_reset_n;
  logic core_released;
  logic reg_released;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_n),
    .released  (core_released)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (reg_reset_n),
    .released  (reg_released)
  );

  logic        access_request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        interrupt_request;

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

  logic        register_request;
  logic        register_write;
  logic [9:0]  register_address;
  logic [31:0] register_write_data;
  logic        estimator_register_active;
  logic        frontend_register_active;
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
  logic        enable;
  logic        restart_request;
  logic [2:0]  mode_setting;
  logic [1:0]  doppler_setting;
  logic [1:0]  delay_setting;
  logic        run;
  logic        restart;
  logic [2:0]  mode;
  logic        idle;
  logic        output_enable;
  logic [1:0]  doppler_class;
  logic [1:0]  delay_class;
  logic        symbol_taken;
  logic        symbol_sent;
  logic        frame_sent;
  logic        readout_abort;
  logic        flush_done;
  logic        rate_error;
  logic [8:0]  window_backoff;
  logic        spacing_error_clear;
  logic        delay_loaded;

  // A unit register at 0x030 on the register bus, read straight from the address
  logic [31:0] unit_register;
  logic [31:0] unit_read_data;
  logic [31:0] estimator_read_data;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      unit_register <= 32'h0000_0080;
    end else if (register_request && register_write && register_address == 10'h030) begin
      unit_register <= register_write_data;
    end
  end

  assign unit_read_data = ((register_address == 10'h030) ? unit_register : 32'd0) | estimator_read_data;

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
    .register_read_data        (unit_read_data),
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
    .acquired                  (1'b0),
    .frame_locked              (1'b0),
    .window_backoff            (window_backoff),
    .spacing_error             (1'b0),
    .spacing_error_clear       (spacing_error_clear),
    .detection_valid           (1'b1),
    .detected_mode             (3'd2),
    .correlation_peak          (40'h8F_0102_0304)
  );

  logic       fft_start;
  logic       pilot_start;
  logic       time_start;
  logic       readout_start;
  logic [2:0] slot_new;
  logic [2:0] slot_previous;
  logic [2:0] slot_out;
  logic       frame_first;
  logic       frontend_clock_enable;
  logic       fft_clock_enable;
  logic       store_clock_enable;
  logic       estimator_clock_enable;
  logic       readout_clock_enable;

  sequencer u_sequencer (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .enable                    (enable),
    .restart_request           (restart_request),
    .mode_setting              (mode_setting),
    .doppler_setting           (doppler_setting),
    .delay_setting             (delay_setting),
    .estimator_register_active (estimator_register_active),
    .frontend_register_active  (frontend_register_active),
    .symbol_end                (1'b0),
    .acquired                  (1'b0),
    .frame_locked              (1'b0),
    .symbol_in_frame           (6'd0),
    .fft_done                  (1'b0),
    .pilot_done                (1'b0),
    .time_done                 (1'b0),
    .readout_done              (1'b0),
    .history_clearing          (1'b0),
    .timing_shift              (12'd0),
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
    .shift_new                 (),
    .shift_out                 (),
    .window_moved              (),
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

  // A read register at 0x03D that loads at register_request on the
  // estimator's gated clock, as the estimator's units do. It keeps its word
  // while other addresses are accessed with the gate closed.
  logic estimator_clk;

  clock_gate u_estimator_clock_gate (
    .clk         (core_clk),
    .enable      (estimator_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (estimator_clk)
  );

  always_ff @(posedge estimator_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      estimator_read_data <= 32'd0;
    end else if (register_request) begin
      estimator_read_data <= (!register_write && register_address == 10'h03D) ? 32'h0000_1234 : 32'd0;
    end
  end

  sram_512x32 u_twiddle (
    .clk         (core_clk),
    .test_enable (1'b0),
    .enable      (twiddle_loader_enable),
    .write       (twiddle_loader_write),
    .address     (twiddle_loader_address),
    .write_data  (twiddle_loader_write_data),
    .read_data   (twiddle_read_data)
  );

  sram_512x32 u_taps (
    .clk         (core_clk),
    .test_enable (1'b0),
    .enable      (taps_loader_enable),
    .write       (taps_loader_write),
    .address     (taps_loader_address),
    .write_data  (taps_loader_write_data),
    .read_data   (taps_read_data)
  );

  // DELAY_STAT loads: a pulse of the bench's own, one in the restart cycle, or
  // one placed a number of core_clk cycles after the access_request of an
  // access to delay_address. Offset 1 is the cycle of register_request, in
  // which a write takes effect and a read's pipeline starts.
  logic       delay_pulse = 1'b0;
  bit         delay_on_restart = 1'b0;
  int         delay_offset = -1;
  logic [9:0] delay_address = ADDRESS_IRQ_STATUS;
  logic       access_placed;
  logic [7:1] access_later = '0;
  int         delay_loads = 0;
  int         restart_loads = 0;

  assign access_placed = access_request && access_address == delay_address;
  assign delay_loaded = delay_pulse | (delay_on_restart & restart) | (delay_offset == 0 && access_placed)
                      | (delay_offset > 0 && delay_offset < 8 && access_later[delay_offset]);

  always @(posedge core_clk) begin
    access_later <= {access_later[6:1], access_placed};
    if (core_reset_n && delay_loaded) begin
      delay_loads++;
      restart_loads += int'(restart);
    end
  end

  realtime irq_rise_time = 0;

  always @(posedge host_irq) begin
    irq_rise_time = $realtime;
  end

  // Checks
  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Handshake rules, watched at every reg_clk edge
  logic host_req_seen = 1'b0;
  logic host_ack_seen = 1'b0;
  int core_reset_cycles = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n && reg_reset_n) begin
      if (host_ack && !host_ack_seen && !host_req_seen) begin
        errors++;
        $display("FAIL at %0t: host_ack rose without a request", $time);
      end
      if (!host_ack && host_ack_seen && host_req_seen) begin
        errors++;
        $display("FAIL at %0t: host_ack fell while host_req was high", $time);
      end
    end
    if (!reg_rst_n && host_ack) begin
      errors++;
      $display("FAIL at %0t: host_ack high in reg reset", $time);
    end
    if (core_reset_cycles > 3 && host_ack && !host_ack_seen) begin
      errors++;
      $display("FAIL at %0t: host_ack rose later than three reg_clk cycles into a core reset", $time);
    end
    host_req_seen <= host_req;
    host_ack_seen <= host_ack;
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
  end

  // The core side of the port moves only at a core_clk edge or in its own
  // reset, never when the port side is reset
  realtime core_edge_time = 0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(u_reg_port.access_request or u_reg_port.core_busy or u_reg_port.acknowledge_flag
           or u_reg_port.request_synced) begin
    if (core_reset_n && $realtime != core_edge_time) begin
      errors++;
      $display("FAIL at %0t: core side of the register port changed between core_clk edges", $time);
    end
  end

  // Gates opened by register accesses. The estimator's must pass the edge
  // that ends register_request for its own block, and the front end's the
  // edge that ends spacing_error_clear.
  logic [4:0] gates_seen = '0;

  always @(posedge core_clk) begin
    if (core_reset_n && register_request && register_address[9:4] == 6'h03 && !estimator_clock_enable) begin
      errors++;
      $display("FAIL at %0t: estimator gate closed at register_request of 0x%03x", $time, register_address);
    end
    if (core_reset_n && spacing_error_clear && !frontend_clock_enable) begin
      errors++;
      $display("FAIL at %0t: front-end gate closed in the cycle of spacing_error_clear", $time);
    end
    gates_seen = gates_seen | {frontend_clock_enable, fft_clock_enable, store_clock_enable, estimator_clock_enable,
                               readout_clock_enable};
  end

  // Set once host_ack has been seen in the present access
  bit completed_once = 1'b0;

  // One access, started at the next reg_clk edge. Returns 0 if a reset ended
  // it before host_ack came.
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int cycles;
    host_write <= write;
    host_addr <= address;
    host_wdata <= data;
    host_req <= 1'b1;
    completed = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        host_req <= 1'b0;
        return;
      end
    end while (!host_ack && cycles < 2000);
    check(host_ack == 1'b1, "access acknowledged within 2,000 reg_clk cycles");
    completed_once = 1'b1;
    read_data = host_rdata;
    host_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (host_ack && reg_rst_n && cycles < 2000);
    completed = 1'b1;
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    access(1'b1, address, data, unused, completed);
    check(completed, $sformatf("write of 0x%03x completed", address));
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit completed;
    access(1'b0, address, 32'd0, value, completed);
    check(completed && value === expected,
          $sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    bit completed;
    access(1'b0, address, 32'd0, value, completed);
    check(completed, $sformatf("read of 0x%03x completed", address));
  endtask

  // Between accesses an idle block gives its units no clock. An access opens
  // only the gate of the unit that it reaches, while it is in the core.
  task automatic check_clocks_stopped(input string what);
    repeat (8) @(posedge core_clk);
    check(!estimator_register_active && !frontend_register_active, $sformatf("register accesses inactive %s", what));
    check(!(frontend_clock_enable || fft_clock_enable || store_clock_enable || estimator_clock_enable
            || readout_clock_enable),
          $sformatf("every unit clock gate closed %s (%b%b%b%b%b)", what, frontend_clock_enable,
                    fft_clock_enable, store_clock_enable, estimator_clock_enable, readout_clock_enable));
  endtask

  // The gates that one access opens while the block is idle
  task automatic expect_gates(input logic write, input logic [9:0] address, input logic [31:0] data,
                              input logic [4:0] expected);
    logic [31:0] unused;
    bit completed;
    repeat (8) @(posedge core_clk);
    gates_seen = '0;
    access(write, address, data, unused, completed);
    repeat (8) @(posedge core_clk);
    check(completed && gates_seen == expected,
          $sformatf("%s of 0x%03x opened gates %b, expected %b", write ? "write" : "read", address, gates_seen, expected));
  endtask

  // One DELAY_STAT load, sampled at the next core_clk edge
  task automatic load_delay();
    @(negedge core_clk);
    delay_pulse <= 1'b1;
    @(negedge core_clk);
    delay_pulse <= 1'b0;
  endtask

  // Waits for the edge after a reset release, then starts an access there
  task automatic release_reg_reset();
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge reg_clk);
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // Scenarios
  int          cut_writes_taken = 0;
  int          acknowledged_before_reset = 0;
  logic [31:0] value;
  logic [31:0] read_back;
  bit          completed;
  realtime     rise_least;
  realtime     rise_most;

  initial begin
    #95;
    release_core_reset();
    #60;

    // access in the first reg_clk cycle after the reg reset ends
    release_reg_reset();
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_IRQ_STATUS, 32'd0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0);

    // plain registers
    expect_register(ADDRESS_STATUS, 32'h0000_0002);
    write_register(ADDRESS_MODE, 32'd3);
    expect_register(ADDRESS_MODE, 32'd3);
    write_register(ADDRESS_MODE, 32'd6);
    expect_register(ADDRESS_MODE, 32'd3);
    write_register(ADDRESS_CLASS, 32'hFFFF_FFF6);
    expect_register(ADDRESS_CLASS, 32'h0000_0006);
    write_register(ADDRESS_BACKOFF, 32'h0000_0123);
    expect_register(ADDRESS_BACKOFF, 32'h0000_0123);
    expect_register(10'h021, 32'h0000_0022);
    expect_register(10'h022, 32'h0000_0004);
    expect_register(10'h026, 32'h0000_008F);
    expect_register(ADDRESS_UNUSED, 32'd0);
    write_register(ADDRESS_UNUSED, 32'hFFFF_FFFF);
    expect_register(ADDRESS_UNUSED, 32'd0);
    write_register(ADDRESS_ID, 32'd0);
    expect_register(ADDRESS_ID, ID_VALUE);
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0000_00FF);
    write_register(ADDRESS_IRQ_ENABLE, 32'd0);
    check_clocks_stopped("after the first accesses");

    // unit register on the bus
    expect_register(10'h030, 32'h0000_0080);
    write_register(10'h030, 32'hCAFE_F00D);
    expect_register(10'h030, 32'hCAFE_F00D);

    // Each access opens only the gate of its own unit. The estimator's read
    // register keeps its word after a read of 0x03D, which other reads must
    // not return.
    expect_gates(1'b0, 10'h03D, 32'd0, 5'b00010);
    expect_gates(1'b1, 10'h030, 32'hCAFE_F00D, 5'b00010);
    expect_gates(1'b1, 10'h021, 32'd1, 5'b10000);
    expect_gates(1'b0, 10'h021, 32'd0, 5'b00000);
    expect_gates(1'b1, ADDRESS_BACKOFF, 32'h0000_0123, 5'b00000);
    expect_gates(1'b0, ADDRESS_STATUS, 32'd0, 5'b00000);
    expect_gates(1'b0, ADDRESS_COEF_DATA, 32'd0, 5'b00000);
    expect_register(10'h03D, 32'h0000_1234);
    expect_register(ADDRESS_STATUS, 32'h0000_0002);
    expect_register(ADDRESS_MODE, 32'd3);
    expect_register(10'h03D, 32'h0000_1234);
    expect_register(10'h030, 32'hCAFE_F00D);

    // coefficient memories, with the address wrapping from 511 to 0
    write_register(ADDRESS_COEF_ADDR, 32'h0000_01FE);
    write_register(ADDRESS_COEF_DATA, 32'h1111_0001);
    write_register(ADDRESS_COEF_DATA, 32'h2222_0002);
    write_register(ADDRESS_COEF_DATA, 32'h3333_0003);
    expect_register(ADDRESS_COEF_ADDR, 32'h0000_0001);
    write_register(ADDRESS_COEF_ADDR, 32'h0001_01FF);
    write_register(ADDRESS_COEF_DATA, 32'h4444_0004);
    write_register(ADDRESS_COEF_ADDR, 32'h0000_01FE);
    expect_register(ADDRESS_COEF_DATA, 32'h1111_0001);
    expect_register(ADDRESS_COEF_DATA, 32'h2222_0002);
    expect_register(ADDRESS_COEF_DATA, 32'h3333_0003);
    write_register(ADDRESS_COEF_ADDR, 32'h0001_01FF);
    expect_register(ADDRESS_COEF_DATA, 32'h4444_0004);
    expect_register(ADDRESS_COEF_ADDR, 32'h0001_0000);

    // coefficient access refused while running, with its interrupt
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0012);
    write_register(ADDRESS_CONTROL, 32'd1);
    expect_register(ADDRESS_STATUS, 32'h0000_0301);
    write_register(ADDRESS_COEF_ADDR, 32'h0000_0005);
    write_register(ADDRESS_COEF_DATA, 32'hDEAD_BEEF);
    expect_register(ADDRESS_COEF_DATA, 32'd0);
    expect_register(ADDRESS_COEF_ADDR, 32'h0000_0005);
    repeat (6) @(posedge reg_clk);
    check(host_irq == 1'b1, "host_irq after a refused coefficient access");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0010);
    write_register(ADDRESS_IRQ_STATUS, 32'h0000_0010);
    repeat (6) @(posedge reg_clk);
    check(host_irq == 1'b0, "host_irq cleared by writing 1");

    // flush to idle, with the idle interrupt
    write_register(ADDRESS_CONTROL, 32'd0);
    repeat (6) @(posedge reg_clk);
    check(host_irq == 1'b1, "host_irq after the flush");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0002);
    expect_register(ADDRESS_STATUS, 32'h0000_0302);
    write_register(ADDRESS_IRQ_STATUS, 32'h0000_0002);
    check_clocks_stopped("once the flush has ended");

    // Statistics interrupt: enabled but clear leaves host_irq low
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0080);
    repeat (6) @(posedge reg_clk);
    check(!interrupt_request && !host_irq, "host_irq low with statistics enabled and clear");

    // set at the edge that samples the load, so the request follows one edge
    // later, and host_irq within five reg_clk cycles, at eight phases
    for (int phase = 0; phase < 8; phase++) begin
      realtime load_time;
      realtime rise;
      #(phase * 2.9);
      @(negedge core_clk);
      delay_pulse <= 1'b1;
      check(!interrupt_request, "no interrupt request before the load");
      @(posedge core_clk);
      load_time = $realtime;
      @(negedge core_clk);
      delay_pulse <= 1'b0;
      check(!interrupt_request, "no interrupt request in the cycle of the load");
      @(negedge core_clk);
      check(interrupt_request, "interrupt request one core_clk edge after the load");
      repeat (6) @(posedge reg_clk);
      rise = irq_rise_time - load_time;
      check(host_irq, "host_irq after the load");
      check(rise > 0 && rise <= 5 * 20.0, $sformatf("host_irq rose %0.3f ns after the load, at most five reg_clk cycles", rise));
      rise_least = (phase == 0 || rise < rise_least) ? rise : rise_least;
      rise_most = (phase == 0 || rise > rise_most) ? rise : rise_most;
      write_register(ADDRESS_IRQ_STATUS, 32'h0000_007F);
      expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
      write_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
      expect_register(ADDRESS_IRQ_STATUS, 32'd0);
      repeat (6) @(posedge reg_clk);
      check(!host_irq, "host_irq low after statistics was cleared");
    end
    $display("reg_port_tb: host_irq rose %0.3f to %0.3f ns after a statistics load", rise_least, rise_most);

    // A load in the cycle of a clearing write wins. One cycle earlier the
    // write clears what the load set.
    for (int set_before = 0; set_before < 2; set_before++) begin
      for (int offset = 0; offset < 3; offset++) begin
        int loads;
        if (set_before == 1) begin
          load_delay();
        end
        loads = delay_loads;
        delay_address = ADDRESS_IRQ_STATUS;
        delay_offset = offset;
        write_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
        delay_offset = -1;
        check(delay_loads == loads + 1, "one load placed against the clearing write");
        read_register(ADDRESS_IRQ_STATUS, value);
        check(value == (offset == 0 ? 32'd0 : 32'h0000_0080),
              $sformatf("IRQ_STATUS 0x%08x after a load %0d cycles after access_request of a clearing write (bit %s before)",
                        value, offset, set_before == 1 ? "set" : "clear"));
        write_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
      end
    end

    // A read whose access meets the load gives the bit either before or after
    // it, and the next read has it
    begin
      int newer = 0;
      int older = 0;
      for (int offset = 0; offset < 8; offset++) begin
        delay_address = ADDRESS_IRQ_STATUS;
        delay_offset = offset;
        read_register(ADDRESS_IRQ_STATUS, value);
        delay_offset = -1;
        check(value == 32'd0 || value == 32'h0000_0080,
              $sformatf("IRQ_STATUS read 0x%08x with a load %0d cycles after its access_request", value, offset));
        if (value == 32'h0000_0080) begin
          check(older == 0, $sformatf("a read with the load %0d cycles in saw it, one with it earlier did not", offset));
          newer++;
        end else begin
          older++;
        end
        expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
        write_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
      end
      check(newer > 0 && older > 0, "reads met the load both before and after they took their data");
      $display("reg_port_tb: %0d of 8 reads with a load in their access saw it", newer);
    end

    // The restart loads the delay statistics with 0, which is no event
    restart_loads = 0;
    delay_on_restart = 1'b1;
    write_register(ADDRESS_CONTROL, 32'd1);
    delay_on_restart = 1'b0;
    check(restart_loads == 1, "one load placed in the restart cycle");
    repeat (6) @(posedge reg_clk);
    check(!host_irq, "host_irq low after a restart with statistics enabled");
    expect_register(ADDRESS_IRQ_STATUS, 32'd0);
    load_delay();
    repeat (6) @(posedge reg_clk);
    check(host_irq, "host_irq after the first load that follows the restart");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0080);
    write_register(ADDRESS_IRQ_ENABLE, 32'd0);
    write_register(ADDRESS_CONTROL, 32'd0);
    repeat (6) @(posedge reg_clk);
    check(!host_irq, "host_irq low with statistics set and not enabled");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0082);
    write_register(ADDRESS_IRQ_STATUS, 32'h0000_0082);
    check_clocks_stopped("after the statistics checks");

    // Reg reset alone, at every point of a write
    for (int step = 0; step < 64; step++) begin
      logic [31:0] old_mode;
      logic [31:0] new_mode;
      old_mode = 32'(step % 2 == 0 ? 1 : 4);
      new_mode = 32'(step % 2 == 0 ? 2 : 0);
      write_register(ADDRESS_MODE, old_mode);
      write_register(ADDRESS_CLASS, 32'h0000_0009);
      fork
        begin
          access(1'b1, ADDRESS_MODE, new_mode, value, completed);
        end
        begin
          #(3.0 + step * 5.3);
          reg_rst_n <= 1'b0;
          #(7.0 + (step % 5) * 11.0);
          @(posedge reg_clk);
          check(host_ack == 1'b0 && host_irq == 1'b0, "host_ack and host_irq low in reg reset");
        end
      join
      if (!reg_rst_n) begin
        host_req <= 1'b0;
        release_reg_reset();
      end
      read_register(ADDRESS_MODE, read_back);
      if (read_back == new_mode) begin
        cut_writes_taken++;
      end
      check(read_back == old_mode || read_back == new_mode,
            $sformatf("reg reset at step %0d left MODE %0d, neither %0d nor %0d", step, read_back, old_mode, new_mode));
      expect_register(ADDRESS_CLASS, 32'h0000_0009);
      expect_register(10'h030, 32'hCAFE_F00D);
    end

    // Core reset alone, at every point of a coefficient write: an access not
    // acknowledged in the first three reg_clk cycles of the reset is made once
    // after it. One that the core finished just before the reset may still be
    // acknowledged in those cycles.
    for (int step = 0; step < 64; step++) begin
      bit acknowledged_before;
      acknowledged_before = 1'b0;
      write_register(ADDRESS_COEF_ADDR, 32'h0000_0000);
      completed_once = 1'b0;
      fork
        begin
          access(1'b1, ADDRESS_COEF_DATA, 32'h5A5A_0000 + 32'(step), value, completed);
        end
        begin
          #(3.0 + step * 5.3);
          core_rst_n <= 1'b0;
          fork
            begin
              repeat (3) @(posedge reg_clk);
              #1;
              acknowledged_before = host_ack | completed_once;
            end
            begin
              #(5.0 + (step % 7) * 13.0);
              release_core_reset();
            end
          join
        end
      join
      wait (core_rst_n);
      repeat (4) @(posedge reg_clk);
      check(completed, "access around a core reset completed");
      if (acknowledged_before) begin
        acknowledged_before_reset++;
        expect_register(ADDRESS_COEF_ADDR, 32'h0000_0000);
      end else begin
        expect_register(ADDRESS_COEF_ADDR, 32'h0000_0001);
        write_register(ADDRESS_COEF_ADDR, 32'h0000_0000);
        expect_register(ADDRESS_COEF_DATA, 32'h5A5A_0000 + 32'(step));
      end
      expect_register(ADDRESS_MODE, 32'd0);
    end

    // Core reset with an access raised in the first cycle after it ends
    write_register(ADDRESS_MODE, 32'd2);
    core_rst_n <= 1'b0;
    #50;
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    fork
      begin
        access(1'b0, ADDRESS_ID, 32'd0, value, completed);
      end
    join
    check(completed && value == ID_VALUE, "read of ID in the first cycle after a core reset");
    expect_register(ADDRESS_MODE, 32'd0);

    // Interrupts and their enables cleared by a core reset
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0090);
    write_register(ADDRESS_CONTROL, 32'd1);
    write_register(ADDRESS_COEF_DATA, 32'd0);
    load_delay();
    repeat (6) @(posedge reg_clk);
    check(host_irq == 1'b1, "host_irq raised before the core reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0000_0090);
    core_rst_n <= 1'b0;
    repeat (4) @(posedge reg_clk);
    check(host_irq == 1'b0, "host_irq cleared within four reg_clk cycles of a core reset");
    release_core_reset();
    expect_register(ADDRESS_IRQ_ENABLE, 32'd0);
    expect_register(ADDRESS_IRQ_STATUS, 32'd0);

    // both outcomes of a cut-off access must have been met
    check(cut_writes_taken > 0 && cut_writes_taken < 64, "reg reset met writes both taken and dropped");
    check(acknowledged_before_reset > 0 && acknowledged_before_reset < 64, "core reset met accesses before and after their acknowledge");
    $display("reg_port_tb: %0d of 64 writes cut by a reg reset were taken, %0d of 64 accesses were acknowledged before a core reset",
             cut_writes_taken, acknowledged_before_reset);
    $display("reg_port_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "reg_port_tb FAILED");
    end
    $display("reg_port_tb PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "reg_port_tb timed out");
  end

endmodule
