Sokoto-LRC test plan
====================

The self-checking testbench drives ``lrc_top`` at its ports from models of
the PHY, the scheduler and both AXI masters. It was written from
Sokoto-LRC specification and Sokoto-LRC interface, and a reference model
predicts every AXI beat (ID, RRESP, RDATA and RUSER), every retry request and the
register values. The bench drives its inputs on the falling edge of
``clk_phy`` and takes ``clk_core`` and ``clk_cfg`` from the forwarded clocks.
Protocol assertions watch the AXI4 R channel, the AXI4-Lite port and the retry
port in every run, and further checks hold in every run:

* no port accepts a transfer while the logic behind it is in reset
* no control output is unknown once a reset has acted
* ``axi_rvalid`` is a known 0 at every ``clk_core_out`` edge from the release
  of each block reset, power-up included, until the first read accepted
  after it has both copies in (section Status)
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
       logs and interrupt causes, and every data bit of every decoder named
       by an uncorrectable retried copy that decides its vote. Then comes
       the LF-19 case (``retry_limit``, also a run of its own with
       ``+test=retry_limit``): a read split on every vote sends its first
       SLVERR beat at a limit of 2 with RREADY low behind it, and
       ``RETRY_LIMIT`` is then raised to 7. The run ends with 144 reads that
       flip one of the 72 codeword bits in all eight words of one channel,
       every bit on channel A and then on channel B, with the other copy
       clean, and each must be corrected with no retry
     - classes and verdicts, corrected and voted data, ``axi_ruser``
       against ``axi_rdata``, SLVERR after the limit, the newest pair used by
       the second vote, slice ECC and vote counts, no retry request for a
       burst whose first beat has left, the raised limit at the next split
       read. Every run checks that each burst leaves as two beats with RLAST
       on the second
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
     - A lost burst on channel B, a 3-cycle valid on channel A, then on
       channel B, both channels held past the deadline with every tag in
       use, a retry taken before a forced resync and sent after it, each
       followed by 300 reads. Then comes the LF-21 case, a 3-cycle valid on
       channel B (18 ``clk_phy`` cycles behind A) on a read whose tag was
       last held by a clean read. With the slice log ECO's bench the run
       ends with the 24 short-run cases of LF-24: a valid of one, two and
       three cycles on channel B and then on channel A, always the later
       channel by 18 cycles, with its first beat pair at each of the four
       ``clk_phy`` phases of a ``clk_cfg`` period. The read before each run
       has a corrected copy on either channel or an uncorrectable copy on
       the later channel, and the first read after the resync has the
       other kind in another slice, followed by three clean reads. A two-
       or three-cycle run comes right behind the read before it, and a
       one-cycle run only after that read has left. Four AXI4-Lite reads of
       slice log registers are timed around each flush (see below). Then
       come eight reads whose first copies differ in one word and whose
       retried copy on the later channel stops after two cycles, on channel
       B and then on channel A at each of the four phases, and a sweep of
       ``CTRL.FORCE_RESYNC`` writes over the release of an isolated read
       with an uncorrectable copy (section Slice log cases).
     - at most ``TRACKED_BURSTS`` + 4 SLVERR reads per event,
       ``IRQ_STATUS.LOCKSTEP``, ``ERR_LOG`` kind, ``CNT_LOCKSTEP``, every
       read after reopening exact. In the LF-21 case, every slice's
       ``SLICE_ECC``, ``SLICE_VOTE`` and ``SLICE_LAST`` unchanged, and no
       retry request. A slice that changed is named as having logged the
       flushed READ when it moved by exactly that READ, computed from the
       new beat k and the earlier owner's beat-k+4 word and check bytes. In
       each short-run case, the twelve slice log registers against the
       reference model's slice log, which keeps both real errors and drops
       the flushed READ, every timed read against the same model, the
       ``ERR_LOG`` framing kind of the channel, ``IRQ_STATUS.LOCKSTEP`` and
       no retry request. Over the cases, a read of each register kind in
       the flush cycle and in the cycle after it. The run prints ``FIGURE
       flushed_log_changes``, the slice log registers seen off the model
       after a flushed READ, which must be 0. For each short retried copy,
       the twelve slice log registers with the VOTE logged (its SPLIT or
       VOTED verdict, its decodes and ``SLICE_LAST``), SLVERR on both beats,
       one retry request, the framing kind in ``ERR_LOG``, and timed reads
       around t+13 for the head's READ and t+7 for the VOTE. In the sweep,
       at least one step that starts the resync at the first beat's push,
       where the first beat leaves with OKAY and its data, the second blank
       with SLVERR, the slice logs unchanged and ``IRQ_STATUS.UNCORRECTABLE``
       set, and a read that leaves with OKAY logged
   * - resets
     - Each reset alone in traffic at its minimum length, at each
       ``clk_phy`` phase of a ``clk_cfg`` period. Then 16 block resets of 8
       cycles with RREADY at random and AXI4-Lite reads in flight: eight
       alone (each phase twice), four with ``rst_core_n`` and ``rst_cfg_n``
       falling in the same cycle as ``rst_phy_n`` and four with them falling
       7 cycles later, when both divided clocks have stopped and their
       synchronizers still hold 1. Those two pins rise at their own minimum
       lengths from their fall. Last, all three together with ``rst_cfg_n``
       and ``rst_core_n`` held past ``rst_phy_n``. The scheduler keeps
       presenting while ``sched_desc_open`` is 1, so a descriptor can be
       accepted after the ``rst_core_n`` pin has fallen.
     - an AXI4-Lite access in the first cycle after each reset, register and
       counter values, ``sched_free_tags`` back to ``TRACKED_BURSTS``,
       a descriptor accepted after the ``rst_core_n`` pin fell dropped with
       the reset (no burst leaves for it, and the reads after the reset leave
       in order with no loss of lockstep), traffic afterwards. With the core
       and cfg pins, the scheduler ports and RVALID idle until ``rst_core_n``
       rises and the AXI4-Lite port idle until ``rst_cfg_n`` rises. After
       every block reset, ``STATUS`` shows epoch 1 and all four ``CNT_*``
       counters match.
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
       with read-ahead full, an old-epoch retry after a core reset, and
       ``CTRL.INTAKE_EN`` written to 0 while a retry is outstanding and kept
       for two deadlines. With the slice log ECO's bench the run ends with
       four isolated reads with a corrected copy, settle waits on either
       channel with the head alone and behind two reads held by RREADY, and
       the saturation of the corrected count of ``SLICE_ECC`` (section Slice
       log cases)
     - RID order after the re-read, latency on a reused tag, the retried
       read sent with no free tag, no early tag credit, the old-epoch read
       dropped, the retried read accepted with ``INTAKE_EN`` at 0, no loss
       of lockstep. The isolated reads read around t+8, when a READ
       committed by its pop shows. After each settle wait, the twelve slice
       log registers with the second READ alone logged when the head was
       alone and both READs logged behind RREADY, and the head released
       only after the owed burst began. The corrected counts at exactly
       0xFFFD, 0xFFFC, 0xFFFB and 0xFFFE, and at 0xFFFF after commits of two
       and then four
   * - lockstep_ecc
     - Reads one every 32 ``clk_core`` cycles through the zeroed lines of a
       sparse page up to its one data line, so that a shifted channel's
       copies match their own reads' until that line. The cases are an
       uncorrectable word on channel A alone, a lost burst on channel B
       alone, a lost burst on B with an uncorrectable word on A in the read
       just before the data line 224 ``clk_core`` cycles later (inside one
       deadline), the same with the channels swapped, and the first order
       again 992 cycles apart (past the largest deadline at the reset
       value). Every loss is followed by 300 reads. Three settle-wait cases
       follow. In the first, channel A runs 28 ``clk_phy`` cycles behind B,
       the first read is uncorrectable on B and reads come slowly enough
       that the tags run out only after ``DEADLINE`` units. The other two
       send an old-epoch retried read (a retry request taken before a
       forced resync) behind eight reads through zeroed lines, the last
       uncorrectable on B, so that channel A has framed every new read and
       owes only the retried read's burst. A's burst comes 600 ``clk_phy``
       cycles late in one. In the other, A has lost the burst of the fifth
       read, so the retried read's burst, which holds the data line, is
       framed as the last read.
     - no read leaves with OKAY and data other than its own address's
       (RDATA and RUSER), SLVERR only in a loss-of-lockstep window and with
       zero data, one loss of lockstep for each lost burst, at most
       ``TRACKED_BURSTS`` + 4 SLVERR reads, ``IRQ_STATUS.LOCKSTEP``,
       ``CNT_LOCKSTEP``, every read after reopening exact. In the settle
       cases, no retry request and ``STATUS`` showing neither retry nor
       resync during the wait, the head held until A's burst. Under traffic
       the wait outlasts ``DEADLINE`` units with no resync and the head
       leaves with OKAY. With A's burst late the head leaves with OKAY just
       after it and ``ERR_LOG`` keeps the forced resync. After the loss
       intake closes (DEADLINE-1) x 64 + 1 to DEADLINE x 64 + 48
       ``clk_core`` cycles after A's last burst, the head alone ends with
       SLVERR, and ``ERR_LOG`` gives a deadline

