Sign-off runs
=============

Release 1.8, the sequencer fix
------------------------------

``make signoff-seq`` and ``make signoff-g240``, each in a clean checkout
with ``build/`` empty, rebuilt release 1.6's layouts (and release 1.7's
grade) and applied the sequencer fix's layout ECOs. Two sign-off runs on
these builds stopped (a slice goal that the slice's bench cannot measure,
then the fanout of clock leaves that the ECO had filled past 8); after each
mend the same targets ran again on the same builds at commit ``a6f83d4``,
their layout steps finding nothing to redo but the ECOs. top_g240_1 was
rebuilt with the figures of its ``runs.csv`` row, and the DEFs of
top_rule_1 and of the ECO tops are equal to the working build's. The
sign-off command ran in full with ``--record``, the slice first, and the
own checks beside the top's run::

  SIGNOFF PASS lrc_slice_seq: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS lrc_top_seq: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS lrc_slice_g240: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS lrc_top_g240: 32 passed; not applicable: rebuilt, record

Figures of the tops (216 MHz, 240 MHz): setup +0.154 and +0.155 ns, hold
+0.044 and +0.026 ns (shift mode, fast corner; functional +0.084 and
+0.061 ns), workload 999, latency 8, windows 990 at 4.69 us and at 4,221 ns,
``bench_seq_rule_errors`` 0, cells added 237 and 208, removed 40 and 40,
moved 0, nets rerouted 457 and 402, IR drop 0.859% and 0.955% on VDD, power
169.7 and 187.7 mW with the slices at the typical corner, coverage 99.6% of
lines and 98.7% of branches, mutants 29 of 30 and 19 of 20 (control), with
the survivors of release 1.6 (``arrive_b_tag``, the descriptor store's
hold). The faults (release 1.6's and release 1.7's sequencer) failed the
bench. The slices' figures are their releases': setup +0.173 and +0.109 ns,
hold +0.065 and +0.062 ns.

Release 1.7, the 240 MHz grade
------------------------------

One ``make signoff-g240`` from a clean checkout of commit ``2cb1937`` with
``build/`` empty rebuilt release 1.6's layouts (both frozen levels, the
slice log ECO, the compact top and the log rule ECO), then built the grade:
its patched sources with the window cases at the grade's clock, synthesis of
both levels at 4.1666 ns, slice_g240_1, its views, top_g240_1 on them with
the pins of top_rule_1, the placed DEFs and the hand-off. It then ran the
sign-off command in full on ``signoff/lrc_slice_g240.toml`` and
``signoff/lrc_top_g240.toml`` with ``--record`` (figures in
``signoff.csv``), the slice first, and the own checks at the grade's clocks
beside the top's run. It took 70 minutes and ended with status 0.

The final DEFs of ``slice_route_19``, ``top_route_45``, ``slice_eco_1``,
``top_compact_1`` and ``top_rule_1`` are equal to those of the release 1.6
build, and the ECO slice's abstract, Liberty at every corner and SPEF are
equal byte for byte. The grade's DEFs are equal to those of the working
build that the trials and the first sign-off of the grade ran on.

Both levels are signed off. The frozen tables passed: the top's ports,
pins, pin order and outline equal top_rule_1's, the slice's ports and
outline slice_eco_1's. The goals read ``bench_window_4221ns_beats_per_kcycle``
990 (994 at 4,142 ns), ``bench_flushed_log_changes`` and
``bench_log_rule_disagreements`` 0, and dies of 5,765,294 and 909,595 um2
between the locked bounds. The faults (release 1.5's sequencer at both
levels, the frozen log RTL at the slice) failed the bench. The flow's
slow-corner setup WNS against sign-off's, run on the same build afterwards
(``make g240-correlation``): slice -0.006 ns, top +0.009 ns.

