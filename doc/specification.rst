Sokoto-LRC specification
========================

Sokoto-LRC is the lockstep read comparator and return buffer of our
dual-channel LPDDR2 controller. Both channels return the same read bursts. We
store both raw copies, check each with (72,64) SEC-DED, compare them, settle a
disagreement by retry and bitwise vote, and return the data in order on a
256-bit AXI4 read-data port. The block is one hardened top, ``lrc_top``, with
four identical hardened slices, ``lrc_slice`` (``u_slice0`` to ``u_slice3``,
west to east), in IHP SG13G2. It has 25 SRAMs and about 43,000 cells after
synthesis, and runs at 216 MHz on ``clk_phy``.

The port-level behaviour is given in Sokoto-LRC interface and the
chip-level view in Sokoto-LRC integration notes.

Data flow
---------

A burst is eight beats of 72 bits per channel (64 data bits and a check
byte). It takes four ``clk_phy`` cycles at the pins and two ``clk_core``
cycles inside. The scheduler sends one descriptor for every read that it
issues to both channels, and both channels return the reads in issue order
with some skew between them.

The top, on its ``clk_phy`` side, contains these units:

* PHY capture registers at the pins (290 inputs).
* Framing per channel. A count of descriptors seen gives each new burst its
  tag, and a four-entry retry insertion queue marks the positions in the
  stream that belong to retried reads.
* The gearbox. Each channel has a pin register and two delayed copies. At
  every ``clk_core`` edge a 2:1 select that follows the burst's phase hands one
  beat per channel to each slice. Beats 0 to 3 go out in the first core cycle
  of a burst and beats 4 to 7 in the second, so slice k takes beat k and then
  beat k+4.
* Descriptor intake, which allocates tags, and the retry request port.

On its ``clk_core`` and ``clk_cfg`` side the top contains:

* The scoreboard, ``TRACKED_BURSTS`` entries in flops. An entry holds an
  arrival mark per channel and the intake stamp (6 bits, in units of 64
  cycles). The plan also kept classes, verdict and retry count per entry,
  but classes and verdicts travel with the burst in the slices' FIFO heads,
  and only the head is ever in retry, so the RTL keeps 8 bits an entry
  instead of the planned 19.
* The descriptor SRAM (one 256x48), indexed by tag. A word holds the AXI ID,
  the retry address and five parity bits, one per byte of the two, so that
  each byte with its bit has even parity.
* The sequencer with its allocation, read and release pointers.
* The AXI4 R output with its two-entry skid buffer, and the AXI4-Lite
  registers on ``clk_cfg``.

Each slice runs on ``clk_core`` only. Per channel it holds two 256x64 data
SRAMs (beat k and beat k+4) and one 256x16 SRAM for both check bytes, all
addressed by tag. The read path registers the SRAM output with no logic in
front, decodes both copies, compares the corrected words and their classes,
re-encodes the check byte and writes one entry per burst into a four-entry
output FIFO. A two-slot retry buffer in flops holds the copies for a vote.

A clean burst goes through the block as follows:

#. The descriptor arrives at least 8 ``clk_phy`` cycles ahead of its data.
   Intake gives it the next tag, writes the ID and address into the descriptor
   SRAM and stamps the scoreboard entry.
#. Each channel's copy is framed, tagged and written into the slices' SRAMs.
   The scoreboard records each arrival.
#. When both copies of the burst at the read pointer are in, the sequencer
   commands all four slices to READ it. The read pointer runs up to four
   bursts ahead of release.
#. When all four FIFO heads hold a settled verdict, the burst leaves as two
   AXI beats, and its tag is freed as its last beat enters the output stage.

Sizing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Value
     - Note
   * - ``TRACKED_BURSTS``
     - 256
     - 128 to 256 accepted
   * - Tag
     - 8 bits
     - tags run 0 to ``TRACKED_BURSTS``-1 and wrap
   * - AXI ID
     - 8 bits
     -
   * - Retry address
     - 32 bits
     - stored and returned unchanged on a retry
   * - Epoch
     - 3 bits
     - see Ordering rules

We keep ``TRACKED_BURSTS`` at 256. It is the top of the accepted range and
gives the size nearest the plan, and the scoreboard adds about 24 cells per
tracked burst (the first synthesis gives the top 12,876 cells at 128).

Size
~~~~

The first synthesis at ``TRACKED_BURSTS`` = 256 gives these figures (slow
corner, before scan and placement). Logic cells leave out buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells
     - Logic cells
     - Registers
     - Cell area (mm2)
   * - ``lrc_slice``, each
     - 6,678
     - 6,434
     - 2,460
     - 0.164
   * - ``lrc_top``, own logic
     - 16,551
     - 15,547
     - 4,754
     - 0.343
   * - All levels
     - 43,263
     - 41,283
     - 14,594
     - 1.00

The plan estimated about 20,000 cells a slice and 38,000 at the top, 118,000
in all. Those were estimates made before any RTL, and the logic that the
function needs is about a third of them. The planned size is therefore
corrected to about 6,700 cells a slice, 16,600 at the top and 43,000 in all.
The design is neither padded nor cut to meet the old figure, and no value of
``TRACKED_BURSTS`` in range comes near it (39,588 cells in all at 128).

Rate and the full-rate window
-----------------------------

The block takes one 64-byte burst per channel every two ``clk_core`` cycles
and returns one 256-bit beat every ``clk_core`` cycle, which is 3.46 GB/s at
108 MHz. The bench run workload measured 999 beats per 1,000 ``clk_core``
cycles on the RTL. Each SRAM sees one write and one read every two cycles at
that rate. A one-word hold register ahead of each SRAM moves a write into
the free cycle when a read wants the same cycle.

Full rate needs a free tag every two cycles, so a tag may live at most
``2 x TRACKED_BURSTS`` core cycles, which is 512 cycles (4.74 us) at 256. A tag
is held from the cycle its descriptor is accepted until ``sched_free_tags``
counts it again. Part of that lifetime is fixed and the rest is channel skew
and, for a burst that is retried, the retry round trip. The fixed part of a
clean burst is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the tag's lifetime
     - clk_core cycles
     - Source
   * - Descriptor lead ahead of the first beat (8 ``clk_phy`` cycles at least)
     - 4
     - scheduler protocol
   * - Burst length at the pins
     - 2
     - PHY protocol
   * - Last beat of the later copy to RVALID of the first beat
     - 8
     - bench run latency
   * - Second beat into the output stage, where the tag is freed
     - 1
     - sequencer RTL
   * - Free to ``sched_free_tags`` at the south pins
     - 1
     - sequencer and intake RTL
   * - Total
     - 16
     -

The rate is set by the longest lifetime, because every younger tag waits
behind the head. Apart from the settle wait (below), that is the head burst in
retry. We count its skew plus retry round trip as the bench run window does:
the skew of the first pass, and the time from the handshake of the retry
request to the last beat of the later retried copy. The retried descriptor's
lead and burst are part of that round trip. What the head holds on top of it
is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the retried head's lifetime
     - clk_core cycles
     - Source
   * - Descriptor lead and last beat of the first pass (11 ``clk_phy``
       cycles at least)
     - 5.5
     - scheduler and PHY protocol
   * - Last beat of the later copy to the RETRY verdict at the FIFO heads
     - 7.5
     - slice read pipeline, window trace
   * - Verdict to ``sched_retry_valid``, with the LOAD in the same cycle
     - 1 to 2
     - sequencer and retry port RTL
   * - Last beat of the later retried copy to the VOTE result at the FIFO
       heads
     - 7.5
     - slice read pipeline, window trace
   * - Release of both beats and the free to ``sched_free_tags``
     - 2
     - sequencer and intake RTL
   * - Total
     - 23.5 to 24.5
     -

The window for skew plus retry round trip is therefore about 512 - 24 = 488
core cycles, or 4.52 us, against the 4.7 us that the requirements allow. The
shortfall of 0.2 us comes from the two passes through the slice read
pipeline and the first pass's lead and burst, which the requirements'
figure leaves out. Any read latency of the memory and the PHY beyond the
8-cycle minimum lead comes out of the window cycle for cycle, and so does any
wait of the scheduler beyond its four-cycle descriptor spacing. Beyond the
window the block keeps working. The head's tag then comes back late by the
excess, intake stops for that long once, and the bursts behind the head leave
right after it.

The R port takes one burst every two cycles, the same as full intake, so the
cycles in which a retried head holds up release are never made up while intake
stays at full rate. The window therefore holds for a retry that finds the
bursts in flight at their fixed lifetime, which is the measured case (one
retried burst after an idle start, counted as new reads lost at intake). Under
unbroken full-rate intake each later retry, like each settle wait, stops
intake for about its skew plus round trip.

The bench run window measured 994 beats per 1,000 ``clk_core`` cycles with
skew plus retry round trip at 4.60 us and 990 at 4.69 us. The bench's
descriptor lead of 12 ``clk_phy`` cycles and its scheduler spacing add about
3.5 cycles to the table above, so at 4.69 us the head's tag comes back about
22 cycles late, ``sched_free_tags`` stays at 0 for 20 cycles and intake loses
10 new reads once. That meets the goal of 990 at 4.69 us with no read to
spare. The run record ``runs/window.rst`` gives the changes that were tried.

The settle wait lies outside this window. Under continuous traffic a head
that waits for its channel keeps its tag until every tag is in use and the
scheduler stops (section Settle wait). Intake then stays stopped until that
channel's valid run has ended after its last burst and the head has been
read again and released, so under continuous traffic each burst with an
uncorrectable copy stops intake once.

Release latency
---------------

We count from the ``clk_phy`` edge that captures the last beat pair of the
later copy into the pin register to RVALID of that burst's first beat, with
clean copies and no earlier burst pending. The limit is 14 ``clk_core``
cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Stage
     - clk_core cycles
     - Source
   * - Gearbox select and slice capture register at the next ``clk_core``
       edge. The READ, issued on the half-0 arrival one cycle earlier, is in
       the command register from the same edge.
     - 1
     - gearbox, slice, control and sequencer RTL
   * - Slice SRAM read of beat k and its output register
     - 2
     - slice RTL
   * - Decode register
     - 1
     - slice RTL
   * - Compare and re-encode of beat k
     - 1
     - slice RTL
   * - Compare and re-encode of beat k+4, one cycle behind
     - 1
     - slice RTL
   * - FIFO entry and head register
     - 1
     - slice RTL
   * - Pop raised ahead of the head, AXI output register
     - 1
     - sequencer and AXI output RTL
   * - Total
     - 8
     -

The bench run latency measured 8 cycles over 16 isolated bursts on the RTL,
as the table gives, against the limit of 14. The ID lookup in the
descriptor SRAM runs beside the slice pipeline and is ready four cycles
before the head.

Ordering rules
--------------

Tags
~~~~

* Tags are allocated in order. The k-th new read after a reset gets tag
  k mod ``TRACKED_BURSTS``, and after a resync allocation continues from the
  next tag in order.
* Bursts are released in tag order and tags are freed in order. A tag and its
  SRAM slots are freed when the burst's last beat and ID enter the AXI output
  stage, never earlier. A tag in retry or in read-ahead stays allocated.