Sign-off takes at most twelve runs at each level, so the checks of
intake_retry run inside cases. The bench still runs intake_retry alone when
it is named. The short-run cases of LF-24 and the later slice log cases run
inside lockstep and cases for the same reason.

Release 1.3's bench stays as it was, and the slice log ECO changes it by a
patch that make applies to the ECO's copy of the sources. Its reference
model keeps a slice log per slice as Sokoto-LRC specification, section
Slice log, gives it. A READ's record is held until the next READ or VOTE
entry, the pop of its own second word or the seventh cycle after its entry,
and a flush in any of those cycles, the committing one included, drops it.
A VOTE's record commits in the cycle after its entry, and no flush drops it.
The model is seeded from the twelve registers before the first short-run
case and carried through all 24, and seeded again before each later group
of cases.

The bench finds each flush cycle from the pins. The READ issued on the
half-0 beat is at the slices from the first ``clk_core`` edge after the
``clk_phy`` edge that would capture the fourth beat pair (section Release
latency), and the resync's flush comes nine ``clk_core`` cycles later. A
response loaded at a ``clk_cfg`` edge returns the log ports of the
``clk_core`` cycle that ends there, and the bench measures at the port how
many edges after its address a response is loaded. Responses come at most
every second ``clk_cfg`` edge, and only one of the flush cycle and the cycle
after it ends on a ``clk_cfg`` edge, so each case lands one read there. The
other three reads land 4, 8 and 12 cycles away, all after the short read's
entry has committed the record before it. Phases p and p+2 move the flush by
one ``clk_core`` cycle against the ``clk_cfg`` edges, and the register kind
read there changes with the phase, so over the two- and three-cycle runs
``SLICE_ECC`` and ``SLICE_VOTE`` land twice in each of the two cycles and
``SLICE_LAST`` four times. A one-cycle run at phase 1 or 3 issues no READ
and is flushed eight cycles earlier, which is still inside the reads'
window, so those runs count no read in the flush cycle.

A probe of the slices' command and flush ports, in a scratch copy of the
bench that is not part of it, showed the short read's READ at the slices
from exactly the computed edge and the flush exactly nine cycles later in
the 20 cases that issue a READ, and every timed response loaded at its
planned edge (lockstep, seed 13, on the patched RTL).

Slice log cases
---------------

These cases check the outcomes that Sokoto-LRC specification, section Slice
log, states for each flush cause, and the cycles in which records commit.
The model is the one above. A command in cycle t is found from the pins as
for the short runs.

The commit cycles are checked with two timed reads of a slice log register
that the record changes. The counts must show from t+13 for a READ that
commits by age, from t+8 for one that commits by the pop of its second word
(popped in t+7 with RREADY high) and from t+7 for a VOTE. Only one of the
stated cycle and the cycle before it ends on a ``clk_cfg`` edge, so each
case reads that one and a second cycle four cycles to the other side. The
later copy's phase moves the command by one cycle against the ``clk_cfg``
edges from case to case, so the cycle before and the stated cycle are each
read in some case, and the bench fails if either never is. The cases are:

* VOTE on a short retried copy (lockstep). The first copies of a read
  differ in one word with a valid code. The retried copy on the later
  channel stops after two cycles, so the VOTE is issued on its half-0 beat,
  and the resync that follows ends the read with SLVERR and zero data. Since
  release 1.6 no slice may log that VOTE: the register its record would
  change is read in t+6 or t+7 (and a second cycle four cycles to the other
  side) and must keep its value, and after the case the twelve slice
  registers must equal the model with the head's READ alone. Over the eight
  cases the difference is on either channel and in beat k or k+4. The head's
  READ before the retry has its RETRY verdict, no later entry and no pop, so
  it commits by age and counts from t+13.
