module lrc_phase_check (
  input  logic clk_root,
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic phy_reset_n,
  input  logic scan_mode,
  input  logic core_first,
  input  logic cfg_last,
  input  logic core_phase_cfg,
  output int   failures
);

  // EDGE TIMES
  // The three clocks rise in one time step, in different delta cycles, so
  // edges are matched by time and the phase signals are read at the
  // falling edge of clk_root.
  realtime root_rise;
  realtime core_rise;
  realtime cfg_rise;

  initial begin
    failures = 0;
    root_rise = -1.0;
    core_rise = -2.0;
    cfg_rise = -2.0;
  end

  always @(posedge clk_root)
    root_rise = $realtime;

  always @(posedge clk_core)
    core_rise = $realtime;

  always @(posedge clk_cfg)
    cfg_rise = $realtime;

  // SAMPLES OF THE CYCLE BEFORE
  bit   armed;                   // the block reset has been seen low once
  int   samples;
  logic reset_before;            // phy_reset_n during the cycle before
  logic reset_two_before;
  logic cfg_last_before;
  logic core_phase_cfg_before;
  int   root_checks;
  int   reset_cycles;            // cycles begun by the edge that asserts the block reset
  int   core_checks;
  int   mismatches [3];

  initial begin
    armed = 0;
    samples = 0;
    root_checks = 0;
    reset_cycles = 0;
    core_checks = 0;
    mismatches = '{0, 0, 0};
  end

  function automatic void mismatch(int kind, string message);
    mismatches[kind]++;
    failures++;
    $display("BENCH FAIL %0t phase mismatch %0d: %s", $time, failures, message);
  endfunction

  // CHECKS
  // A random start leaves the phase registers and the divider apart until
  // the block reset has cleared both, so checking starts after the first
  // cycle with phy_reset_n low.
  always @(negedge clk_root) begin
    bit core_rose;
    bit cfg_rose;
    core_rose = core_rise == root_rise;
    cfg_rose = cfg_rise == root_rise;

    if (armed && samples >= 2 && scan_mode === 1'b0) begin
      // The edge that asserts the block reset is a clk_core edge, and the reset clears the phase
      // registers in that step, so core_first is 0 in the cycle that follows. Every reader of core_first
      // is held in reset in that cycle, so it is counted apart rather than as a mismatch.
      if (reset_before === 1'b1) begin
        root_checks++;
        if (phy_reset_n !== 1'b1)
          reset_cycles++;
        else if (core_first !== core_rose)
          mismatch(0, $sformatf("core_first %b in the clk_root cycle from %0.3f ns, clk_core %0s at its start",
                                core_first, root_rise, core_rose ? "rose" : "did not rise"));
        if (core_rose) begin
          core_checks++;
          if (core_phase_cfg_before !== cfg_rose)
            mismatch(2, $sformatf("core_phase_cfg %b before the clk_core edge at %0.3f ns, clk_cfg %0s there",
                                  core_phase_cfg_before, root_rise, cfg_rose ? "rose" : "did not rise"));
        end
      end
      if (reset_two_before === 1'b1 && cfg_last_before !== cfg_rose)
        mismatch(1, $sformatf("cfg_last %b in the clk_root cycle ending at %0.3f ns, clk_cfg %0s there",
                              cfg_last_before, root_rise, cfg_rose ? "rose" : "did not rise"));
    end

    if (phy_reset_n === 1'b0)
      armed = 1;
    reset_two_before = reset_before;
    reset_before = phy_reset_n;
    cfg_last_before = cfg_last;
    core_phase_cfg_before = core_phase_cfg;
    samples++;
  end

  // Called by the bench before its verdict. A run that checked nothing fails.
  function automatic void report();
    $display("BENCH NOTE phase check: %0d clk_root cycles (%0d begun by a block reset, core_first not checked) and %0d clk_core edges checked, mismatches core_first %0d, cfg_last %0d, core_phase_cfg %0d",
             root_checks, reset_cycles, core_checks, mismatches[0], mismatches[1], mismatches[2]);
    if (root_checks == 0 || core_checks == 0) begin
      failures++;
      $display("BENCH FAIL phase check: no cycle was checked");
    end
  endfunction

endmodule