Slice::

  SIGNOFF PASS lrc_slice_g240: 31 passed; not applicable: rebuilt, levels, record

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  placement    3 of 3 items passed, 20 s
  PASS  grid         7 of 7 items passed, 57 s
  PASS  antenna      1 of 1 items passed, 57 s
  PASS  structure    7 of 7 items passed, 73 s
  PASS  parasitics   3 of 3 items passed, 76 s
  PASS  electrical   19 of 19 items passed, 82 s
  PASS  slack        42 of 42 items passed, 84 s
  PASS  corners      12 of 12 items passed, 86 s
  PASS  crossings    5 of 5 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 106 s
  PASS  frozen       4 of 4 items passed, 163 s
  PASS  macros       11 of 11 items passed, 168 s
  PASS  clocks       16 of 16 items passed, 182 s
  PASS  constrained  19 of 19 items passed, 182 s
  PASS  exceptions   3 of 3 items passed, 182 s
  PASS  sdc          21 of 21 items passed, 216 s
  PASS  rtl          6 of 6 items passed, 226 s
  PASS  bench        16 of 16 items passed, 368 s
  PASS  routing      6 of 6 items passed, 391 s
  PASS  coverage     3 of 3 items passed, 393 s
  PASS  power        4 of 4 items passed, 419 s
  PASS  ir           2 of 2 items passed, 482 s
  PASS  lvs          11 of 11 items passed, 537 s
  PASS  gatesim      24 of 24 items passed, 539 s
  PASS  drc          3 of 3 items passed, 585 s
  PASS  mutants      2 of 2 items passed, 595 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       1 of 1 items passed, 362 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top_g240: 32 passed; not applicable: rebuilt, record

``signoff run --release`` on the same build, one level at a time::

  SIGNOFF PASS lrc_slice_g240: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS lrc_top_g240: 33 passed; not applicable: rebuilt

Release 1.6
-----------

One ``make signoff`` from a clean checkout of commit ``3c075f3`` with
``build/`` empty rebuilt both frozen levels to GDS, applied the slice log
ECO, built the compact top, applied the log rule ECO to it with its
hand-off, then ran the sign-off command in full on
``signoff/lrc_slice_rule.toml`` and ``signoff/lrc_top_rule.toml`` with
``--record`` (figures in ``signoff.csv``), the slice first, and the
project's own checks on these layouts beside the top's run. It took
69 minutes and ended with status 0.

The build rebuilt release 1.5's layouts: the final DEFs of
``slice_route_19``, ``top_route_45``, ``slice_eco_1`` and ``top_compact_1``
are equal to those of the release 1.5 build, and so are the ECO slice's
abstract, Liberty at every corner, netlist and SPEF; the GDS of
``slice_eco_1`` and ``top_compact_1`` are equal record for record apart from
the writer's dates (``scripts/gds_compare.py``). The ECO top's DEF
(``top_rule_1``) is equal to that of the working build.

Both levels are signed off. The slice's run is release 1.4's configuration
on release 1.6's sources and bench, on the same layout, with the same
figures and ``bench_log_rule_disagreements`` 0. The top's frozen table
passed with no change to ports, pins, outline, placement, clock tree or
logic beyond the two listed registers; its goals read 42 cells added (at
most 56), none removed or moved, 83 nets rerouted (at most 102), die
5,765,294 um2, ``bench_flushed_log_changes`` and
``bench_log_rule_disagreements`` 0. Its fault, release 1.5's sequencer in a
copy, failed the bench's lockstep run in the RV-12 case.

An earlier run of the same flow on commit ``48e5ef2`` failed the top's
slack by 0.086 ns at the slow corner on the pop register, whose two new end
gates were placed 60 and 110 um from it; ``3c075f3`` places a cone's end
gates by the register they feed (``runs/rule.rst``). The slice passed in
that run as in this one.

Slice::

  SIGNOFF PASS lrc_slice-rule: 31 passed; not applicable: rebuilt, levels, record

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  placement    3 of 3 items passed, 18 s
  PASS  grid         7 of 7 items passed, 48 s
  PASS  antenna      1 of 1 items passed, 49 s
  PASS  parasitics   3 of 3 items passed, 65 s
  PASS  crossings    5 of 5 items passed, 68 s
  PASS  electrical   19 of 19 items passed, 69 s
  PASS  slack        42 of 42 items passed, 74 s
  PASS  corners      12 of 12 items passed, 76 s
  PASS  equiv        6 of 6 items passed, 88 s
  PASS  design       14 of 14 items passed, 99 s
  PASS  macros       11 of 11 items passed, 118 s
  PASS  frozen       8 of 8 items passed, 166 s
  PASS  clocks       16 of 16 items passed, 208 s
  PASS  exceptions   3 of 3 items passed, 208 s
  PASS  constrained  19 of 19 items passed, 208 s
  PASS  sdc          21 of 21 items passed, 209 s
  PASS  rtl          6 of 6 items passed, 326 s
  PASS  bench        16 of 16 items passed, 330 s
  PASS  routing      6 of 6 items passed, 383 s
  PASS  coverage     3 of 3 items passed, 384 s
  PASS  power        4 of 4 items passed, 403 s
  PASS  ir           2 of 2 items passed, 450 s
  PASS  lvs          11 of 11 items passed, 528 s
  PASS  gatesim      24 of 24 items passed, 540 s
  PASS  mutants      2 of 2 items passed, 573 s
  PASS  drc          3 of 3 items passed, 589 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       1 of 1 items passed, 350 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top-rule: 32 passed; not applicable: rebuilt, record