* READ committed by its pop (cases). An isolated read with a corrected copy
  and RREADY high. The bench also checks that its second beat is on the
  port in t+8.
* Forced resync at the first beat's push (lockstep). An isolated read with
  an uncorrectable copy on either channel, and ``CTRL.FORCE_RESYNC`` taken
  at a ``clk_cfg`` edge that each step of the sweep moves two ``clk_core``
  cycles later, from the first edge at most 4 ``clk_phy`` cycles before
  the READ's edge. The two halves (phases 0 and 1 of channel B) place the
  READ one cycle apart against the ``clk_cfg`` edges, so one half starts the
  resync in the cycle in which the first beat is pushed. The port tells the
  steps apart. A first beat with OKAY and its data and a second blank with
  SLVERR is that case, and since release 1.6 the record must then be in
  every slice while ``IRQ_STATUS.UNCORRECTABLE`` is set. Both beats with
  OKAY means that the resync came after the second pop, which commits the
  record, and ends the half. Both beats with SLVERR means that it came
  before the first push, and the log may hold the record or not.
* Settle wait (cases). The head has an uncorrectable copy, and the next
  read's copy on the other channel comes 400 ``clk_phy`` cycles late, so
  the head waits for that channel. Alone, the head shows in t+6 and the
  flush comes within seven cycles of its entry, so only the second READ is
  logged. Behind two clean reads with RREADY low until t+30 the head shows
  much later than t+10, its first READ commits by age, and both READs are
  logged.
* ``SLICE_ECC`` saturation (cases, last). Reads with the same bit wrong in
  all eight words of both channels add four corrected copies in every
  slice, and single errors placed in chosen slices bring the corrected
  counts to exactly 0xFFFD, 0xFFFC, 0xFFFB and 0xFFFE (16,382 reads and 9
  single errors from where the run has left them). A read wrong in every
  word of channel A then adds two, which takes slice 3 to 0xFFFF from a sum
  of 0x10000, and a read wrong in both channels adds four. Every corrected
  count must then read 0xFFFF, and the uncorrectable counts must not move.

``DEADLINE`` is set to 8 during the lockstep cases above, which shortens
each drain. The bench makes each read's READ records once, when its
descriptor is presented, because the simulator expands every call of the
model's decoders in place, and records made at each call site made the
bench's build more than three times longer.

Log rule cases
--------------

These cases (release 1.6, ``eco/bench_rule.patch``) hold the slice logs to
the Log rule of Sokoto-LRC specification, section Slice log. They run at the
end of ``+test=lockstep`` and alone as ``+test=log_rule``; the design
already has the twelve bench runs that sign-off takes, so no run was added.
They run in a process of their own, since inlined into the test process they
made the bench's build about nine times longer. ``DEADLINE`` is 8 and
``RETRY_LIMIT`` 3 during the cases.

Each case starts drained, clears ``IRQ_STATUS``, reads the twelve slice
registers and the four counters, and seeds the slice log model. Offsets are
``clk_phy`` cycles from the edge at which the READ or VOTE is at the slices.

.. list-table::
   :header-rows: 1
   :widths: 28 30 24 18

   * - Cases
     - Read and cause
     - Offsets (step)
     - Count
   * - forced, RREADY high
     - isolated read, uncorrectable on B; ``FORCE_RESYNC``, two phases
     - -4 to 16 (4)
     - 12
   * - forced, RREADY stalled
     - the same behind a clean read
     - 0 to 28 (4)
     - 16
   * - protocol, RREADY high
     - isolated read, corrected on B; a current-epoch retried read that
       answers no request
     - 0 to 14 (2)
     - 8
   * - protocol, stalled
     - the same behind a read
     - 4 to 28 (2)
     - 13
   * - deadline, RREADY high and stalled
     - uncorrectable on B, then a read lost on B in the same deadline unit
       (one calibration case first)
     - 8 to 22 and 12 to 36 (2)
     - 22
   * - VOTE on whole copies
     - first copies differ in one word; ``FORCE_RESYNC`` from the VOTE's
       edge, two phases
     - -8 to 16 (4)
     - 14
   * - VOTE on a short retried copy
     - a 3-cycle first retried copy, and a 2-cycle second retried copy
       after a SPLIT, on B and on A
     - framing error
     - 4

In the stalled cases a clean read ahead fills the output stage with RREADY
low; RREADY is high in t+7 only and again from t+12, so the read's second
beat waits for room, and after its first beat RREADY stays low until the
slice logs have been read while the last beat waits.

After each case the bench counts into ``FIGURE log_rule_disagreements``:

* per slice, a read that left a beat with data without its entry in the
  slice's three registers, and, with the last beat held by RREADY, an entry
  not yet shown once the first beat left;
* per slice, after a VOTE on a short copy, any register off the model
  without that VOTE (the RETRY READ and earlier SPLIT VOTEs kept);
* per slice otherwise, registers equal to neither the model with the last
  entry committed nor the model with it dropped;
* per case, ``IRQ_STATUS.UNCORRECTABLE`` set with no rise of a
  ``SLICE_ECC`` uncorrectable count, and retry requests (``IRQ_STATUS.RETRY``
  or ``CNT_RETRIES``) without as many new RETRY and SPLIT counts in
  ``SLICE_VOTE``;
* per case, ``CNT_BURSTS``, ``CNT_RETRIES`` and ``CNT_SLVERR`` off the
  bursts, retry requests and SLVERR bursts seen at the port, or
  ``CNT_LOCKSTEP`` not up by one.

``IRQ_STATUS.LOCKSTEP``, the ``ERR_LOG`` kind and the port's response
patterns are checked too and fail the run, but are not counted. The run also
fails if a sweep misses any of its three port outcomes (no data, first beat
alone, both beats), or if the VOTE sweep has no case without data or none
with both beats.

On release 1.5's RTL lockstep fails in the RV-12 cases and log_rule in every
sweep where a first beat left with data; the bench stops at 20 failures, so
on that RTL the runs end before lockstep's forced sweep and log_rule's VOTE
cases. Three copies of the release 1.6 RTL, each with one line changed, are
each caught by one check: a VOTE's record held like a READ's (a retry
request without its SPLIT count, in the two second-retry cases), the
sequencer without its extra pop (the RV-13 case and the release sweeps), and
without its early flush (the RV-12 and short VOTE cases). A VOTE whose record
changes nothing visible cannot be seen logged or dropped, so the short
cases use copies whose cut word splits or decodes as corrected. Whether a
flush lands in a held record's commit cycle is not visible at the pins and
is not checked.

