// Register port flops move only at their own clock edge or in their own reset
`timescale 1ns / 1ps

module tb_port_crossing #(
  parameter int CORE_WIDTH = 1,
  parameter int REG_WIDTH = 1
) (
  input logic                  core_clk,
  input logic                  reg_clk,
  input logic                  core_reset_n,
  input logic                  reg_reset_n,
  input logic [CORE_WIDTH-1:0] core_side,
  input logic [REG_WIDTH-1:0]  reg_side
);

  import tb_pkg::*;

  realtime core_edge = -1.0;
  realtime reg_edge = -1.0;

  always @(posedge core_clk) begin
    core_edge = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edge = $realtime;
  end

  // A change in the same time step as the edge belongs to that edge. Anything
  // else is an asynchronous clear from the other domain's reset, which can cut
  // a handshake that the other side is still carrying out.
  initial begin
    logic [CORE_WIDTH-1:0] previous;
    crossing_checkers++;
    previous = core_side;
    forever begin
      @(core_side);
      if (core_side !== previous && $realtime != core_edge && core_reset_n !== 1'b0) begin
        fail($sformatf("register port core_clk flops went from %h to %h between core_clk edges (reg_reset_n %b)",
                       previous, core_side, reg_reset_n));
      end
      previous = core_side;
    end
  end

  initial begin
    logic [REG_WIDTH-1:0] previous;
    previous = reg_side;
    forever begin
      @(reg_side);
      if (reg_side !== previous && $realtime != reg_edge && reg_reset_n !== 1'b0) begin
        fail($sformatf("register port reg_clk flops went from %h to %h between reg_clk edges (core_reset_n %b)",
                       previous, reg_side, core_reset_n));
      end
      previous = reg_side;
    end
  end

endmodule

// Every flop of reg_port. Its resets are those of demod's own reset_sync, which
// fall with the reset pins. A name that reg_port no longer has must stop the
// build rather than bind a floating net, so implicit nets are off here.
`default_nettype none
bind reg_port tb_port_crossing #(
  .CORE_WIDTH (7),
  .REG_WIDTH  (85)
) u_port_crossing (
  .core_clk     (core_clk),
  .reg_clk      (reg_clk),
  .core_reset_n (core_reset_n),
  .reg_reset_n  (reg_reset_n),
  .core_side    ({u_reg_reset_on_core.meta, u_reg_reset_on_core.q, u_request_sync.meta,
                  u_request_sync.q, access_request, core_busy, acknowledge_flag}),
  .reg_side     ({u_core_reset_on_reg.meta, u_core_reset_on_reg.q, host_req_held, request_flag,
                  host_ack, access_write, access_address, access_write_data, host_rdata,
                  u_acknowledge_sync.meta, u_acknowledge_sync.q, u_interrupt_sync.meta,
                  u_interrupt_sync.q, host_irq})
);
`default_nettype wire
