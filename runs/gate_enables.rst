Crossings into clock-gate enables
=================================

A clock gate's latch captures its enable at the gate's clock pin, so a
register of the other clock that reaches the enable launches a
``clk_phy``/``clk_core`` crossing like any other, and the 0.5 ns
launch-to-capture limit applies to it. Until release 1.2 the clock report
showed these pairs as one row, "clock-gate enables", mixed with same-clock
pairs and left out of the judgement (design review RV-3). It also looked at
the top's gates only.

The clock report now takes every clock gate at the top and inside each slice
instance. A slice gate's clock pin is timed as the slice's registers are: the
top's arrival at the slice clock pin plus the slice's own arrival at the gate,
which the slice run writes into its sinks file with the input ports that
reach the enable. Each register of the other clock that reaches an enable is
judged against the limit in the launch-to-capture table, in a row for the
top's gates and one for each slice's gates, and listed per gate below it.
Registers of the gate's own clock are clock-gating checks: they are listed
apart with the setup and hold slack at the enable under the SDC's derates,
and not judged against the crossing limit. The divider's root gates stay out,
since their enables come from the root registers alone.

Before: top_route_41
--------------------

The new report on the release 1.2 layouts (top_route_41 with slice_route_16,
extracted, built from ``de77291``) fails at both corners. This is the
report's bad input; the full reports are in ``runs/gate_enables/``.

============================================  ========  ===========  ===========  ==============================
Gate (capture)                                Clock     Slow, ns     Fast, ns     Launch
============================================  ========  ===========  ===========  ==============================
``g_slice[0].u_gearbox.u_control_gate``       clk_phy   **1.085**    **0.592**    ``u_clock_phase.core_toggle``
``g_slice[1].u_gearbox.u_control_gate``       clk_phy   **0.783**    0.471        ``u_clock_phase.core_toggle``
``g_slice[2].u_gearbox.u_control_gate``       clk_phy   **0.696**    0.434        ``u_clock_phase.core_toggle``
``g_slice[3].u_gearbox.u_control_gate``       clk_phy   **0.981**    **0.548**    ``u_clock_phase.core_toggle``
``u_retry_port.u_payload_gate``               clk_phy   **0.960**    **0.558**    ``core_toggle``, core reset
``u_slice0/u_channel_a.u_capture_gate``       clk_core  0.462        0.142        ``gb_a_valid``
``u_slice0/u_channel_b.u_capture_gate``       clk_core  0.309        0.074        ``gb_b_valid``
``u_slice1/u_channel_a.u_capture_gate``       clk_core  **0.583**    0.201        ``gb_a_valid``
``u_slice1/u_channel_b.u_capture_gate``       clk_core  **0.604**    0.199        ``gb_b_valid``
``u_slice2/u_channel_a.u_capture_gate``       clk_core  **0.509**    0.145        ``gb_a_valid``
``u_slice2/u_channel_b.u_capture_gate``       clk_core  0.474        0.123        ``gb_b_valid``
``u_slice3/u_channel_a.u_capture_gate``       clk_core  0.336        0.064        ``gb_a_valid``
``u_slice3/u_channel_b.u_capture_gate``       clk_core  0.325        0.058        ``gb_b_valid``
============================================  ========  ===========  ===========  ==============================

Figures over 0.5 ns are in bold. Eleven of the thirteen crossing gates are
over the 0.4 ns design margin at the slow corner. The retry port's gate is
reached by ``core_toggle`` through ``core_first`` and by the core reset
synchronizer through ``port_clear``. Every other gate (the PHY capture's
delay gates, the intake's allocation gate, the 256 scoreboard stamp gates and
the slices' own gates) is reached from its own clock only. The largest of
those skews are 1.372 ns (``u_capture_a.u_delay_gate``) and 1.179 ns (retry
port, from ``clk_phy`` registers), with setup slack of at least 0.824 ns and
hold slack of at least 0.580 ns over both corners.
