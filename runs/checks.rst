Own checks of the sign-off run
==============================

Release 1.8
-----------

``make signoff-seq`` and ``make signoff-g240`` at commit ``a6f83d4`` ran the
own checks on the ECO layouts (top_seq_1 with slice_eco_1 at 216 MHz,
through ``make seq-check``; top_g240_seq_1 with slice_g240_1 at the
grade's clocks, through ``make g240-seq-check``) beside the tops' sign-off
runs. The targets run the checks one after the other, and the reset sweep
takes most of an hour, so the checks after it (the sweep's two ``-bad``
runs, the views check, power, split saturation and pictures) were also run
by hand on the same builds beside the loop, each on CPUs of its own. Every
check passed, in the loop or by hand::

  PASS own-checks
  PASS own-checks-bad
  PASS phase-check
  PASS phase-check-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  PASS reset-sweep
  PASS reset-sweep-bad          (by hand)
  PASS reset-sweep-held-bad     (by hand)
  PASS views-check              (by hand)
  PASS views-check-bad          (by hand)
  PASS power                    (by hand)
  PASS power-bad                (by hand)
  PASS split-saturation         (by hand)
  PASS split-saturation-bad     (by hand)
  PASS pictures                 (by hand)

The scan shift passes through the slices' four chains and the top's 32
ports, which hold all 4,890 of the top's scan registers (the 4,870 of the
starts and the ECO's 20), with no wrong bit. Clock reports and flat timing
are in the README's table and ``runs/seq.rst``. Power at the slow corner
(``make power``, the workload on the routed netlists): whole block 211.7 mW
at 216 MHz (top level 49.3 mW) and 238.1 mW at 240 MHz (top level
55.4 mW), against 211.4 and 237.9 mW before the fix.

Lines from the reset sweeps' reports::

  216 MHz  SWEEP END core: 186 steps run, 186 without a bench failure, 5656 reads released, 0 failures, 0 late output changes
  216 MHz  SWEEP END cfg: 186 steps run, 186 without a bench failure, 7632 reads released, 0 failures, 0 late output changes
  240 MHz  SWEEP END core: 167 steps run, 167 without a bench failure, 5093 reads released, 0 failures, 0 late output changes
  240 MHz  SWEEP END cfg: 167 steps run, 167 without a bench failure, 6855 reads released, 0 failures, 0 late output changes

The core sweeps count 744 (216 MHz) and 14 (240 MHz)
timing-check violations apart as held in reset, among them the framing's
new registers; with the probes' lines taken out of a copy of the log the
report fails on them (``reset-sweep-held-bad``). The sweeps with the second
core synchronizer stage bypassed fail with 5 and 4 violations
(``reset-sweep-bad``).

Release 1.7
-----------

``make signoff-g240`` on commit ``2cb1937`` ran every own check on the
grade's layouts (slice ``slice_g240_1``, top ``top_g240_1``), through
``make g240-check`` with the grade's sources, bench and period, beside the
top's sign-off run. The timing checks read each corner's wires scaled as
sign-off reads them, and the benches ran ``clk_phy`` at 4.1666 ns (the reset
sweep at 4.166 ns, on the simulator's 1 ps step, with 167 steps of 100 ps
over one ``clk_cfg`` period). Every one passed::

  PASS own-checks
  PASS own-checks-bad
  PASS phase-check
  PASS phase-check-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  PASS reset-sweep
  PASS reset-sweep-bad
  PASS reset-sweep-held-bad
  PASS views-check
  PASS views-check-bad
  PASS power
  PASS power-bad
  PASS split-saturation
  PASS split-saturation-bad
  PASS pictures

The scan shift passes through the slice's four chains (627, 627, 627 and
626 registers, restitched by placement) and the top's 32 ports, which hold
all 4,870 of the top's scan registers, with no wrong bit. The clock report on the top (slow corner, ``func``): latest
register 2.679 ns; skew 0.104 ns in ``clk_phy``, 0.291 ns in ``clk_core``
(0.327 ns across the hierarchy) and 0.103 ns in ``clk_cfg``; the slice's own
``clk_core`` skew 0.176 ns. The worst ``clk_phy``/``clk_core`` crossing is
0.180 ns at the top and 0.127 ns into a slice, and the forwarded clocks land
within 0.121 and 0.181 ns. Flat timing: setup +0.166 ns at the slow corner,
hold +0.054 ns functional and +0.055 ns in shift at the fast corner. Power
at the slow corner (``make power``, with the workload at 4.1666 ns): top
level 55.2 mW, slices 45.6 to 45.7 mW, whole block 237.9 mW. The views
check passed on both levels' views of the grade.