Release run of 1.6, ``signoff run --release`` on the same build, one level at
a time::

  SIGNOFF PASS lrc_slice-rule: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS lrc_top-rule: 33 passed; not applicable: rebuilt

Release 1.5
-----------

One ``make signoff`` from a clean checkout of commit ``4b47f91`` with
``build/`` empty rebuilt both frozen levels to GDS, applied the slice log
ECO, built the top in the compact outline around the ECO slice with its
hand-off, then ran the sign-off command in full on the slice's ECO
configuration and the compact top's configuration with ``--record``
(figures in ``signoff.csv``), the slice first, and the project's own checks
on these layouts beside the top's run. It took 67 minutes and
ended with status 0.

The build rebuilt release 1.4's layouts: the final DEFs of
``slice_route_19``, ``top_route_45`` and ``slice_eco_1`` are equal to those
of the release 1.4 build, and so are the ECO slice's abstract, Liberty at
every corner, netlist and SPEF. Its GDS is equal record for record apart
from the writer's dates (``scripts/gds_compare.py``). The compact top's DEF
is equal to that of the working build (``top_compact_1``).

Both levels are signed off. The slice's run is release 1.4's configuration
on the same layout, with the same figures. The top's frozen table passed with
its ports unchanged and the logic check's 4,557 changes all listed (the
restitched scan chains, and 77 registers that the check counts for their
scan-enable tree or a remapped gate); the goal ``die_area_um2`` reads
5,765,294 against 5,800,000.

Slice::

  SIGNOFF PASS lrc_slice-eco: 31 passed; not applicable: rebuilt, levels, record

Top::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  placement    3 of 3 items passed, 15 s
  PASS  grid         7 of 7 items passed, 24 s
  PASS  antenna      1 of 1 items passed, 53 s
  PASS  crossings    5 of 5 items passed, 70 s
  PASS  parasitics   3 of 3 items passed, 71 s
  PASS  electrical   19 of 19 items passed, 77 s
  PASS  slack        42 of 42 items passed, 82 s
  PASS  corners      12 of 12 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 93 s
  PASS  design       14 of 14 items passed, 98 s
  PASS  clocks       16 of 16 items passed, 204 s
  PASS  exceptions   3 of 3 items passed, 204 s
  PASS  constrained  19 of 19 items passed, 204 s
  PASS  sdc          21 of 21 items passed, 208 s
  PASS  routing      6 of 6 items passed, 278 s
  PASS  rtl          6 of 6 items passed, 321 s
  PASS  macros       11 of 11 items passed, 322 s
  PASS  bench        16 of 16 items passed, 326 s
  PASS  coverage     3 of 3 items passed, 394 s
  PASS  frozen       3 of 3 items passed, 394 s
  PASS  gatesim      24 of 24 items passed, 396 s
  PASS  lvs          11 of 11 items passed, 527 s
  PASS  power        4 of 4 items passed, 536 s
  PASS  mutants      2 of 2 items passed, 555 s
  PASS  ir           2 of 2 items passed, 571 s
  PASS  drc          3 of 3 items passed, 582 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top-compact: 31 passed; not applicable: rebuilt, faults, record

Figures of the top: setup +0.316 ns (functional, slow), hold +0.046 ns
(shift, fast; +0.084 ns functional), die 5,765,294 um2, cell area 504,144
um2, wire length 3,091,766 um, power 169.4 mW at the typical corner with the
slices (clock 8.70 mW), IR drop 0.854% on VDD and 0.813% on VSS.