Sequencer fix cases
-------------------

These cases (release 1.8, ``eco/bench_seq.patch``) cover the three mends of
the sequencer and framing. They run at the end of ``+test=lockstep_ecc``
and alone as ``+test=seq_drain``, ``seq_misframe`` and ``seq_tag``, and
count every burst or entry that breaks them into ``FIGURE
seq_rule_errors``.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Case
     - Stimulus
     - Checks
   * - seq_drain
     - ``DEADLINE`` written from 31 to 8 with three reads in flight, whose
       copies come 2,400 ``clk_phy`` cycles after their descriptors; then
       ``rst_cfg_n`` low for 4 ``clk_cfg`` cycles (back to 12) with copies
       3,600 cycles late. Three new reads are offered when intake reopens,
       with copies 600 cycles after their descriptors.
     - No burst leaves with OKAY and another read's data; the three old
       reads end with SLVERR.
   * - seq_misframe
     - Channel A loses 1, 2 or 3 cycles of read N inside one valid run of
       five back-to-back bursts; channel B carries a two-bit error in the
       word of read N that A's misframing replaces. The head's timing is
       swept over the window: A's run at both ``clk_core`` phases and B 1 to
       5 cycles after A (30 heads).
     - No beat of read N leaves with OKAY and a wrong word (RV-33).
   * - seq_tag
     - One read alone at ``DEADLINE`` 8, its copy missing on channel A,
       then on channel B.
     - ``ERR_LOG`` valid, kind 3, tag equal to the missing read's.

On release 1.7's sequencer seq_drain lets the old reads' data leave with
OKAY in both variants (intake reopens after 2,090 and 3,186 cycles),
seq_misframe lets a wrong word leave for each number of lost cycles (the
sweep gives heads with no data, the first beat alone and both beats), and
seq_tag logs the other channel's next tag. With the fix the old copies fall
in the drain (intake reopens after 5,034 and 5,542 cycles), every misframed
head leaves with no data, and both tags are right. The drain's length itself
is not checked, and two further checks of seq_drain (no loss of lockstep
outside the cases, SLVERR on the old reads) have not been seen to fail on a
bad input. The issue's misframing case with three reads behind N hits the
window at one ``clk_core`` phase only, so the case uses four.

Long runs
---------

This run is too long for the sign-off bench, whose runs must take under
40 s together. It runs as its own make target, and sign-off's mutants and
coverage checks do not include it.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Run
     - Stimulus
     - Checked
   * - split_saturation (``make split-saturation``)
     - ``RETRY_LIMIT`` at 7, descriptors at their minimum lead, retried reads
       sent at once, and 9,365 reads in which channel B is one bit off in
       beats 0 to 3 in every copy. Each read gives seven SPLIT verdicts in
       every slice and ends with SLVERR, 65,555 verdicts a slice in all.
     - the SPLIT count of ``SLICE_VOTE`` in every slice, exactly 65,534
       before the last three reads and 0xFFFF after them, every read's
       SLVERR and voted data, the ``CNT_*`` counters

The run took 141 s on one core for 15.9 ms of simulated time
(build/checks/split_saturation/good, 172 s in an earlier run on a busier
machine). ``make split-saturation-bad`` runs it
against a copy of the slice log whose SPLIT count wraps instead of
saturating. That target passes only if the run is clean up to 65,534 and
then fails on the read-back of ``SLICE_VOTE``. It did, with every slice
reading 0x0013 after 65,555 verdicts (build/checks/split_saturation/bad).

A variant of this run for the uncorrectable count of ``SLICE_ECC`` is
proposed and not written. The corrected count saturates inside the cases
run (section Slice log cases), but an uncorrectable copy leaves an
ECC-settled word, and reads spaced so that no settle wait starts come only
about one every 14 ``clk_core`` cycles. With channel A uncorrectable in
beats 0 to 3 and channel B in beats 4 to 7, each read adds two in every
slice, so some 32,800 reads take about 4 ms of simulated time, which we
estimate at 25 to 40 s on one core, too long for the sign-off runs. It
would read the count at 0xFFFD and then after commits of two, as the cases
run does for the corrected count.

Own checks
----------

These checks cover what sign-off does not measure. Each one has been seen to
fail on a bad input (a broken chain, two close wide straps, a slice moved
20 um, a register reset to unknown, a setup arc moved by 0.1 ns,
``core_first`` complemented).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - What it does
     - Last result
   * - scan shift
     - Traces every chain in the routed netlist from its ``scan_in`` bit to
       exactly one ``scan_out`` bit, checks chain length, clock trees and
       chain ends, and shifts a stream through it in ``shift``
     - slice_route_13 and top_route_17: 4 slice chains, 32 top chains
       (2,462 and 4,756 flops), 0 bits wrong, longest 616 flops
   * - unknown outputs
     - ``lrc_top`` RTL with the kit's cell and SRAM models, every register
       starting unknown, the resets at or above their minimum lengths, 21
       control outputs sampled at every ``clk_phy`` falling edge
     - pass, 4,707 samples over 2,354 ``clk_core`` cycles, with no traffic,
       the PHY data pins unknown throughout and every other input at 0
   * - TopMetal2 spacing
     - Wide TopMetal2 parts against their neighbours over 50 um of run
     - top_route_17: no violation
   * - floorplan
     - Utilization, channels, keep-outs, pin sides, macro orientation,
       strips and chain ends of the routed levels
     - slice_route_13 61.0%, top_route_17 channels of 30.2 um: pass
   * - pin shapes on the grid
     - Pin shapes off the 5 nm grid, inside and outside the kit's SRAMs
     - top_route_17: none outside the kit's SRAMs
   * - clock report
     - Insertion, skew within each domain, launch-to-capture skew per
       register pair across the hierarchy, forwarded clocks, clock slew
     - slice_route_13 and top_route_17: pass at both corners and modes
   * - flat timing
     - Both levels' routed netlists and SPEFs linked, both modes, slow and
       fast
     - top_route_17: setup +0.266 ns, hold +0.089 ns (functional),
       +0.033 ns (shift)
   * - views
     - Each level's Liberty models against its routed netlist with the
       SPEF of the views at slow and fast: setup and hold of every input,
       clock to output of every output and the forwarded clocks' insertion,
       within 15 ps. Its abstract against its routed DEF: size, every pin's
       name, layer, shape and edge, supply pins and obstructions.
     - top_route_17 and slice_route_13: largest difference 7.2 ps (top,
       slow, clock to output), abstracts equal to the DEF
   * - reset sweep
     - Routed netlists with slow-corner SDF; each of ``rst_core_n`` and
       ``rst_cfg_n`` swept across a ``clk_cfg`` period in 186 steps of 100 ps
       during traffic. A step fails on an unknown or late port output, a
       traffic failure or a timing-check violation. Allowed are violations
       on the first synchronizer flop of the swept reset, and setup or hold
       violations at a clock edge where the register's own reset pin is
       low. A probe in the bench on every top register with an
       asynchronous reset reports such edges, since the kit's cell model
       checks setup and hold even while the reset holds the register. The
       slices' registers have no probe.
     - top_route_34 and slice_route_16 (make signoff on 7d4d3f3): both
       resets pass all 186 steps; 189 setup violations, 184 of them on
       ``u_framing.fault_kind[0]``, are at edges where the register is held
       in reset
   * - clock phase
     - ``make phase-check``: the bench with its phase checker on the RTL in
       the four-state simulator, from an unknown and a random start, in the
       runs latency, resets, core_reset, lockstep and registers at their
       sign-off seeds. In every ``clk_phy`` cycle while the block reset is
       released and ``scan_mode`` is 0, ``core_first``, ``cfg_last`` and
       ``core_phase_cfg`` are compared with the ``clk_core`` and ``clk_cfg``
       edges, matched by time.
     - all ten starts pass with no mismatch, 23 s on 4 cores
       (build/tb-rport3/phase, 2026-12-25). The resets run checks 80,895
       cycles and 40,447 ``clk_core`` edges from the unknown start and
       leaves 18 cycles out. ``make phase-check-bad``: every start fails
       with a ``core_first`` mismatch.