Lines from the reset sweep's reports::

  SWEEP END core: 167 steps run, 167 without a bench failure, 5093 reads released, 0 failures, 0 late output changes
  steps run 167 of 167, clean 167
  SWEEP END cfg: 167 steps run, 167 without a bench failure, 6854 reads released, 0 failures, 0 late output changes
  steps run 167 of 167, clean 167

The core sweep counts 175 timing-check violations apart as held in reset.

Release 1.6
-----------

``make signoff`` on commit ``3c075f3`` ran every own check on the release
1.6 layouts (slice ``slice_eco_1``, top ``top_rule_1``), through ``make
rule-check`` with the release 1.6 RTL and bench, beside the top's sign-off
run. Every one passed::

  PASS own-checks
  PASS own-checks-bad
  PASS phase-check
  PASS phase-check-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  PASS reset-sweep
  PASS reset-sweep-bad
  PASS reset-sweep-held-bad
  PASS views-check
  PASS views-check-bad
  PASS power
  PASS power-bad
  PASS split-saturation
  PASS split-saturation-bad
  PASS pictures

The figures are release 1.5's, as the ECO changed two registers' inputs and
no clock, register or chain. The scan shift passes through the slices' four
chains (616, 616, 642 and 633 registers) and the top's 32 ports, which hold
all 4,870 of the top's scan registers. The clock report on the top (slow
corner, ``func``): latest register 3.015 ns; skew 0.193 ns in ``clk_phy``,
0.238 ns in ``clk_core`` (0.257 ns across the hierarchy) and 0.286 ns in
``clk_cfg``; the worst ``clk_phy``/``clk_core`` crossing 0.150 ns at the
top and 0.196 ns into a slice (0.100 ns at the fast corner); forwarded
clocks within 0.109 and 0.199 ns. Flat timing: setup +0.392 ns, hold +0.056
ns functional and +0.062 ns in shift at the fast corner. Power at the slow
corner (``make power``): top level 49.0 mW, slices 40.6 to 40.7 mW, whole
block 211.5 mW. The views check passed on the ECO top's views. The unknown
output check, the phase check and the SPLIT saturation run used the release
1.6 RTL and bench.

Lines from the reset sweep's reports::

  SWEEP END core: 186 steps run, 186 without a bench failure, 5656 reads released, 0 failures, 0 late output changes
  steps run 186 of 186, clean 186
  SWEEP END cfg: 186 steps run, 186 without a bench failure, 7632 reads released, 0 failures, 0 late output changes
  steps run 186 of 186, clean 186

The core sweep counts 1,114 timing-check violations apart as held in reset,
as in release 1.5.

Release 1.5
-----------

``make signoff`` on commit ``4b47f91`` ran every own check on the release
1.5 layouts (slice ``slice_eco_1``, top ``top_compact_1``), through ``make
compact-check`` with the patched RTL and bench, beside the top's sign-off
run. Every one passed::

  PASS own-checks
  PASS own-checks-bad
  PASS phase-check
  PASS phase-check-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  PASS reset-sweep
  PASS reset-sweep-bad
  PASS reset-sweep-held-bad
  PASS views-check
  PASS views-check-bad
  PASS power
  PASS power-bad
  PASS split-saturation
  PASS split-saturation-bad
  PASS pictures

