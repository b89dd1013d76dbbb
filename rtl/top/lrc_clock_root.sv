// Clock root: scan mux, the clk_phy divider and the clk_core and clk_cfg gates.
module lrc_clock_root (
  input  logic clk_phy,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_n,            // synchronized phy reset
  output logic clk_root,         // clk_phy, or scan_clk in scan mode
  output logic clk_core,
  output logic clk_cfg,
  output logic clk_core_out,
  output logic clk_cfg_out,
  output logic core_first,       // this clk_phy cycle begins on a clk_core edge
  output logic cfg_last,         // this clk_phy cycle ends on a clk_cfg edge
  output logic core_phase_cfg    // clk_core cycle that ends on a clk_cfg edge
);

  logic [1:0] div_count;
  logic       core_enable;
  logic       cfg_enable;
  logic       gate_test;

  // ROOT SELECT
  lrc_clock_mux u_root_mux (
    .clk0   (clk_phy),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk_root)
  );

  // DIVIDER
  // A gate passes the clk_root edge that follows a cycle with its enable set,
  // so clk_core rises after the cycles with div_count odd and clk_cfg after
  // the cycle with div_count 3. The reset value keeps both gates closed.
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      div_count <= 2'd0;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  assign core_first = ~div_count[0];
  assign cfg_last = &div_count;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      core_phase_cfg <= 1'b0;
    end else if (core_first) begin
      core_phase_cfg <= div_count[1];
    end
  end

  // GATES
  // Scan mode opens the gates through their test enable, so that the counter
  // reaches the enable pins with no gate between: the gates sit at the root of
  // the tree while the counter is one of its registers.
  assign core_enable = div_count[0];
  assign cfg_enable = cfg_last;
  assign gate_test = scan_en | scan_mode;

  lrc_clock_gate u_core_gate (
    .clk         (clk_root),
    .enable      (core_enable),
    .test_enable (gate_test),
    .gated_clk   (clk_core)
  );

  lrc_clock_gate u_cfg_gate (
    .clk         (clk_root),
    .enable      (cfg_enable),
    .test_enable (gate_test),
    .gated_clk   (clk_cfg)
  );

  // FORWARDED CLOCKS
  assign clk_core_out = clk_core;
  assign clk_cfg_out = clk_cfg;

endmodule