* ``sched_free_tags`` starts at ``TRACKED_BURSTS`` after a reset, falls by one
  for each accepted new read and rises by one for each freed tag. It reads 0
  while ``CTRL.INTAKE_EN`` is 0, and a new read is accepted only if the count
  was at least 1 in the cycle it was presented.

Read-ahead and release
~~~~~~~~~~~~~~~~~~~~~~

* The scoreboard marks a copy as arrived in the cycle that its half-0 beat is
  in the slice capture register, and the mark being written counts at once.
  A READ issued in that cycle is in the command register when the half-1 beat
  is captured. Its beat-k word was written a cycle before, it takes both
  check bytes from the half-1 write by write-through, and its beat-k+4 word
  is written before stage 1 reads it. No READ is issued any earlier.
* A burst whose half-1 beat never comes is a short valid run, which is a
  framing error. When it ends the valid run, its resync starts in the cycle
  in which a READ issued on the half-0 beat reaches the slices or the cycle
  before, and the flush drops that READ's FIFO entry before it can leave. A
  copy cut short inside a run is framed with the next burst's beats and
  faults only where the run ends (Slice log, Log rule). The
  READ passes the slices' decoders and vote on the new beat k and the
  previous owner's beat-k+4 word and check bytes, but its log record is
  still held when the flush comes (Slice log, below), so no slice log
  changes. No word of the burst leaves.
* The sequencer issues READ for the tag at the read pointer when both copies
  have arrived, fewer than four bursts are outstanding in the FIFOs and no
  command was issued in the cycle before. The AXI ID and the retry address
  of every READ are looked up in the descriptor SRAM and queued beside the
  FIFOs, four deep.
* Release happens when every slice's FIFO head is valid. If all four verdicts
  are CLEAN, CORRECTED, ECC_SETTLED or VOTED, the burst leaves with OKAY,
  after a settle wait where an ECC_SETTLED word needs one (below). The two
  words are popped one a cycle while the AXI output has room.
* A burst waiting for RREADY is not subject to the deadline, because the
  deadline watches only missing copies.

Retry
~~~~~

Only the burst at the release pointer is ever retried. A RETRY verdict on the
head stops read-ahead. In the cycle of the verdict, or later if a command was
issued in the cycle before or the retry port still holds a request that the
scheduler has not taken, the sequencer issues a LOAD of the head's two copies
into retry slot 0, clears the head's arrival bits, re-stamps it, counts the
retry and sends a retry request with the tag, the head's address from the ID
queue and the current epoch.

The LOAD command and the request leave their registers in the same cycle,
and the LOAD reads the head's words in that cycle and the next. A retried
copy needs the handshake, its descriptor lead of 8 ``clk_phy`` cycles, the
capture and its SRAM write, so it reaches an SRAM at least four cycles after
the LOAD has read the last word, and it never overwrites a word that the LOAD
still needs. The sequencer then waits until
all four slices report the LOAD done. The LOAD is the last command in the
pipeline, so the pipeline is empty by then, and all four FIFOs are flushed.
Younger read-ahead results are discarded and read again later, and their tags
stay allocated.

The flush also drops every entry of the ID queue behind the head. The head's
entry stays for the vote result and holds the address while the retry lasts.

When both retried copies are in, the slices VOTE and vote each bit over the
four copies in both slots. LOAD writes slot 0, the first VOTE writes slot 1,
and every later VOTE writes the slot that was not written last, so each vote
uses the two latest reads. Read-ahead resumes behind the VOTE at the head
plus one, so the bursts behind a voted head leave right after it. All four
VOTED releases the burst with OKAY. Any SPLIT asks for another retry while
the burst's retry count is below ``RETRY_LIMIT``. That retry sends its
request as the first one did, without a LOAD, and flushes the FIFOs, which
drops the read-ahead behind the vote, after seven cycles with no command.
``RETRY_LIMIT`` counts retry requests, so with the reset value of 3 a burst
gets at most three, and a SPLIT after the last one releases it with SLVERR and
the voted data.

A RETRY verdict on a read-ahead burst is discarded with the flush. That burst
is read again when it reaches the head.

Slice log
~~~~~~~~~

Each slice logs its READ and VOTE entries in ``SLICE_ECC``, ``SLICE_VOTE``
and ``SLICE_LAST``. An entry's record holds the classes of its four copies,
its verdict, its tag and the syndrome of its last word with a copy that is
not clean. A VOTE's record counts the classes of its new pair's copies,
both words on both channels, as a READ counts its own. The record is made
when the entry is written into the FIFO, and nothing is logged for a command
that a flush drops before that.

* A VOTE's record is committed in the cycle after its entry is written. A
  flush never drops it.
* A READ's record is held. It is committed in the first cycle in which the
  next READ or VOTE entry is written, its own second word is popped, or seven
  cycles have passed since its own entry was written. A flush in any of
  these cycles, the one that would commit it included, drops it, and the
  READ then changes no slice log.
* A committed record counts in the log ports from the next cycle. With a
  command in cycle t and its entry written at the end of t+5, a VOTE's counts
  show in t+7, and a READ's in the cycle after its second word is popped, at
  the latest in t+13. A burst's counts so show before its last beat leaves
  the AXI port, also when a resync starts after its first beat has been
  pushed (Log rule, below). An AXI4-Lite read returns the log ports as they
  stand in the ``clk_core`` cycle that ends at the ``clk_cfg`` edge which
  loads its response, so no read, in the cycle of a flush or at any other
  time, shows a dropped READ.

Log rule
^^^^^^^^

Release 1.6 makes the logs keep one rule against the R port, ``IRQ_STATUS``
and the counters, for every burst:

   Every beat that leaves the R port with its data was decoded by a READ or
   VOTE entry that every slice logs, and that entry's counts show in the log
   ports before the burst's last beat leaves the AXI port. No slice logs an
   entry that decoded a copy cut short at the end of its valid run.

The rule has two halves. The first says that no data leaves unlogged: every
burst released with data (OKAY, SLVERR after the retry limit or SLVERR for a
descriptor parity error) has the entry that released it in every log. The
second says that no log counts a decode of a short copy, or of a word that
a short copy left mixed with the previous owner's.

What the rule does not say:

* A burst whose data never leaves may still have logged entries: a READ
  that found a RETRY, the VOTEs of its retries and read-ahead entries
  committed by a later entry stay logged when a later resync ends the burst
  with SLVERR and zero data. A slice cannot tell which of its entries' words
  will leave. Holding every record until then would need a record per FIFO
  entry and a commit signal from the top, a change to the slice ports and
  the slice's layout that this release does not make.
* A copy that loses beats inside a valid run, with the next burst right
  behind it, is framed as a whole burst whose half-1 holds the next read's
  beats, and the framing error shows only where the run ends. READs and
  VOTEs of such misframed copies, and of every copy behind a lost burst,
  are logged until the resync (RV-23). The sequencer cannot tell them from
  whole copies.

From the rule, for ``IRQ_STATUS`` and the counters, counted since the last
core reset:

* ``IRQ_STATUS.UNCORRECTABLE`` is set when a burst's first beat is pushed
  into the AXI output stage and any copy of the entry that releases it, both
  words on both channels, is uncorrectable. That entry is logged, so the
  ``SLICE_ECC`` uncorrectable count of a slice with that copy has counted it
  before the burst's last beat leaves the AXI port. A register read made
  after that handshake sees both.
* Each retry request (``IRQ_STATUS.RETRY``, ``CNT_RETRIES``) is started by a
  RETRY verdict of the head's READ or a SPLIT of a VOTE. That entry is
  committed before the retry's flush, and a resync after the request cannot
  drop it, so at least one slice's ``SLICE_VOTE`` counts the verdict behind
  every retry request, at the latest in t+13 for a READ issued in t.
  ``SLICE_VOTE`` may count more, because read-ahead RETRY verdicts are
  logged too.
* ``CNT_BURSTS`` counts every burst released, those that a resync ends blank
  included, and ``CNT_SLVERR`` counts the blank ones among the rest. No
  counter gives the bursts that left with data alone.
* ``SLICE_LAST`` names the tag of the last logged entry that was not CLEAN,
  so it never names a burst through a copy cut short at the end of its run.

Cases
^^^^^

