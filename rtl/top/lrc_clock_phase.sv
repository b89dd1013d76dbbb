// Divider phase for the clk_phy logic, taken from the divided clocks themselves.
module lrc_clock_phase (
  input  logic clk_root,
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_n,            // block reset
  output logic core_first,       // this clk_root cycle begins on a clk_core edge
  output logic cfg_last,         // this clk_root cycle ends on a clk_cfg edge
  output logic core_phase_cfg    // clk_core cycle that ends on a clk_cfg edge
);

  logic core_toggle;
  logic cfg_toggle;
  logic core_seen;
  logic cfg_seen;
  logic cfg_first;

  // TOGGLES
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_toggle <= 1'b0;
    end else begin
      core_toggle <= ~core_toggle;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= ~cfg_toggle;
    end
  end

  // EDGE DETECT
  // A toggle that differs from its clk_root sample has moved at the edge
  // that began this cycle. Both paths are ordinary one-cycle crossings.
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      core_seen <= 1'b0;
      cfg_seen <= 1'b0;
    end else begin
      core_seen <= core_toggle;
      cfg_seen <= cfg_toggle;
    end
  end

  assign core_first = core_toggle ^ core_seen;
  assign cfg_first = cfg_toggle ^ cfg_seen;

  // CFG PHASE
  // clk_cfg rises on every other clk_core edge, and the divider's first
  // clk_core edge after a block reset is not a clk_cfg edge. So a cycle
  // after a clk_core edge without clk_cfg ends one cycle before a clk_cfg edge.
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      cfg_last <= 1'b0;
    end else begin
      cfg_last <= core_first & ~cfg_first;
    end
  end

  // Changes only at clk_root edges between clk_core edges
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      core_phase_cfg <= 1'b0;
    end else if (core_first) begin
      core_phase_cfg <= ~cfg_first;
    end
  end

endmodule