The phase checker leaves ``core_first`` unchecked in one ``clk_phy`` cycle
for each block reset, the cycle begun by the edge at which the reset is
asserted. That edge is a ``clk_core`` edge, and the reset clears the phase
registers in the same time step, so ``core_first`` reads 0 although
``clk_core`` rose. Every register that reads ``core_first`` is held in reset
in that cycle, so the cycle is counted apart and not as a mismatch. The
resets run leaves out 18 such cycles from the unknown start (16 block resets
and the two with all three resets) and 19 from the random start, where the
power-up reset is the first. Checking starts after the first cycle with the
block reset low, because a random start leaves the phase registers and the
divider apart until the reset has cleared both, and a run that checks
nothing fails. The checker reads nets inside the RTL, so it is compiled only
into these runs and not into the sign-off bench, which also runs on flat
netlists. ``make phase-check-bad`` runs the same five runs on a copy of the
RTL with ``core_first`` complemented and passes only if each fails from both
starts with a ``core_first`` mismatch. All ten did, with the first mismatch
at 102 ns, or at 23 ns in the random start of resets
(build/tb-rport3/phase/bad).

The protocol models run outside CI through the Makefile's model target, and
their thirteen altered copies must each fail. Not covered by any own check are
scan capture and ATPG, and hold on the shift paths, which is left to
sign-off timing.

Gaps
----

These cases are asked for by Sokoto-LRC design review or Sokoto-LRC
specification and are not yet in any run:

* a copy arriving just inside and just outside the deadline at ``DEADLINE`` 8
  (LF-6 of the review)
* a current-epoch retried read for the wrong tag, a second retried read for
  one request, a burst with no descriptor and a new read presented with no
  free tag, each of which must start a resync
* a bound in the window run. The window is derived (4.52 us for a burst in
  retry), so the run can check the rate inside it.
* the ``IRQ_STATUS`` clear in the cycle that its event sets the bit, and an
  AXI4-Lite read in the cycle that a write to the same register takes effect
* a register write with ``cfg_wstrb[0]`` at 0, which must change nothing

Status
------

On the RTL of release 1.1 (commit 7d4d3f3) the sign-off command's bench
check passes every run at both levels, with workload 999, release latency 8
and windows of 994 and 990 at 4.60 and 4.69 us (make signoff run,
runs/signoff.rst). The table below is the earlier bench check on the RTL of
both levels (build/check-tb/lrc_top and build/check-tb/lrc_slice,
2026-12-24), before the half-0 arrival mark and the retry_limit case. The slice takes the same runs except lockstep_ecc, which is not
in its list. The top's twelve runs together take 6.4 s of simulation and the
slice's eleven 6.1 s.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Result
     - Figures
   * - workload
     - pass
     - 999 beats per 1,000 ``clk_core`` cycles, 1,700 bursts
   * - latency
     - pass
     - release latency 9 ``clk_core`` cycles, 46 bursts
   * - ecc
     - pass
     - 1,328 bursts, 238 retry requests, 12 SLVERR
   * - rready
     - pass
     - 464 bursts, 144 retry requests, 13 SLVERR
   * - tags
     - pass
     - 598 bursts, 11 retry requests
   * - core_reset
     - pass
     - 300 bursts after the reset
   * - lockstep
     - pass
     - 5 losses of lockstep, all expected, 372 SLVERR inside the drain
       windows
   * - resets
     - pass
     - 60 bursts after the resets, one descriptor accepted after the
       ``rst_core_n`` pin fell and dropped in each of the four core resets
   * - registers
     - pass
     - 194 bursts, 11 retry requests
   * - window
     - pass
     - 980 beats per 1,000 cycles at 4.60 us, 976 at 4.69 us (no bound)
   * - cases
     - pass
     - 69 bursts, 6 retry requests, the retried read accepted with
       ``INTAKE_EN`` at 0, no loss of lockstep
   * - lockstep_ecc (top only)
     - pass
     - 1,918 bursts, 7 losses of lockstep, all expected, 22 SLVERR. Under
       traffic the settled head left 1,029 ``clk_core`` cycles after its
       copies with 255 reads behind it. With A's retried burst late it left
       11 cycles after that burst. After the loss, intake closed 729 cycles
       after A's last burst at ``DEADLINE`` 12.

With the earlier bench the resets run failed on the RTL of commit 772ea45. Its
scheduler model presented a descriptor while ``sched_desc_open`` was still 1
after the ``rst_core_n`` pin had fallen and kept it as a read to release,
while the block dropped it with the reset as Sokoto-LRC interface states.
The model now drops such a descriptor as well, and takes a retry request in
that window without counting it against a live read.

