Sokoto-LRC test plan
====================

The self-checking testbench drives ``lrc_top`` at its ports from models of
the PHY, the scheduler and both AXI masters. It was written from the
specification and the interface document, and a reference model predicts
every AXI beat (ID, RRESP, RDATA and RUSER), every retry request and the
register values. The bench drives its inputs on the falling edge of
``clk_phy`` and takes ``clk_core`` and ``clk_cfg`` from the forwarded clocks.
Protocol assertions watch the AXI4 R channel, the AXI4-Lite port and the retry
port in every run, and further checks hold in every run:

* no port accepts a transfer while the logic behind it is in reset
* no control output is unknown once a reset has acted
* ``sched_free_tags`` never counts a tag whose burst has not been released
* a loss of lockstep is seen only where one was caused

A run passes only when the reference model has matched every beat, no check
has fired and the run has reached its end. A run that hangs, cannot start or
stops early fails. The same runs go on RTL and on the synthesized and routed
netlists, and sign-off runs them for coverage and mutants. A surviving mutant
gets a better test, and a failing run stays listed here until it passes.

Runs
----

Each run is selected by its name and has a fixed seed.

.. list-table::
   :header-rows: 1
   :widths: 13 52 35

   * - Run
     - Stimulus
     - Checked
   * - workload
     - 1,700 clean bursts at the full descriptor rate with RREADY high, a
       window of 2,400 ``clk_core`` cycles measured after warm-up
     - AXI beats per 1,000 ``clk_core`` cycles (at least 990), order and
       data, activity for power
   * - latency
     - 16 isolated clean bursts with the later copy on either channel, skews
       of 0 to 9 cycles and both ``clk_core`` phases
     - release latency in ``clk_core`` cycles, at most 14
   * - ecc
     - Single and double errors on either channel at the full rate,
       mismatches and double errors on both copies back to back, a two-two
       split settled by a second retry, ``RETRY_LIMIT`` at 3, 2 and 7 (a
       write of 1 stores 2), memory rewritten between a read and its retry,
       logs and interrupt causes
     - classes and verdicts, corrected and voted data, ``axi_ruser``
       against ``axi_rdata``, SLVERR after the limit, the newest pair used by
       the second vote
   * - rready
     - RREADY drops at every beat position, then random RREADY with a retry
       on read N while N+1 to N+4 are read ahead
     - no beat lost or repeated, payload held until the handshake, release
       order behind the retry
   * - tags
     - Every tag in use with the head in retry and RREADY low, retries of
       read-ahead bursts each behind an older retry, a retry round trip of
       900 ``clk_phy`` cycles with the scoreboard filling behind it
     - the retried read accepted with no free tag, no more reads accepted
       than tags, tags freed only after release
   * - core_reset
     - ``rst_core_n`` for 2,048 ``clk_core`` cycles with 40 reads
       outstanding, channel B 1 us behind and a retry taken before the reset,
       then 300 reads
     - ``sched_free_tags`` back to ``TRACKED_BURSTS``, ``CNT_BURSTS`` at 0,
       the old retried read dropped by its epoch, every later read exact
   * - lockstep
     - A lost burst on channel B, a 3-cycle valid on channel A, both channels
       held past the deadline with every tag in use, a retry taken before a
       forced resync and sent after it, each followed by 300 reads
     - at most ``TRACKED_BURSTS`` + 4 SLVERR reads per event,
       ``IRQ_STATUS.LOCKSTEP``, ``ERR_LOG`` kind, ``CNT_LOCKSTEP``, every
       read after reopening exact
   * - resets
     - Each reset alone in traffic at its minimum length, at each
       ``clk_phy`` phase of a ``clk_cfg`` period, then all three together
       with ``rst_cfg_n`` and ``rst_core_n`` held past ``rst_phy_n``
     - an AXI4-Lite access in the first cycle after each reset, register and
       counter values, ``sched_free_tags`` back to ``TRACKED_BURSTS``,
       traffic afterwards
   * - registers
     - Reset values, unlisted offsets, writes to read-only registers, stored
       and clamped values, then writes during traffic (``DEADLINE``,
       ``IRQ_ENABLE``, ``IRQ_STATUS`` clears, ``CTRL.INTAKE_EN``)
     - OKAY and SLVERR responses, ``STATUS`` tags in use, ``cfg_irq``, no
       new read accepted while ``INTAKE_EN`` is 0
   * - window
     - Channel B 1 us behind and one retry whose round trip brings skew plus
       retry to 4.60 us and then 4.69 us
     - reports accepted reads as beats per 1,000 ``clk_core`` cycles for each
   * - cases
     - The model counterexamples: a retry with two and four reads ahead,
       arrival to read on a reused tag (alone and behind a read), a retry
       with every tag in use and a new read waiting, RREADY low for 50 cycles
       with read-ahead full, an old-epoch retry after a core reset
     - RID order after the re-read, latency on a reused tag, the retried
       read sent with no free tag, no early tag credit, the old-epoch read
       dropped, no loss of lockstep
   * - intake_retry
     - ``CTRL.INTAKE_EN`` written to 0 while a retry is outstanding and kept
       for two deadlines
     - the retried read accepted, no loss of lockstep