The scan shift passes through the slices' four chains (616, 616, 642 and 633
registers, as in release 1.4) and the top's 32 ports: the slices' 16 and the
top's own 16, restitched by placement, which hold all 4,870 of its scan
registers (the clock root's chain of 8 with its lockup latch and 15 chains
of 278 to 338). The clock report on the
top (slow corner, ``func``): latest register 3.015 ns, in the scoreboard;
skew 0.193 ns in ``clk_phy``, 0.238 ns in ``clk_core`` (0.257 ns across the
hierarchy) and 0.286 ns in ``clk_cfg``; the slice's own ``clk_core`` skew
0.239 ns. No clock-gate enable is reached from the other clock. The worst
``clk_phy``/``clk_core`` crossing is 0.150 ns at the top and 0.196 ns into a
slice (0.100 ns at the fast corner), and the forwarded clocks land within
0.109 and 0.199 ns. Flat timing: setup +0.392 ns, hold +0.056 ns functional
and +0.062 ns in shift at the fast corner. The views check passed on the
compact top's views and the ECO slice's. The TopMetal2 check finds 83
straps, none wider than 5 um. The unknown-output check, the phase check and
the SPLIT saturation run used the patched RTL.

Lines from the reset sweep's reports::

  SWEEP END core: 186 steps run, 186 without a bench failure, 5656 reads released, 0 failures, 0 late output changes
  steps run 186 of 186, clean 186
  SWEEP END cfg: 186 steps run, 186 without a bench failure, 7632 reads released, 0 failures, 0 late output changes
  steps run 186 of 186, clean 186

The core sweep counts 1,114 timing-check violations apart as held in reset
(on registers whose own reset pin was low at that edge, such as
``u_framing.fault_valid`` and three gearbox tag bits, 185 each), against 186
on one register in release 1.4. The count follows the layout's delays; the
sweep does not say why these registers in particular.

Release 1.4
-----------

``make signoff`` on commit ``f125d80`` ran every own check on the ECO
layouts (slice ``slice_eco_1``, the top of ``top_route_45`` merged with it),
through ``make eco-check`` with the patched RTL and bench, beside the top's
sign-off run, and every one passed::

  PASS own-checks
  PASS own-checks-bad
  PASS phase-check
  PASS phase-check-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  PASS reset-sweep
  PASS reset-sweep-bad
  PASS reset-sweep-held-bad
  PASS views-check
  PASS views-check-bad
  PASS power
  PASS power-bad
  PASS split-saturation
  PASS split-saturation-bad
  PASS pictures

The scan shift passes through the slices' four chains (616, 616, 642 and 633
registers, the 47 new ones included) and the top's 32. The clock report on
the top (slow corner, ``func``): latest register 3.173 ns, a new log register
in ``u_slice3``; skew 0.378 ns in ``clk_phy``, 0.258 ns in ``clk_core``
(0.418 ns across the hierarchy, 0.398 ns in release 1.3) and 0.248 ns in
``clk_cfg``; the slice's own ``clk_core`` skew 0.239 ns. No clock-gate
enable is reached from the other clock. The worst ``clk_phy``/``clk_core``
crossing is 0.285 ns at the top and 0.246 ns into a slice (0.257 ns at the
fast corner), and forwarded clocks 0.257 and 0.223 ns, as in release 1.3.
Flat timing: setup +0.326 ns, hold +0.095 ns functional and in shift at the
fast corner. The views check passed on the ECO slice's views, whose
abstract equals release 1.3's. The floorplan check reads the slice's
utilization at 65.3% (63% +- 3). The unknown-output check, the phase check
and the SPLIT saturation run used the patched RTL.

Lines from the core reset sweep's report::

  steps run 186 of 186, clean 186
  timing-check violations in steps 0, on the first synchronizer flop 3, held in reset 186, before the first step 249
  held in reset on reset_sweep_tb.dut.u_framing.fault_kind[0]$_DFFE_PP0P_: 186
  reset sweep: PASS

