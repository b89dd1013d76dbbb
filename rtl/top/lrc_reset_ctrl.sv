// Reset synchronizers of the clk_phy, clk_core and clk_cfg domains.
module lrc_reset_ctrl (
  input  logic clk_root,
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic cfg_last,         // this clk_root cycle ends on a clk_cfg edge
  input  logic scan_mode,
  input  logic rst_phy_n,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  output logic phy_reset_n,
  output logic core_reset_n,
  output logic port_clear,       // synchronous clear of the scheduler and AXI R port registers
  output logic cfg_reset_n
);

  logic       phy_sync;
  logic [2:0] phy_low_seen;
  logic       phy_assert;
  logic       phy_hold_next;
  logic       phy_hold_n;
  logic       core_sync;
  logic       cfg_sync;
  logic [1:0] core_started;
  logic [1:0] cfg_started;
  logic       core_release_next;
  logic       core_release;
  logic       cfg_release;

  // PHY RESET
  lrc_sync u_phy_sync (
    .clk (clk_root),
    .d   (rst_phy_n),
    .q   (phy_sync)
  );

  // The phy reset is asserted only at the clk_root edge that ends a clk_cfg
  // period. That edge is also a clk_core edge, so the flops of every domain
  // see the reset just after their own edge and both gates close after a
  // whole pulse. Release follows the synchronizer at any clk_root edge.
  always_ff @(posedge clk_root) begin
    phy_low_seen <= {phy_low_seen[1:0], ~phy_sync};
  end

  // The divider runs until four edges after the synchronizer goes low, so a
  // clk_cfg edge comes within four clk_root edges and phy_low_seen never
  // decides while the clocks run. It asserts the reset at power-up, when a
  // four-state simulation sees the phase registers as unknown.
  assign phy_assert = ~phy_sync & (cfg_last | &phy_low_seen);
  assign phy_hold_next = phy_sync | phy_hold_n & ~phy_assert;

  always_ff @(posedge clk_root) begin
    phy_hold_n <= phy_hold_next;
  end

  assign phy_reset_n = phy_hold_n | scan_mode;

  // CORE RESET
  // clk_core stops during the phy reset, so its synchronizer holds a stale
  // value when the clock returns. core_started ignores the synchronizer for the
  // first two clk_core edges, until rst_core_n has passed both of its flops.
  lrc_sync u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_sync)
  );

  always_ff @(posedge clk_core or negedge phy_reset_n) begin
    if (!phy_reset_n) begin
      core_started <= 2'b00;
    end else begin
      core_started <= {core_started[0], 1'b1};
    end
  end

  assign core_release_next = core_sync & core_started[1];

  always_ff @(posedge clk_core or negedge phy_reset_n) begin
    if (!phy_reset_n) begin
      core_release <= 1'b0;
    end else begin
      core_release <= core_release_next;
    end
  end

  assign core_reset_n = core_release | scan_mode;

  // PORT CLEAR
  // The scheduler and AXI R port registers have no asynchronous reset. They
  // clear synchronously at the edge where the core or block reset acts, so
  // every change at those ports follows a clock edge over a timed path. The
  // block reset has its own term because clk_core stops after that edge.
  assign port_clear = ~core_release_next | ~phy_hold_next;

  // CFG RESET
  lrc_sync u_cfg_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (cfg_sync)
  );

  always_ff @(posedge clk_cfg or negedge phy_reset_n) begin
    if (!phy_reset_n) begin
      cfg_started <= 2'b00;
    end else begin
      cfg_started <= {cfg_started[0], 1'b1};
    end
  end

  always_ff @(posedge clk_cfg or negedge phy_reset_n) begin
    if (!phy_reset_n) begin
      cfg_release <= 1'b0;
    end else begin
      cfg_release <= cfg_sync & cfg_started[1];
    end
  end

  assign cfg_reset_n = cfg_release | scan_mode;

endmodule
