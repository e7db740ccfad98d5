// Control and status registers, counters, interrupt and coefficient loader.
// Every access from the register port runs through the same five-cycle
// pipeline: the request is copied onto the register bus, the units and the
// own registers write, a coefficient access goes to its memory, and all read
// data is gathered in one register that the register port then returns.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        interrupt_request,

  output logic        register_request,
  output logic        register_write,
  output logic [9:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  output logic        estimator_register_active,
  output logic        frontend_register_active,

  output logic        twiddle_loader_enable,
  output logic        twiddle_loader_write,
  output logic [8:0]  twiddle_loader_address,
  output logic [31:0] twiddle_loader_write_data,
  input  logic [31:0] twiddle_read_data,
  output logic        taps_loader_enable,
  output logic        taps_loader_write,
  output logic [8:0]  taps_loader_address,
  output logic [31:0] taps_loader_write_data,
  input  logic [31:0] taps_read_data,

  output logic        enable,
  output logic        restart_request,
  output logic [2:0]  mode_setting,
  output logic [1:0]  doppler_setting,
  output logic [1:0]  delay_setting,

  input  logic        running,
  input  logic        idle,
  input  logic        output_enable,
  input  logic [2:0]  mode,
  input  logic [1:0]  doppler_class,
  input  logic [1:0]  delay_class,
  input  logic        restart,
  input  logic        symbol_taken,
  input  logic        symbol_sent,
  input  logic        frame_sent,
  input  logic        delay_loaded,
  input  logic        readout_abort,
  input  logic        flush_done,
  input  logic        rate_error,
  input  logic        acquired,
  input  logic        frame_locked,

  output logic [8:0]  window_backoff,
  input  logic        spacing_error,
  output logic        spacing_error_clear,
  input  logic        detection_valid,
  input  logic [2:0]  detected_mode,
  input  logic [39:0] correlation_peak
);

  import demod_pkg::*;

  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL       = 10'h001;
  localparam logic [9:0] ADDRESS_MODE          = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_STATUS    = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE    = 10'h005;
  localparam logic [9:0] ADDRESS_CLASS         = 10'h006;
  localparam logic [9:0] ADDRESS_SYMBOL_COUNT  = 10'h008;
  localparam logic [9:0] ADDRESS_OUTPUT_COUNT  = 10'h009;
  localparam logic [9:0] ADDRESS_FRAME_COUNT   = 10'h00A;
  localparam logic [9:0] ADDRESS_DISCARD_COUNT = 10'h00B;
  localparam logic [9:0] ADDRESS_OVERRUN_COUNT = 10'h00C;
  localparam logic [9:0] ADDRESS_COEF_ADDR     = 10'h010;
  localparam logic [9:0] ADDRESS_COEF_DATA     = 10'h011;

  localparam logic [9:0] ADDRESS_FRONTEND_CONTROL = 10'h020;
  localparam logic [9:0] ADDRESS_FRONTEND_STATUS  = 10'h021;
  localparam logic [9:0] ADDRESS_CORRELATION_A    = 10'h022;
  localparam logic [9:0] ADDRESS_CORRELATION_B    = 10'h023;
  localparam logic [9:0] ADDRESS_CORRELATION_C    = 10'h024;
  localparam logic [9:0] ADDRESS_CORRELATION_D    = 10'h025;
  localparam logic [9:0] ADDRESS_CORRELATION_E    = 10'h026;

  // 0x030 to 0x03F, the estimator's registers
  localparam logic [5:0] ESTIMATOR_BLOCK = 6'h03;

  localparam logic [15:0] BLOCK_CODE = 16'h4842;
  localparam logic [15:0] REVISION = 16'h0005;

  localparam int IRQ_OVERRUN      = 0;
  localparam int IRQ_IDLE         = 1;
  localparam int IRQ_ACQUIRED     = 2;
  localparam int IRQ_FRAME_LOCKED = 3;
  localparam int IRQ_COEF_ERROR   = 4;
  localparam int IRQ_RATE_ERROR   = 5;
  localparam int IRQ_FRAME_START  = 6;
  localparam int IRQ_STATISTICS   = 7;

  // Access pipeline
  logic access_stage2;
  logic access_stage3;
  logic access_stage4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_request <= 1'b0;
      access_stage2 <= 1'b0;
      access_stage3 <= 1'b0;
      access_stage4 <= 1'b0;
      access_done <= 1'b0;
    end else begin
      // The port holds its request for the whole access, so a new one can
      // only come once the last has been reported done.
      assert (!(access_request && (register_request || access_stage2 || access_stage3 || access_stage4)));
      register_request <= access_request;
      access_stage2 <= register_request;
      access_stage3 <= access_stage2;
      access_stage4 <= access_stage3;
      access_done <= access_stage4;
    end
  end

  // Unit clock gates, each opened only by an access to its own unit. In the
  // cycle of access_request the address is still only in the port's holding
  // register, which stays stable through the handshake as for the load of
  // register_address below, so that cycle decodes access_address.
  logic access_held;
  logic estimator_address;
  logic estimator_request;
  logic estimator_held;
  logic frontend_request;
  logic frontend_held;

  assign access_held = register_request | access_stage2 | access_stage3 | access_stage4;
  assign estimator_address = register_address[9:4] == ESTIMATOR_BLOCK;

  assign estimator_request = access_request & (access_address[9:4] == ESTIMATOR_BLOCK);
  assign estimator_held = access_held & estimator_address;
  assign estimator_register_active = estimator_request | estimator_held;

  assign frontend_request = access_request & access_write & (access_address == ADDRESS_FRONTEND_STATUS);
  assign frontend_held = access_held & register_write & (register_address == ADDRESS_FRONTEND_STATUS);
  assign frontend_register_active = frontend_request | frontend_held;

  // Core copy of the request, held until the next access
  always_ff @(posedge clk) begin
    if (access_request) begin
      register_write <= access_write;
      register_address <= access_address;
      register_write_data <= access_write_data;
    end
  end

  logic own_write;

  assign own_write = register_request & register_write;

  // Control, mode and class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      restart_request <= 1'b0;
      mode_setting <= 3'd0;
      doppler_setting <= 2'd0;
      delay_setting <= 2'd0;
    end else begin
      restart_request <= own_write & (register_address == ADDRESS_CONTROL) & register_write_data[0] & register_write_data[1];
      if (own_write && register_address == ADDRESS_CONTROL) begin
        enable <= register_write_data[0];
      end
      if (own_write && register_address == ADDRESS_MODE && register_write_data[2:0] <= 3'(MODE_E)) begin
        mode_setting <= register_write_data[2:0];
      end
      if (own_write && register_address == ADDRESS_CLASS) begin
        doppler_setting <= register_write_data[1:0];
        delay_setting <= register_write_data[3:2];
      end
    end
  end

  // Front-end registers, kept here because the front end has no bus decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_backoff <= 9'd0;
      spacing_error_clear <= 1'b0;
    end else begin
      spacing_error_clear <= own_write & (register_address == ADDRESS_FRONTEND_STATUS) & register_write_data[0];
      if (own_write && register_address == ADDRESS_FRONTEND_CONTROL) begin
        window_backoff <= register_write_data[8:0];
      end
    end
  end

  // Coefficient access
  logic       coef_access;
  logic       loader_active;
  logic       loader_read;
  logic [8:0] coef_address;
  logic       coef_memory;

  assign coef_access = register_request & (register_address == ADDRESS_COEF_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_active <= 1'b0;
      loader_read <= 1'b0;
      coef_address <= 9'd0;
      coef_memory <= 1'b0;
    end else begin
      loader_active <= coef_access & idle;
      if (register_request) begin
        loader_read <= coef_access & idle & ~register_write;
      end
      if (own_write && register_address == ADDRESS_COEF_ADDR) begin
        coef_address <= register_write_data[8:0];
        coef_memory <= register_write_data[16];
      end else if (loader_active) begin
        coef_address <= coef_address + 9'd1;
      end
    end
  end

  // The loader is the only client that writes these memories, so its write
  // data needs no gating on the OR bus.
  assign twiddle_loader_enable = loader_active & ~coef_memory;
  assign twiddle_loader_write = loader_active & ~coef_memory & register_write;
  assign twiddle_loader_address = {9{loader_active & ~coef_memory}} & coef_address;
  assign twiddle_loader_write_data = register_write_data;
  assign taps_loader_enable = loader_active & coef_memory;
  assign taps_loader_write = loader_active & coef_memory & register_write;
  assign taps_loader_address = {9{loader_active & coef_memory}} & coef_address;
  assign taps_loader_write_data = register_write_data;

  // Counters
  logic [15:0] symbol_count;
  logic [15:0] output_count;
  logic [15:0] frame_count;
  logic [15:0] discard_count;
  logic [15:0] overrun_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 16'd0;
      output_count <= 16'd0;
      frame_count <= 16'd0;
      discard_count <= 16'd0;
      overrun_count <= 16'd0;
    end else begin
      if (restart) begin
        symbol_count <= 16'd0;
        output_count <= 16'd0;
        frame_count <= 16'd0;
        overrun_count <= 16'd0;
      end else begin
        if (symbol_taken) begin
          symbol_count <= symbol_count + 16'd1;
        end
        if (symbol_sent) begin
          output_count <= output_count + 16'd1;
        end
        if (frame_sent) begin
          frame_count <= frame_count + 16'd1;
        end
        if (readout_abort) begin
          overrun_count <= overrun_count + 16'd1;
        end
      end
      if (flush_done) begin
        discard_count <= symbol_count - output_count;
      end
    end
  end

  // Interrupts
  logic [7:0] irq_status;
  logic [7:0] irq_enable;
  logic [7:0] irq_event;
  logic [7:0] irq_clear;
  logic       acquired_previous;
  logic       frame_locked_previous;

  assign irq_event[IRQ_OVERRUN] = readout_abort;
  assign irq_event[IRQ_IDLE] = flush_done;
  assign irq_event[IRQ_ACQUIRED] = acquired & ~acquired_previous;
  assign irq_event[IRQ_FRAME_LOCKED] = frame_locked & ~frame_locked_previous;
  assign irq_event[IRQ_COEF_ERROR] = coef_access & ~idle;
  assign irq_event[IRQ_RATE_ERROR] = rate_error;
  assign irq_event[IRQ_FRAME_START] = frame_sent & ~restart;
  // DELAY_STAT, the last of a run's three statistics, takes its CORDIC
  // result; its load with 0 at a restart is no event
  assign irq_event[IRQ_STATISTICS] = delay_loaded & ~restart;

  assign irq_clear = (own_write && register_address == ADDRESS_IRQ_STATUS) ? register_write_data[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
      acquired_previous <= 1'b0;
      frame_locked_previous <= 1'b0;
      interrupt_request <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (own_write && register_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= register_write_data[7:0];
      end
      acquired_previous <= acquired;
      frame_locked_previous <= frame_locked;
      interrupt_request <= |(irq_status & irq_enable);
    end
  end

  // Read data
  logic [31:0] own_read_data;
  logic [31:0] coef_read_data;
  logic [15:0] revision;

  revision_code #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    own_read_data = 32'd0;
    case (register_address)
      ADDRESS_ID:            own_read_data = {BLOCK_CODE, revision};
      ADDRESS_CONTROL:       own_read_data[0] = enable;
      ADDRESS_MODE:          own_read_data[2:0] = mode_setting;
      ADDRESS_STATUS:        own_read_data[15:0] = {delay_class, doppler_class, 1'b0, mode, 3'd0, output_enable, frame_locked, acquired, idle, running};
      ADDRESS_IRQ_STATUS:    own_read_data[7:0] = irq_status;
      ADDRESS_IRQ_ENABLE:    own_read_data[7:0] = irq_enable;
      ADDRESS_CLASS:         own_read_data[3:0] = {delay_setting, doppler_setting};
      ADDRESS_SYMBOL_COUNT:  own_read_data[15:0] = symbol_count;
      ADDRESS_OUTPUT_COUNT:  own_read_data[15:0] = output_count;
      ADDRESS_FRAME_COUNT:   own_read_data[15:0] = frame_count;
      ADDRESS_DISCARD_COUNT: own_read_data[15:0] = discard_count;
      ADDRESS_OVERRUN_COUNT: own_read_data[15:0] = overrun_count;
      ADDRESS_COEF_ADDR:     own_read_data[16:0] = {coef_memory, 7'd0, coef_address};
      ADDRESS_FRONTEND_CONTROL: own_read_data[8:0] = window_backoff;
      ADDRESS_FRONTEND_STATUS:  own_read_data[6:0] = {detected_mode, 2'd0, detection_valid, spacing_error};
      ADDRESS_CORRELATION_A:    own_read_data[7:0] = correlation_peak[7:0];
      ADDRESS_CORRELATION_B:    own_read_data[7:0] = correlation_peak[15:8];
      ADDRESS_CORRELATION_C:    own_read_data[7:0] = correlation_peak[23:16];
      ADDRESS_CORRELATION_D:    own_read_data[7:0] = correlation_peak[31:24];
      ADDRESS_CORRELATION_E:    own_read_data[7:0] = correlation_peak[39:32];
      default:               own_read_data = 32'd0;
    endcase
  end

  assign coef_read_data = coef_memory ? taps_read_data : twiddle_read_data;

  // Every unit on the register bus is in the estimator, whose clock stops for
  // other addresses. Its read registers then still hold the word of an
  // earlier read, so the bus is taken only for the estimator's own block.
  logic [31:0] unit_read_data;

  assign unit_read_data = estimator_address ? register_read_data : 32'd0;

  always_ff @(posedge clk) begin
    if (access_stage4) begin
      access_read_data <= own_read_data | unit_read_data | (loader_read ? coef_read_data : 32'd0);
    end
  end

endmodule
