// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns / 1ps

module reset_x_tb;

  // Clocks as in functional operation
  localparam real CORE_PERIOD_NS = 8.695;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.217;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Ports
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        smp_ready;
  logic        car_valid;
  logic [19:0] car_i;
  logic [19:0] car_q;
  logic [15:0] car_csi;
  logic [8:0]  car_index;
  logic        car_symbol_start;
  logic        car_frame_start;
  logic        car_ready = 1'b1;
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [9:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;
  logic [7:0]  scan_out;

  demod dut (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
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
    .host_irq         (host_irq)
  );

  int errors = 0;
  int core_edges_checked = 0;
  int reg_edges_checked = 0;

  task automatic fault(input string text);
    errors++;
    $display("RESET FAIL %s", text);
  endtask

  // Unknown values of one output, reported once at the end
  int unknown_count [string];
  realtime first_unknown [string];
  string first_value [string];

  task automatic look(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    if (!$isunknown(value & mask)) begin
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
      first_value[name] = $sformatf("%b", value);
      first_value[name] = first_value[name].substr(32 - width, 31);
    end
    unknown_count[name]++;
  endtask

  // Checking starts once each reset has been low for two edges of its clock
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;

  // Both edges are looked at, so that a value that is unknown for half a
  // cycle is caught too.
  always @(core_clk) begin
    if (core_armed) begin
      core_edges_checked++;
      look("smp_ready", smp_ready, 1);
      look("car_valid", car_valid, 1);
      look("car_symbol_start", car_symbol_start, 1);
      look("car_frame_start", car_frame_start, 1);
      look("scan_out", scan_out, 8);

      // Carrier data may be unknown only while no carrier is offered
      if (car_valid === 1'b1) begin
        look("car_i with car_valid high", car_i, 20);
        look("car_q with car_valid high", car_q, 20);
        look("car_csi with car_valid high", car_csi, 16);
        look("car_index with car_valid high", car_index, 9);
      end
    end
  end

  always @(reg_clk) begin
    if (reg_armed) begin
      reg_edges_checked++;
      look("host_ack", host_ack, 1);
      look("host_irq", host_irq, 1);

      // Read data may be unknown only while host_ack is low
      if (host_ack === 1'b1) begin
        look("host_rdata with host_ack high", host_rdata, 32);
      end
    end
  end

  // Register access, four-phase on reg_clk
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(posedge reg_clk);
    #2;
    host_write = write;
    host_addr = address;
    host_wdata = data;
    host_req = 1'b1;
    while (host_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (host_ack !== 1'b1) begin
      fault($sformatf("no host_ack within 200 reg_clk cycles for address 0x%03h", address));
    end
    read_data = host_rdata;
    #2;
    host_req = 1'b0;
    waited = 0;
    while (host_ack !== 1'b0 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (host_ack !== 1'b0) begin
      fault($sformatf("host_ack stayed high for address 0x%03h", address));
    end
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] want,
                             input string name);
    logic [31:0] seen;
    access(1'b0, address, '0, seen);
    if (seen !== want) begin
      fault($sformatf("%s read %h, expected %h", name, seen, want));
    end
  endtask

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] IRQ_STATUS = 10'h004;
  localparam logic [9:0] IRQ_ENABLE = 10'h005;

  // Revision 4 unless +id= names another
  logic [31:0] id_value = 32'h4842_0005;

  initial begin
    logic [31:0] unused;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("id=%h", id_value));

    // Both resets, asserted before the first clock edge so that the
    // assertions of the RTL see no clock with unknown state
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
        reg_armed = 1'b1;
      end
    join
    repeat (16) @(posedge reg_clk);

    // Release both, then stay idle
    #1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    // A short register access, then a run with no samples and a flush
    expect_read(ID, id_value, "ID");
    expect_read(STATUS, 32'h2, "STATUS while idle");
    access(1'b1, IRQ_ENABLE, 32'h7F, unused);
    expect_read(IRQ_ENABLE, 32'h7F, "IRQ_ENABLE");
    access(1'b1, CONTROL, 32'h1, unused);
    repeat (200) @(posedge core_clk);
    if (smp_ready !== 1'b1) fault($sformatf("smp_ready is %b while running", smp_ready));
    access(1'b0, IRQ_STATUS, '0, unused);
    access(1'b1, CONTROL, 32'h0, unused);
    repeat (200) @(posedge core_clk);
    expect_read(STATUS, 32'h2, "STATUS after the flush");
    repeat (50) @(posedge reg_clk);

    $display("RESET CHECKED %0d core_clk and %0d reg_clk edges", core_edges_checked,
             reg_edges_checked);
    foreach (unknown_count[name]) begin
      fault($sformatf("%s unknown at %0d edges, first at %0t (%s)", name, unknown_count[name],
                      first_unknown[name], first_value[name]));
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL %0d error(s)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("RESET FAIL watchdog");
    $finish;
  end

endmodule