The intake_retry run checks the rule that ``CTRL.INTAKE_EN`` closes intake to
new reads only. It runs on its own so that a failure there does not hide the
other runs.

Own checks
----------

* A scan shift simulation on the routed netlist shifts a pattern through every
  one of the 32 chains in ``shift`` and compares it at ``scan_out``.
* A short four-state simulation starts ``lrc_top`` from a random state with the
  kit's cell and SRAM models, applies the resets at their minimum lengths and
  checks that no control output is unknown afterwards.
* The protocol models run outside CI through the Makefile's model target, and
  their altered copies must each fail.

Gaps
----

These cases are asked for by the design review or the specification and are
not yet in any run:

* the gate-level sweep of each reset's assertion across a ``clk_cfg`` period
  in 100 ps steps with slow-corner delays (DR-7)
* a check of whole pulses on ``clk_core_out`` and ``clk_cfg_out`` at every
  assertion phase of ``rst_phy_n`` (second review, case 5)
* a copy arriving just inside and just outside the deadline at ``DEADLINE`` 8
  (LF-6 of the review)
* a current-epoch retried read for the wrong tag, a second retried read for
  one request, a burst with no descriptor and a new read presented with no
  free tag, each of which must start a resync
* a bound in the window run. The specification now derives the window (4.58
  us, or 4.53 us with the release latency at its limit), so the run can
  check the rate inside it.
* the ``IRQ_STATUS`` clear in the cycle that its event sets the bit, and an
  AXI4-Lite read in the cycle that a write to the same register takes effect
* a register write with ``cfg_wstrb[0]`` at 0, which must change nothing

Status
------

The runs below were made on the RTL with the simulator's state set to zero at
the start, each with the seed of the run list. They are a first bring-up of
the bench against the complete RTL, not a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Result
     - Figures and failures
   * - workload
     - pass
     - 999 beats per 1,000 ``clk_core`` cycles, 1,700 bursts
   * - latency
     - pass
     - release latency 9 ``clk_core`` cycles
   * - ecc
     - pass
     - 164 bursts, 44 retry requests, 3 SLVERR
   * - rready
     - fail
     - 1 failure: 145 free tags with 113 reads unreleased of 256
   * - tags
     - fail
     - 1 failure: 214 free tags with 44 reads unreleased of 256
   * - core_reset
     - pass
     - 300 bursts after the reset
   * - lockstep
     - pass
     - 4 losses of lockstep, 359 SLVERR inside the drain windows
   * - resets
     - pass
     - 60 bursts after each reset
   * - registers
     - fail
     - 1 failure: 241 free tags with 17 reads unreleased of 256
   * - window
     - pass
     - 980 beats per 1,000 cycles at 4.60 us, 976 at 4.69 us (no bound)
   * - cases
     - fail
     - 1 failure: 247 free tags with 11 reads unreleased of 256
   * - intake_retry
     - pass
     - retried read accepted with ``INTAKE_EN`` at 0, no loss of lockstep

The four failures are the same check, and each time the free count exceeds
the tags not yet released by exactly 2. The bench allows one burst in the
output stage. The interface lets ``sched_free_tags`` lag a presented
descriptor by two cycles, which could account for the other one, but the
cause has not been found yet, and the runs stay listed as failing.

From a random start state the latency run stops at start-up with 22
failures ("RVALID during reset" and "AXI4-Lite port active during its
reset"). This is not diagnosed either. One possible cause is that the
simulator applies an asynchronous reset only on its falling edge, and a reset
that starts low from a random state has none. The four-state run and the
gate-level runs have not been made.