Release run of 1.5, ``signoff run --release`` on the same build, one level at
a time (``--out build/so/rel_slice`` and ``build/so/rel_top``)::

  SIGNOFF PASS lrc_slice-eco: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS lrc_top-compact: 32 passed; not applicable: rebuilt, faults

Release 1.4
-----------

One ``make signoff`` from a clean checkout of commit ``f125d80`` with
``build/`` empty rebuilt both frozen levels to GDS, applied the slice log ECO
and merged the top with the ECO slice, then ran the sign-off command in full
on the ECO configuration of each level with ``--record`` (figures in
``signoff.csv``), the slice first, and the project's own checks on the ECO
layouts beside the top's run. It took 68 minutes and ended with
status 0. The frozen layouts are byte for byte release 1.3's
(``slice_route_19`` and ``top_route_45``, final DEFs compared with the
release 1.3 build), and the ECO slice's DEF is byte for byte that of the
working build and of a clean CI clone (``slice_eco_1``). The top's layout
record in this build reads ``lrc_top_base_slice_eco_1``, since a clean build
names the frozen top after its level and variant.

Both levels are signed off, and every own check passed (``checks.rst``). The
slice's frozen table passed with 642 cells added, 266 removed, none moved and
1,473 nets rerouted (goals 698, 362, 0 and 2,020); the top's with no change
to its netlist. The fault ``frozen_log_rtl`` (the ECO bench on the frozen log
RTL) failed the bench, as it must.

Slice::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 1 s
  PASS  structure    6 of 6 items passed, 6 s
  PASS  placement    3 of 3 items passed, 6 s
  PASS  antenna      1 of 1 items passed, 12 s
  PASS  grid         7 of 7 items passed, 13 s
  PASS  crossings    2 of 2 items passed, 20 s
  PASS  parasitics   3 of 3 items passed, 24 s
  PASS  corners      12 of 12 items passed, 25 s
  PASS  electrical   19 of 19 items passed, 26 s
  PASS  slack        42 of 42 items passed, 26 s
  PASS  constrained  19 of 19 items passed, 44 s
  PASS  clocks       10 of 10 items passed, 44 s
  PASS  exceptions   3 of 3 items passed, 44 s
  PASS  sdc          20 of 20 items passed, 45 s
  PASS  frozen       7 of 7 items passed, 47 s
  PASS  design       14 of 14 items passed, 49 s
  PASS  macros       11 of 11 items passed, 51 s
  PASS  equiv        6 of 6 items passed, 60 s
  PASS  routing      6 of 6 items passed, 183 s
  PASS  rtl          7 of 7 items passed, 194 s
  PASS  lvs          11 of 11 items passed, 306 s
  PASS  bench        14 of 14 items passed, 330 s
  PASS  coverage     3 of 3 items passed, 371 s
  PASS  drc          3 of 3 items passed, 407 s
  PASS  gatesim      22 of 22 items passed, 410 s
  PASS  power        3 of 3 items passed, 427 s
  PASS  ir           2 of 2 items passed, 439 s
  PASS  mutants      2 of 2 items passed, 444 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 173 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_slice-eco: 31 passed; not applicable: rebuilt, levels, record

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 7 s
  PASS  structure    7 of 7 items passed, 16 s
  PASS  placement    3 of 3 items passed, 27 s
  PASS  frozen       4 of 4 items passed, 37 s
  PASS  crossings    5 of 5 items passed, 39 s
  PASS  grid         7 of 7 items passed, 54 s
  PASS  antenna      1 of 1 items passed, 62 s
  PASS  parasitics   3 of 3 items passed, 87 s
  PASS  electrical   19 of 19 items passed, 95 s
  PASS  slack        42 of 42 items passed, 100 s
  PASS  corners      12 of 12 items passed, 101 s
  PASS  equiv        6 of 6 items passed, 101 s
  PASS  clocks       16 of 16 items passed, 220 s
  PASS  exceptions   3 of 3 items passed, 221 s
  PASS  constrained  19 of 19 items passed, 221 s
  PASS  sdc          21 of 21 items passed, 224 s
  PASS  rtl          6 of 6 items passed, 255 s
  PASS  routing      6 of 6 items passed, 311 s
  PASS  macros       11 of 11 items passed, 314 s
  PASS  bench        16 of 16 items passed, 352 s
  PASS  gatesim      24 of 24 items passed, 459 s
  PASS  coverage     3 of 3 items passed, 477 s
  PASS  power        4 of 4 items passed, 625 s
  PASS  mutants      2 of 2 items passed, 636 s
  PASS  lvs          11 of 11 items passed, 660 s
  PASS  ir           2 of 2 items passed, 670 s
  PASS  drc          3 of 3 items passed, 693 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top-eco: 31 passed; not applicable: rebuilt, faults, record