The AXI R registers are now also cleared directly by the block reset,
because ``clk_core`` has no edge while that reset is held and at power-up
they could show RVALID at 1 or unknown at the first ``clk_core_out`` edge
after it. The bench judges ``axi_rvalid`` from that first edge, 5
``clk_phy`` cycles after the release of ``rst_phy_n`` in every run. It must
be a known 0 at every edge until the first read accepted after the release
has both copies in, or until a fault is injected. The check fails on RVALID
alone, whatever RREADY is. Before, RVALID was judged only from 16 ``clk_phy``
cycles after the power-up release, when the bench's other checks start.

At power-up the bench holds ``rst_phy_n`` low from time 0 and drives
``scan_mode`` to 1 for the first 2 ``clk_phy`` cycles, with ``scan_en`` at 0
and ``rst_core_n`` and ``rst_cfg_n`` low from the start. The pin stays low for
16 cycles after ``scan_mode`` falls, which keeps the rule of Sokoto-LRC
specification, section Test, for a change of ``scan_mode``. The block reset
(``phy_reset_n``) is the block reset register ``u_reset_ctrl.phy_hold_n`` ORed
with ``scan_mode``, so it falls with ``scan_mode`` at 9.3 ns, before the first
rise of ``scan_clk`` at 20 ns and with no clock running. This edge is there
for two-state simulation, where a register whose asynchronous reset starts
low sees no reset edge. Without it, a start with the block reset register at
0 and the divider stopped keeps the R registers at their start values until
the first edge after the release, and the check fails on a correct design.
The earlier bench without it failed every such start on the RTL
(build/tb-rport2/vl/runs). Both simulators see the same sequence, with
``scan_mode`` falling at 9.3 ns and the pin rising at 83.3 ns (traces in
build/tb-rport3/probe and build/tb-rport3/vl/runs).

We ran the twelve sign-off runs in the two-state simulator that sign-off
uses, on the RTL and on a copy in which the R registers have no block reset
(``rst_n`` of the skid buffer in ``lrc_axi_out`` tied to 1), from zeros,
from a random start and from a worst start (build/tb-rport3/vl/runs,
2026-12-25). In the worst start the block reset register, both synchronizers
of ``rst_phy_n``, the divider's run register and its count start at 0 and
RVALID at 1, and the rest of the state is random from the run's seed.
Latency and ecc were also run from seeds 101 to 150 from the random and the
worst start.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Start
     - RTL
     - Copy
   * - zeros
     - 12 of 12 pass
     - 12 of 12 pass
   * - random
     - 112 of 112 pass
     - 3 of 112 fail (ecc seeds 3 and 138, latency seed 138), 109 pass
   * - worst
     - 112 of 112 pass
     - 112 of 112 fail

Every failing run of the copy stops at the first edge after the power-up
release with ``RVALID 1 with RREADY 0 at clk_core_out edge 1 after block
reset release 1`` at 106 ns. In the four-state simulator the RTL and the copy
both pass all 24 starts of the twelve runs (build/tb-rport3/fourstate). From
the unknown start the unknown clock edges at power-up run the synchronous
clear. We have not looked at which state each seed gives lrc_top in the
four-state random start. In the two-state runs the check covers 19 releases
and 23,576 ``clk_core_out`` edges in resets, and 23,590 in the four-state
runs.

The sign-off command's bench check passes on this RTL and bench, 16 of 16
items in 209 s on 2 cores, with workload 999, release latency 8 and windows
of 994 and 990 at 4.60 and 4.69 us (build/tb-rport3/so, 2026-12-25).

In the LF-21 case at the end of lockstep, the flushed READ (read 2055,
tag 7) is logged in 4 of 4 slices from every start of both simulators
(build/tb-rport3), as release 1.3's specification stated in section
Read-ahead and release.

The first slice log ECO's bench, before the slice log cases, was run on the
release 1.3 RTL and on that RTL with the ECO's RTL patch, each built once in
the simulator, 12 runs at the sign-off seeds (/var/cache/lrc-tbwork,
2026-12-25). On the patched RTL all
12 pass, lockstep with ``FIGURE flushed_log_changes 0``, workload 999,
release latency 8 and windows of 994 and 990, in 10.0 s of simulation
together. Lockstep takes 1.9 s for 351 us. It also passes at seeds 1 to 10,
101 and 202. On the release 1.3 RTL lockstep fails, as it must: the LF-21
case shows the flushed READ in all four slices, and the one-cycle runs on
channel B at phases 0 and 2 show it in the timed reads and after the case.
The bench then stops at its limit of 20 failures, in the third of the 24
cases, with 22 failures and ``FIGURE flushed_log_changes 23``. The
one-cycle run at phase 1 issues no READ and passes. The other eleven runs
pass there.

The bench with the slice log cases was run in the same way, 12 runs at the
sign-off seeds on the patched RTL and on the release 1.3 RTL
(/var/cache/lrc-slog, 2026-12-25). On the patched RTL all 12 pass, lockstep
with ``FIGURE flushed_log_changes 0``, workload 999, release latency 8 and
windows of 994 and 990. The wall times below are from one run on one core
of a shared machine, where the first bench took 12.5 s in the same minute.
Under heavier load the same set took 16.2 s.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Simulated (us)
     - Wall (s)
   * - workload
     - 51
     - 0.52
   * - latency
     - 24
     - 0.20
   * - ecc
     - 175
     - 1.63
   * - rready
     - 102
     - 0.93
   * - tags
     - 47
     - 0.43
   * - core_reset
     - 191
     - 1.13
   * - lockstep
     - 462
     - 3.13
   * - resets
     - 373
     - 2.48
   * - registers
     - 98
     - 0.66
   * - window
     - 81
     - 0.53
   * - cases
     - 417
     - 2.95
   * - lockstep_ecc
     - 188
     - 1.07
   * - All
     - 2,209
     - 15.7

Lockstep and cases also pass at seeds 1 to 10, 101 and 202. In every run
the forced resync sweep meets the stated case once, at phase 1 with the
write taken 6 ``clk_phy`` cycles after the READ's edge. At phase 0 the
writes taken 4 cycles before, at and 4 cycles after that edge end both
beats with SLVERR, and the write 8 cycles after leaves both with OKAY.
Every step that ended both beats with SLVERR (65 over the 13 seeds) left
the slice logs without the record. The saturation case needs 16,381 or
16,382 reads of four corrected copies and 7 to 23 single errors.

On the release 1.3 RTL lockstep fails as before and stops at its limit in
the LF-24 cases. Cases now fails too, with 6 failures: the reads that
commit by their pop show in t+4 or t+7, and both settle waits with the
head alone log both READs. The other ten runs pass.