and from the configuration reset's::

  steps run 186 of 186, clean 186
  timing-check violations in steps 0, on the first synchronizer flop 1, held in reset 0, before the first step 249
  reset sweep: PASS

Power at the slow corner with the workload's activity: top level 48.8 mW,
each slice 40.6 to 40.7 mW (40.1 to 40.2 in release 1.3), whole block
211.3 mW.

Release 1.3
-----------

``make signoff`` on commit ``f08572a`` (layouts ``slice_route_19`` and
``top_route_45``) ran every own check beside the top's sign-off run, and
every one passed::

  PASS own-checks
  PASS own-checks-bad
  PASS phase-check
  PASS phase-check-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  PASS reset-sweep
  PASS reset-sweep-bad
  PASS reset-sweep-held-bad
  PASS views-check
  PASS views-check-bad
  PASS power
  PASS power-bad
  PASS split-saturation
  PASS split-saturation-bad
  PASS pictures

The clock report on the top (slow corner, ``func``): latest register
3.144 ns (in ``u_slice3``), skew 0.378 ns in ``clk_phy``, 0.258 ns in
``clk_core`` (0.398 ns across the hierarchy) and 0.248 ns in ``clk_cfg``.
No clock-gate enable, at the top or in a slice, is reached from the other
clock. The worst ``clk_phy``/``clk_core`` crossing is 0.285 ns at the top and
0.242 ns into a slice (0.257 and 0.144 ns at the fast corner), and pairs
within one clock reach 0.371 ns (shown). Forwarded clocks 0.257 and
0.223 ns. The root registers and the lockup latch are listed apart at 0.44 ns.
Flat timing: setup +0.326 ns, hold +0.098 ns functional and in shift at the
fast corner. The unknown-output check now runs with unknown PHY data
throughout, and passed.

Lines from the core reset sweep's report::

  steps run 186 of 186, clean 186
  timing-check violations in steps 0, on the first synchronizer flop 3, held in reset 186, before the first step 249
  bench failures in steps: unknown outputs 0, late output changes 0, other failures 0
  held in reset on reset_sweep_tb.dut.u_framing.fault_kind[0]$_DFFE_PP0P_: 186
  reset sweep: PASS

and from the configuration reset's::

  steps run 186 of 186, clean 186
  timing-check violations in steps 0, on the first synchronizer flop 1, held in reset 0, before the first step 249
  reset sweep: PASS

The held-in-reset violations fall on ``u_framing.fault_kind[0]`` again, as on
top_route_34, in place of the gearbox tag registers of top_route_41; the
sweep does not say why the register moved. Power at the
slow corner with the workload's activity: top level 48.8 mW (own cells
44.7, descriptor SRAM 4.2), each slice 40.1 to 40.2 mW, whole block
209.5 mW.

Release 1.2
-----------

``make signoff`` on commit ``de77291`` (layouts ``slice_route_16`` and
``top_route_41``) ran every own check beside the top's sign-off run, and
every one passed, the clock phase check and its ``-bad`` run among them::

  PASS own-checks
  PASS own-checks-bad
  PASS phase-check
  PASS phase-check-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  PASS reset-sweep
  PASS reset-sweep-bad
  PASS reset-sweep-held-bad
  PASS views-check
  PASS views-check-bad
  PASS power
  PASS power-bad
  PASS split-saturation
  PASS split-saturation-bad
  PASS pictures

The clock report on the top (slow corner, ``func``): latest register
3.406 ns, skew 0.554 ns in ``clk_phy``, 0.262 ns in ``clk_core`` (0.435 ns
across the hierarchy) and 0.172 ns in ``clk_cfg``, launch to capture 0.376 ns
between the top's registers and at most 0.315 ns into a slice, forwarded
clocks 0.185 and 0.166 ns. The eight root registers and the lockup latch are
listed apart at 0.437 to 0.439 ns. Clock-gate enable pairs reach 1.372 ns
(shown, not judged; design review RV-3). Flat timing: setup +0.142 ns, hold
+0.103 ns functional and +0.075 ns in shift at the fast corner.