Release run of 1.4, ``signoff run --release`` on the same build, one level at
a time::

  SIGNOFF PASS lrc_slice-eco: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS lrc_top-eco: 32 passed; not applicable: rebuilt, faults

Commit ``28446ce`` then added the bench cases of the change's review. On it,
``signoff run --only lock,design,bench,coverage,mutants,gatesim`` (with
``faults`` at the slice) on the same ECO layouts passed at both levels:
slice bench 14 of 14, coverage 100% of lines and 97.4% of branches, mutants
30 of 30 and 16 of 20, gate-level runs 22 of 22, the fault caught; top bench
16 of 16, coverage 99.6% and 98.7%, mutants 29 of 30 and 19 of 20,
gate-level runs 24 of 24. The full sign-off was not repeated on that commit.

Release 1.3
-----------

One ``make signoff`` from a clean checkout of commit ``f08572a`` with
``build/`` empty rebuilt both levels to GDS, ran the sign-off command in full
on each level with ``--record`` (figures in ``signoff.csv``), the slice
first, and the project's own checks beside the top's run. It took 65
minutes and ended with status 0. The layouts are byte for byte those of the
working build (final DEFs compared): the slice is ``slice_route_19`` and the
top ``top_route_45``.

Both levels are signed off, and every own check passed (``checks.rst``).