Each new check was seen to fail on a copy of the patched RTL with one
change (lockstep and cases, seed 13 and 29).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Bad input
     - Result
   * - VOTE on a short retried copy logged, counts from t+7
     - VOTE records held like READs (``held_vote`` left out of the commit)
     - lockstep fails from the first case on channel B: the timed VOTE
       reads and the twelve registers miss the SPLIT, the decodes and
       ``SLICE_LAST``
   * - Retried head's READ by age, counts from t+13
     - no commit by age, so every flush drops a held record
     - fails in every case (old value in t+13 and t+16) and the RETRY
       count misses in the twelve registers
   * - Resync at the first beat's push drops the record
     - record committed at the pop of the first word
     - phase 1 step 2 shows the record in ``SLICE_ECC[3]`` and
       ``SLICE_LAST[3]``
   * - ``IRQ_STATUS.UNCORRECTABLE`` after that drop
     - the uncorrectable interrupt never set
     - phase 1 step 2 reads ``IRQ_STATUS`` 0x3
   * - READ by its pop, counts from t+8
     - record committed at the pop of the first word
     - the new count shows in t+7 at phases 0 and 3
   * - Settle wait, head alone: second READ only
     - record committed at the pop of the first word, and the release 1.3
       RTL
     - both READs logged on either channel
   * - Settle wait, head behind RREADY: both READs
     - no commit by age
     - the first READ missing on either channel
   * - Corrected count saturates after commits of two and four
     - a count that holds only once it reads 0xFFFF
     - slice 3 reads 0x0000 after 0xFFFE plus 2, slices 1 and 2 read 2 and
       1 after plus 4

The copy that commits at the first word's pop also fails the retried
head's READ, whose counts then show in t+9 or t+12, and logs the head's
first READ in a settle wait. So the top pops the first word of a head that
it then retries or holds, without pushing it. The specification names the
second word's pop, which the patched RTL meets.

These points are open:

* Apart from the R port check, the bench judges nothing from a random start
  until 16 ``clk_phy`` cycles after the first block reset ends, because a
  register whose asynchronous reset starts low sees no reset edge in
  simulation.
* The copy without the R registers' block reset is caught from every worst
  start but from only 3 of 112 two-state random starts, and from no start
  from zeros or in the four-state simulator. No netlist has been run with
  the check, although sign-off's gate-level runs also start at random.
* The check is not applied after a core reset alone, and RREADY is 0 at
  the first edge after each release, since the bench drives it only from
  the first ``clk_core`` edge on.
* Gate-level runs, coverage and mutants have not been run with the R port
  check or the LF-21 case.
* The short-run cases and the slice log cases of the slice log ECO have
  been run on RTL only, in one two-state simulator, with no gate-level run,
  coverage or mutants. The short-run cases judge the log in the flush cycle
  and the one after it, and at 4, 8 and 12 cycles away, not in every cycle
  of the window. The commit cycle is timed for a READ by age, a READ by its
  pop and a VOTE, not for a READ committed by the next entry.
* Section Slice log states that a head that shows ten or more cycles after
  its READ keeps both READs logged. By its other rules a head that shows in
  t+10 has its flush in t+12, the cycle in which its READ would commit,
  which drops it, so the edge may lie at t+11. The bench's late head shows
  after t+30, and the edge is not tested.
* The uncorrectable count of ``SLICE_ECC`` and the RETRY count of
  ``SLICE_VOTE`` are not driven to saturation in any run (see Long runs for
  the uncorrectable count). Some checks of the new cases have not been seen
  to fail on a bad input: the single retry request and the framing kind
  after a short retried copy, the second beat on the port in t+8, and the
  head's release after the owed burst.
* The specification gives the flush cycle of a short valid run only for a
  run that issues its READ. A one-cycle run at two of the four phases
  issues none, and the bench keeps its read before it out of reach of the
  earlier flush instead of predicting that flush.

Mutants
-------

Sign-off draws 30 mutants over all modules of a level and 20 more in its
control logic, and runs the level's runs on each. The slice is tested where it
stands in the top, with every slice instance carrying the mutant. A mutant
that no run catches gets a better test unless no legal input can show it.
The table below comes from the twelve runs before lockstep_ecc was added and
intake_retry moved into cases.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - All, before
     - All, now
     - Control, before
     - Control, now
   * - ``lrc_slice``
     - 29 of 30
     - 30 of 30
     - 17 of 20
     - 17 of 20
   * - ``lrc_top``
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20

"Before" is the bench without the decoder sweep below (build/mutants-d/slice
and build/mutants-d/top), "now" the bench described here
(build/mutants-d/slice2 and build/mutants-d/top2), all run on 2026-12-24 with
the draw's default seed.