Lines from the core reset sweep's report::

  held-in-reset probes on 4870 registers of the top netlist, 201706 probe lines; the slices' registers have no probe, so every violation there counts
  steps run 186 of 186, clean 186
  timing-check violations in steps 0, on the first synchronizer flop 5, held in reset 371, before the first step 846
  bench failures in steps: unknown outputs 0, late output changes 0, other failures 0
  held in reset on reset_sweep_tb.dut.g_slice[0].u_gearbox.gb_a_tag[2]$_DFF_PP0_: 185
  held in reset on reset_sweep_tb.dut.g_slice[0].u_gearbox.gb_a_tag[5]$_DFF_PP0_: 185
  held in reset on reset_sweep_tb.dut.g_slice[0].u_gearbox.gb_b_tag[2]$_DFF_PP0_: 1
  reset sweep: PASS

and from the configuration reset's::

  steps run 186 of 186, clean 186
  timing-check violations in steps 0, on the first synchronizer flop 2, held in reset 0, before the first step 846
  reset sweep: PASS

The held-in-reset violations now fall on gearbox tag registers of slice 0,
whose reset pin is low at that edge, in place of ``u_framing.fault_kind[0]``
on top_route_34. Power at the slow corner with the workload's activity: top
level 48.4 mW (own cells 44.2, descriptor SRAM 4.2), each slice 40.4 to 40.5
mW, whole block 210.1 mW.

Release 1.1
-----------

``make signoff`` on commit ``7d4d3f3`` (layouts ``slice_route_16`` and
``top_route_34``) ran every own check beside the top's sign-off run, and
every one passed::

  PASS own-checks
  PASS own-checks-bad
  PASS floorplan-check
  PASS floorplan-check-bad
  PASS clock-report
  PASS clock-report-bad
  PASS flat-timing
  PASS flat-timing-bad
  PASS reset-sweep
  PASS reset-sweep-bad
  PASS reset-sweep-held-bad
  PASS views-check
  PASS views-check-bad
  PASS power
  PASS power-bad
  PASS split-saturation
  PASS split-saturation-bad
  PASS pictures

Lines from the core reset sweep's report::

  held-in-reset probes on 4859 registers of the top netlist, 7162 probe lines; the slices' registers have no probe, so every violation there counts
  steps run 186 of 186, clean 186
  timing-check violations in steps 0, on the first synchronizer flop 4, held in reset 189, before the first step 699
  held in reset on reset_sweep_tb.dut.u_framing.fault_kind[0]$_DFFE_PP0P_: 184
  held in reset on reset_sweep_tb.dut.g_slice[1].u_gearbox.gb_a_tag[5]$_DFF_PP0_: 2
  held in reset on reset_sweep_tb.dut.u_framing.arr_a_tag[5]$_DFFE_PP0P_: 2
  held in reset on reset_sweep_tb.dut.g_slice[0].u_gearbox.gb_a_tag[0]$_DFF_PP0_: 1
  reset sweep: PASS

and from the configuration reset's::

  steps run 186 of 186, clean 186
  timing-check violations in steps 0, on the first synchronizer flop 2, held in reset 0, before the first step 699
  reset sweep: PASS

On this layout most of the violations fall on ``u_framing.fault_kind[0]``
(98 ps short, 184 steps), whose probe saw its own reset pin low at each of
those edges, as below for ``fault_valid`` on ``top_route_24``.

Release 1.0
-----------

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

Reset sweep with held-in-reset probes
-------------------------------------

