// Host side of the four-phase register handshake on reg_clk
`timescale 1ns / 1ps

module tb_host_driver #(
  parameter real DRIVE_NS = 2.0,
  parameter int ACK_TIMEOUT = 200
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        host_req,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  import tb_pkg::*;

  bit armed = 1'b0;
  int access_count = 0;

  initial begin
    host_req = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;
  end

  // Protocol checks
  logic ack_before = 1'b0;
  logic req_before = 1'b0;

  always @(posedge reg_clk) begin
    if (armed && reg_rst_n) begin
      if (host_ack && !ack_before && !req_before) begin
        fail("host_ack rose with no request");
      end
      if (!host_ack && ack_before && req_before) begin
        fail("host_ack fell while host_req was still high");
      end
    end
    if (armed && !reg_rst_n && host_ack) begin
      fail("host_ack high during reg reset");
    end
    ack_before <= host_ack;
    req_before <= host_req;
  end

  // Request phases, for runs that cut a handshake
  task automatic drive_request(input bit write, input logic [9:0] address,
                               input logic [31:0] data);
    host_write = write;
    host_addr = address;
    host_wdata = data;
    host_req = 1'b1;
  endtask

  task automatic raise(input bit write, input logic [9:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #(DRIVE_NS);
    drive_request(write, address, data);
  endtask

  // Returns at the edge that sees host_ack high, or gives up after a timeout.
  task automatic await_ack(input int timeout, output bit acked, output logic [31:0] data);
    int waited = 0;
    acked = 1'b0;
    data = 'x;
    while (waited < timeout) begin
      @(posedge reg_clk);
      if (host_ack === 1'b1) begin
        acked = 1'b1;
        data = host_rdata;
        return;
      end
      waited++;
    end
  endtask

  task automatic lower();
    #(DRIVE_NS);
    host_req = 1'b0;
  endtask

  task automatic await_idle(input int timeout, output bit idle);
    int waited = 0;
    idle = 1'b0;
    while (waited < timeout) begin
      @(posedge reg_clk);
      if (host_ack === 1'b0) begin
        idle = 1'b1;
        return;
      end
      waited++;
    end
  endtask

  // The rest of an access whose request is already up
  task automatic complete(input bit write, input logic [9:0] address,
                          output logic [31:0] read_data);
    bit done;
    await_ack(ACK_TIMEOUT, done, read_data);
    if (!done) begin
      fail($sformatf("no host_ack within %0d reg_clk cycles for %s of 0x%03h",
                     ACK_TIMEOUT, write ? "write" : "read", address));
      lower();
      return;
    end
    lower();
    await_idle(ACK_TIMEOUT, done);
    if (!done) begin
      fail($sformatf("host_ack stayed high after host_req fell (0x%03h)", address));
    end
    access_count++;
  endtask

  // Whole accesses, one at a time between processes
  bit busy = 1'b0;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    while (busy) begin
      @(posedge reg_clk);
    end
    busy = 1'b1;
    raise(write, address, data);
    complete(write, address, read_data);
    busy = 1'b0;
  endtask

  // A write whose request rises just after the reg_clk edge at edge_ns, so that
  // a check can place it in a chosen core_clk cycle. placed is 0, and nothing is
  // written, when that edge is too near or another access holds the port then.
  task automatic write_at(input realtime edge_ns, input logic [9:0] address,
                          input logic [31:0] data, output bit placed);
    logic [31:0] ignored;
    placed = 1'b0;
    if (edge_ns - $realtime < 1.0) begin
      return;
    end
    #(edge_ns - 1.0 - $realtime);
    if (busy) begin
      return;
    end
    busy = 1'b1;
    raise(1'b1, address, data);
    placed = 1'b1;
    if ($realtime - DRIVE_NS - edge_ns > 0.001 || $realtime - DRIVE_NS - edge_ns < -0.001) begin
      fail($sformatf("write to 0x%03h meant for the reg_clk edge at %0.3f ns came after the one at %0.3f ns",
                     address, edge_ns, $realtime - DRIVE_NS));
    end
    complete(1'b1, address, ignored);
    busy = 1'b0;
  endtask

  // An access whose request rises now, not at the next edge
  task automatic access_now(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    drive_request(write, address, data);
    complete(write, address, read_data);
  endtask

  task automatic write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input logic [9:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] value,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, value, mask));
    end
  endtask

  // A host in reset drops its request at once.
  task automatic abandon();
    host_req = 1'b0;
  endtask

endmodule
