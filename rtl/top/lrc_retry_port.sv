// Retry request register toward the scheduler.
module lrc_retry_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_clear,          // synchronous clear of the port registers
  input  logic        core_first,

  // from the core side
  input  logic        retry_push,
  input  logic [7:0]  retry_tag,
  input  logic [31:0] retry_addr,
  output logic        retry_busy,

  input  logic [2:0]  epoch,
  input  logic        epoch_change,

  // scheduler port
  output logic        sched_retry_valid,
  input  logic        sched_retry_ready,
  output logic [7:0]  sched_retry_tag,
  output logic [31:0] sched_retry_addr,
  output logic [2:0]  sched_retry_epoch
);

  logic push_seen;
  logic valid_next;

  // REQUEST VALID
  // sched_retry_ready reaches valid_next straight from the pin. A request not
  // taken by the edge where the epoch advances is withdrawn, and a push at
  // that edge is dropped with it.
  assign push_seen = retry_push & core_first;
  assign valid_next = (push_seen | sched_retry_valid & ~sched_retry_ready) & ~epoch_change;

  always_ff @(posedge clk) begin
    if (port_clear) begin
      sched_retry_valid <= 1'b0;
    end else begin
      sched_retry_valid <= valid_next;
    end
  end

  // PAYLOAD
  // Enable flops rather than a gated branch, since push_seen starts at
  // clk_core registers (RV-3 in the design review)
  always_ff @(posedge clk) begin
    if (port_clear) begin
      sched_retry_tag <= '0;
      sched_retry_addr <= '0;
      sched_retry_epoch <= '0;
    end else if (push_seen) begin
      sched_retry_tag <= retry_tag;
      sched_retry_addr <= retry_addr;
      sched_retry_epoch <= epoch;
    end
  end

  // BUSY TO THE CORE SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_busy <= 1'b0;
    end else if (core_first) begin
      retry_busy <= valid_next;
    end
  end

endmodule
