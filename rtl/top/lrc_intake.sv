// Descriptor intake: pin registers, tag allocation, free-tag count and epoch.
module lrc_intake #(
  parameter int TRACKED_BURSTS = 256
) (
  input  logic        clk,
  input  logic        phy_reset_n,
  input  logic        rst_n,               // core reset, already includes the phy reset
  input  logic        port_clear,          // synchronous clear of the port registers
  input  logic        scan_en,
  input  logic        core_first,

  // scheduler port
  input  logic        sched_desc_valid,
  input  logic        sched_desc_retry,
  input  logic [7:0]  sched_desc_id,
  input  logic [31:0] sched_desc_addr,
  input  logic [7:0]  sched_desc_tag,
  input  logic [2:0]  sched_desc_epoch,
  output logic        sched_desc_open,
  output logic [8:0]  sched_free_tags,

  // from the core side
  input  logic        intake_enable,
  input  logic        resync_active,
  input  logic        resync_start,
  input  logic        free_valid,

  // to the core side
  output logic        alloc_valid,
  output logic [7:0]  alloc_tag,
  output logic [7:0]  alloc_id,
  output logic [31:0] alloc_addr,
  output logic [8:0]  tags_in_use,
  output logic [2:0]  epoch,
  output logic        epoch_change,        // epoch advances at the next edge

  // to framing, in descriptor order
  output logic        desc_push,
  output logic        desc_retry,
  output logic [7:0]  desc_tag,
  output logic        desc_epoch_current,
  output logic        desc_refused,        // a new read found no free tag
  output logic [7:0]  alloc_pointer
);

  localparam logic [7:0] LAST_TAG = 8'(TRACKED_BURSTS - 1);
  localparam logic [8:0] ALL_TAGS = 9'(TRACKED_BURSTS);

  logic        pin_valid;
  logic        pin_retry;
  logic [7:0]  pin_id;
  logic [31:0] pin_addr;
  logic [7:0]  pin_tag;
  logic [2:0]  pin_epoch;
  logic        pin_open;
  logic        pin_credit;
  logic [8:0]  free_count;
  logic        presented;
  logic        accept_new;
  logic        free_seen;
  logic [8:0]  free_next;
  logic        alloc_pending;
  logic        alloc_clk;
  logic        core_alive;
  logic        core_running;
  logic        core_reset_end;

  // PIN REGISTERS
  // pin_open and pin_credit keep what the port showed in the cycle the
  // descriptor was presented in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_retry <= 1'b0;
      pin_id <= '0;
      pin_addr <= '0;
      pin_tag <= '0;
      pin_epoch <= '0;
      pin_open <= 1'b0;
      pin_credit <= 1'b0;
    end else begin
      pin_valid <= sched_desc_valid;
      pin_retry <= sched_desc_retry;
      pin_id <= sched_desc_id;
      pin_addr <= sched_desc_addr;
      pin_tag <= sched_desc_tag;
      pin_epoch <= sched_desc_epoch;
      pin_open <= sched_desc_open;
      pin_credit <= sched_free_tags != 9'd0;
    end
  end

  assign presented = pin_valid & pin_open;
  assign accept_new = presented & ~pin_retry & pin_credit;

  // OPEN FLAG
  // INTAKE_EN closes intake to new reads only, through sched_free_tags, so a
  // retried read in flight can still be sent.
  always_ff @(posedge clk) begin
    if (port_clear) begin
      sched_desc_open <= 1'b0;
    end else begin
      sched_desc_open <= core_running & ~resync_start & ~resync_active;
    end
  end

  // ALLOCATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else if (accept_new) begin
      alloc_pointer <= alloc_pointer == LAST_TAG ? 8'd0 : alloc_pointer + 8'd1;
    end
  end

  // FREE TAGS
  // free_valid is a clk_core pulse, taken once at the end of the first half.
  assign free_seen = free_valid & core_first;
  assign free_next = free_count + 9'(free_seen) - 9'(accept_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= ALL_TAGS;
    end else begin
      free_count <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      sched_free_tags <= '0;
    end else begin
      sched_free_tags <= intake_enable ? free_next : 9'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_in_use <= '0;
    end else if (core_first) begin
      tags_in_use <= ALL_TAGS - free_next;
    end
  end

  // ALLOCATION TO THE CORE SIDE
  // Descriptors come at least four cycles apart, so one payload register is
  // enough. alloc_valid launches only at the end of a first half, and the
  // payload is loaded then or one cycle earlier and held past the capture.
  // A descriptor accepted in a second half waits one cycle in alloc_pending.
  lrc_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (accept_new),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_tag <= '0;
      alloc_id <= '0;
      alloc_addr <= '0;
    end else begin
      alloc_tag <= alloc_pointer;
      alloc_id <= pin_id;
      alloc_addr <= pin_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pending <= 1'b0;
    end else begin
      alloc_pending <= accept_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else if (core_first) begin
      alloc_valid <= accept_new | alloc_pending;
    end
  end

  // EPOCH
  // The epoch survives the core reset. It advances when a resync starts and
  // when a core reset ends, both taken at the end of a first half. The port
  // opens only after the advance, so a stale retried read never matches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge phy_reset_n) begin
    if (!phy_reset_n) begin
      core_running <= 1'b0;
    end else if (core_first) begin
      core_running <= core_alive;
    end
  end

  assign core_reset_end = core_alive & ~core_running;
  assign epoch_change = core_first & (resync_start | core_reset_end);

  always_ff @(posedge clk or negedge phy_reset_n) begin
    if (!phy_reset_n) begin
      epoch <= '0;
    end else if (epoch_change) begin
      epoch <= epoch + 3'd1;
    end
  end

  // DESCRIPTOR ORDER TO FRAMING
  assign desc_push = presented & (pin_retry | accept_new);
  assign desc_retry = pin_retry;
  assign desc_tag = pin_retry ? pin_tag : alloc_pointer;
  assign desc_epoch_current = pin_epoch == epoch;
  assign desc_refused = presented & ~pin_retry & ~pin_credit;

endmodule
