Power at the slow corner
========================

We measured the power of both levels at the slow corner (1.08 V, 125 C) on the routed layouts
``top_route_17`` and ``slice_route_13``, with the switching activity of the bench's sustained workload
(``+test=workload``). ``make power`` makes the figures and writes them to ``build/power/report.txt``. A run from
scratch takes 2 to 3.5 minutes on one core, depending on the machine's load: about 12 s for the workload run,
36 to 49 s for the activity run and 75 to 120 s in OpenSTA.

Method
------

- The bench runs ``+test=workload`` at a clk_phy period of 4.6296 ns on both routed netlists together, without
  delays, with cell models built from the Liberty functions and the kit's SRAM models. The run passes
  (``BENCH PASS``, 999 beats per 1,000 clk_core cycles).
- A second top beside the bench, ``scripts/power_window.sv``, marks the throughput window: from the first
  clk_phy falling edge with 300 bursts released, for 2,400 clk_core cycles (25,029,780 to 47,249,150 ps). It
  only reads the bench's counters.
- A second run of the same workload writes the activity of every pin of the design under test over exactly
  that window (22,219.37 ns) as SAIF, and ends there. Its window lines must equal the first run's.
- OpenSTA links both netlists flat, reads the top's SPEF and each slice's SPEF by instance path, the functional
  SDC with propagated clocks, the slow libraries of the cells and SRAMs, and the SAIF, and reports power per
  part.

Lines from the report::

  POWER WINDOW START 25029780 ps, clk_core cycle 2699, 300 bursts released
  FIGURE rdata_beats_per_kcycle 999
  POWER WINDOW END 47249150 ps, 2400 clk_core cycles, 2399 beats, 1199 bursts released
  clk_core toggles at a period of 9.2581 ns at u_control.u_desc_store.u_sram.u_macro/A_CLK (saif), 9.2592 ns in the constraints.
  | all            |   236894 |   236894 | 100.00% |
  power slow: pass

Results
-------

Power in mW at the slow corner over the window.

.. list-table::
   :header-rows: 1

   * - Part
     - Internal
     - Switching
     - Leakage
     - Total
   * - Top, own cells
     - 25.619
     - 17.716
     - 0.027
     - 43.363
   * - Top, descriptor SRAM
     - 4.155
     - 0.000
     - 0.001
     - 4.156
   * - Top level
     - 29.774
     - 17.716
     - 0.028
     - 47.519
   * - Slice, cells (largest, ``u_slice1``)
     - 9.940
     - 4.823
     - 0.014
     - 14.777
   * - Slice, 6 SRAMs
     - 25.658
     - 0.000
     - 0.006
     - 25.664
   * - Slice (``u_slice1``; the others 40.334 to 40.387)
     - 35.598
     - 4.823
     - 0.020
     - 40.440
   * - Whole block
     - 172.145
     - 36.767
     - 0.107
     - 209.019

The 25 SRAMs take 106.8 mW, half of the block. In the window every SRAM holds ``A_MEN`` and ``A_REN`` high and
writes on every second clk_core edge, so each one makes an access on every edge (42.1 pJ for a read, 58.3 pJ
for a write with read in the 256x64 view). A 256x64 SRAM comes to 5.64 mW, against 5.42 mW worked out by hand
from those access energies at 108 MHz; the rest is its pin power.

Activity coverage
-----------------

Every one of the 236,894 leaf pins and ports gets its activity from the run, in every part. No figure rests
on default activity.

OpenSTA reads a pin's activity from the file only where its forward spread of activity arrives, and that
spread does not cross an SRAM. The 1,200 SRAM read data outputs, 812 buffers fed only from them and 1,152
register data inputs (4,021 pins, 1.70%) therefore keep no activity. The script works out what this leaves out:
1.158 mW of switching on the 2,012 nets that those outputs drive, at the run's toggles and the extracted loads,
and about 0.141 mW of internal power in the buffers, at the energy per toggle of other buffers of the same
master. Together that is 0.62% of the block, and the script fails above 1%. The kit's Liberty gives the SRAM
outputs no internal power. The router's own timer does read these pins from the file, but it gave a 256x64 SRAM
8.35 mW against the 5.4 mW of the Liberty access energies, so OpenSTA makes the figures.

IR drop
-------

The sign-off command computes the static drop of each rail from the power of its own workload run, at the
typical corner (1.2 V) and averaged over the whole run of 51,332.81 ns, which includes start-up and drain. Its
top run counts each slice at the 29.45 mW of the slice run. We add the levels' drops rail by rail against the
3% of the specification.

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice
     - Top
     - Sum
     - Limit
   * - VDD, sign-off
     - 0.028% (0.339 mV)
     - 0.917% (11.0 mV)
     - 0.945%
     - 3%
   * - VSS, sign-off
     - 0.022% (0.264 mV)
     - 0.746% (8.95 mV)
     - 0.768%
     - 3%
   * - VDD, estimate at the slow corner
     - 0.048%
     - 1.446%
     - 1.494%
     - 3%
   * - VSS, estimate at the slow corner
     - 0.037%
     - 1.176%
     - 1.213%
     - 3%

The sign-off power is 29.45 mW for the slice and 164.7 mW for the top with its slices. The estimate scales
each sign-off drop by the supply current of our window against sign-off's (slice 40.44 mW at 1.08 V against
29.45 mW at 1.2 V, a factor of 1.53; block 210.3 mW, the left-out 1.3 mW included, against 164.7 mW, a factor
of 1.42) and divides by 1.08 V. It assumes that the current keeps its spread over the grid and leaves the
metal resistance at the kit's value, which is lower than at 125 C. The sum stays at half of the 3%, but the
top's VDD drop comes to 1.45% against its own share of 1.5%.

Checks and what was not run
---------------------------

- ``make power-bad`` gives OpenSTA the activity file as the simulator writes it, before its escaped instance
  names are rewritten. Only 57.89% of the pins then get activity, none of them on an SRAM, and the run fails
  with 12 failures: one for each of the ten parts, one for the whole and one for the SRAM clock pin, whose
  activity is then only propagated. A missing file, a failed workload run, an activity file whose length differs
  from the window, no annotated pin or an unreadable report also fail.
- Glitch power is not counted, since the runs have no delays. The SAIF keeps no correlation between pins, so
  the SRAM access states are weighted from independent pin duties; here ``A_MEN`` and ``A_REN`` are constant,
  which makes that exact.
- The SPEF is the flow's single extraction. The 1,548 antenna diodes that it names are not in the netlists,
  and their pin load is left out.
- The IR drop was not computed at the slow corner. The sign-off configuration takes its power at the typical
  corner because ``[power]`` names no corner. The fast corner was not run.
- ``scripts/flat_timing.tcl`` now takes its flat load from ``scripts/timing_common.tcl``, which the power
  script shares. ``make flat-timing`` at the slow corner in the functional mode gave the same report as before.

top_route_24
------------

``make signoff`` on commit ``d630896`` ran ``make power`` on ``top_route_24`` and ``slice_route_16``,
again with activity on every pin (242,166 of 242,166). Power in mW at the slow corner over the window:

.. list-table::
   :header-rows: 1

   * - Part
     - Internal
     - Switching
     - Leakage
     - Total
   * - Top, own cells
     - 26.367
     - 16.876
     - 0.028
     - 43.271
   * - Top, descriptor SRAM
     - 4.155
     - 0.000
     - 0.001
     - 4.156
   * - Each slice
     - 35.73 to 35.75
     - 4.81 to 4.95
     - 0.020
     - 40.57 to 40.70
   * - Whole block
     - 173.482
     - 36.345
     - 0.110
     - 209.936
