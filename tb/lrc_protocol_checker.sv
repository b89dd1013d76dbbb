module lrc_protocol_checker (
  input  logic         clk_phy,
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_phy_n,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [31:0]  axi_ruser,
  input  logic [7:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         cfg_awvalid,
  input  logic         cfg_awready,
  input  logic [7:0]   cfg_awaddr,
  input  logic         cfg_wvalid,
  input  logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  input  logic         cfg_arready,
  input  logic [7:0]   cfg_araddr,
  input  logic         cfg_rvalid,
  input  logic         cfg_rready,
  input  logic [31:0]  cfg_rdata,
  input  logic [1:0]   cfg_rresp,
  input  logic         sched_retry_valid,
  input  logic         sched_retry_ready,
  input  logic [7:0]   sched_retry_tag,
  input  logic [31:0]  sched_retry_addr,
  input  logic [2:0]   sched_retry_epoch,
  output int           failures
);

  initial failures = 0;

  function automatic void report(string message);
    failures++;
    $display("BENCH FAIL %0t protocol: %s", $time, message);
  endfunction

  // AXI4 R
  property r_held;
    @(posedge clk_core) disable iff (!rst_core_n || !rst_phy_n)
      axi_rvalid && !axi_rready |=> axi_rvalid && $stable({axi_rdata, axi_ruser, axi_rid, axi_rresp, axi_rlast});
  endproperty
  assert_r_held: assert property (r_held) else report("RVALID dropped or R payload changed before RREADY");

  property r_response_legal;
    @(posedge clk_core) disable iff (!rst_core_n || !rst_phy_n)
      axi_rvalid |-> (axi_rresp == 2'b00 || axi_rresp == 2'b10);
  endproperty
  assert_r_response: assert property (r_response_legal) else report("RRESP neither OKAY nor SLVERR");

  // AXI4-Lite responses
  property b_held;
    @(posedge clk_cfg) disable iff (!rst_cfg_n || !rst_phy_n)
      cfg_bvalid && !cfg_bready |=> cfg_bvalid && $stable(cfg_bresp);
  endproperty
  assert_b_held: assert property (b_held) else report("BVALID dropped or BRESP changed before BREADY");

  property lite_r_held;
    @(posedge clk_cfg) disable iff (!rst_cfg_n || !rst_phy_n)
      cfg_rvalid && !cfg_rready |=> cfg_rvalid && $stable({cfg_rdata, cfg_rresp});
  endproperty
  assert_lite_r_held: assert property (lite_r_held) else report("AXI4-Lite RVALID dropped or payload changed before RREADY");

  // AXI4-Lite requests from the bench
  property aw_held;
    @(posedge clk_cfg) disable iff (!rst_cfg_n || !rst_phy_n)
      cfg_awvalid && !cfg_awready |=> cfg_awvalid && $stable(cfg_awaddr);
  endproperty
  assert_aw_held: assert property (aw_held) else report("bench dropped AWVALID");

  property w_held;
    @(posedge clk_cfg) disable iff (!rst_cfg_n || !rst_phy_n)
      cfg_wvalid && !cfg_wready |=> cfg_wvalid && $stable(cfg_wdata);
  endproperty
  assert_w_held: assert property (w_held) else report("bench dropped WVALID");

  property ar_held;
    @(posedge clk_cfg) disable iff (!rst_cfg_n || !rst_phy_n)
      cfg_arvalid && !cfg_arready |=> cfg_arvalid && $stable(cfg_araddr);
  endproperty
  assert_ar_held: assert property (ar_held) else report("bench dropped ARVALID");

  // Retry requests may be withdrawn at an epoch change, but never changed while held
  property retry_held;
    @(posedge clk_phy) disable iff (!rst_core_n || !rst_phy_n)
      sched_retry_valid && !sched_retry_ready |=>
        !sched_retry_valid || $stable({sched_retry_tag, sched_retry_addr, sched_retry_epoch});
  endproperty
  assert_retry_held: assert property (retry_held) else report("retry request changed before it was taken");

endmodule