On the RTL of commit 772ea45 with the present runs, lockstep_ecc and its
settle cases included, the top catches 29 of 30 mutants over all modules
(96.7%, against 85%) and 18 of 20 in control logic (90%, against 70%), with
one more control mutant proved equivalent (build/check-tb/lrc_top_cm,
2026-12-24, default seed). The RTL change moved part of the draw. The slice
RTL is the same on that commit and on release 1.0 (commit d630896), and the
release run's check of the slice, with the eleven runs of its list, catches
30 of 30 over all modules and 17 of 20 in control logic. Its three survivors
(92, 93 and 101 in that run's draw) are the three slice mutants below, as in
build/mutants-d/slice2.

The decoder survivor flipped data bit 19 (position 25) on an even-parity
syndrome of channel B. An uncorrectable copy keeps its data bits as read, and
these bits matter only where they reach the vote. The ecc run now sends 64
reads in which one channel has one bit wrong in every word, and the retried
copy of that channel has its check bits flipped so that the syndrome names
that bit with even parity. A decoder that corrects it turns the vote into a
two-two split and an extra retry request. Over the 64 reads every data bit of
every decoder is named once. With the decoder changed to flip one chosen bit
on one channel, the ecc run failed for each of the 128 bits.

These mutants still survive. The first is out of reach of a sign-off run's
time, and no legal input at the top's ports can show the others:

* ``u_log.split_sum[16]`` stuck at 0 (slice log). It matters only at the
  65,536th SPLIT verdict of one slice after a core reset. The sequencer
  issues one VOTE for each retry round trip of the head burst, so this takes
  9,363 reads of seven VOTEs each. With the shortest round trip a read takes
  183 ``clk_core`` cycles, about 16 ms of simulated time in all. The run
  split_saturation (section Long runs) reaches it, and it fails on a copy of
  the slice log with the same change. It takes about three minutes against
  40 s for all sign-off runs, so sign-off's mutants check does not run it,
  and the survivor stays listed until that check catches it.
* ``write_through`` with the ``read_valid`` input of ``read_valid &
  pending_valid`` stuck at 0 (beat-k write port of channel B,
  ``u_channel_b.u_low_write``). Sign-off names that input
  ``u_channel_a.u_check_write.read_valid`` because every beat-k and
  check-byte port of a slice reads on the same ``cmd_valid``. The changed
  port lets a read displace a write of its own tag and returns the old word,
  so it shows only where a READ meets the beat-k write of its tag. The
  control registers every arrival before the sequencer sees it and registers
  every command, so a READ reaches the SRAM two cycles after the beat-k write
  of its tag, or one cycle after it where a read of another tag displaced
  that write. Commands are at least two cycles apart, so no read meets a
  displaced write in the cycle that it waits. A probe over the twelve runs on
  the release RTL saw a read and a pending write together in 33,164 cycles on
  the channel B beat-k ports, none of them of the same tag. On that RTL the
  shortest time from a write to a read of its tag was one cycle on all six
  ports. Since arrivals are marked at the half-0 beat (runs/window.rst,
  attempt 5), a READ meets the half-1 write at both check-byte ports and
  takes its word by write-through, so the same change there fails the
  latency, window, cases and workload runs at once. The beat-k ports are
  written one cycle earlier, with the half-0 beat, and their write-through
  is still never used. At the slice's own ports a READ in the cycle after a
  half-0 beat returns the old word there, but those ports have no bench of
  their own.
* ``stage1_valid`` with no reset (slice command pipeline). It loads
  ``cmd_valid`` at every ``clk_core`` edge. The slice reset comes from the
  core reset register of the top, which falls just after a ``clk_core`` edge.
  A core reset then lasts at least 2,048 edges. After a block reset, which
  stops the clocks, the register stays low for two more edges once they run
  again. The sequencer is held by the same signal, so ``cmd_valid`` is 0 at
  the first edge inside every slice reset and the flop loads 0 there. Until
  that edge it drives only the read of the beat k+4 SRAMs (at tag 0, with
  the hold register empty) and the enable of a read register, and everything
  that these feed is held in reset. In the resets run 4 of the 8 block
  resets fell with a READ in stage 1. A probe that followed the flop without
  its reset saw it load 0 at the first edge after the clocks returned, two
  edges before the release. A copy of the slice with the change, starting
  from 1 as sign-off starts it, passes all twelve runs. Only a slice reset
  pulse with no ``clk_core`` edge inside shows it (as a FIFO entry that no
  command made). The slice's own ports can give one, and so can raising
  ``scan_mode`` during a reset, but the top gives none in functional
  operation.
* ``u_control.arrive_b_tag`` with no reset (top). Every reader qualifies it
  with ``arrive_b_valid``, which is reset and is loaded at the same edge.
* ``captured_half`` with no reset (slice capture, drawn in
  ``u_slice2.u_channel_a`` on commit 772ea45). Its three readers (the early
  check byte enable and both SRAM write enables) each AND it with
  ``captured_valid``, which is reset and loaded at the same edge, so it is
  read only after an edge that loaded it. Since the RV-3 change the register
  loads at every ``clk_core`` edge, so the same holds for a missing reset of
  ``captured_tag`` or ``captured_beat``. An earlier draw proved it
  equivalent, and the draw on commit 772ea45 stopped at the proof's limit of
  eight time frames.
* ``hold_valid`` of the descriptor store stuck at 1 (top). Each descriptor is
  then written one or two cycles late and rewritten while the port is idle.
  A probe over the twelve runs saw every lookup at least 6 ``clk_core``
  cycles after the allocation of its tag (latency run, at the minimum
  descriptor lead), so no lookup can see the late write.

In the earlier draws sign-off also set aside ``stage5_tag`` with no reset,
which changes only idle SRAM pins, and proved two top mutants equivalent
(``captured_half`` of a slice capture and ``pin_open`` of intake, both with
no reset). On commit 772ea45 it proved ``pin_open`` equivalent again.

Slice log ECO
~~~~~~~~~~~~~

With release 1.4's patched slice and the first ECO bench (the release run on
commit f125d80), the slice catches 29 of 30 mutants over all modules and 16
of 20 in control logic, and the top 29 of 30 and 18 of 20. The survivor over
all modules was ``held_age + 3'd1`` with its constant's bit 0 inverted, so
that a held READ record never ages: no run then had a READ whose record could
commit only by age. The slice log cases (above) read the retried head's
counts at t+13, and with that bench (commit 28446ce) the slice catches 30 of
30 and 16 of 20, the top 29 of 30 and 19 of 20. The control survivors of the
slice are the three above and one more:

* ``stage3_op != OP_LOAD`` stuck at 1 in ``compare_low_enable`` (slice).
  A LOAD in stage 3 then loads the compare's beat-k registers and the log's
  beat-k syndrome. Release 1.3 caught it because the log counted the decodes
  at the compare enables. The log now takes the classes from the compare's
  registers, and the syndromes from its own, when an entry is written, and
  a LOAD makes no entry. Commands are at least two cycles apart, so the
  entry in stage 5 beside the LOAD's stage 3 reads those registers before
  the LOAD's edge, and the next READ or VOTE loads them again in its own
  stage 3 before its entry. No port shows the mutant.

Coverage
--------

The slice's row comes from the twelve runs before lockstep_ecc
(build/mutants-d/cov_slice, 2026-12-24) and has not been run again. The
top's row comes from the present twelve runs on the RTL of commit 772ea45
(build/check-tb/lrc_top_cm, 2026-12-24). The slice's figures count its own
RTL, the top's every module.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Level
     - Lines
     - Branches
     - Not reached
   * - ``lrc_slice``
     - 258 of 258 (100%)
     - 99 of 103 (96.1%)
     - saturation of the four slice log counters
   * - ``lrc_top``
     - 1,064 of 1,068 (99.6%)
     - 437 of 444 (98.4%)
     - the same four, the descriptor store's hold reload while a write
       waits (lines 65 to 67), the sequencer waiting in ``RETRY_CLEAR``
       (it always leaves in its first cycle) and its default state

The counters saturate only after 65,536 events, like the split counter
among the mutants. The split counter's saturation is reached by
split_saturation, which sign-off's coverage does not run. The hold reload
needs an allocation while a displaced write still waits, which allocations
two or more cycles apart do not allow.
The slice log ECO's bench takes the corrected count of ``SLICE_ECC`` past
saturation in the cases run, but coverage has not been run with it.