Every flush comes after the read pipeline is empty (seven cycles with no
command, or the LOAD's ``load_done``). A resync that starts while a VOTE,
the last command, is in the pipeline raises one more flush before that
(below); the flush after seven quiet cycles follows and finds the FIFOs
empty. So only the last entry before a flush can still be held. With a
command in cycle t, its entry is written at the end of t+5. A READ's record
is committed at the latest in t+12 (its seventh cycle), a VOTE's in t+6,
and a committed record counts in the log ports from the next cycle. With an
event in ``clk_core`` cycle c, ``IRQ_STATUS`` changes at the end of c+1 or
c+2, and ``CNT_*`` at the end of c+3 or c+4.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Outcome in every slice log
     - Data at the R port
   * - Clean or corrected burst released in order
     - READ committed at its second word's pop or by the next entry, counts
       from the next cycle.
     - both beats, OKAY
   * - Short valid run of a new read at the end of its run (LF-24)
     - The resync starts in the READ's cycle or the next, and the flush
       comes nine cycles after the READ, four after its entry: the READ is
       dropped. Entries before it were committed by it and stay logged.
     - none; SLVERR, zero data
   * - Short retried copy on the later channel at the end of its run
       (RV-12)
     - The VOTE issued on its half-0 beat is the last command and in the
       pipeline when the resync starts, in the VOTE's cycle or the next. The
       resync raises a flush two cycles after it starts, before the VOTE's
       entry is written, so no slice logs the VOTE. The READ whose RETRY
       started the retry and the SPLIT VOTEs before it stay logged.
     - none; SLVERR, zero data
   * - Resync (forced, deadline, protocol) starting while a VOTE on whole
       copies is the last command and in the pipeline: in the cycle the VOTE
       reaches the slices or the three after
     - The flush two cycles after the resync starts drops the VOTE; nothing
       is logged for it.
     - none; SLVERR, zero data
   * - Resync starting later than that after a VOTE, or once a read-ahead
       READ has followed it
     - The VOTE is committed in t+6 and stays logged.
     - both beats if the voted burst has left before the resync starts,
       the next row if its first beat is pushed in that cycle, else none
   * - Resync starting in the cycle in which a head's first word is popped,
       pushed or not, or while a burst's second beat waits for room (RV-13)
     - The sequencer pops the second word in the cycle after the resync
       starts, ahead of the flush, and does not push it. That pop commits
       the entry's READ record if it is still held (a VOTE's is committed
       already), and its counts show from the cycle after. A head that was
       held for a retry or a settle wait is logged in the same way.
     - a first beat pushed keeps its data and response; the second beat
       leaves blank with SLVERR
   * - Resync for any other cause, no word of the head popped
     - Entries before the last stay logged. The last is dropped if the
       flush comes in t+12 or earlier; a resync flush and a settle flush can
       land in t+12 itself. Otherwise it is committed by age and stays
       logged.
     - none; SLVERR, zero data
   * - Retry of a RETRY head
     - The LOAD is issued at least two cycles after the head's entry and the
       flush follows six cycles after the LOAD, so the head's READ is
       committed, by the next entry or in its seventh cycle, and its RETRY
       is logged. ``SLICE_VOTE`` need not equal ``CNT_RETRIES``, because a
       RETRY verdict of a read-ahead burst can be logged too.
     - none yet
   * - Read-ahead behind a retried head
     - Every read-ahead entry but the last is committed by the entry after
       it; the last is dropped when the flush comes within seven cycles of
       its entry, which it does when the LOAD follows it at once. The burst
       is logged again when it is read at the head.
     - later, from the new READ
   * - Retry after a SPLIT
     - The VOTE is committed in t+6, before the retry's flush seven cycles
       with no command later, so the SPLIT and its decodes are logged. The
       last read-ahead entry behind the VOTE is dropped as above.
     - none yet
   * - SPLIT after the last retry, or VOTED
     - The VOTE is committed in t+6 and counts from t+7, when the second
       beat is pushed at the earliest.
     - both beats, the voted data; SLVERR or OKAY
   * - Settle wait
     - The flush comes nine cycles after the last command or two cycles
       after the head shows, whichever is later. If the head's first READ is
       the last entry and the flush comes in t+12 or earlier, it is dropped
       and only the second READ is logged. If read-ahead followed it, or the
       head shows eleven or more cycles after its READ (behind RREADY or
       three bursts), both READs are logged.
     - both beats, from the second READ
   * - Resync during a retry or a settle wait
     - Entries logged before it stay logged (the RETRY READ, SPLIT VOTEs, a
       settle wait's first READ when committed); a VOTE in the pipeline is
       dropped as above.
     - none; SLVERR, zero data
   * - Flush in the cycle that would commit a held record (RV-16)
     - Dropped. Only the resync and settle flushes can land there, in t+12.
     - as its cause

The rule holds in every row: the rows with data log the entry whose words
left, and no logged entry decoded a copy cut short at the end of its run,
since such a copy starts its resync in the cycle its READ or VOTE reaches
the slices or the cycle before, which drops that command before its record
can be committed. A VOTE is still never dropped by a retry's flush, so that
the SPLIT that starts another retry is logged. Finishing the burst of the
RV-13 row with its data instead of a blank beat would change the AXI output
stage, which this release keeps as it is.

Settle wait
~~~~~~~~~~~

An ECC_SETTLED word rests on one copy, and one copy cannot show that its
channel is framed correctly. A channel that has lost a burst frames every
later burst one place early, so its copy of a read is the next read's data.
As long as reads keep coming inside the deadline, the missing burst is not
found, because each stamp's place is filled in time by the next burst. An
uncorrectable word on the other channel would then release the next read's
word with OKAY.

The head therefore leaves with an ECC_SETTLED word only once the channel
whose copy that word takes has started a burst for every descriptor accepted
so far and its valid run has ended on a burst boundary. A channel that has
lost a burst never gets there before the resync.

For this check a channel owes a burst while framing's burst count is behind
the descriptor count, while its valid run is open, and for two ``clk_phy``
cycles after its run has ended on a burst boundary. A run that ends off a
burst boundary is a framing error, which reaches the sequencer at least one
``clk_core`` cycle before the run's end could release the head. A word of a
copy misframed by a loss of one to three cycles inside a run therefore never
leaves with OKAY: the head waits and the resync ends it with SLVERR.

* The check is made while the head shows its first word. When the channel
  still owes a burst, the first word is not pushed, and the sequencer stops
  read-ahead, waits for seven cycles with no command, which leaves the read
  pipeline empty, and flushes the FIFOs. The head's ID entry stays. No READ
  is issued while the head waits.
* Once that channel owes no burst, the sequencer issues READ for the head
  again and releases it, whatever the channel owes by then. The wait ends
  with that READ, and read-ahead resumes behind it at the head plus one, as
  it does behind a VOTE. No retry request is sent, ``STATUS`` shows no retry,
  and the logs count the second READ (Slice log, above).
* A head that also has a RETRY verdict is retried instead. The VOTE replaces
  its words in every slice, so it needs no settle wait.
* Under continuous traffic the wait can last until every tag is in use and
  the scheduler stops, about ``TRACKED_BURSTS`` descriptors, and then for the
  run's last burst and two cycles more, which is negligible beside the wait
  itself. Only a burst with an uncorrectable copy pays it.
* After a loss the deadline of the missing new read ends the head with
  SLVERR in the resync. If the channel has framed every new read and only a
  retried read's burst is owed, which is how a loss behind an old-epoch
  retried read shows, the wait itself gets a deadline of ``DEADLINE`` units
  and then starts a resync.

Counting new reads alone is not enough. The message model found a loss
followed by an old-epoch retried read, whose burst took the lost read's
place, so that every new read was counted in while the channel was still one
place early.

Epochs
~~~~~~

The epoch is a 3-bit counter that only the block reset clears. It counts up at
the start of every resync and at the end of every core reset. The block reset
includes a core reset, whose end counts the epoch up, so after the block reset
the epoch reads 1. A retry request carries the epoch, and the scheduler
returns it with the retried read's descriptor. A retried read from an older
epoch is framed, so it keeps its place in both channel streams, but its data
is dropped. A retried read of the current epoch that answers no outstanding
request (a wrong tag, or a second retried read for one request) is a protocol
error and starts a resync. The scheduler must send or drop an accepted retry
no later than the third epoch after the one in which it took the request, so
that such reads fit beside the current retried read in the four-entry retry
insertion queue. The counter wraps after eight.

Loss of lockstep and resync
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A resync starts on any of these:

* a tracked burst with a copy missing whose stamp is ``DEADLINE`` units old,
  a retry whose copies are missing ``DEADLINE`` units after its request, or a
  settle wait whose channel has owed only a retried read's burst for
  ``DEADLINE`` units (the deadline)
* a framing error on either channel, which is a valid run that is not a
  multiple of four cycles or a burst with no descriptor ahead of it
* a protocol error, which is an overflow of the retry insertion queue, a
  current-epoch retried read that answers no outstanding retry request, or a
  new read presented while ``sched_free_tags`` is 0
* a write of 1 to ``CTRL.FORCE_RESYNC``

The block then counts the epoch up, closes intake, withdraws a retry request
that was not taken, and drops PHY arrivals for the drain interval, which
lasts one unit of the tick more than the highest ``DEADLINE`` that the field
has held since it last held one value unchanged for 32 unit boundaries, or
since the last core or block reset. If the head's first word is popped in
the cycle the resync starts,
or a burst's first beat has been pushed and its second has not, the second
word is popped in the next cycle, which commits its log record, but not
pushed. If the last command was a VOTE that reached the slices in the cycle
the resync starts or the three before, the slices are flushed two cycles
after the resync starts (Slice log, Log rule). The block flushes the slices
after seven cycles with no command and ends every tracked burst that has
not reached the AXI output stage with SLVERR, in order, with its own ID and
zero data. Both
channels' framing is then realigned to the allocation pointer, the retry
insertion queue is cleared, the event is logged and
``IRQ_STATUS.LOCKSTEP`` is set. Intake reopens once the drain interval has
passed and every tracked burst has been ended. Because every copy arrives
within the ``DEADLINE`` that was in force when its read was stamped, the
drain covers every read that was issued before the resync, also after a
write lowers ``DEADLINE`` or the cfg reset returns it to 12.

The sequencer keeps that highest value in a register of its own, which the
core reset and the block reset clear. The deadline check itself reads the
field as it stands, so lowering it can start a resync at once.

The deadline is counted in units of 64 core cycles from a free-running tick,
so it fires between (``DEADLINE``-1) x 64 + 1 and ``DEADLINE`` x 64 cycles after
the stamp. With the reset value of 12 it fires after 705 to 768 cycles (6.5
to 7.1 us). Note that the floor of 8 fires after 449 to 512 cycles (4.16 to
4.74 us), which is less than the 4.7 us allowed for skew plus a retry round
trip. The register should be set to 9 or more where the system uses the whole
window.

Error checking
--------------

SEC-DED code
~~~~~~~~~~~~

The code is an extended Hamming (72,64) code:

* Codeword positions 1 to 71 carry the Hamming code, and an overall parity bit
  comes on top. Check bit c\ :sub:`j` (j = 0 to 6) sits at position 2\ :sup:`j`.
  Data bit i (0 to 63) sits at the i-th position, in ascending order, of the
  positions 3 to 71 that are not powers of two. So data bit 0 is at position
  3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9, and bit 63 at 71.
* c\ :sub:`j` is the XOR of the data bits whose position has bit j set.
  c\ :sub:`7` is the XOR of all 64 data bits and c\ :sub:`0` to c\ :sub:`6`.
* The check byte is {c\ :sub:`7`, ..., c\ :sub:`0`}, and a beat is
  {check byte, data}.

Decoding computes the 7-bit syndrome s over positions 1 to 71 and the parity p
over all 72 bits:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Syndrome and parity
     - Class
     - Corrected word
   * - s = 0, p = 0
     - 0 CLEAN
     - data as read
   * - p = 1, s = 0 or s a position from 1 to 71
     - 1 CORRECTED
     - bit at position s flipped (s = 0 means c\ :sub:`7`)
   * - p = 0, s not 0
     - 2 UNCORRECTABLE
     - data as read
   * - p = 1, s above 71
     - 2 UNCORRECTABLE
     - data as read

Reference vectors for the encoder:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Data
     - Check byte
   * - 0x0000000000000000
     - 0x00
   * - 0x0000000000000001
     - 0x83
   * - 0x8000000000000000
     - 0xC7
   * - 0x0123456789ABCDEF
     - 0x9C
   * - 0xFFFFFFFFFFFFFFFF
     - 0xFF

Compare and vote
~~~~~~~~~~~~~~~~

Per word, a READ compares the two decoded copies:

* Neither copy uncorrectable and the corrected words equal gives CLEAN if both
  are clean and CORRECTED otherwise. Different corrected words give RETRY.
* Exactly one copy uncorrectable gives the other copy's corrected word with
  ECC_SETTLED. The burst may then need a settle wait before it leaves.
* Both copies uncorrectable gives RETRY.

A slice's verdict for the burst is the higher of its two words' verdicts in
the order RETRY, ECC_SETTLED, CORRECTED, CLEAN. A VOTE votes on the corrected
words of the four copies in both retry slots and settles each bit by three
or four agreeing copies. A two-two split on any bit of either word gives
SPLIT, otherwise VOTED. The output word
is the bitwise majority, and on a split bit it takes the new pair's channel A
bit. Voted words are re-encoded before they leave. Verdict codes are 0 CLEAN,
1 CORRECTED, 2 ECC_SETTLED, 3 RETRY, 4 VOTED and 5 SPLIT.

A parity error in the descriptor SRAM (on the ID or on the retry address)
ends the burst with SLVERR and its data, and is logged as an SLVERR.

Where requests meet
-------------------

Several requests can reach one entry, register or port in the same cycle. The
outcome in each case is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read and held write on one SRAM in the same cycle
     - The read wins. The write waits one cycle in the hold register, and
       never more than one write waits.
   * - Read of an SRAM address whose write is waiting or due in that cycle
     - The write goes ahead in the read's cycle and the read takes the new
       word by write-through, so a read may follow the last beat of its burst
       at once. Every READ issued on the arrival of the later copy takes that
       copy's check bytes in this way.
   * - Arrivals on both channels in one cycle
     - Both are recorded. The scoreboard has one arrival write port per
       channel.
   * - Arrival mark and clear of one entry in one cycle
     - The mark wins, since a clear (a free, or the head going into retry)
       always comes before the arrivals that it waits for.
   * - New-read descriptor and retry request in the same cycle
     - Independent. The descriptor is taken by intake and the request is
       held on the retry port until ``sched_retry_ready``.
   * - Retried-read descriptor with no free tag
     - Accepted while ``sched_desc_open`` is 1. A retried read needs no free
       tag.
   * - New-read descriptor while ``sched_desc_open`` is 0
     - Ignored. The scheduler must not present it.
   * - Retry in flight that reaches its deadline
     - Loss of lockstep. The burst ends with SLVERR in the resync with every
       other tracked burst.
   * - Copy arriving in the cycle its deadline fires
     - The deadline wins over a copy that arrives up to four ``clk_core``
       cycles before the resync starts, because the arrival and the check
       are each registered and both channels share one stamp read port. The
       resync drops the copy.
   * - RETRY verdict on the head while RREADY is low
     - The retry goes ahead. Only the final release waits for room in the
       output stage.
   * - RREADY low for a long time
     - Release stops when the skid buffer is full, tags stop being freed and
       the scheduler runs out of free tags. No deadline fires for bursts
       whose copies are in.
   * - Resync while a retry request is not yet taken
     - The request is withdrawn (``sched_retry_valid`` falls without a
       handshake).
   * - Resync after the scheduler took a retry request
     - The retried read returns with the old epoch and its data is dropped.
   * - Register write during traffic
     - Takes effect from the next ``clk_cfg`` edge. A ``DEADLINE`` change
       applies to every stamp from then on, so lowering it can start a
       resync at once. The drain of a resync still covers the reads stamped
       under a higher value (section Loss of lockstep and resync). A
       ``RETRY_LIMIT`` change applies at the next SPLIT.
   * - ``CTRL.INTAKE_EN`` cleared while a new read is presented
     - The new read is accepted if and only if ``sched_desc_open`` was 1 and
       ``sched_free_tags`` was at least 1 in the cycle it was presented.
   * - ``CTRL.INTAKE_EN`` at 0 while a retry is outstanding
     - The retried read is accepted, because ``INTAKE_EN`` closes intake to
       new reads only.
   * - New read presented while ``sched_free_tags`` is 0
     - Refused, logged as a protocol error, and a resync starts.
   * - Second retried read for one retry request
     - A protocol error, since the first one answered the request.
   * - Framing errors on both channels in one cycle
     - Both are reported, channel A first, one ``clk_core`` cycle apart.
       Channel A's report starts the resync, and channel B's falls in the
       resync and is ignored. ``ERR_LOG`` keeps channel A's entry, kind 4.
   * - A fault, a deadline or ``CTRL.FORCE_RESYNC`` while a resync runs
     - Ignored and not logged, because the drain and the realignment clear
       its cause.
   * - ``IRQ_STATUS`` write of 1 in the cycle that the same event sets the bit
     - The bit stays set, so no event is lost.
   * - AXI4-Lite read and write of one register in the same cycle
     - The read returns the value from before the write.
   * - Two logged events in one ``clk_cfg`` cycle
     - ``ERR_LOG`` keeps the later one. Both are counted.
   * - Register read while a counter changes
     - The read returns the value at the ``clk_cfg`` edge that samples it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - Clock
     - Source
     - Period
     - Setup and hold uncertainty
   * - ``clk_phy``
     - port, south edge, from the chip PLL through the PHY
     - 4.6296 ns
     - 140 and 50 ps
   * - ``clk_core``
     - ``clk_phy`` divided by 2 on the block
     - 9.2592 ns
     - 280 and 50 ps
   * - ``clk_cfg``
     - ``clk_phy`` divided by 4 on the block
     - 18.5185 ns
     - 550 and 50 ps
   * - ``scan_clk``
     - port, west edge, shift mode only
     - 40 ns
     - 550 and 50 ps

Setup is timed at the slow corner (1.08 V, 125 C) and hold at both the slow
and the fast corner (1.32 V, -40 C), with 5% on-chip variation. The kit
characterizes its SRAMs' fast view at -55 C rather than -40 C, and we use that
view at the fast corner as it is.

The divider is a two-bit counter at the clock root. It drives the enables of
the ``clk_core`` and ``clk_cfg`` clock gates. A second ``clk_core`` gate with
the same enable clocks the four slices, so that their branch can be timed
against the gearbox apart from the top's own ``clk_core`` registers, and a
gate of the same cell, always open, starts the ``clk_phy`` branch. All four
branches therefore begin behind equal delays. The ``clk_core`` gate is enabled in every other
``clk_phy`` cycle and the ``clk_cfg`` gate in every fourth. Every rising edge
of ``clk_core`` and ``clk_cfg`` is therefore a rising edge of ``clk_phy``, and
the high phase is one ``clk_phy`` high phase (2.31 ns, well above the SRAM's
0.4 ns minimum pulse). The generated clocks are declared on the gate outputs
with their edges. ``clk_core_out`` and ``clk_cfg_out`` are taps of the two
gated trees buffered to the north edge.

The divider's registers are clocked from the root net itself, ahead of the
trees, and have no data path to any register below them. They have
their own synchronizer of ``rst_phy_n`` (section Resets). Before this design
the counter was a register of the ``clk_phy`` tree that also gave the logic
its phase, and it had to be clocked ahead of the tree after the tree was
built: on ``top_route_34`` it set the launch-to-capture figure at 0.496 ns
against 0.5 ns and the ``clk_phy`` skew, and its place depended on each
tree's draw.

The ``clk_phy`` logic takes the phase from the divided clocks instead. A
register on ``clk_core`` toggles at every ``clk_core`` edge and another on
``clk_cfg`` at every ``clk_cfg`` edge, and ``clk_phy`` registers sample both.
A toggle that differs from its sample has moved at the edge that began the
current ``clk_phy`` cycle. This gives three signals:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Meaning, in every cycle while the block reset is released
   * - ``core_first``
     - this ``clk_phy`` cycle began on a ``clk_core`` edge (toggle against
       sample, no register between)
   * - ``cfg_last``
     - this ``clk_phy`` cycle ends on a ``clk_cfg`` edge, registered from a
       cycle that began on a ``clk_core`` edge without a ``clk_cfg`` edge
   * - ``core_phase_cfg``
     - the ``clk_core`` cycle now ending ends on a ``clk_cfg`` edge; it changes
       only at ``clk_phy`` edges between ``clk_core`` edges

``cfg_last`` relies on the divider's first ``clk_core`` edge after a block
reset not being a ``clk_cfg`` edge, which the counter's reset value of 0
gives. The toggles are cleared by the block reset, and the divider's first
``clk_core`` edge comes two or three ``clk_phy`` edges after the block reset
is released, so the phase registers see every edge from the first. The testbench checks all three signals against
the clock edges in every cycle when it is built with its phase checker.

One clock mux at the root selects ``scan_clk`` instead of ``clk_phy`` when
``scan_mode`` is 1, and every gate at the root is then forced open. There are two
modes:

* ``func``, with ``scan_mode`` at 0 and every clock as in the table
* ``shift``, with ``scan_mode`` and ``scan_en`` at 1 and every flop and SRAM on
  ``scan_clk`` through the functional trees

All paths between ``clk_phy``, ``clk_core`` and ``clk_cfg`` are synchronous and
timed, and there is no multicycle or false path between them. The crossing
rules are these:

* A ``clk_phy`` register read by ``clk_core`` logic is launched one ``clk_phy``
  cycle before the capturing ``clk_core`` edge, and every ``clk_phy`` event is
  seen by ``clk_core`` logic exactly once.
* A ``clk_core`` register is stable for two ``clk_phy`` cycles, and
  ``clk_phy`` logic counts a ``clk_core`` pulse once by qualifying it with
  ``core_first``.
* ``clk_core`` and ``clk_cfg`` follow the same rules, with ``clk_cfg`` edges a
  subset of ``clk_core`` edges. Configuration fields drive ``clk_phy`` and
  ``clk_core`` logic directly over paths timed at one cycle of the
  capturing clock (one ``clk_phy`` cycle into ``clk_phy`` logic, one
  ``clk_core`` cycle into ``clk_core`` logic).
* No clock gate takes its enable from a register of another clock. A gate's
  latch captures the enable at the gate's clock pin, which is reached
  earlier than the registers of its tree, so such a pair would exceed the
  launch-to-capture limit. The divider's gates at the root take their
  enables from the root registers, on the root net.

The last rule shapes three places where a gate once stood:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - How they load
   * - Gearbox burst control (valid, half, tag and select of each channel)
     - ``clk_phy`` enable flops, loaded when ``core_first`` is 1. The burst
       control therefore changes only at the end of the first ``clk_phy``
       cycle of a ``clk_core`` cycle, one ``clk_phy`` cycle before the slice
       captures it.
   * - Retry port payload (tag, address, epoch)
     - ``clk_phy`` enable flops, loaded on a push qualified by ``core_first``
       and cleared by ``port_clear``.
   * - Slice capture register (half, tag and beat of each channel)
     - Loaded at every ``clk_core`` edge, whether the beat is valid or not,
       since only the 2:1 select may stand in front of it. Every register
       load and SRAM write enable that uses it is qualified by the captured
       valid bit. In other cycles the SRAM address and data pins follow it
       while the SRAM is idle or reads another word.

The other gates take their enables from their own clock: the PHY capture's
delayed copies (``clk_phy``, from the pin valid register), the intake's
allocation register (``clk_phy``), the scoreboard's stamp registers
(``clk_core``) and every gate in a slice (``clk_core``).

Resets
------

The three reset pins are active low and sit on the west edge. Each passes
through a two-flop synchronizer in its own domain, and the synchronized
resets drive the asynchronous reset pins of the flops, except those of the
scheduler and AXI R port registers (below). The core and cfg
resets are asserted and released on an edge of their own clock. The block
reset is asserted only at a ``clk_phy`` edge that is also a ``clk_cfg`` edge,
so the flops of every domain see it just after their own edge, and both
clock gates close after a whole pulse. It is released at a ``clk_phy``
edge. At power-up, before the phase registers have ever been reset, it is
asserted after four low samples whatever they show.

The divider at the clock root samples ``rst_phy_n`` through its own
synchronizer, clocked ahead of the tree, and follows the same rule: it stops
after the first ``clk_cfg`` edge that its synchronizer sees low, so that edge
is the last of ``clk_core`` and ``clk_cfg``, and after four low samples at
power-up. The root samples the pin at the same ``clk_phy`` edge as the block
reset's synchronizer or one edge later, never earlier, because its clock
arrives before the tree's. The block reset has therefore acted by the last
divided edge. When the two see the pin on different edges and a ``clk_cfg``
edge falls between them, the divided clocks run one more ``clk_cfg`` period,
four ``clk_phy`` cycles, with every domain already in reset. Counting the
edge at which the root first samples the pin high as the first, the divider
runs from the third edge, and its first ``clk_core`` edge is the fifth and
its first ``clk_cfg`` edge the seventh. That is at least two edges after the
block reset is released.

The core and cfg resets pass through one more register after their
synchronizers. Their synchronizers have no reset and their clocks stop
during the block reset, so after it each of them is ignored for the first
two edges of its clock, and the core and cfg domains stay in reset for at
least three of their own edges. In shift mode ``scan_mode`` holds
every internal reset inactive. Every port refuses transfers while the logic
behind it is in reset.

The scheduler and AXI R port registers are cleared synchronously while the
next state of the core release register or of the block reset register is
low, so every change at those ports follows a clock edge over a path that the
timer checks against the output budget. The AXI R registers also take the
block reset as an asynchronous clear, for power-up, when ``clk_core`` can stop
before any of its edges has seen the block reset. At any later block reset the
synchronous clear has already acted at the assertion edge, so the asynchronous
clear moves no pin (Sokoto-LRC design review, RV-1).
With an asynchronous clear the AXI R outputs changed up to 1.8 ns past their
budget in the gate-level sweep on ``top_route_17``, because the timer does not
follow a clear from a reset pin to the output (Sokoto-LRC design review,
LF-16).

* The AXI R registers clear at the ``clk_core`` edge at which the core
  domain enters reset. For the block reset this is the edge at which it is
  asserted, the last one before ``clk_core`` stops or one period before
  it, so the R outputs are 0 while the clock is stopped and when it
  returns. RVALID stays 0 until the first beat after the reset, while the
  other R outputs may change once the reset has ended, because the empty
  output stage loads whatever the release logic offers.
* The scheduler registers run on ``clk_phy`` and clear one ``clk_phy`` cycle
  before the core domain enters reset, or at the edge at which the block
  reset is asserted.
* Both groups leave the clear as they entered it, the AXI R registers at
  the edge at which the release register is set and the scheduler
  registers one ``clk_phy`` cycle before. Intake keeps ``sched_desc_open``
  at 0 until the epoch has advanced, and no beat reaches the R port before
  the sequencer has left reset.
* ``scan_mode`` does not hold the clear off. In shift the scan enable
  already selects the scan input of every flop, and in capture the clear is
  ordinary logic for the test patterns.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - What it clears and what the other domains see
     - Minimum length
   * - ``rst_phy_n``
     - Every domain, since the core and cfg resets are combined with it.
       It acts at a ``clk_cfg`` edge, one of ``clk_phy`` edges 3 to 6 when
       the first edge that samples the pin low is edge 1. The divider is held from that edge or the
       next ``clk_cfg`` edge, so ``clk_core``, ``clk_cfg`` and the forwarded
       clocks stop together after a whole pulse. The epoch goes to 0.
     - 8 ``clk_phy`` cycles (37.1 ns) with ``clk_phy`` running
   * - ``rst_core_n``
     - The whole tracked-burst state as one unit: scoreboard, sequencer,
       descriptor intake, framing counters, retry insertion queue, gearbox
       control, retry request port, AXI R output, slices and event counters.
       While it is asserted, ``sched_desc_open``, ``sched_retry_valid`` and
       ``axi_rvalid`` are 0 and framing drops every PHY arrival. Register fields
       keep their values and the counters read 0. ``STATUS`` reads 0, its
       epoch included. The epoch itself is kept and counts up when the reset
       ends.
     - 2,048 ``clk_core`` cycles (19.0 us)
   * - ``rst_cfg_n``
     - Register fields return to their reset values, ``ERR_LOG`` and the
       interrupt state are cleared and the AXI4-Lite port goes idle.
       ``clk_phy`` and ``clk_core`` logic see the reset values from the next
       ``clk_cfg`` edge on, and traffic goes on under them.
     - 4 ``clk_cfg`` cycles (74.1 ns)

The minimum lengths are derived as follows.

* ``rst_phy_n`` clears every flop directly, so no pipeline has to drain. We
  count the first ``clk_phy`` edge that samples the pin low as edge 1. The
  synchronizer output is low after edge 2, and the block reset is asserted
  at the first ``clk_cfg`` edge from edge 3 on, which is one of edges 3 to 6.
  The divider stops there, or at the next ``clk_cfg`` edge when the root
  saw the pin one edge later. When the pin is sampled high again, the reset
  is released at the third ``clk_phy`` edge, counting the sampling edge as
  the first, and the divider's first ``clk_cfg`` edge comes at the seventh
  edge from the root's own first high sample. With the pin low for 8 cycles the reset therefore
  lasts at least 5 ``clk_phy`` cycles even when it is asserted at edge 6, and
  ``clk_cfg`` has a gap of at least 5 ``clk_phy`` cycles (9 when both
  synchronizers see both pin edges together), so the AXI bridges see a whole
  gap in both forwarded clocks. A shorter pulse can end before a ``clk_cfg``
  edge has come and then resets nothing. Near that length the root and the
  block reset can also disagree, so that the divided clocks pause for one
  ``clk_cfg`` period without a block reset, or the block is reset while
  they run. Both are outside the minimum length.
* ``rst_core_n`` must outlast every read that was accepted before it, so that
  no copy of an old read lands on a new tag. A copy that is later than the
  deadline causes a loss of lockstep, so the deadline bounds the read latency
  seen by the block. The largest deadline is 31 units of 64 cycles, or 1,984
  cycles from intake. Another 64 cycles cover the three cycles of
  synchronizer and release register, the intake pipeline and the capture
  pipeline up to the point where framing drops arrivals, which gives 2,048
  cycles. A retried read that the scheduler took before the reset returns
  with the old epoch and is dropped whatever the reset's length.
* ``rst_cfg_n`` also clears its flops directly and nothing has to drain. The
  synchronizer needs the pin low over one ``clk_cfg`` edge. We take 4 cycles
  so that the internal reset lasts at least three whole ``clk_cfg`` cycles
  whatever the pin's phase, which is margin over the single edge that the
  clear needs.

Floorplan
---------

The block is a rectangle of 3,337.4 x 1,727.5 um (5.77 mm2, 1.93 to 1) with
its long edges north and south. It is laid out along the data flow from
south to north. This is the compact outline of release 1.5
(``TOP_OUTLINE=compact``). Release 1.4 used the wide outline of 3,567.4 x
1,867.3 um (6.66 mm2), which the flow still builds by default. The figures
below are those of run top_compact_1.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Size (um)
     - Contents
   * - Edge band
     - 30.24 all round
     - pins and the TopMetal2 feed
   * - South strip
     - 3,277.0 x 204.1
     - PHY and scheduler pins and registers, framing, gearbox, intake, retry
       port, clock root
   * - Slice row
     - four slices of 796.8 x 1,141.6 with channels of 24.96, 39.84 and
       24.96, from core edge to core edge
     - data storage and checking
   * - North strip
     - 3,277.0 x 321.3
     - scoreboard and the sequencer's ID queue in its lower 45%, descriptor
       SRAM, sequencer, AXI4 output, AXI4-Lite registers, forwarded clocks

The heights add up as 30.24 + 204.12 + 1,141.56 + 321.30 + 30.24 = 1,727.46
um, and the widths as 30.24 + 4 x 796.80 + 89.76 + 30.24 = 3,337.44 um.
``flow/lrc_top/size.tcl`` derives both from the slice abstract and the
settings in ``flow/flow.mk``, and stops when an edge named under Router grid is off the
router's grid.

Routing supply
~~~~~~~~~~~~~~

The slice abstract blocks Metal1 to Metal5 over the whole slice, and a slice
carries a TopMetal1 supply strap every 12.3 um. Wires along a strip can
therefore use only the strip itself, and wires between the strips only the
channels, the row ends and the TopMetal1 tracks left between the slice
straps. Global routing keeps a reserve on each layer for pin access and the
detailed router. The usable tracks per micron across the direction of travel
are:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 16 26

   * - Layer
     - Direction
     - Pitch (um)
     - Tracks per um
     - Reserve
     - Usable per um
   * - Metal2
     - north-south
     - 0.48
     - 2.08
     - 35%
     - 1.35
   * - Metal3
     - east-west
     - 0.42
     - 2.38
     - 50%
     - 1.19
   * - Metal4
     - north-south
     - 0.48
     - 2.08
     - 5%
     - 1.98
   * - Metal5
     - east-west
     - 0.42
     - 2.38
     - 5%
     - 2.26
   * - TopMetal1
     - north-south
     - 2.28
     - 0.44
     - 5%, and 2 tracks per 50 um under the top's straps
     - 0.38

Metal1 carries the rails and the cell pins and TopMetal2 carries supply
alone, so a strip offers 3.45 tracks per um of its height for east-west
wires and a channel 3.71 tracks per um of its width for north-south wires.
Over a slice only TopMetal1 is left, about 0.25 tracks per um between the
slice's straps.

Routing demand
~~~~~~~~~~~~~~

``scripts/routing_demand.py`` counts the routed wires that cross cut lines
in each region. On the wide outline (top_route_45) it gives:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Region
     - Wires
     - What they are
   * - South strip, east-west, at its middle
     - 560 (mean 235)
     - 291 nets into the slices' gearbox pins, which carry the even and odd
       halves of both PHY buses from capture and framing at the middle to
       the gearbox under each slice, and 250 of the PHY side's own logic
   * - North strip, east-west
     - 660 (mean 382)
     - scoreboard, sequencer, AXI output and registers among themselves
   * - Middle channel, north-south
     - 105
     - intake and framing to the descriptor store, scoreboard and
       sequencer, resets and the clock branches
   * - Outer channels, north-south
     - 28 and 6
     - the same, toward the ends of the north logic
   * - Row ends, north-south
     - 5 at most
     - nothing of note

The top's cells take 150,300 um2 in the south strip and 348,800 um2 in the
north strip, and the descriptor SRAM 596.5 x 118.8 um with a 20 um halo on
its pin side.

Derivation
~~~~~~~~~~

* South strip. The 560 wires at its middle need 560 / 3.45 = 162 um of
  height. The router detours around crowded gcells and the strip keeps
  7.2 um clear of the slices' south edges, so we allow about 15% more, 187
  um. The cells need only 150,300 / 0.63 / 3,277 = 73 um. The strip height
  is then set by the router's grid (below), which gives 204.12 um.
* North strip. Its 660 wires need 191 um. The control cells (348,800 um2)
  are held to the middle 2.2 mm of the strip for the clock tree's insertion
  (section Clock tree), where at 63% they need 252 um, and the descriptor
  SRAM with its halo takes a further 139 x 617 um of that span, 39 um over
  2.2 mm. That gives 291 um. At 280 um the middle channel overflowed by
  over 1,500 tracks, and at 302 um by 36 to 2,000 from run to run (below),
  so the strip is 321.3 um.
* Channels. The middle channel's 105 to 145 nets need 39 um, so it keeps
  39.84 um, the widest on the site grid under the 40 um limit. The outer
  channels' 20 to 80 nets need 22 um, and they take 24.96 um, which puts
  the middle channel on the router's grid.
* Row ends. Nothing routes there, so the row runs from core edge to core
  edge. The west pins (resets and scan) reach the strips through the edge
  band.

Router grid
~~~~~~~~~~~

The router's gcells are 7.2 um square (15 Metal2 tracks) from the die's
origin. A gcell that straddles a slice edge keeps almost none of its tracks
under the abstract. On the wide outline the gcell row at the north edge of
the slices lay 6.66 um over the slices, so the slices' output pins had 0 to
2 north-south tracks to reach them, and global routing ended 4 tracks over
there (top_route_45). The compact outline places the north edge of the
row 0.72 um (the depth of a slice pin) above a gcell boundary, so the gcell
row that holds the pins lies almost wholly in the strip, and the west edge
of the middle channel on a boundary, so the channel has five whole gcell
columns. With the rows at 3.78 um the north edge comes to 0.72 um above the
grid for a south strip of 204.12 um, or 52.92 um, with the edge band of
30.24 um. The setting of the router's grid origin is logged but not used by
the router, so the floorplan is moved instead. The strips keep no cells
within 7.2 um of a slice's north or south edge, which leaves the pins'
gcell row to the wires that reach them.

Outlines tried
~~~~~~~~~~~~~~

Each outline was placed, routed globally and routed in detail with the same
settings (run record "Area recovery: the compact top").

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 20 26

   * - Outline (um)
     - mm2
     - Strips (um)
     - Global route overflow
     - Note
   * - 3,266 x 1,610 (top_standin_1)
     - 5.26
     - 151, 261
     - 54,522
     - south strip short of tracks
   * - 3,335.5 x 1,738.8 (top_compact_a)
     - 5.80
     - 215, 321
     - 7,304
     - off the grid, north logic 2.6 mm wide
   * - 3,337.4 x 1,670.8 (top_compact_d279)
     - 5.58
     - 189, 280
     - 35
     - middle channel over
   * - 3,337.4 x 1,685.9 (top_compact_i280)
     - 5.63
     - 204, 280
     - 1,527
     - middle channel over
   * - 3,337.4 x 1,708.6 (top_compact_i300)
     - 5.70
     - 204, 302
     - 36
     - 2,002 in another run (top_compact_e300)
   * - 3,337.4 x 1,712.3 (top_compact_d320)
     - 5.71
     - 189, 321
     - 6
     - pins at the north edge in a gcell under the slice
   * - 3,337.4 x 1,727.5 (top_compact_1)
     - 5.77
     - 204, 321
     - 15
     - release 1.5

The overflow is counted after the repairs' incremental routes, as in the
runs table. No outline reached 0, and the goal stays open
(``signoff/pending``).

The first outline drawn round the shorter slice row (top_standin_1) gave the
south strip 151 um, which offers 151 x 3.45 = 521 tracks against the 560
that its middle carries, and its north strip could not hold the stand-in's
control side, 23% of which was placed in the south strip. Both strips were
short of tracks, and 13,797 gcell edges were over.

Left to connectivity, the placer put 512 scoreboard cells in the south
strip beside framing (run top_place_1), and on the compact outline the
sequencer's ID queue in the south strip while its read multiplexer stayed
north (run top_compact_d279). Both are fenced into the
lower 45% of the north strip, and the rest stays open for the sequencer,
descriptor store, AXI output and registers. Fencing all of the control side
did not route, because the placer keeps every unfenced repair buffer out of
a fence (run top_place_fence_trial). Clock and repair buffers
added after placement join no group, so their legalization must be watched
at the clock-tree stage.

Each slice takes its gearbox inputs on its south edge and gives its data,
verdicts and log on its north edge. The phase registers that feed the
gearboxes are shared by slices 0 and 2 and by slices 1 and 3, and they sit
with capture and framing in the middle of the south strip, under slices 1
and 2. The gearbox registers and selects of slices 1 and 2 are under their
slices. Those of slices 0 and 3 are placed by the phase registers, up to
1 mm from their slices, so their select outputs run along the strip to the
slice pins (0.39 ns of setup slack on the worst of them). Holding them under
their slices made global routing worse (run top_compact_ga, 86 tracks over
against 15).

Control between the strips runs in the channels. Nothing of the top is
placed in the channels, which stay plain at 24.96 and 39.84 um against the
40 um limit.

Slice floorplan
~~~~~~~~~~~~~~~

The four 256x64 SRAMs (784.48 x 118.78 um) are turned R90 into columns of
118.78 x 784.48 um. From west to east they stand as the beat-k pair of
channels A and B and the beat-k+4 pair. Each pair faces a vertical logic band
between its columns, and the two middle columns stand back to back. Each band
runs unobstructed from the gearbox inputs near the south edge to the output
FIFO at the north. The two 256x16 SRAMs are also turned R90 (118.78 x 236.8
um) and stand below the middle columns with their pins toward the bands.
Rotated, the SRAM supply pins on Metal4 run east to west, so the slice grid
reaches them with TopMetal1 straps and via stacks. The columns routed with 2
tracks over the adjusted capacity against 6,201 for the fallback of
unrotated rows (runs slice_trial_columns and slice_trial_rows).

The SRAM stack and the cells set the size:

* The height is the stack (236.8 um of check SRAM under 784.48 um of data
  SRAM) plus 100 um for a strip under it and one over it, rounded to rows,
  which gives a core of 1,122.66 um.
* The SRAMs with 20 um halos on their pin sides take 0.501 mm2. The cells are
  estimated at 0.224 mm2 when placed, which is the synthesized area with scan
  flops in place of plain ones plus 12% for repair and port buffers (the
  growth seen in run slice_place_1). At 63% that needs 0.356 mm2. The core
  width is the sum of the two areas over the core height, 763.2 um.
* That leaves 104 um for each band between the pin-side halos. Two rows of
  margin at the top and bottom and 7.68 um at each side give a slice of
  778.56 x 1,137.78 um.

As placed, the cells take 223,746 um2, which is 62.9% of the 355,607 um2 of
core left by the SRAMs and their halos (run slice_place_5, floorplan check).

Area budget
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - mm2
     - Source
   * - Slice SRAMs, 4 x 256x64 and 2 x 256x16
     - 0.429
     - SRAM views
   * - Slice SRAMs with 20 um halos on the pin sides
     - 0.501
     - derived
   * - Slice cells as synthesized
     - 0.164
     - first synthesis
   * - Slice cells placed
     - 0.224
     - slice_place_5
   * - Slice, 796.80 x 1,141.56 um
     - 0.910
     - slice_route_19
   * - Top cells as synthesized
     - 0.343
     - first synthesis
   * - Top cells placed and routed
     - 0.498
     - top_compact_1
   * - Top SRAM 256x48 (596.48 x 118.78 um)
     - 0.071
     - SRAM views
   * - Strips, 2 x 3,277.0 um wide, 525.4 um high in all
     - 1.722
     - top_compact_1
   * - Outline, 3,337.44 x 1,727.46 um
     - 5.765
     - top_compact_1
   * - Wide outline of release 1.4, 3,567.36 x 1,867.32 um
     - 6.661
     - top_route_45
   * - Area recovery goal
     - 5.80
     - sign-off configuration of release 1.5
   * - Limit
     - 7.00
     - requirements, section Targets

The compact outline takes 0.90 mm2 (13.5%) off the wide one. The strips
are still three times the area of the top's cells, because their heights are
set by routing (section Derivation), and the four slices with their channels
take 3.74 mm2 of the 5.77.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Pins
     - Count
   * - South
     - ``phy_*``, ``sched_*``, ``clk_phy``
     - 399
   * - North
     - ``axi_*``, ``cfg_*``, ``clk_core_out``, ``clk_cfg_out``
     - 402
   * - West
     - ``rst_*``, ``scan_*``, ``scan_clk``
     - 70

A slice has its pins on its south edge (gearbox, clock, reset, commands) and
its north edge (data, verdicts, log).

Power grid
----------

* Slices have Metal1 rails and straps on Metal5 and TopMetal1, with their
  supply pins on TopMetal1. The SRAM supply pins are reached by TopMetal1
  straps with via stacks.
* The top has Metal1 rails in the strips, vertical TopMetal1 straps and
  horizontal TopMetal2 straps joined to the slices' TopMetal1 pins. Signals
  route up to TopMetal1.
* TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside
  them for more than 50 um, in straps and rings too.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 42

   * - Level
     - Layer
     - Width and pitch (um)
     - Role
   * - Slice
     - Metal1
     - 0.44, every row
     - rails
   * - Slice
     - Metal5
     - 1.0, 52.92
     - straps between the rails, kept narrow so the rails' via stacks pass
   * - Slice
     - TopMetal1
     - 2.2, 25
     - straps and supply pins, via stacks to the turned SRAMs' Metal4 pins
   * - Top
     - Metal1
     - 0.44, every row
     - rails in the strips
   * - Top
     - TopMetal1
     - 2.2, 50
     - vertical straps in the strips
   * - Top
     - TopMetal2
     - 4.0, 40
     - horizontal straps and supply pins, joined to the slices' TopMetal1

The TopMetal2 straps are 4 um wide, under the 5 um at which the kit's
wide-line spacing applies. The static IR drop limit of 3% per rail is shared
equally between the levels because their drops add, 1.5% (16.2 mV at 1.08 V)
in the top and 1.5% in a slice. The top is analysed fed from its TopMetal2
pins on the east and west edges, as the chip grid feeds it, and a slice from
its TopMetal1 pins.

A TopMetal2 strap of the compact outline runs 3,277 um across the core at
0.0145 ohm per square, which is 11.9 ohm for a 4 um strap. Fed from both ends
and loaded evenly, its middle drops I x R / 8, so the whole top budget of
16.2 mV allows 10.9 mA on each strap. With 41 straps on VDD and 42 on VSS
over the core height, the straps alone carry about 0.45 A, before the via
stacks and the TopMetal1 straps take their share of the drop. The worst drop
lies in the south strip, which only its own TopMetal1 straps and the five
TopMetal2 straps of each net inside it feed (six and seven on the wide
outline). The IR run with the workload's activity gives 0.854% on VDD and
0.813% on VSS at the top (10.2 mV at (1456, 186) um, top_compact_1), against
0.779% and 0.721% on the wide outline.

Clock tree
----------

The root mux, the divider's registers and the four branch gates are held at
the middle of the south edge, beside the ``clk_phy`` pin, and the north logic
is held to the middle 2.2 mm of the north strip, so that no sink lies more
than about 2.7 mm from the root. Insertion is counted from the ``clk_phy``
pin to every flop and SRAM clock pin, divided clocks included, and must stay
at or below 5.1 ns. The table splits it at the slow corner; the measured
column is the project's clock report on ``top_compact_1``
and ``slice_eco_1`` (no on-chip-variation derate).

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Part
     - Budget (ns)
     - Measured (ns)
   * - Root mux and clock gate
     - 0.5
     - 0.44 (the root registers, after the mux and a buffer)
   * - Top tree to the slice clock pins and the strip registers
     - 2.1
     - 1.16 to 1.20 (slice pins), 2.73 to 3.02 (top registers)
   * - Slice tree from its clock pin
     - 1.8
     - 1.60 to 1.83
   * - Margin
     - 0.7
     - 2.08 (latest register 3.02, in the scoreboard)
   * - Insertion limit
     - 5.1
     - requirements, section Targets

The top registers sit later in the tree than the slice pins, since the tree
balances them against the slices' own insertion, which it reads from the
slice timing views. Each gate drives its branch through a strong buffer
beside it, and the tree builder works below these four buffers, each branch
on its own, and never on the root net. Delay buffers between a gate and its
branch buffer then bring the middles of the four branches' arrivals
together, first on estimated wires and again on extracted ones, and the
slices' clock pins are evened out against their gearbox registers as
before. No clock pin moves after a tree is built. The phase and reset
registers are placed beside the clock root with the ``clk_phy`` registers
they serve.

The divider's registers and its synchronizer are clock generation cells at
the root, clocked ahead of the trees by design. The clock report lists their
insertion apart and leaves them out of the ``clk_phy`` skew and insertion
figures, since they share no path with a register of any tree.

Skew within each domain must stay at or below 0.8 ns. On every
``clk_phy``/``clk_core`` path the skew between launch and capture must stay at
or below 0.5 ns. The gearbox is the hard case. It launches on ``clk_phy`` phase
registers in the south strip and captures on ``clk_core`` registers inside the
slices, behind the slices' own trees and behind the gate that the ``clk_phy``
branch does not have. We give the top 0.3 ns of that (gate delay
against the ``clk_phy`` branch, plus the spread of its tree to the four slice
pins) and each slice 0.2 ns (the spread of its insertion across slices and
corners). The forwarded clock pins must land within 0.4 ns of the port
registers of their own domain.

A path from a register into a clock gate's enable counts as launch to
capture, with the gate's clock pin as the capture. The clock report judges
every such crossing with the register pairs, and lists the gates reached
from their own clock apart, as clock-gating checks with their setup and hold
slack.

Test
----

The block has full scan with every flop scanned and every clock gate's test
enable on ``scan_en``. Chains stay under 1,200 flops. Each chain keeps to one
clock tree, so no chain crosses from one tree to another. The divider's
registers at the clock root, clocked ahead of the trees, form a chain of
their own on bit 16, first stage of their synchronizer first, and end in a
lockup latch that is open while the root clock is low. The latch holds
``scan_out[16]`` for half a ``scan_clk`` period after each root edge, so no
shift path of the root needs hold buffers against the trees' latency. The
other chains take the divided clocks first. The synchronizer flops are never
the last flop of a chain. In shift the divider's registers carry scan data,
and ``scan_mode`` holds all three gates open through their test enable, so
the divider is held out of the clock path.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Count
     - Ports
   * - Slice k
     - 4 of 615 flops
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
   * - Top, clock root
     - 1 of 8 flops and a lockup latch
     - ``scan_in[16]``, ``scan_out[16]``
   * - Top
     - 15 of the other flops
     - ``scan_in[31:17]``, ``scan_out[31:17]``

In the RTL of ``lrc_top`` the slices' ``scan_out`` pins drive
``scan_out[15:0]``, and ``scan_out[31:16]`` is tied to 0 until the flow
stitches the top's chains. The flow
leaves ``scan_en`` and ``scan_mode`` free, and the ``shift`` constraints hold
them at 1 by case analysis. Capture cycles run with ``scan_mode`` at 1 and
``scan_en`` at 0 on ``scan_clk``. That is not a timed mode of its own, and the
functional mode's checks cover its paths at a far longer period.

Shift leaves the divider and the phase registers holding scan data, and
``scan_mode`` switches the root mux while a clock may be running. So
``rst_phy_n`` must be low while ``scan_mode`` changes and for at least 8
``clk_phy`` cycles after it falls. The divider then stops, the phase
registers are cleared and the block starts as from power-up.

240 MHz grade
-------------

The 240 MHz grade is release 1.6 with ``clk_phy`` at 4.1666 ns. ``clk_core``
and ``clk_cfg`` stay at a half and a quarter of it (8.3332 and 16.6664 ns),
and ``scan_clk`` stays at 40 ns. The constraints take the ``clk_phy`` period
from ``LRC_PHY_PERIOD`` and derive the other clocks and the bounds that
depend on the period from it.

What changes:

* External delays are fixed in nanoseconds, so the time left to the block at
  each port falls by the whole period difference: 0.463 ns at the PHY and
  scheduler ports, 0.926 ns at AXI4 and 1.852 ns at AXI4-Lite. A path within
  one clock loses the same. A ``clk_phy``/``clk_core`` crossing and a
  ``clk_cfg`` field into ``clk_phy`` logic lose 0.463 ns. A ``clk_cfg`` field
  into ``clk_core`` logic, which the timer gives one ``clk_core`` cycle, loses
  0.926 ns.
* The bounds on the ``rst_core_n`` and ``rst_cfg_n`` pin paths (8.33 and
  16.67 ns) and the slice budgets of half the ``clk_core`` period for its
  commands, results and log (4.17 ns) follow the period. The gearbox input
  budget of the slice stays at 2.3 ns (0.0 ns minimum), and the bound on the
  ``rst_phy_n`` pin path at 2.0 ns.
* Figures counted in cycles shrink in time. The divided clocks are high for
  2.08 ns, and the minimum lengths of ``rst_phy_n``, ``rst_core_n`` and
  ``rst_cfg_n`` are 33.4 ns, 17.1 us and 66.7 ns (rounded up).

What stays: the function, the testbench apart from its window cases, the
goals in cycles (990 beats per 1,000 ``clk_core`` cycles, release latency at
most 14 cycles), the outline of 3,337.44 x 1,727.46 um with release 1.6's top
pins, the slice outline of 796.8 x 1,141.56 um (its pins may move), the
uncertainties, the external delays and the limits in nanoseconds or percent.
Insertion, skew and hold do not depend on the period. Re-timed at the grade,
release 1.6 has its latest insertion at 3.32 ns, 0.378 ns of
launch-to-capture skew on the gearbox, forwarded clock pins within 0.122 ns
of their port registers, and +0.089 ns (top) and +0.070 ns (slice) of hold at
the fast corner.

Full-rate window
~~~~~~~~~~~~~~~~

The window keeps its 488 ``clk_core`` cycles (section Rate and the full-rate
window), which are 4.07 us at the grade, and the tag lifetime of 512 cycles is
4.27 us. The 4.7 us of the requirements is that lifetime at 108 MHz. The bench
turns a window given in nanoseconds into cycles at the clock it runs on, and
at 4.1666 ns a 4,690 ns case would be 1,126 ``clk_phy`` cycles, past what 256
tags hold. The bench of the grade therefore runs at 4.1666 ns and states its
window cases in ``clk_phy`` cycles. A case of 1,013 cycles is 4,690 ns at
216 MHz and 4,221 ns at 240 MHz, and one of 994 cycles is 4,600 and 4,142 ns.
The goal stays at 990 beats per 1,000 ``clk_core`` cycles at 1,013 cycles.

Budgets at 4.1666 ns
~~~~~~~~~~~~~~~~~~~~

The table gives setup slack in ns at the slow corner. The 216 MHz column is
the sign-off of release 1.6. The 4.1666 ns column is the release 1.6 layouts
slice_eco_1 and top_rule_1 re-timed at 4.1666 ns on wires scaled as sign-off
reads them. Time available is the relation less the external delay or
budget, the setup uncertainty and the setup time of the worst endpoint, and
the 5% derate lies inside the path delays. The sign-off report keeps only the
worst path of each endpoint, so the 216 MHz figures of the register fields are
derived from those at 4.1666 ns by the period difference.

.. list-table::
   :header-rows: 1
   :widths: 31 14 13 13 10 19

   * - Path class (worst path)
     - Available
     - 216 MHz
     - 4.1666 ns
     - Shortfall
     - Plan
   * - Gearbox, top share, slices 1 and 2 (``a_misaligned`` or
       ``b_misaligned`` through the select to ``gb_*_beat``)
     - 2.30, 1.85 and 1.78 used
     - +0.553, +0.534
     - +0.082, +0.057
     - none
     - Gearbox placement
   * - Gearbox, top share, slices 0 and 3 (``u_capture_b.delay1_data`` and
       the ``g_slice[3]`` select to the slice pins)
     - 2.30, 1.87 and 1.92 used
     - +0.389, +0.316
     - -0.066, -0.156
     - 0.07, 0.16
     - Gearbox placement, Gearbox inputs
   * - Gearbox, slice share (``gb_b_beat[66]`` to its capture register)
     - 1.26
     - +0.173
     - -0.289
     - 0.29
     - Gearbox inputs
   * - PHY capture (``phy_*``, 1.9 ns) and scheduler inputs
       (``sched_retry_ready``, 2.3 ns)
     - 1.79, 1.36
     - +1.126, +0.762
     - +0.661, +0.299
     - none
     - Wires
   * - Scheduler outputs (``sched_retry_addr[0]``, 2.3 ns)
     - 1.73
     - +0.465
     - -0.114
     - 0.11
     - Gearbox inputs
   * - Register fields into ``clk_phy`` logic (``intake_enable``) and
       ``clk_core`` logic (``retry_limit`` into ``read_pointer``)
     - 3.70, 7.69
     - +1.25, +2.68 (derived)
     - +0.785, +1.754
     - none
     - Crossings
   * - Sequencer in the north strip (``u_slice1/out_valid`` to ``pop``)
     - 7.65
     - +0.312
     - -0.567
     - 0.57
     - Sequencer
   * - Slice pipeline (``stage3_valid`` to the decoded word) and slice
       commands (``flush`` into the log)
     - 7.45, 3.52
     - +0.699, +0.473
     - -0.264, -0.059
     - 0.26, 0.06
     - Wires, Synthesis
   * - Block reset into the AXI R registers (``phy_hold_n``, recovery)
     - 3.69
     - +0.326
     - -0.070
     - 0.07
     - Wires, not fixed
   * - Scan shift (``scan_clk``), top and slice
     - 40 ns period
     - +11.120, +25.573
     - +10.923, +25.505
     - none
     - none

* The top share counts the arrival at the slice pin from the mean
  ``clk_core`` arrival at the registers of that slice (its clock pin plus
  1.83 ns inside), and it does not depend on the period. The slack of those
  rows is the check at the top through the timing view of the slice. The
  shares do not add up to that check. At slice 3 the top keeps 0.38 ns of its
  2.3 ns and the slice misses by 0.20 ns on that bit, yet the check at the
  top misses by 0.16 ns, because the view carries the clock tree of the slice
  at the early derate with no reconvergence credit and the top takes the
  slice clock pin early too (0.33 ns together). A gearbox plan must meet the
  check at the top as well as both shares.
* In the north strip ``u_slice1/out_valid`` also reaches ``read_pointer``
  (-0.526), the AXI skid buffer (-0.355), ``ahead`` (-0.309), the ID queue
  (-0.282) and ``lookup_tag`` (-0.260). The phase register ``core_phase_cfg``
  at the clock root reaches ``read_pointer`` 2.2 mm away with -0.056 (+0.385
  at 216 MHz).
* Without the derate the same paths gain 0.16 ns on the slice share, 0.27 ns
  on the gearbox check at the top, 0.33 ns on the inputs, 0.19 ns on the
  scheduler output, 0.39 and 0.54 ns on the register fields, 0.65 ns on
  ``pop``, 0.44 ns on the block reset and 0.48 ns on the slice pipeline.
* The flow agrees with sign-off on the worst slack of each level within
  0.005 ns, but not on each endpoint. At 216 MHz sign-off read ``pop``
  0.047 ns and the block reset 0.067 ns worse than the flow, which puts them
  near -0.61 and -0.14 ns at the grade, and the ``flush`` path of the slice
  0.069 ns better.
* No plan is fixed yet for the block reset. Its register stands by the clock
  root and reaches the AXI R registers 2.3 mm away through 19 buffers and an
  OR gate (3.16 ns). The first placement trial of the grade reports it with
  the crossings.

Plans
~~~~~

Wires
  The flow times each stage on wires as sign-off reads them, with the
  capacitance of the slow corner 12% up in the estimates and in the router's
  repair, and each extracted corner scaled by its factor (slow 12% up, fast
  12% down). On nominal wires the flow of release 1.6 read the worst slack of
  the top 0.078 ns better than sign-off (+0.390 against +0.312) and that of
  the slice 0.015 ns better. With the scaling both agree within 0.005 ns, so
  repair works on the real shortfalls of the grade.

Synthesis
  Both levels are synthesized at 4.1666 ns. Release 1.6 was mapped for
  4.6296 ns, and its worst slice pipeline path still has two small XNOR cells
  that drive 0.13 and 0.11 pF at 1.6 and 1.4 ns transitions, 2.5 ns of the
  7.7 ns from clock to the decoded word.

Gearbox inputs
  The hold padding on the ``gb_*`` inputs of the slice comes from the
  two-corner sessions of the flow, in which hold at the slow corner sees the
  launch 0.5 to 0.7 ns early (the note on virtual clock latency in the slice
  constraints). Each input of slice_eco_1 carries two delay cells of about
  0.6 ns each at the slow corner, 1.24 ns of the 1.46 ns from pin to capture
  register. At the fast corner hold has +0.546 ns with both cells, about
  +0.30 ns with one and about +0.05 ns with none. Where the slice share
  still misses after synthesis and repair on the grade's wires, the grade
  trims each chain to the delay that the fast corner needs, about one cell,
  and gets back about 0.6 ns at the slow corner.

  The scheduler outputs of the top are padded too. ``sched_retry_addr[0]``
  has a delay cell of 0.74 ns at the slow corner in front of its pin, added
  by the routed hold repair, which keeps a wider hold margin on outputs.
  Sign-off gives the port +0.545 ns of hold at the fast corner with the cell
  and about +0.3 ns without it. At 4.1666 ns the hold repair leaves the cell
  out, because its rule needs setup to spare the cell's delay plus 0.2 ns,
  and the port then has about 0.6 ns.

Outcome
~~~~~~~

Synthesis at the grade's period and repair on the grade's wires met every
budget, so neither gearbox plan, the sequencer fence nor an RTL change was
needed (runs/g240.rst). At sign-off of release 1.7 the slice has +0.109 ns
of setup, its gearbox chains carrying 0.88 ns of delay cells, and the top
+0.157 ns, on a ``core_phase_cfg`` path to the ID queue. ``pop`` has
+1.528 ns and the block reset into the AXI R registers +0.450 ns of
recovery slack. The review of this plan is in Sokoto-LRC design review,
section 240 MHz grade review.

Gearbox placement
  Timing-driven placement on scaled wires comes first. The gearbox
  registers and selects of slices 0 and 3 are moved next to their slices
  (Sokoto-LRC design review, RV-19) only if the placement trial shows them
  short, because boxing each gearbox under its slice raised the global-route
  overflow from 15 to 86 tracks in release 1.5 (run top_compact_ga). On
  top_rule_1 the select register of slice 3 stands 1.0 mm west of its slice,
  and the delay register on the worst path of slice 0 stands 1.2 mm east of
  its slice. The select of slice 3 takes 1.98 ns from its clock to the slice
  pin, of which 0.66 ns is a tree of five buffers and 0.27 ns the last wire.

Sequencer
  Synthesis at the grade and placement on scaled wires come first.
  ``u_slice1/out_valid`` leaves the slice 4.42 ns after the clock edge, and
  the path then spends 6.65 ns in the top, 4.57 ns of it in 15 buffers and
  inverters on the long nets from the north edge of the slice to ``pop``,
  which is placed 0.55 mm east of slice 1. If ``pop`` and ``read_pointer``
  stay short, the sequencer logic is fenced closer to the north edges of the
  slices, which also shortens the path from ``core_phase_cfg``. An RTL change
  is the last resort. It must be a patch applied after
  ``eco/log_rule.patch``, must add no cycle on the retried head's path
  (section Rate and the full-rate window) and must keep the release latency
  at or below 14 cycles (8 today).

Crossings
  The trees are held to the design figure of 0.4 ns for launch-to-capture
  skew. Placement trials time ideal clocks, so they are timed with 0.45 ns
  more uncertainty on the ``clk_phy``, ``clk_core`` and ``clk_cfg`` crossings
  and 0.15 ns more within a branch. The 0.45 ns is the 5% derate on about
  2.5 ns of clock path on each side below the root gates (0.25 ns, with the
  gates at 0.44 ns and the gearbox launch registers at 2.91 to 3.11 ns) plus
  the built skew (0.2 ns). A trial passes with setup met, or within 2% of the
  period (0.083 ns on ``clk_phy``, 0.167 ns on ``clk_core``), on those
  figures, so a crossing over one ``clk_phy`` cycle needs about 0.37 ns of
  slack on ideal clocks.

Protocol models
---------------

The ordering and replay rules were model-checked in Murphi before the
framing, scoreboard and sequencer RTL. The Makefile's model target runs the
models outside CI.

* The message model covers descriptors, both channel streams with independent
  skew, the retry request and its handshake, release into the AXI output
  stage, the deadline, loss of lockstep with its resync, ``CTRL.INTAKE_EN``,
  one core reset, an uncorrectable copy with the settle wait, and each
  channel's valid run, which can lose cycles and end off a burst boundary.
  A message that a state does not expect is an error.
* The pipeline model is a cycle model of the scoreboard pipeline, one step per
  ``clk_core`` cycle. It covers allocation, arrival marks, the slice SRAM
  writes with their hold registers and write-through, READ with read-ahead,
  the output FIFO, the ID queue, release into the two-entry output stage with
  RREADY free, the tag free and the retry of the head, with the LOAD and the
  request at the verdict and read-ahead behind the vote.
* The log model (release 1.6) is a cycle model of one slice's log against
  the sequencer: the six cycles from command to FIFO entry, the held READ
  record with its commit and drop, the VOTE's record, release with the
  output stage's room free in every cycle, retry, and a resync that can
  start in any cycle outside a resync, with the extra pop and the early
  flush of the log rule. A short copy starts its resync at the latest in
  the cycle its READ or VOTE reaches the slices. It checks both halves of
  the Log rule (Slice log): no beat leaves with data from an entry that is
  not logged, checked at the push of the burst's last beat, and no logged
  entry decoded a short copy.

The first two check ownership (one owner per tag, freed in order), data (a released
burst carries its own copies, no SRAM word is read before its write, a LOAD
reads the head's copies before any retried copy is written, a vote uses only
the head's copies), order (release in tag order, RID matching the
read) and progress (all tags can return and every retry can end).

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 12 14

   * - Model
     - Size
     - States
     - Time
     - Result
   * - messages
     - 2 tags, 3 reads in flight per channel, retry limit 2, 2-bit epoch,
       output stage of 2 bursts, one channel fault, one uncorrectable copy,
       one core reset
     - 4,525,232
     - 102 s
     - no error
   * - pipeline
     - 3 tags, FIFO and read-ahead of 2, retry limit 2, 3 cycles from
       command to FIFO entry, output stage of 2 beats
     - 776,304
     - 218 s
     - no error
   * - log
     - 3 tags, FIFO and read-ahead of 2, 6 cycles from command to FIFO
       entry, output room free, one slice
     - 262,455
     - 88 s
     - no error

Every cover point was reached. Thirteen altered copies of the models (seven
of them the counterexamples below) each fail with their own violation, which
shows that the properties can fail. The two copies of the log model with
release 1.5's sequencer fail as RV-13 and RV-12 did: without the extra pop a
beat leaves with data from an entry that no slice logs (the resync in the
cycle of the first push, with the flush dropping the record at age 3), and
without the early flush the VOTE on a short retried copy is committed in
t+6. The copy that holds the LOAD back until
the retried copies are in fails on the LOAD order.

The models found four faults in the first version of these rules, and each is
now a directed testbench case:

* The ID queue kept its entries at a retry flush, so the re-read bursts
  pushed their IDs twice and a later burst left with another burst's RID. The
  flush now drops the entries behind the head.
* An arrival mark written with the half-0 beat let a READ meet the half-1
  write still in the capture register, in a first version of the model that
  had no write-through. The slices' SRAM ports give such a read the new word,
  and the model now has that write-through. With it the mark is written with
  the half-0 beat again, and the copy without write-through still fails.
* ``CTRL.INTAKE_EN`` at 0 closed the port to retried reads, so a retry taken
  before the write ended in a loss of lockstep. It now closes intake to new
  reads only.
* A scheduler that keeps issue order holds a retried read behind a new read
  that waits for a tag, and with every tag in use nothing moves again. The
  scheduler protocol now forbids that.

The message model was extended for the settle wait, and shows the double
fault that it closes. Without the wait, a lost burst and an uncorrectable
copy on the other channel release another read's data with OKAY in 8 steps.
A wait on new reads alone fails in 15 steps, where an old-epoch retried read
after a core reset takes the lost read's place. The testbench case is
lockstep_ecc. A wait that does not wait for the channel's valid run to end
fails in 7 steps (RV-33): two reads are sent back to back in one run on one
channel, the first loses cycles and is framed with the second read's data,
the short rest of the run starts the last burst, so the channel owes no
burst, and the head, uncorrectable on the other channel, leaves with OKAY
and the second read's data before the run ends off a boundary. The
testbench case is seq_misframe.

The models leave out these parts, so they are covered only by the testbench:

* The message model has no timing. It allows one channel fault, one
  uncorrectable copy of a new read and one core reset per run, a 2-bit epoch,
  a retry insertion queue of 2 and framing as a list of expected arrivals.
  Its deadline may fire at any time after a lost burst, so the settle wait's
  own deadline is not modelled. A run may end at any point between bursts,
  and the framing error of a run that ends off a boundary starts the resync
  in the same step, so the two cycles that a channel still owes after its
  run ends and the error's lead over the release are left to the bench.
  It does not tell one, two or three lost cycles apart, allows one fault
  per run, and puts no uncorrectable word in a misframed copy. It leaves out ``CTRL.FORCE_RESYNC``,
  descriptor parity errors, the cfg reset and the AXI4-Lite side. An
  uncorrectable copy counts in a vote as the read it is framed as, since the
  model has names for data and no bits.
* The pipeline model stands one slice for four, chooses READ and VOTE
  outcomes freely and uses 3 cycles from command to FIFO entry where the
  slice takes 6. A retried copy can reach its SRAM three cycles after the
  request, where the RTL takes at least six, so the model's LOAD order check
  is the stricter one. It leaves out resync, core reset, the deadline, the
  descriptor SRAM timing, the retry insertion queue and the settle wait with
  its second READ and the read-ahead behind it.
* The log model stands one slice for four, has no data and no register
  side, leaves out the settle wait and the core reset, and uses a FIFO and
  read-ahead of 2 where the RTL has 4. A run at 4 tags and a depth of 3
  found a retry flush landing in a record's commit cycle, which drops the
  READ as the Cases table states. The bound on when a short copy starts its
  resync is the model's assumption; a variant that allows two cycles fails,
  and the framing's own timing is shown by the bench's short-run cases.
  Copies misframed inside a run (RV-23) are not modelled.
* No model covers a scheduler that breaks its stated rules.

RTL freeze
----------

The RTL is frozen at commit ``56068ac``. After it, an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message.