Slice::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 6 s
  PASS  structure    6 of 6 items passed, 6 s
  PASS  antenna      1 of 1 items passed, 19 s
  PASS  grid         7 of 7 items passed, 21 s
  PASS  crossings    2 of 2 items passed, 28 s
  PASS  parasitics   3 of 3 items passed, 30 s
  PASS  corners      12 of 12 items passed, 31 s
  PASS  electrical   19 of 19 items passed, 32 s
  PASS  slack        42 of 42 items passed, 33 s
  PASS  equiv        6 of 6 items passed, 34 s
  PASS  macros       11 of 11 items passed, 53 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  constrained  19 of 19 items passed, 57 s
  PASS  exceptions   3 of 3 items passed, 57 s
  PASS  clocks       10 of 10 items passed, 57 s
  PASS  sdc          20 of 20 items passed, 60 s
  PASS  routing      6 of 6 items passed, 272 s
  PASS  rtl          7 of 7 items passed, 312 s
  PASS  lvs          11 of 11 items passed, 317 s
  PASS  bench        14 of 14 items passed, 323 s
  PASS  coverage     3 of 3 items passed, 350 s
  PASS  drc          3 of 3 items passed, 409 s
  PASS  gatesim      22 of 22 items passed, 413 s
  PASS  mutants      2 of 2 items passed, 440 s
  PASS  power        3 of 3 items passed, 442 s
  PASS  ir           2 of 2 items passed, 453 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  placement    3 of 3 items passed, 25 s
  PASS  antenna      1 of 1 items passed, 37 s
  PASS  grid         7 of 7 items passed, 37 s
  PASS  crossings    5 of 5 items passed, 39 s
  PASS  parasitics   3 of 3 items passed, 94 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  electrical   19 of 19 items passed, 101 s
  PASS  slack        42 of 42 items passed, 103 s
  PASS  corners      12 of 12 items passed, 107 s
  PASS  clocks       16 of 16 items passed, 208 s
  PASS  constrained  19 of 19 items passed, 209 s
  PASS  exceptions   3 of 3 items passed, 209 s
  PASS  sdc          21 of 21 items passed, 209 s
  PASS  rtl          6 of 6 items passed, 249 s
  PASS  bench        16 of 16 items passed, 289 s
  PASS  macros       11 of 11 items passed, 346 s
  PASS  routing      6 of 6 items passed, 454 s
  PASS  coverage     3 of 3 items passed, 455 s
  PASS  gatesim      24 of 24 items passed, 585 s
  PASS  power        4 of 4 items passed, 617 s
  PASS  mutants      2 of 2 items passed, 659 s
  PASS  lvs          11 of 11 items passed, 662 s
  PASS  ir           2 of 2 items passed, 673 s
  PASS  drc          3 of 3 items passed, 693 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` on the same build, one level at a time::

  SIGNOFF PASS lrc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lrc_top: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off figures: setup +0.284 ns at the top and +0.189 ns in the slice
(slow corner), hold +0.094 ns and +0.079 ns (fast corner, the same in both
modes), IR drop 0.777% and 0.032% on VDD, 0.719% and 0.027% on VSS.

Release 1.2
-----------

One ``make signoff`` from a clean checkout of commit ``de77291`` with
``build/`` empty rebuilt both levels to GDS, ran the sign-off command in full
on each level with ``--record`` (figures in ``signoff.csv``), the slice
first, and the project's own checks beside the top's run. It took 65
minutes and ended with status 0. The layouts are those of the working
build: the slice is ``slice_route_16`` (its DEF byte for byte that of release 1.1)
and the top ``top_route_41``, whose flow, clock report and sign-off figures
the release build repeated exactly.

Both levels are signed off, and every own check passed (``checks.rst``).

Slice::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 10 s
  PASS  structure    6 of 6 items passed, 15 s
  PASS  antenna      1 of 1 items passed, 16 s
  PASS  grid         7 of 7 items passed, 17 s
  PASS  crossings    2 of 2 items passed, 24 s
  PASS  equiv        6 of 6 items passed, 27 s
  PASS  parasitics   3 of 3 items passed, 34 s
  PASS  corners      12 of 12 items passed, 35 s
  PASS  electrical   19 of 19 items passed, 36 s
  PASS  slack        42 of 42 items passed, 37 s
  PASS  macros       11 of 11 items passed, 40 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  clocks       10 of 10 items passed, 68 s
  PASS  constrained  19 of 19 items passed, 68 s
  PASS  exceptions   3 of 3 items passed, 68 s
  PASS  sdc          20 of 20 items passed, 72 s
  PASS  routing      6 of 6 items passed, 166 s
  PASS  rtl          7 of 7 items passed, 177 s
  PASS  bench        14 of 14 items passed, 365 s
  PASS  coverage     3 of 3 items passed, 365 s
  PASS  lvs          11 of 11 items passed, 404 s
  PASS  gatesim      22 of 22 items passed, 410 s
  PASS  power        3 of 3 items passed, 433 s
  PASS  drc          3 of 3 items passed, 433 s
  PASS  mutants      2 of 2 items passed, 439 s
  PASS  ir           2 of 2 items passed, 447 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 14 s
  PASS  design       14 of 14 items passed, 15 s
  PASS  placement    3 of 3 items passed, 27 s
  PASS  antenna      1 of 1 items passed, 37 s
  PASS  crossings    5 of 5 items passed, 38 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  parasitics   3 of 3 items passed, 93 s
  PASS  electrical   19 of 19 items passed, 101 s
  PASS  slack        42 of 42 items passed, 102 s
  PASS  equiv        6 of 6 items passed, 103 s
  PASS  corners      12 of 12 items passed, 104 s
  PASS  clocks       16 of 16 items passed, 219 s
  PASS  constrained  19 of 19 items passed, 220 s
  PASS  exceptions   3 of 3 items passed, 220 s
  PASS  sdc          21 of 21 items passed, 223 s
  PASS  rtl          6 of 6 items passed, 262 s
  PASS  bench        16 of 16 items passed, 472 s
  PASS  macros       11 of 11 items passed, 500 s
  PASS  routing      6 of 6 items passed, 506 s
  PASS  coverage     3 of 3 items passed, 513 s
  PASS  power        4 of 4 items passed, 520 s
  PASS  gatesim      24 of 24 items passed, 564 s
  PASS  ir           2 of 2 items passed, 593 s
  PASS  mutants      2 of 2 items passed, 691 s
  PASS  lvs          11 of 11 items passed, 712 s
  PASS  drc          3 of 3 items passed, 753 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` on the same build, one level at a time::

  SIGNOFF PASS lrc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lrc_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1
-----------

