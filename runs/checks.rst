Own checks of the sign-off run
==============================

``make signoff`` on commit ``d630896`` (layouts ``slice_route_16`` and
``top_route_24``) ran every own check beside the top's sign-off run::

  PASS own-checks
  PASS own-checks-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  FAIL reset-sweep
  FAIL reset-sweep-bad
  PASS views-check
  PASS views-check-bad
  PASS power
  PASS power-bad
  PASS split-saturation
  PASS split-saturation-bad
  PASS pictures

The core reset sweep failed with 185 timing-check violations, all on
``u_framing.fault_valid``, one in each of 185 of the 186 steps; no unknown
output, no late port change and no traffic failure. ``rst_cfg_n`` passed
all 186 steps. Lines from its report::

  steps run 186 of 186, clean 1
  violations on reset_sweep_tb.dut.u_framing.fault_valid$_DFFE_PP0P_: 185
  violations on reset_sweep_tb.dut.u_reset_ctrl.u_core_sync.first$_DFF_P_: 3
  FAIL reset sweep: 185 timing-check violations

The framing registers run on clk_phy and take the core reset
asynchronously. At its assertion their cleared outputs reach the D input
of ``fault_valid`` about one clk_phy period after the clk_core edge that
asserts it, inside the setup window of the next edge. Neither the flow nor
sign-off times the clear-to-output arcs. top_route_20, with the same reset
logic, passed every step. The miss is listed in ``signoff/pending``.

``reset-sweep-bad`` failed to build its broken netlist: it rewires the
second core synchronizer flop from the first, and on this layout the hold
fix had put a buffer between them, so the text it looked for was gone. The
edit now replaces whatever drives that flop; see the README for its run.
