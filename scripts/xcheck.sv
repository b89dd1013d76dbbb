`timescale 1ns/1ps

`ifndef XCHECK_PHY_PERIOD
`define XCHECK_PHY_PERIOD 4.6296
`endif

module lrc_xcheck_bench;
  localparam real PHY_PERIOD = `XCHECK_PHY_PERIOD;
  localparam int PHY_RESET_CYCLES = 16;      // clk_phy, the minimum is 8
  localparam int CFG_RESET_CYCLES = 8;       // clk_cfg after the phy reset, the minimum is 4
  localparam int CORE_RESET_CYCLES = 2100;   // clk_core after the phy reset, the minimum is 2,048
  localparam int CORE_CYCLES_AFTER = 256;

  // CLOCK AND INPUTS
  // Every input but the clock, the resets and the PHY data is held at 0. The
  // PHY data is unknown throughout, as the interface allows while its valid
  // is 0, and reaches the slice capture registers at every clk_core edge.
  logic clk_phy = 1'b0;
  always #(PHY_PERIOD / 2.0) clk_phy = ~clk_phy;

  logic         rst_phy_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic         phy_a_valid = 1'b0;
  logic [143:0] phy_a_data = 'x;
  logic         phy_b_valid = 1'b0;
  logic [143:0] phy_b_data = 'x;
  logic         sched_desc_valid = 1'b0;
  logic         sched_desc_retry = 1'b0;
  logic [7:0]   sched_desc_id = '0;
  logic [31:0]  sched_desc_addr = '0;
  logic [7:0]   sched_desc_tag = '0;
  logic [2:0]   sched_desc_epoch = '0;
  logic         sched_retry_ready = 1'b0;
  logic         axi_rready = 1'b0;
  logic         cfg_awvalid = 1'b0;
  logic [7:0]   cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bready = 1'b0;
  logic         cfg_arvalid = 1'b0;
  logic [7:0]   cfg_araddr = '0;
  logic         cfg_rready = 1'b0;

  logic         clk_core_out;
  logic         clk_cfg_out;
  logic [31:0]  scan_out;
  logic         sched_desc_open;
  logic [8:0]   sched_free_tags;
  logic         sched_retry_valid;
  logic [7:0]   sched_retry_tag;
  logic [31:0]  sched_retry_addr;
  logic [2:0]   sched_retry_epoch;
  logic         axi_rvalid;
  logic [255:0] axi_rdata;
  logic [31:0]  axi_ruser;
  logic [7:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cfg_awready;
  logic         cfg_wready;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  lrc_top dut (.*);

  // CONTROL OUTPUTS
  // Every output but the data payloads axi_rdata, axi_ruser and sched_retry_addr
  localparam int OUTPUTS = 21;
  string names [OUTPUTS] = '{"clk_core_out", "clk_cfg_out", "scan_out", "sched_desc_open", "sched_free_tags",
    "sched_retry_valid", "sched_retry_tag", "sched_retry_epoch", "axi_rvalid", "axi_rid", "axi_rresp",
    "axi_rlast", "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_bresp", "cfg_arready", "cfg_rvalid",
    "cfg_rdata", "cfg_rresp", "cfg_irq"};
  logic [OUTPUTS-1:0] unknown;
  always_comb begin
    unknown[0] = $isunknown(clk_core_out);
    unknown[1] = $isunknown(clk_cfg_out);
    unknown[2] = $isunknown(scan_out);
    unknown[3] = $isunknown(sched_desc_open);
    unknown[4] = $isunknown(sched_free_tags);
    unknown[5] = $isunknown(sched_retry_valid);
    unknown[6] = $isunknown(sched_retry_tag);
    unknown[7] = $isunknown(sched_retry_epoch);
    unknown[8] = $isunknown(axi_rvalid);
    unknown[9] = $isunknown(axi_rid);
    unknown[10] = $isunknown(axi_rresp);
    unknown[11] = $isunknown(axi_rlast);
    unknown[12] = $isunknown(cfg_awready);
    unknown[13] = $isunknown(cfg_wready);
    unknown[14] = $isunknown(cfg_bvalid);
    unknown[15] = $isunknown(cfg_bresp);
    unknown[16] = $isunknown(cfg_arready);
    unknown[17] = $isunknown(cfg_rvalid);
    unknown[18] = $isunknown(cfg_rdata);
    unknown[19] = $isunknown(cfg_rresp);
    unknown[20] = $isunknown(cfg_irq);
  end

  // RESETS
  // The core and cfg resets are released after the phy reset, each on a
  // falling clk_phy edge, away from the rising edges that sample them
  int core_edges = 0;
  bit checking = 1'b0;
  initial begin
    repeat (PHY_RESET_CYCLES) @(negedge clk_phy);
    rst_phy_n = 1'b1;
    repeat (4 * CFG_RESET_CYCLES) @(negedge clk_phy);
    rst_cfg_n = 1'b1;
    repeat (2 * CORE_RESET_CYCLES - 4 * CFG_RESET_CYCLES) @(negedge clk_phy);
    rst_core_n = 1'b1;
  end

  // CHECK
  // From the first clk_core edge after the phy reset, every control
  // output is sampled in the middle of each clk_phy cycle
  always @(posedge clk_core_out)
    if (rst_phy_n) begin
      checking <= 1'b1;
      core_edges <= core_edges + 1;
    end

  int first_unknown [OUTPUTS];
  int unknown_samples = 0;
  int samples = 0;
  initial begin
    foreach (first_unknown[index])
      first_unknown[index] = -1;
  end

  always @(negedge clk_phy)
    if (checking) begin
      samples <= samples + 1;
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown[index] && first_unknown[index] < 0) begin
          first_unknown[index] = core_edges;
          $display("UNKNOWN %s at clk_core cycle %0d after the phy reset (%0t)", names[index], core_edges, $time);
        end
      if (unknown != '0)
        unknown_samples <= unknown_samples + 1;
    end

  initial begin
    wait (rst_core_n);
    repeat (CORE_CYCLES_AFTER) @(posedge clk_phy);
    repeat (CORE_CYCLES_AFTER) @(posedge clk_phy);
    if (core_edges < CORE_RESET_CYCLES)
      $display("XCHECK FAIL: only %0d clk_core edges after the phy reset", core_edges);
    else if (unknown_samples != 0)
      $display("XCHECK FAIL: %0d of %0d samples with an unknown control output", unknown_samples, samples);
    else
      $display("XCHECK PASS: %0d control outputs known in %0d samples over %0d clk_core cycles", OUTPUTS, samples,
               core_edges);
    $finish;
  end
endmodule