One ``make signoff`` from a clean checkout of commit ``7d4d3f3`` with
``build/`` empty rebuilt both levels to GDS, ran the sign-off command in full
on each level with ``--record`` (figures in ``signoff.csv``), the slice
first, and the project's own checks beside the top's run. It took 57
minutes and ended with status 0. The layouts are byte for byte those of the
working build: the slice is ``slice_route_16`` (the slice RTL is unchanged
since release 1.0, and the flow's later changes leave its layout as it was)
and the top is ``top_route_34``.

Both levels are signed off, and every own check passed (``checks.rst``).

Slice::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 7 s
  PASS  structure    6 of 6 items passed, 7 s
  PASS  grid         7 of 7 items passed, 14 s
  PASS  antenna      1 of 1 items passed, 18 s
  PASS  crossings    2 of 2 items passed, 24 s
  PASS  parasitics   3 of 3 items passed, 26 s
  PASS  corners      12 of 12 items passed, 28 s
  PASS  electrical   19 of 19 items passed, 28 s
  PASS  slack        42 of 42 items passed, 30 s
  PASS  equiv        6 of 6 items passed, 31 s
  PASS  macros       11 of 11 items passed, 42 s
  PASS  constrained  19 of 19 items passed, 50 s
  PASS  exceptions   3 of 3 items passed, 50 s
  PASS  clocks       10 of 10 items passed, 50 s
  PASS  design       14 of 14 items passed, 51 s
  PASS  sdc          20 of 20 items passed, 53 s
  PASS  routing      6 of 6 items passed, 224 s
  PASS  lvs          11 of 11 items passed, 284 s
  PASS  rtl          7 of 7 items passed, 319 s
  PASS  coverage     3 of 3 items passed, 360 s
  PASS  bench        14 of 14 items passed, 360 s
  PASS  drc          3 of 3 items passed, 407 s
  PASS  gatesim      22 of 22 items passed, 432 s
  PASS  power        3 of 3 items passed, 442 s
  PASS  mutants      2 of 2 items passed, 444 s
  PASS  ir           2 of 2 items passed, 458 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 13 s
  PASS  placement    3 of 3 items passed, 27 s
  PASS  crossings    5 of 5 items passed, 36 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  grid         7 of 7 items passed, 74 s
  PASS  parasitics   3 of 3 items passed, 89 s
  PASS  design       14 of 14 items passed, 94 s
  PASS  electrical   19 of 19 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  corners      12 of 12 items passed, 99 s
  PASS  slack        42 of 42 items passed, 99 s
  PASS  constrained  19 of 19 items passed, 201 s
  PASS  clocks       16 of 16 items passed, 201 s
  PASS  exceptions   3 of 3 items passed, 201 s
  PASS  sdc          21 of 21 items passed, 203 s
  PASS  macros       11 of 11 items passed, 235 s
  PASS  rtl          6 of 6 items passed, 241 s
  PASS  bench        16 of 16 items passed, 355 s
  PASS  coverage     3 of 3 items passed, 490 s
  PASS  routing      6 of 6 items passed, 491 s
  PASS  power        4 of 4 items passed, 508 s
  PASS  gatesim      24 of 24 items passed, 537 s
  PASS  ir           2 of 2 items passed, 571 s
  PASS  mutants      2 of 2 items passed, 642 s
  PASS  lvs          11 of 11 items passed, 694 s
  PASS  drc          3 of 3 items passed, 736 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks, in the order run::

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

Figures of the top's run: setup +0.194 ns and hold +0.026 ns (the shift
mode at the fast corner), workload 999, latency 8, windows 994 and 990 at
4.60 and 4.69 us, 16,847 cells synthesized, IR drop 0.769% on VDD and
0.726% on VSS. The slice's: setup +0.146 ns, hold +0.092 ns, 6,432 cells,
IR drop 0.022% and 0.025%.

Release run
-----------

``signoff run --release`` on the same build, the slice first, then the top::

  SIGNOFF PASS lrc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lrc_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0
-----------

Release 1.0 (commit ``d630896``) was signed off the same way on layouts
``slice_route_16`` and ``top_route_24``: ``SIGNOFF PASS lrc_slice`` and
``SIGNOFF OPEN lrc_top``, the goals check open on the full-rate window (988
against 990). Its own checks all passed but the core reset sweep (185 of 186
steps with a setup violation on ``u_framing.fault_valid``, whose own reset
was low at that edge) and the ``-bad`` run of the sweep, whose netlist edit
had stopped matching.
