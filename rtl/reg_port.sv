// Register port: host handshake on reg_clk, crossed into core_clk and back.
// A request is held in registers without reset and qualified by a level flag
// that passes a sync_2ff. The core answers with its own flag through another
// sync_2ff. Each side is reset only by its own domain's reset. The core side
// also sees the port's reset through a sync_2ff and is cleared by it at a
// core_clk edge, so an access cut off by that reset can't answer a new one.
module reg_port (
  input  logic        reg_clk,
  input  logic        core_clk,
  input  logic        reg_reset_n,
  input  logic        core_reset_n,
  input  logic        reg_released,
  input  logic        core_released,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_irq,

  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        interrupt_request
);

  // Each domain's reset seen on the other clock
  logic core_running_on_reg;
  logic reg_running_on_core;

  sync_2ff u_core_reset_on_reg (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (core_released),
    .q     (core_running_on_reg)
  );

  sync_2ff u_reg_reset_on_core (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (reg_released),
    .q     (reg_running_on_core)
  );

  // Host side
  logic host_req_held;
  logic request_flag;
  logic acknowledge_flag;
  logic acknowledge_synced;
  logic request_start;
  logic acknowledge_arrived;

  assign request_start = host_req_held & ~request_flag & ~host_ack & ~acknowledge_synced & core_running_on_reg;
  assign acknowledge_arrived = request_flag & acknowledge_synced;

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      host_req_held <= 1'b0;
      request_flag <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_req_held <= host_req;
      if (request_start) begin
        request_flag <= 1'b1;
      end else if (acknowledge_arrived) begin
        request_flag <= 1'b0;
      end
      if (acknowledge_arrived) begin
        host_ack <= 1'b1;
      end else if (~host_req_held & ~acknowledge_synced) begin
        host_ack <= 1'b0;
      end
    end
  end

  // The holding registers keep their contents through either reset, so a
  // request cut off by a reset is carried out with its own address and data.
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      access_write <= host_write;
      access_address <= host_addr;
      access_write_data <= host_wdata;
    end
    if (acknowledge_arrived) begin
      host_rdata <= access_read_data;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (acknowledge_flag),
    .q     (acknowledge_synced)
  );

  // Interrupt
  logic interrupt_synced;

  sync_2ff u_interrupt_sync (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (interrupt_request),
    .q     (interrupt_synced)
  );

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      host_irq <= 1'b0;
    end else begin
      host_irq <= interrupt_synced;
    end
  end

  // Core side
  logic request_synced;
  logic core_busy;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (request_flag),
    .q     (request_synced)
  );

  // A register port reset clears this side at a core_clk edge, a few cycles
  // after the reset, and holds it clear until the port side is released. The
  // port side needs two reg_clk edges to leave its reset, so by then the old
  // access can no longer acknowledge a new request.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_request <= 1'b0;
      core_busy <= 1'b0;
      acknowledge_flag <= 1'b0;
    end else if (!reg_running_on_core) begin
      access_request <= 1'b0;
      core_busy <= 1'b0;
      acknowledge_flag <= 1'b0;
    end else begin
      access_request <= request_synced & ~core_busy;
      if (request_synced & ~core_busy) begin
        core_busy <= 1'b1;
      end else if (acknowledge_flag & ~request_synced) begin
        core_busy <= 1'b0;
      end
      if (access_done & core_busy) begin
        acknowledge_flag <= 1'b1;
      end else if (~request_synced) begin
        acknowledge_flag <= 1'b0;
      end
    end
  end

endmodule
