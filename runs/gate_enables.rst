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

Figures over 0.5 ns are in bold. Ten of the thirteen crossing gates are over
the 0.4 ns design margin at the slow corner. The retry port's gate is
reached by ``core_toggle`` through ``core_first`` and by the core reset
synchronizer through ``port_clear``. Every other gate (the PHY capture's
delay gates, the intake's allocation gate, the 256 scoreboard stamp gates and
the slices' own gates) is reached from its own clock only. The largest of
those skews are 1.372 ns (``u_capture_a.u_delay_gate``) and 1.179 ns (retry
port, from ``clk_phy`` registers), with setup slack of at least 0.824 ns and
hold slack of at least 0.580 ns over both corners.

Fix
---

No gate takes its enable from the other clock any more (RTL, ``4ec86f7``).
The gearbox burst control and the retry port payload are ``clk_phy`` enable
flops on ``core_first``, so their crossings end at leaf registers of the
``clk_phy`` tree. The slice capture register loads at every ``clk_core``
edge, since only the 2:1 select may stand in front of it. The report now
also keeps same-clock register pairs apart from the crossings, so that the
limit is read on crossings alone, and splits the crossings by capturing
unit.

Runs
----

* top_route_42 with slice_route_17 (``4ec86f7``): first route of the change.
  No gate enable is reached from the other clock, and the worst crossing is
  0.361 ns (gearbox into ``u_slice0``). Sign-off slack, clocks and
  electrical pass at both levels, and so do flat timing and the scan shift.
  Global route left 4 edges over at the top (11 after the repairs) and 4 in
  the slice, against 3 (7) and 2 on the release 1.2 layouts.
* Placement density trials, each judged at global route: the slice at 0.62
  and 0.58 left 1 edge over, against 4 at 0.68; the top (with
  slice_route_17's views) left 1 edge at 0.64 and 3 (4 after the repairs)
  at 0.60. The slice takes 0.62. The top's figure moved between draws with
  no trend, and it keeps 0.70.
* top_route_43 with slice_route_18 (slice at 0.62, top at 0.64 by a
  command-line setting): sign-off electrical failed on the slices'
  ``scan_out[0]`` pins, 1.29 to 1.30 ns of slew against 1.0 at the slow
  corner. Each slice chain ran south to north, and the port buffer sat
  beside the last flop, 1.07 mm from its south-edge pin. Chains now climb
  their west half and come down their east half (``c1690d0``), which puts
  the port buffers within 12 um of the pins.
* top_route_44 with slice_route_19: every clock figure met and sign-off
  slack, clocks and electrical passed, but flat timing missed hold in shift
  at the fast corner by 24 ps, from ``axi_rready`` to
  ``u_axi_out.u_skid.spare_valid``, where the top alone met it by 36 ps.
  The shift constraints count input budgets from the mean clock arrival,
  which flat timing takes over the slices' registers too. Ends reached from
  input ports now keep 0.1 ns of hold margin in the flow's shift hold fix
  (``f08572a``).
* top_route_45 with slice_route_19 (``f08572a``): the working layout for
  release 1.3. Seven ends got delay cells, and the clock tree is that of
  top_route_44.

After
-----

One line for each gate that was over 0.4 ns on top_route_41, at the slow
corner, against the registers that replace it. The after columns are the
worst crossing into the unit that held the gate ("Crossings by capturing
unit" in the report): every crossing into a gearbox's burst control, the
retry port's payload and a slice channel's capture register.

============================================  ============  ============  ============
Gate on top_route_41                          top_route_41  top_route_45  top_route_42
============================================  ============  ============  ============
``g_slice[0].u_gearbox.u_control_gate``       1.085         0.228         0.287
``g_slice[1].u_gearbox.u_control_gate``       0.783         0.229         0.288
``g_slice[2].u_gearbox.u_control_gate``       0.696         0.285         0.128
``g_slice[3].u_gearbox.u_control_gate``       0.981         0.284         0.129
``u_retry_port.u_payload_gate``               0.960         0.255         0.219
``u_slice0/u_channel_a.u_capture_gate``       0.462         0.145         0.361
``u_slice1/u_channel_a.u_capture_gate``       0.583         0.181         0.356
``u_slice1/u_channel_b.u_capture_gate``       0.604         0.083         0.360
``u_slice2/u_channel_a.u_capture_gate``       0.509         0.206         0.262
``u_slice2/u_channel_b.u_capture_gate``       0.474         0.199         0.210
============================================  ============  ============  ============

The whole set of figures, project clock report at the slow corner (the fast
corner in parentheses), extracted wires, no on-chip-variation derate. The
report at ``b60f476`` was run on all three layouts for the split between
crossings and same-clock pairs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (limit, design margin)
     - top_route_41
     - top_route_45
     - top_route_42
   * - Crossing into a gate enable (0.5, 0.4)
     - 1.085 (0.592)
     - none
     - none
   * - Worst crossing between registers (0.5, 0.4)
     - 0.376 (0.287)
     - 0.285 (0.257)
     - 0.361 (0.239)
   * - Same-clock register pairs (shown)
     - 0.371 (0.206)
     - 0.371 (0.158)
     - 0.382 (0.156)
   * - Skew of ``clk_phy``, ``clk_core``, ``clk_cfg`` (0.8, 0.7); ``clk_core``
       with the slices' registers
     - 0.554, 0.262, 0.172; 0.435
     - 0.378, 0.258, 0.248; 0.398
     - 0.401, 0.291, 0.263; 0.291
   * - Latest register, slices' included (5.1)
     - 3.41
     - 3.14
     - 2.82
   * - Forwarded ``clk_core_out``, ``clk_cfg_out`` (0.4)
     - 0.185, 0.166
     - 0.257, 0.223
     - 0.257, 0.243
   * - Sign-off setup, hold (func), hold (shift)
     - +0.125, +0.095, +0.095
     - +0.284, +0.094, +0.094
     - +0.257, +0.101, +0.061
   * - Flat timing setup, hold (func), hold (shift)
     - +0.142, +0.103, +0.075
     - +0.326, +0.098, +0.098
     - +0.361, +0.055, +0.102

Sign-off figures are ``signoff run --only slack,clocks,electrical`` at each
level; the slice figures with them are +0.189 ns setup and +0.079 ns hold on
slice_route_19 and +0.413 ns and +0.084 ns on slice_route_17. The reports of
both layouts are in ``runs/gate_enables/``. top_route_42 was built again
from ``4ec86f7`` in a build folder of its own, to the same final figures,
for the capturing-unit table, which came after it.

The gearbox's burst control now pairs with ``core_toggle`` at 0.23 to
0.29 ns, and the slices' capture registers with the gearbox at 0.08 to
0.36 ns, depending on the draw. The new margin is set by the register pairs
of the clock trees, as it was for the rest of the gearbox before.

Release 1.3 (``make signoff`` on ``f08572a``, ``runs/signoff.rst``) rebuilt
slice_route_19 and top_route_45 byte for byte and repeated these clock
figures exactly, with SIGNOFF PASS at both levels.
