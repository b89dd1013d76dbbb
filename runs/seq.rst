Sequencer fix (release 1.8)
===========================

Three faults of the top's sequencer and framing were found against the
requirements and the specification. A resync after ``DEADLINE`` fell drained
for the new value only, so copies of reads stamped under the old value came
back after intake reopened and left with OKAY as new reads' data. A loss of
one to three cycles inside a valid run left the channel owing no burst until
the run's end, so an ECC_SETTLED word could be taken from a misframed copy
(RV-33). A deadline on a copy logged the other channel's next tag in
``ERR_LOG``. Releases 1.6 (216 MHz) and 1.7 (240 MHz) share the RTL, so one
patch mends both, and each grade's routed top takes it by a layout ECO.

Patch
-----

``eco/seq_fix.patch`` changes the sequencer and the framing channel, after
``eco/log_rule.patch``, in copies of its own (``make seq-src`` at 216 MHz,
``make g240-seq-src`` with the grade's window cases and design files).

- The sequencer keeps the highest ``DEADLINE`` that the field has held
  since it last held one value unchanged for 32 unit boundaries (16
  registers: the field as last read, the kept value and a count of unit
  boundaries since the field changed). The drain is one unit more than the
  higher of the kept value and the field. The deadline check still reads
  the field.
- A framing channel owes a burst, for the settle wait, while its valid run
  is open and for two ``clk_phy`` cycles after it ends on a burst boundary
  (2 registers a channel). A run that ends off a boundary is a framing error,
  which reaches the trigger at least one ``clk_core`` cycle before the
  channel stops owing, so the head waits and the resync ends it with SLVERR.
- The watch keeps its tag in the cycle that the overdue flag acts, so the
  trigger logs the missing copy's tag. A first version registered the tag
  beside the flag; the hold leaves the log register's logic as it was, which
  the layout ECO needs (below).
- The trigger and the overdue flag's next state are kept as nets (``keep``),
  so that the ECO takes them from the routed start.

The bench cases are ``eco/bench_seq.patch`` (Sokoto-LRC test plan, section
Sequencer fix cases). The message model was extended with the valid run,
and its copy without the run condition fails in 7 steps (Sokoto-LRC
specification, section Protocol models).

Layout ECO
----------

The starts are release 1.6's routed top, top_rule_1, and release 1.7's,
top_g240_1; the slices (slice_eco_1 and slice_g240_1) keep their views. The
ECO is ``make seq-layout`` and ``make g240-seq-layout``, with the scripts of
``flow/eco``:

- ``cone.py`` takes from the patched synthesis the cones of the 16 changed
  registers (``drain_units``, ``watch_tag_q``, the two ``stream_owed``
  input registers of the control block) and of the 20 new ones. A cone ends
  at register outputs and at the two kept nets, which it takes from the
  start's inputs of the lockstep event and overdue flag registers.
- ``apply.tcl`` adds the gates and registers, places each between its
  drivers and its loads, legalizes the new cells alone with every start cell
  locked, repairs slew, fanout and setup on the nets it touched (0.6 ns of
  setup in hand, 0.1 ns of hold) and routes those nets again incrementally.
  With ``ECO_SIBLINGS`` a new register takes its clock leaf, reset net and
  scan link from the registers of its own module, since the top has three
  clock domains and its chains keep to one. A new register that the
  placement left beyond 60 um of every leaf of its module first moves to the
  middle of the registers of the nearest one. Every leaf of the start
  drives 7 or 8 registers, so the new registers take new leaf buffers under
  the fanout limit of 8, hung from branches of their module's tree: two of
  8 for the sequencer's 16 (clk_core) and one of 2 for each framing
  channel's pair (clk_phy).
- ``route.tcl`` routes the touched nets in detail, and the stock flow's
  finish and GDS steps follow.

First tries
-----------

All on the working tree, at 216 MHz unless named, timed by the flow with
sign-off's wire factors unless named. The fresh tops are in
``runs/runs.csv`` (top_seq_fresh_1, top_seq_fresh_2, top_g240_4); their
make targets were not kept.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Try
     - Change
     - Result
   * - fresh top, grade flow
     - top laid out again from the patched synthesis with the grade's flow
       settings and top_rule_1's pins
     - setup +0.040 ns (one gearbox input of slice 3), global route 32
       tracks over after repair (28 at the end of the main pass)
   * - fresh top, release 1.6 flow
     - the same with release 1.5's compact flow settings
     - 25 tracks over (20); release 1.6 has 15 (timing read at the rules'
       nominal capacitance)
   * - fresh top at 240 MHz
     - the grade's top laid out again
     - setup +0.128 ns, 20 tracks over; kept as a record (top_g240_4)
   * - ECO, tag register
     - the first patch, with the deadline's tag in a register of its own
     - the log register's cone was rebuilt and carried the clock root's
       phase flag across the die: setup -0.166 ns
   * - ECO, watch holds its tag
     - the log register unchanged
     - the drain counter's copy of the trigger did the same: -0.256 ns
   * - ECO, trigger kept
     - the trigger taken from the start
     - +0.097 ns; sign-off trial: the framing's scan enables 1.67 ns of
       slew and shift hold -0.004 ns at the PHY capture's valid register;
       the framing's new registers had been placed 0.8 to 1.3 mm from
       their module, by the control block's input registers, so their scan
       links, scan enable and two-register leaf buffer hung at the end of
       long wires
   * - ECO, small groups on full leaves
     - the framing's registers moved to their module and put on its
       nearest leaves past the fanout limit
     - +0.254 ns, hold +0.066 ns; the release run's electrical check
       failed the leaves' fanout (9 and 10 against 8)
   * - ECO, moved then new leaves
     - registers beyond 60 um of their module's leaves moved to the nearest
       leaf's registers, then leaves with room or new leaf buffers
     - the release layouts below

Release layouts
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top_seq_1 (216 MHz)
     - top_g240_seq_1 (240 MHz)
   * - Start
     - top_rule_1
     - top_g240_1
   * - Cones: gates, changed and new registers, register leaves
     - 155, 16, 20, 52
     - 157, 16, 20, 52
   * - Start's cones of the changed registers
     - 84 gates
     - 94 gates
   * - New registers moved to their module (beyond 60 um of its leaves)
     - all 20 (the framing's 0.8 to 1.3 mm away)
     - none
   * - New leaf buffers
     - 2 of 8 (clk_core), 2 of 2 (clk_phy)
     - the same
   * - Cells added, removed (ECO report)
     - 237, 40
     - 208, 40
   * - Nets touched (ECO report), rerouted (sign-off)
     - 338, 457
     - 311, 402
   * - Chains with new registers, length before and after
     - 25: 324 and 340 (clk_core); 30: 338 and 342 (clk_phy)
     - 27: 317 and 333; 31: 337 and 341
   * - Incremental global route
     - no new congestion marker (15 tracks of the start)
     - no new congestion marker (26 tracks of the start)
   * - Setup, hold at sign-off
     - +0.154 ns (start +0.312 ns), +0.044 ns (start +0.047 ns)
     - +0.155 ns (start +0.157 ns), +0.026 ns (start +0.026 ns)
   * - Skew clk_phy, clk_core, clk_cfg (slow)
     - 0.193, 0.240, 0.285 ns (start 0.193, 0.238, 0.286 ns)
     - 0.118, 0.291, 0.103 ns (start 0.104, 0.291, 0.103 ns)

At 216 MHz the worst setup path at sign-off runs from the PHY capture's
valid register through the new cone into a framing channel's new register.
Its gates were placed at the mean of their pins while the register still
stood by the control block, before it moved to its module, so two wires of
about 1 mm with slew buffers remain (+0.154 ns). Placing the cones after
the move would shorten them; the release takes the layout as it is, with
every target met.

Script change after the release
-------------------------------

Commit ``f679520`` makes one proc of the ECO script's four searches for the
nearest clock leaf or reset net of a new register. On the working build,
whose ECO tops' DEFs equal the release runs' at ``a6f83d4``, the four ECOs
that use the script were run with the script before and after the change
(``make eco-slice-edit eco-slice-route eco-slice-finish eco-frozen-table``,
``make rule-layout``, ``make seq-layout`` and ``make g240-seq-layout
THREADS=4``): the apply reports, touched-net lists, frozen tables and final
DEFs (header and dates left out) are equal. At 216 MHz the report holds 20
moved registers and at 240 MHz none, so the sibling move ran at one grade
only. The reports do not say which of the reset search's two passes chose
a net, so whether the fallback to a full sibling net acted is not known;
the equal DEFs hold every reset connection. ``make ci-seq`` and ``make ci-g240-seq`` (``THREADS=4``)
passed on the rebuilt tops.
