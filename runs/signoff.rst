Sign-off runs
=============

The last full runs of the sign-off command, one level at a time, the slice
first, each with ``--record`` (figures in ``signoff.csv``). The slice run is
on ``slice_route_13`` and the top run on ``top_route_17``, from commit
``5cd43c9``. The top took the slice as a black box in drc and lvs because the
slice run had passed on the same GDS.

Slice (16 minutes at 6 cores)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 6 s
  PASS  structure    6 of 6 items passed, 7 s
  PASS  grid         7 of 7 items passed, 15 s
  PASS  antenna      1 of 1 items passed, 18 s
  PASS  crossings    2 of 2 items passed, 34 s
  PASS  equiv        6 of 6 items passed, 39 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  parasitics   3 of 3 items passed, 58 s
  PASS  corners      12 of 12 items passed, 60 s
  PASS  electrical   19 of 19 items passed, 61 s
  PASS  slack        42 of 42 items passed, 63 s
  PASS  constrained  19 of 19 items passed, 633 s
  PASS  clocks       10 of 10 items passed, 633 s
  PASS  exceptions   3 of 3 items passed, 633 s
  PASS  sdc          20 of 20 items passed, 634 s
  PASS  macros       11 of 11 items passed, 635 s
  PASS  lvs          11 of 11 items passed, 652 s
  PASS  rtl          7 of 7 items passed, 713 s
  PASS  bench        15 of 15 items passed, 846 s
  PASS  routing      6 of 6 items passed, 848 s
  PASS  coverage     3 of 3 items passed, 849 s
  PASS  power        3 of 3 items passed, 864 s
  PASS  ir           2 of 2 items passed, 898 s
  PASS  gatesim      24 of 24 items passed, 899 s
  PASS  mutants      2 of 2 items passed, 960 s
  PASS  drc          3 of 3 items passed, 964 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults,

Top (20 minutes at 8 cores)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 4 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  structure    7 of 7 items passed, 20 s
  PASS  antenna      1 of 1 items passed, 49 s
  PASS  placement    3 of 3 items passed, 51 s
  PASS  grid         7 of 7 items passed, 66 s
  PASS  crossings    5 of 5 items passed, 66 s
  PASS  parasitics   3 of 3 items passed, 146 s
  PASS  electrical   19 of 19 items passed, 146 s
  PASS  slack        42 of 42 items passed, 149 s
  PASS  corners      12 of 12 items passed, 153 s
  PASS  equiv        6 of 6 items passed, 505 s
  PASS  clocks       16 of 16 items passed, 530 s
  PASS  constrained  19 of 19 items passed, 531 s
  PASS  exceptions   3 of 3 items passed, 531 s
  PASS  sdc          21 of 21 items passed, 532 s
  PASS  routing      6 of 6 items passed, 810 s
  PASS  rtl          6 of 6 items passed, 812 s
  PASS  macros       11 of 11 items passed, 818 s
  PASS  bench        16 of 16 items passed, 864 s
  PASS  coverage     3 of 3 items passed, 895 s
  PASS  power        4 of 4 items passed, 899 s
  PASS  lvs          11 of 11 items passed, 1005 s
  PASS  drc          3 of 3 items passed, 1011 s
  PASS  gatesim      24 of 24 items passed, 1065 s
  PASS  ir           2 of 2 items passed, 1074 s
  PASS  mutants      2 of 2 items passed, 1186 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Notes the runs printed, in short:

* drc at the top: the kit's extra rules were not run (over 10,000 cells);
  the SRAMs and, at the top, the slice are black boxes.
* ir: slice 0.028% (VDD) and 0.022% (VSS), top 0.92% and 0.75%, against 1.5%.
* slack: slice setup +0.461 ns, hold +0.079 ns; top setup +0.243 ns, hold
  +0.045 ns, at sign-off's own extraction and corners.

An earlier top run on ``top_route_16`` failed electrical (one clock buffer
with 9 loads against 8) and levels (the slice run it needed had not
finished), and showed 18,432 Metal1 pin markers inside the kit's SRAMs in
the slices; ``top_route_17`` fixed the first, and the second and third went
once the slice run had passed.
