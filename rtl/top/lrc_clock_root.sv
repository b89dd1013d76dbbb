// Clock root: scan clock mux, the divider and the four branch gates.
module lrc_clock_root (
  input  logic clk_phy,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_phy_n,        // block reset pin
  output logic clk_root,         // clk_phy branch
  output logic clk_core,
  output logic clk_slice,        // clk_core for the slices
  output logic clk_cfg,
  output logic clk_core_out,
  output logic clk_cfg_out
);

  logic       clk_select;        // clk_phy, or scan_clk in scan mode
  logic       reset_sync;
  logic [2:0] reset_low_seen;
  logic       run;
  logic [1:0] div_count;
  logic       core_enable;
  logic       cfg_enable;
  logic       gate_test;

  // ROOT SELECT
  lrc_clock_mux u_root_mux (
    .clk0   (clk_phy),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk_select)
  );

  // RESET SAMPLES
  // Every register of the divider is clocked from the root net, so the
  // divider has its own synchronizer and reads nothing from the tree.
  lrc_sync u_reset_sync (
    .clk (clk_select),
    .d   (rst_phy_n),
    .q   (reset_sync)
  );

  always_ff @(posedge clk_select) begin
    reset_low_seen <= {reset_low_seen[1:0], ~reset_sync};
  end

  // DIVIDER
  // The divider stops after the first clk_cfg edge that its synchronizer
  // sees low, by the rule with which the block reset is asserted, so that
  // edge is the last of clk_core and clk_cfg. The root samples the pin on
  // the same edge as the block reset's synchronizer or one edge later, never
  // earlier, so the block reset has acted by the last edge. After the pin
  // rises, the first clk_core edge comes two or three clk_phy edges after the
  // block reset has released the phase registers. reset_low_seen stops the
  // divider at power-up, when a four-state simulation sees it as unknown.
  always_ff @(posedge clk_select) begin
    run <= reset_sync | run & ~(&div_count) & ~(&reset_low_seen);
  end

  // A gate passes the clk_select edge that follows a cycle with its enable
  // set, so clk_core rises after the cycles with div_count odd and clk_cfg
  // after the cycle with div_count 3.
  always_ff @(posedge clk_select) begin
    if (!run) begin
      div_count <= 2'd0;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  // GATES
  // The clk_phy branch passes an always-open gate of the same cell, so the
  // trees start from equal delays. The slices take clk_core from a gate of
  // their own, so that their branch can be timed against the gearbox apart
  // from the top's clk_core registers. Scan mode opens every gate.
  assign core_enable = div_count[0];
  assign cfg_enable = &div_count;
  assign gate_test = scan_en | scan_mode;

  lrc_clock_gate u_phy_gate (
    .clk         (clk_select),
    .enable      (1'b1),
    .test_enable (gate_test),
    .gated_clk   (clk_root)
  );

  lrc_clock_gate u_core_gate (
    .clk         (clk_select),
    .enable      (core_enable),
    .test_enable (gate_test),
    .gated_clk   (clk_core)
  );

  lrc_clock_gate u_slice_gate (
    .clk         (clk_select),
    .enable      (core_enable),
    .test_enable (gate_test),
    .gated_clk   (clk_slice)
  );

  lrc_clock_gate u_cfg_gate (
    .clk         (clk_select),
    .enable      (cfg_enable),
    .test_enable (gate_test),
    .gated_clk   (clk_cfg)
  );

  // FORWARDED CLOCKS
  assign clk_core_out = clk_core;
  assign clk_cfg_out = clk_cfg;

endmodule
