Sign-off runs
=============

One ``make signoff`` from a clean checkout of commit ``d630896`` with
``build/`` empty rebuilt both levels to GDS (``slice_route_16`` and
``top_route_24``, byte for byte the layouts of the same commit in the
working build), ran the sign-off command in full on each level with
``--record`` (figures in ``signoff.csv``), the slice first, and the
project's own checks beside the top's run. The results of the own checks
are in ``checks.rst``.

The top is not signed off: the full-rate window goal is missed (988
against 990, listed in ``signoff/pending``), which leaves the goals check
open. Every other check of both levels passed.

Slice::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 6 s
  PASS  structure    6 of 6 items passed, 6 s
  PASS  grid         7 of 7 items passed, 15 s
  PASS  antenna      1 of 1 items passed, 16 s
  PASS  crossings    2 of 2 items passed, 23 s
  PASS  equiv        6 of 6 items passed, 28 s
  PASS  parasitics   3 of 3 items passed, 28 s
  PASS  corners      12 of 12 items passed, 29 s
  PASS  electrical   19 of 19 items passed, 29 s
  PASS  slack        42 of 42 items passed, 30 s
  PASS  macros       11 of 11 items passed, 39 s
  PASS  design       14 of 14 items passed, 42 s
  PASS  clocks       10 of 10 items passed, 60 s
  PASS  constrained  19 of 19 items passed, 61 s
  PASS  exceptions   3 of 3 items passed, 61 s
  PASS  sdc          20 of 20 items passed, 78 s
  PASS  rtl          7 of 7 items passed, 184 s
  PASS  routing      6 of 6 items passed, 230 s
  PASS  lvs          11 of 11 items passed, 330 s
  PASS  bench        14 of 14 items passed, 359 s
  PASS  coverage     3 of 3 items passed, 377 s
  PASS  drc          3 of 3 items passed, 409 s
  PASS  power        3 of 3 items passed, 429 s
  PASS  ir           2 of 2 items passed, 445 s
  PASS  mutants      2 of 2 items passed, 449 s
  PASS  gatesim      22 of 22 items passed, 455 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 13 s
  PASS  placement    3 of 3 items passed, 26 s
  PASS  antenna      1 of 1 items passed, 37 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  crossings    5 of 5 items passed, 42 s
  PASS  grid         7 of 7 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  parasitics   3 of 3 items passed, 118 s
  PASS  electrical   19 of 19 items passed, 123 s
  PASS  slack        42 of 42 items passed, 128 s
  PASS  corners      12 of 12 items passed, 128 s
  PASS  clocks       16 of 16 items passed, 256 s
  PASS  constrained  19 of 19 items passed, 256 s
  PASS  exceptions   3 of 3 items passed, 256 s
  PASS  sdc          21 of 21 items passed, 257 s
  PASS  bench        16 of 16 items passed, 302 s
  PASS  rtl          6 of 6 items passed, 304 s
  PASS  macros       11 of 11 items passed, 308 s
  PASS  routing      6 of 6 items passed, 410 s
  PASS  coverage     3 of 3 items passed, 528 s
  PASS  gatesim      24 of 24 items passed, 664 s
  PASS  power        4 of 4 items passed, 714 s
  PASS  lvs          11 of 11 items passed, 741 s
  PASS  mutants      2 of 2 items passed, 746 s
  PASS  ir           2 of 2 items passed, 770 s
  PASS  drc          3 of 3 items passed, 793 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        3 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN lrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
