Log rule ECO (release 1.6)
==========================

Release 1.5 left two findings of the slice log ECO open, each needing a
change at the top. A VOTE issued on the half-0 beat of a short retried copy
was logged in every slice although the resync then ended the burst with
SLVERR (RV-12), and a resync starting in the cycle in which the last entry's
first beat was pushed let that beat leave with data while the flush dropped
the burst's record (RV-13). In both the slice logs and ``IRQ_STATUS``
disagreed. The specification now states one rule for the logs (Sokoto-LRC
specification, section Slice log, Log rule) with the outcome of every case
in which a resync, flush, VOTE, settle wait or retry meets a commit. Two
readers worked those cases cycle by cycle before the patch was written; their
findings are RV-23 to RV-33 in the design review.

Patch
-----

``eco/log_rule.patch`` changes the sequencer alone, after
``eco/slice_log.patch``, in its own copy of the sources (``make rule-src``).

- A resync in the cycle in which a head's first word is popped, or while a
  burst waits between its two words, pops the second word once in the next
  cycle. The pop commits the entry's held record in every slice. The word is
  not pushed, so the R port is as in release 1.5: a first beat that was
  pushed keeps its data and the second leaves blank with SLVERR.
- A resync that starts while a VOTE is the last command and still in the
  slice pipeline (the VOTE's cycle at the slices or the three after) raises
  a flush two cycles later, before the VOTE's entry is written, so a VOTE on
  a short retried copy is never logged. The flush after seven quiet cycles
  follows as before and finds the FIFOs empty.
- No register is added. The pop and flush registers take release 1.5's next
  state, kept as the nets ``pop_next`` and ``flush_next``, ORed with the new
  terms, and the mode register is unchanged.

Finishing the RV-13 burst with its data was the first plan. A reader found
that the flush then waits for RREADY, so a short READ behind it can be
committed by age (RV-30), and the output stage would need a register for the
beat; the plan was changed before the patch was written.

Layout ECO
----------

The start is release 1.5's routed compact top, top_compact_1; the slices are
release 1.5's (slice_eco_1) and keep their views byte for byte. The layout
ECO is ``make rule-layout``, with the scripts of ``flow/eco``:

- ``cone.py`` takes the cones of the two changed registers from the patched
  synthesis. A cone ends at register outputs, at the slices' output pins
  and at the two kept nets, which it takes from the start's register inputs.
  It holds 28 gates, with 16 register outputs, 5 slice pins and the two
  register inputs at its edge.
- ``apply.tcl`` adds the gates, places each between its drivers and its
  loads (a slice counted at its pin, a register's data pin four times),
  legalizes the new cells alone with every start cell locked, repairs slew,
  fanout and setup on the nets it touched (14 buffers and sizings, with
  0.6 ns of setup in hand) and routes those 67 nets again incrementally.
  The incremental global route printed no over-capacity message (the router
  names such edges after an incremental route, as it did for the slice
  ECO's one edge), so the top keeps release 1.5's figure.
- ``route.tcl`` routes them in detail, repairs antennas and fills; the
  stock finish and GDS steps follow.

The trials that led there, all on the same start:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Cone
     - Gates
     - Cells added
     - Result
   * - pop, flush and mode registers, whole cones
     - 800
     - not run
     - The mode register's cone takes in the scoreboard's two 256-way
       arrival selects. The early flush was made a second flush so that
       the mode register keeps its logic.
   * - pop and flush, whole cones, repair on every net
     - 120
     - 1,004
     - The placement estimate of the routed start found 83 setup and 73
       hold endpoints to repair, mostly on nets the ECO did not touch;
       setup -0.336 ns after routing on the pop register, with the new
       gates placed at the mean of every pin on their nets and the cone
       rebuilt from the slices' verdicts up.
   * - the same, gates placed between drivers and loads
     - 120
     - 836
     - setup -0.555 ns at the slow corner on the pop register.
   * - pop and flush with the kept nets
     - 26
     - 702
     - setup +0.078 ns; 397 slew buffers on start nets.
   * - the same, repair kept to the touched nets
     - 26
     - 39
     - flow timing equal to release 1.5 (+0.390 ns and +0.079 ns).
   * - the same, start gates reused where their function tree matched
     - 21
     - 33
     - The proof of the routed netlist against the patched RTL found the
       flush register different, so the reuse was dropped.
   * - release patch (one-cycle pop)
     - 28
     - 41
     - Both proofs equivalent and flow timing equal to release 1.5, but
       the first release run's sign-off found setup -0.086 ns at the slow
       corner on the pop register: release 1.5's pop logic, then the two
       new end gates 60 and 110 um away from the register (an o21ai_1
       driving 33 fF with a 0.56 ns slew). The flow's report reads the
       wires lighter and leaves out the 5% OCV derate. A repair margin of
       0.6 ns changed nothing there, since the start's cells are held.
   * - the same, a register's data pin counting four times in placement
     - 28
     - 42
     - End gates 30 and 55 um from the register; sign-off setup +0.312 ns
       (release 1.5 +0.316), both proofs equivalent. The release layout.

Six cells of the cone found no free site near their drivers and loads, one
of them 421 um away (the legalizer's warning); the paths they are on keep
positive slack at sign-off. The map ``runs/top_rule_1_eco.svg``
(``make rule-map``) shows the added cells: most sit by the pop and flush
registers in the north strip and along the slices' north edges, where the
verdict and valid pins are.

Bench
-----

The bench change is ``eco/bench_rule.patch``, written from the
specification by someone other than the patch's author (Sokoto-LRC test
plan, section Log rule cases). The RV-12 and RV-13 cases of the lockstep run
now expect the new outcomes, and 103 log rule cases at the end of the
lockstep run hold every resync cause over each cycle of a release, with and
without RREADY stalls, and resyncs around VOTEs on whole and short retried
copies, to the rule. They print ``FIGURE log_rule_disagreements``, a goal of
0 at both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Copy of the sources
     - lockstep
     - log_rule alone
   * - release 1.5's RTL with the new bench
     - fails in the RV-12 cases (stops at 20 failures, figure 14)
     - fails wherever a first beat left with data, every cause (figure 23)
   * - release 1.6 (``eco/log_rule.patch``)
     - passes, figure 0 (seeds 13, 1, 2, 101)
     - passes, figure 0
   * - release 1.6 with a VOTE's record held like a READ's
     - fails in the two second-retry cases (figure 10)
     - fails (10)
   * - release 1.6 without the extra pop
     - fails in the RV-13 case and the release sweeps (21)
     - fails (23)
   * - release 1.6 without the early flush
     - fails in the RV-12 cases (14)
     - fails in the short VOTE cases (9)

Failing lines on release 1.5's RTL, one of each kind::

  BENCH FAIL 352829000 2-cycle retried copy on channel B at phase 0, VOTE: SLICE_LAST[0] reads 0000c6ce in cycle t+7, expected 000011ce unchanged (0000c6ce if the record were logged)
  BENCH FAIL 99031000 forced resync at phase 1, offset 4: IRQ_STATUS 0000000b shows an uncorrectable copy that no SLICE_ECC counts
  BENCH FAIL 231079000 forced resync behind RREADY at phase 0, offset 12, before the last beat left: data left, and slice 3 reads SLICE_ECC 00000001 ... (expected 00010001 00000000 0000092f)

The bench's own goals are unchanged: workload 999 beats per 1,000 cycles,
latency 8, windows 994 and 990 at 4.60 and 4.69 us, ``flushed_log_changes``
0. ``make test-rule`` on the release commit: top mutants 29 of 30 and 19 of
20, slice 30 of 30 and 16 of 20, coverage 99.6% lines and 98.7% branches at
the top, 100% and 97.4% in the slice; the survivors are release 1.5's (test
plan, Mutants). The log model (``make model``, section Protocol models of
the specification) passes with the release 1.6 sequencer and fails with
release 1.5's as RV-13 and RV-12 did.

Before and after
----------------

From the release runs of 1.5 (commit ``4b47f91``) and 1.6 (commit
``3c075f3``); sign-off figures unless named.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Top layout
     - top_compact_1
     - top_rule_1
   * - Top cells added, removed, moved; nets rerouted
     - (laid out again)
     - 42, 0, 0; 83
   * - Slice cells and nets changed
     - slice_eco_1
     - none; views byte for byte
   * - Top cells synthesized
     - 17,033
     - 17,072
   * - Top cell area
     - 504,144 um2
     - 504,508 um2
   * - Top wire length
     - 3,091,766 um
     - 3,104,497 um
   * - Top setup (slow), hold (fast shift)
     - +0.316 ns, +0.046 ns
     - +0.312 ns, +0.047 ns
   * - Slice setup, hold
     - +0.173 ns, +0.065 ns
     - +0.173 ns, +0.065 ns
   * - Flat setup, hold functional and shift (``make flat-timing``)
     - +0.392 ns, +0.056 ns, +0.062 ns
     - +0.392 ns, +0.056 ns, +0.062 ns
   * - Latest register, skews clk_phy, clk_core (with slices), clk_cfg
       (clock report, slow)
     - 3.015 ns; 0.193, 0.238 (0.257), 0.286 ns
     - the same
   * - Worst crossing slow, fast; forwarded clocks
     - 0.196, 0.100 ns; 0.109, 0.199 ns
     - the same
   * - IR drop at the top, VDD and VSS
     - 0.854%, 0.813%
     - 0.855%, 0.815%
   * - Power with the slices (typical), clock
     - 169.4 mW, 8.70 mW
     - 169.5 mW, 8.70 mW
   * - Global-route overflow at the top
     - 15 tracks on 15 edges
     - the same; the ECO's incremental route reported none
   * - Bench: workload, latency, window at 4.69 us
     - 999, 8, 990
     - 999, 8, 990
   * - ``log_rule_disagreements`` with the release 1.6 bench
     - fails (14 in lockstep, 23 alone, at the stop)
     - 0

What was not checked: the readers of the rule did not simulate the patched
top; RV-23 (copies misframed inside a run) has no bench case; the log model
uses a depth of 2 where the RTL has 4 and leaves out the settle wait and the
core reset; the early flush's effect on the slices' internal state was
judged by the slice command rules and the bench, not by a proof; the global
route of the ECO top was not run again from scratch, so the overflow figure
is release 1.5's with the ECO's incremental route on top.

The runs table (``runs/runs.csv``) has no row for top_rule_1:
``scripts/runs_row.py`` writes none where a figure is missing, and the ECO's
incremental global route prints no overflow figure.