The core sweep's violations on ``u_framing.fault_valid`` come at the second
clk_phy edge after the clk_core edge at which ``u_reset_ctrl.core_release``
falls. The reset tree (about 4.4 ns) clears registers such as
``u_control.u_sequencer.resync_active``, and their change reaches the D
input of ``fault_valid`` about 12.6 ns after that edge. The register's own
reset pin falls about 6.7 ns after the same edge (static timing with the
clear arcs enabled: 6.72 ns arrival against a capture at 8.34 ns on the
first clk_phy edge), so at the violating edge the register is held in reset
and its output is 0 whatever D does. The kit's cell model checks setup with
no condition on ``RESET_B``, and the sweep keeps notifiers at rest, so the
simulator reports it. The register leaves reset only at the release, whose
recovery check the release steps of the same sweep exercise.

The sweep now measures this in the simulation. ``scripts/reset_sweep_held.py``
writes a probe for every register of the top netlist with a ``RESET_B`` or
``SET_B`` pin into ``build/reset-sweep/held_probes.sv``. A probe prints
``HELD_IN_RESET``, the register and the edge time when its reset pin is low
at a rising clock edge and its D input changed within 1 ns before or after
that edge. The report counts a ``$setup`` or ``$hold`` violation whose
register and reference time match such a line within 1 ps in a column of
its own and lists it, and the step does not fail on it. The probes watch the
nets of the top netlist and add each pin's SDF wire delay, because a
reference to the cell pins made the run about six times slower. On the first
five core steps the net form gave 595 of the 597 edges of the pin form, at
the same picosecond. The other two came from D changes made before the
reset pin fell, which the net form does not watch.

Results on ``top_route_24`` and ``slice_route_16``, slow-corner SDF:

.. list-table::
   :header-rows: 1

   * - Run
     - ``rst_core_n``
     - ``rst_cfg_n``
     - Held in reset
     - Other violations in steps
     - Wall time, core and cfg
   * - ``make signoff`` on d630896
     - 185 of 186 steps fail
     - 186 steps pass
     - not measured
     - 185 on ``fault_valid``
     - 788 s and 298 s
   * - with the probes
     - 186 steps pass
     - 186 steps pass
     - 185 ``$setup`` on ``fault_valid``, 13 ps short, one in every step
       but step 84
     - none (3 and 2 on the first synchronizer flops, which are allowed)
     - 1,044 s and 337 s

Lines from the core report::

  held-in-reset probes on 4859 registers of the top netlist, 4389 probe lines; ...
  timing-check violations in steps 0, on the first synchronizer flop 3, held in reset 185, before the first step 713
  held in reset on reset_sweep_tb.dut.u_framing.fault_valid$_DFFE_PP0P_: 185
  reset sweep: PASS

The SDF of these runs annotates 23,552 top cells against 24,181 in the
sign-off run's log, so the two runs did not read the same SDF, and
``fault_valid`` misses setup by 13 ps here against up to 66 ps there. The
same core sweep without probes took 771 s on the same SDF, so the probes
cost about a third more time and raise the peak memory from 254 MB to
675 MB.

``make reset-sweep-bad`` still fails as it must: the bypassed synchronizer
flop ``u_reset_ctrl.u_core_sync.q`` is not held in reset and its three
setup violations (steps 82 and 175) fail the run, while the 185 on
``fault_valid`` are counted as held in reset. ``make reset-sweep-held-bad``
runs the report again on the core run's files with the 4,389 probe lines
taken out of a copy of the log, and the report fails with 185 timing-check
violations. The report also fails with the probes' start line missing, with
a probe line it cannot parse, with a probe file that names no register, and
when the probe times are moved by 2 ps.

Not covered:

* The slices' registers have no probe, so a violation in a slice always
  fails.
* A probe watches D only while the reset pin is low. A D change made before
  the reset pin falls is not seen, and a violation that needs it still
  fails.
* The timing-check report names no pin, so a setup or hold violation on
  ``SCD`` or ``SCE`` at an edge where the register is held is counted with
  the others. It cannot change the register either.
