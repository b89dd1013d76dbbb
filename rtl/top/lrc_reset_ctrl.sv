// Reset synchronizers of the clk_phy, clk_core and clk_cfg domains.
module lrc_reset_ctrl (
  input  logic clk_root,
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic scan_mode,
  input  logic rst_phy_n,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  output logic phy_reset_n,
  output logic core_reset_n,
  output logic cfg_reset_n
);

  logic       phy_sync;
  logic       core_sync;
  logic       cfg_sync;
  logic [1:0] core_started;
  logic [1:0] cfg_started;
  logic       core_release;
  logic       cfg_release;

  // PHY RESET
  lrc_sync u_phy_sync (
    .clk (clk_root),
    .d   (rst_phy_n),
    .q   (phy_sync)
  );

  assign phy_reset_n = phy_sync | scan_mode;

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

  always_ff @(posedge clk_core or negedge phy_reset_n) begin
    if (!phy_reset_n) begin
      core_release <= 1'b0;
    end else begin
      core_release <= core_sync & core_started[1];
    end
  end

  assign core_reset_n = core_release | scan_mode;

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
