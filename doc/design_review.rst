Sokoto-LRC design review
========================

The plan was reviewed against the requirements before any design work, by
readers who had no part in it. Each finding below comes with the case that
fails, and the plan now carries its fix. The plan was then reviewed a second
time for ordering and replay hazards, and those cases follow. The next table
lists faults that the protocol models and the design work found later, and
the last one the review of the changed clock root.

A run name in the last column is either a testbench run of Sokoto-LRC test
plan, section Runs, or a flow run of the run table in runs/. Where no run
covers a case yet, the table says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Four unrotated 256x64 SRAMs stacked across an 860 um slice. Each row's
       139 signal pins face another macro, Metal1 to Metal4 are blocked over
       the SRAM, and about 370 nets must pass beside a row in 75 um with
       about 190 usable tracks. Global route overflows.
     - SRAMs turned R90 into two facing column pairs, each with a vertical
       logic band (beat k and beat k+4). Check-bit SRAMs at the south end
       facing the bands. Supply pins reached by TopMetal1 straps and via
       stacks. Fallback with mirrored unrotated pairs.
     - slice_trial_columns (2 tracks over the adjusted capacity) against
       slice_trial_rows (6,201), slice_place_5 with the floorplan check of
       macro orientation and keep-outs
   * - DR-2
     - high
     - A slice of 860 x 1,330 um holds 0.429 mm2 of SRAMs and 0.42 mm2 of
       cells only with 5 um halos at 63%. With 20 um halos it reaches 78%.
       The outline was also stated as 6.4 mm2 for a 6.85 mm2 rectangle.
     - Slice sized as SRAMs with halos plus cells at 63%. Outline about
       3,600 x 1,870 um (6.73 mm2). Re-plan before placement if the first
       synthesis does not fit (see LF-8 and LF-11).
     - slice_place_5 (62.9% utilization), top_place_2 (3,600 x 1,867 um)
   * - DR-3
     - medium
     - The scoreboard (about 5,100 flops, 0.56 mm2 after repair) fills 91 to
       98% of a 200 um north strip, while the south strip, even with a
       256-entry order ring, stays under 40%.
     - Framing counts new bursts per channel, since tags are handed out and
       freed in order, and keeps only a small retry insertion queue. North
       strip about 260 um, south strip about 150 um.
     - top_place_1 and top_place_2 (see LF-12)
   * - DR-4
     - high
     - With RREADY registered at the pin, the master drops RREADY in cycle t,
       the output stage still sees 1 and loads the next beat, and the beat on
       the bus is lost. A safe registered ready halves the rate to 1.73 GB/s.
     - Handshake ready inputs drive the enables of a two-entry output skid
       buffer directly over a timed path (about 4.4 ns for RREADY). Every
       other input is registered at the pin.
     - workload (999 beats per 1,000 cycles with RREADY high), rready (a
       one-cycle drop at each beat position, AXI assertions), top_place_2
       (no failing clk_core path, worst +0.496 ns). The RREADY path is not
       yet timed with a clock tree.
   * - DR-5
     - high
     - Back-to-back clean bursts. The sequencer reads the head, waits about 7
       cycles for four verdicts and releases, so one burst leaves every 8
       cycles (0.86 GB/s). A two-word slice output buffer caps the rate at one
       burst per 4 cycles.
     - Read pointer up to four bursts ahead of release, an 8-word output
       FIFO per slice popped by credit. A RETRY verdict stops read-ahead and
       the settled words replace the head entry.
     - workload (1,700 bursts), rready (retry on burst N with N+1 to N+4
       already read), cases (retry with read-ahead)
   * - DR-6
     - high
     - ``rst_core_n`` alone with 40 reads outstanding and channel B 1 us
       behind. The scoreboard and allocator restart at tag 0 while framing
       keeps its pointers, so stale copies land on new tags. If both stale
       copies agree, a new read returns OKAY with another address's data.
     - The tracked-burst state is one reset unit. ``rst_core_n`` also resets
       framing and intake, the descriptor port refuses and framing drops
       arrivals during it, and its minimum length covers the largest
       deadline plus the pipeline (2,048 ``clk_core`` cycles).
     - core_reset (minimum length, 40 reads outstanding, B lagging 1 us, then
       300 reads checked for ID, RRESP and data, and no hang)
   * - DR-7
     - high
     - ``rst_cfg_n`` asserted asynchronously in traffic clears the deadline
       and control fields at a random instant, and ``clk_phy`` and
       ``clk_core`` flops that read them capture a mix of old and reset bits.
       The same holds for ``rst_core_n`` on the retry and AXI output
       registers.
     - ``rst_core_n`` and ``rst_cfg_n`` are asserted and released on their
       own clock edge through their synchronizers. Only ``rst_phy_n``, which
       resets every domain and stops the divided clocks, acts on every
       domain at once.
     - resets (each reset at every ``clk_phy`` phase of a ``clk_cfg`` period,
       at RTL), the sign-off crossings check, and the gate-level sweep with
       slow-corner delays in 100 ps steps (``make reset-sweep``, see LF-16).
   * - DR-8
     - high
     - The PHY port carries no tag. Channel B drops one burst, or its valid
       lasts 3 cycles, and every later B burst is framed one tag late. Every
       compare fails and every vote splits until reset. A deadline release
       also frees a tag that framing still owes a copy for.
     - Loss of lockstep. A deadline passing with a copy missing, or a
       framing error, starts a resync that drains, ends every tracked burst
       with SLVERR, realigns both channels, logs, interrupts and resumes. The
       deadline's floor exceeds the allowed skew plus a retry round trip.
     - lockstep (one B burst lost in traffic, one valid shortened to 3
       cycles, both channels held past the deadline with every tag in use,
       each followed by 300 reads)
   * - DR-9
     - medium
     - A tag lives from intake to the second AXI beat, which adds read
       latency, burst length and the pipeline (at least 155 ns, about 8
       tags) to skew plus retry round trip. At 4.69 us of skew plus retry the
       rate is about 3.38 GB/s, not 3.46.
     - Tags are freed as the last beat enters the AXI output stage. The
       full-rate window is derived (4.52 us for a retried head), with its
       shortfall of 0.2 us against 4.7 us (see LF-9).
     - window (994 and 990 beats per 1,000 cycles at 4.60 and 4.69 us, goal
       990 at 4.69 us met)
   * - DR-10
     - medium
     - The top's only power layer over its strips was TopMetal2, horizontal
       like the Metal1 rails, so the top's rows had no connection between
       straps.
     - Vertical TopMetal1 straps in the strips, joined to TopMetal2.
     - top_place_2 builds this grid. The static IR-drop run is not made
       yet.

The latency plan's stages were also found to add up to 9 or 10 cycles rather
than the 11 first stated. The bench run latency measured 9.

Second review
-------------

Every case of the second review is fixed. None is open.

.. list-table::
   :header-rows: 1
   :widths: 7 33 40 20

   * - Case
     - Failing case
     - Status and fix
     - Covered by
   * - 1
     - A tag freed when its words leave the SRAMs, before its burst's verdict
       and release. A read-ahead burst is freed, its tag is reallocated and
       overwritten, and then a retry of the head flushes the FIFOs and the
       burst must be read again from a slot that now holds another read.
     - Fixed. A tag is freed only when its burst's last beat and ID enter
       the AXI output stage, strictly in order. Tags in read-ahead or retry
       stay allocated. The pipeline model finds the fault in 7 cycles when
       the credit comes back at READ.
     - cases (tag credit at read-ahead), tags
   * - 2
     - A retry verdict on a read-ahead burst starts a retry while an older
       burst is still pending. When the older burst retries too, its copies
       overwrite the retry buffer that holds the younger burst's data.
     - Fixed. Only the burst at the release pointer is retried. A retry of
       the head flushes every FIFO, and a younger burst's RETRY verdict is
       discarded and found again when it reaches the head.
     - rready (retry behind read-ahead), tags (retries of read-ahead bursts),
       cases (retry with read-ahead)
   * - 3
     - Every tag in use and the head waiting for its retry. The scheduler
       holds a new read that waits for a free tag, and the retried read
       queued behind it never comes, so no tag is ever freed.
     - Fixed. A retried read needs no free tag and is always accepted while
       intake is open, and the scheduler sends it ahead of any new read
       that waits for a tag (LF-4).
     - tags (every tag in use, head retried), cases (retry with every tag in
       use)
   * - 4
     - The scheduler takes a retry request, then a resync or a core reset
       frees and reallocates the tag. The old retried read arrives later and
       its copies are taken as the new read's data.
     - Fixed. A retry request carries the 3-bit epoch, which counts up at
       every resync and at the end of every core reset. A retried read of an
       older epoch is framed and dropped, an untaken request is withdrawn at
       an epoch change, and the scheduler sends or drops an accepted retry
       within four epochs.
     - core_reset (retry taken before the reset), lockstep (retry taken
       before a forced resync), cases (old-epoch retry after a core reset)
   * - 5
     - ``rst_phy_n`` asserted asynchronously clears the divider in the middle
       of a ``clk_core`` or ``clk_cfg`` high phase, and the forwarded clocks
       give the AXI bridges a runt pulse.
     - Fixed. The block reset is synchronized and asserted only at a
       ``clk_phy`` edge that is also a ``clk_cfg`` edge, so the gate enables
       fall there and the divided and forwarded clocks stop after a whole
       pulse. The AXI4 and AXI4-Lite port registers change only on their own
       edge.
     - resets (``rst_phy_n`` at its minimum length at every ``clk_phy`` phase
       of a ``clk_cfg`` period in traffic, ports idle, traffic afterwards).
       Every run checks that both forwarded clocks keep whole pulses and
       that the AXI4 and AXI4-Lite outputs change only on their own edge.
   * - 6
     - A write to the address between a read and its retry. The retried
       copies agree with each other but differ from the first pair, every
       vote over all four copies splits on the changed bits, and healthy
       memory returns SLVERR.
     - Fixed. Each further retry writes the newest pair over the older retry
       slot, so a vote uses the two latest reads. ``RETRY_LIMIT`` has a
       floor of 2, so the second retry settles the new data.
     - ecc (memory rewritten between a read and its retry), tags

Later findings
--------------

The first four rows come from the protocol models, which found them in the
first version of the ordering rules. The rest come from the design work.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - LF-1
     - high
     - The ID queue beside the FIFOs keeps its entries at a retry flush. The
       re-read bursts push their IDs a second time, the queue runs one burst
       behind the FIFOs, and a later burst leaves with another burst's RID
       (29 cycles in the pipeline model).
     - At a retry flush every ID queue entry behind the head is dropped, and
       the head's entry stays for the vote result.
     - cases (retry with read-ahead, RID after the re-read)
   * - LF-2
     - high
     - The arrival mark is written with the half-0 beat. The sequencer issues
       READ in the cycle that the check-byte write is due, the read wins and
       the SRAM returns the tag's old contents (4 cycles in the pipeline
       model).
     - A read that meets its own burst's write takes the word by
       write-through. The arrival mark was also moved to the cycle that the
       half-1 beat is at the slice inputs. Since LF-9 it is written with the
       half-0 beat again, and the write-through alone gives the READ its
       check bytes.
     - cases (arrival to read on a reused tag), latency, the pipeline model
       with write-through and its altered copy without it
   * - LF-3
     - high
     - Software writes ``CTRL.INTAKE_EN`` = 0 while a retry is outstanding.
       ``sched_desc_open`` falls, the retried read cannot be sent, the retry's
       deadline passes and every tracked burst ends with SLVERR although
       neither channel failed (7 steps in the message model).
     - ``INTAKE_EN`` = 0 closes intake to new reads only. ``sched_free_tags``
       reads 0 and ``sched_desc_open`` stays 1.
     - cases (intake closed with a retry outstanding)
   * - LF-4
     - high
     - With every tag in use and the head in retry, a scheduler that keeps
       issue order holds the retried read behind a new read that waits for a
       tag. The liveness properties fail in the message model, and on silicon
       the retry's deadline would pass.
     - The scheduler must send a retried read ahead of any new read that
       waits for a tag.
     - cases (retry with every tag in use), tags
   * - LF-5
     - medium
     - The core and cfg reset synchronizers have no reset and run on clocks
       that stop during the block reset. They can hold a stale 1 when the
       clocks return, so with ``rst_core_n`` held beyond ``rst_phy_n`` the
       core domain leaves reset for one or two cycles and enters it again.
       Intake can accept a descriptor in that window and lose it.
     - The reset control ignores each synchronizer for the first two edges of
       its clock after the block reset and registers the release, so the
       domain stays in reset for at least three edges.
     - resets (all three together, ``rst_core_n`` and ``rst_cfg_n`` held past
       ``rst_phy_n``)
   * - LF-6
     - medium
     - The deadline is counted in units of 64 cycles from a free-running
       tick, so it fires between (``DEADLINE``-1) x 64 + 1 and ``DEADLINE`` x
       64 cycles after the stamp. At the floor of 8 a retry whose round trip
       is 4.2 to 4.7 us can be declared lost, although the requirements
       allow 4.7 us of skew plus retry.
     - None in the design. The floor stays at 8 as the register map gives
       it, and Sokoto-LRC integration notes ask for 9 or more where the
       system uses the whole window.
     - No run yet. It is listed in Sokoto-LRC test plan, section Gaps.
   * - LF-7
     - medium
     - A lost burst on one channel shifts its framing by one place. An
       uncorrectable word on the other channel then gives ECC_SETTLED with
       the next read's word, and the burst leaves with OKAY and another
       address's data. Traffic that fills each stamp's place in time keeps
       the shift going past the deadline. Found by reasoning, outside the
       models' single-fault runs.
     - Settle wait. An ECC_SETTLED head leaves only once the channel whose
       copy it takes has started a burst for every descriptor, so a lost
       burst holds it until the resync ends it with SLVERR. Treating
       ECC_SETTLED as RETRY was not taken: a retried read is framed one
       place early too, a hard fault on one channel would end in SLVERR,
       and a single uncorrectable word would cost a retry. Counting new
       reads alone fails in the message model (an old-epoch retried read
       fills the lost place), and a wait whose channel owes only a retried
       read's burst gets a deadline of its own.
     - lockstep_ecc: fails on the RTL before the fix (3 reads OKAY with the
       next read's word, both channel orders and 992 cycles apart), passes
       after it. The message model with one uncorrectable copy, and its
       altered copies messages_settle_unconfirmed and
       messages_settle_new_reads_only.
   * - LF-8
     - medium
     - The first synthesis gave 6,678 cells a slice (0.164 mm2) and 16,551
       at the top, 43,263 in all against the planned 118,000. A slice of
       860 x 1,400 um would sit far below 63% utilization.
     - None for the size, which is the function's and is reported as it is
       (``TRACKED_BURSTS`` stays at 256). The slice is derived again from
       the SRAM stack and the synthesized cells, 778.6 x 1,137.8 um with
       logic bands of 104 um.
     - slice_place_5 (62.9% utilization, no gcell edge short)
   * - LF-9
     - low
     - The rate at 4.69 us of skew plus retry is set by the head in retry,
       whose tag also holds the first pass's lead and burst, two passes
       through the slice read pipeline and the block's retry steps. With a
       drain, the LOAD and an address lookup ahead of the request, and no
       read-ahead behind the VOTE, the window was about 4.25 us.
     - The request and the LOAD leave at the verdict with the address kept
       in the ID queue, the drain follows the request, and read-ahead goes
       on behind the VOTE. READ and VOTE are issued on the half-0 arrival of
       the later copy and take its check bytes by write-through, one cycle
       earlier in each pass. The window is now 4.52 us, derived in Sokoto-LRC
       specification, section Rate and the full-rate window. The rest is the
       slice read pipeline.
     - window (990 beats per 1,000 cycles at 4.69 us against 990), pipeline
       model
   * - LF-10
     - low
     - A core reset drops a presented AXI beat and a presented retry request
       without a handshake, which an unreset master sees as a protocol
       violation.
     - None in the design, because a port must refuse transfers while the
       logic behind it is in reset. Sokoto-LRC integration notes require the
       AXI4 bridge's R channel to be reset with ``rst_core_n``, and the scheduler
       protocol states the withdrawal.
     - core_reset, and the reset checks of every run
   * - LF-11
     - high
     - An outline drawn round the shorter slice row with the plan's strips
       (3,266 x 1,610 um) does not route. About 580 gearbox bits run the
       length of a 150 um south strip: 54,522 tracks over the adjusted
       capacity and 13,797 gcell edges short.
     - The plan's outline of 3,600 x 1,870 um is kept with the slice row
       centred, and the freed height goes to the strips (257 um south,
       412 um north).
     - top_standin_1 against top_standin_2 (no gcell edge short),
       top_place_2
   * - LF-12
     - medium
     - Left to connectivity, the placer puts 512 scoreboard cells in the
       south strip beside framing. Fencing the whole control side north
       keeps its repair buffers out and does not route (450,670 tracks
       over).
     - Only the scoreboard is fenced, into the lower 60% of the north
       strip. The fence kept the clock tree's buffers out, and each gated
       branch of the scoreboard ran out of the fence and back (LF-15), so
       the fences are removed once the cells are placed.
     - top_place_1, top_place_fence_trial, top_place_2
   * - LF-13
     - high
     - ``lrc_top`` tied all 32 ``scan_out`` bits to 0, so the slices' 16
       chains never reached ``scan_out[15:0]``.
     - ``lrc_top`` drives ``scan_out[15:0]`` from the slices. The top placed
       in top_place_2 predates the fix.
     - the scan shift check on the routed top_route_7: every chain of
       both levels shifts with no wrong bit
   * - LF-14
     - high
     - The flow's own timing after routing (final report, hold fix, shift
       hold list, the slice timing views) had no wires: extraction reaches
       the timer only through a SPEF, and the platform's settings made the
       cut resistances a thousand times too small. Every routed figure of
       slice_route_1 to 11 and top_route_1 to 7 was optimistic; with wires
       the top missed setup by 0.97 ns and insertion reached 5.59 ns.
     - The flow writes and reads back the SPEF with the kit's cut
       resistances, and reads the constraints after it.
     - top_route_8; the project's clock report and flat timing, which
       read the SPEF, agree with the flow's report since
   * - LF-15
     - high
     - The divider's gates sit at the root while the divider counter is a
       leaf of the same tree, so the gate enables have one clk_phy cycle
       less the whole insertion. With the root at the west edge the tree
       ran 4.8 mm and the enable missed by 0.97 ns.
     - The root is held beside the ``clk_phy`` pin in the middle of the
       south edge, the north logic in the middle 2.2 mm, the counter is
       clocked 0.4 ns ahead of the tree, and the placement fences come off
       before the tree.
     - top_route_13: setup +0.313 ns, insertion at most 3.77 ns, the clock
       report passes
   * - LF-16
     - high
     - In the gate-level sweep a core reset reached the scheduler and AXI R
       port registers through the whole core reset tree, and those ports
       changed 2.9 ns and 5.2 ns after their clock edges, past their output
       budgets of 2.33 ns and 4.66 ns. The timer does not follow a clear
       from a reset pin to the output, so the timing reports did not show it.
     - A first fix gave the scheduler and AXI R port registers copies of
       the core release register with reset trees of their own, which only
       moved the clear's delay. Now these registers have no asynchronous
       reset. They clear synchronously while the next state of the core
       release register or of the block reset register is low, so the clear
       reaches each output over a timed register-to-output path, and the
       copies are gone.
     - reset-sweep on top_route_17, with the copies: ``rst_cfg_n`` passes
       all 186 steps. ``rst_core_n`` has no unknown output, no traffic
       failure, no timing-check violation inside the steps and no late
       scheduler output, but at the reset's assertion the AXI R outputs
       clear 5.17 to 6.43 ns after ``clk_core_out`` in every step, against
       4.66 ns (0 steps on top_route_14, 92 on top_route_16: the clear's
       delay follows the layout). With the synchronous clear: core_reset
       and the unknown-output check pass at RTL, and the sweep on
       top_route_20 passes all 186 steps for both ``rst_core_n`` and
       ``rst_cfg_n`` (no late change, no unknown output, timing-check
       violations only on the first synchronizer flop). On top_route_24
       the ports stay within their budgets in every step, and 185 steps
       show a setup violation on ``u_framing.fault_valid``, whose D input
       follows registers that the core reset clears asynchronously. Its
       own reset pin is already low at that edge, as the sweep's probe on
       it shows, so the register holds 0 whatever D does. With such
       violations counted apart, the sweep on top_route_24 and
       slice_route_16 passes all 186 steps for both ``rst_core_n`` and
       ``rst_cfg_n``.
   * - LF-17
     - medium
     - ``SLICE_LAST`` read a random value after reset in gate-level runs
       from a random start, and at RTL from random starts. Its registers
       sat behind clock gates that open only on an error, so a reset that
       was low from power-up reached them with no clock edge, and an
       edge-triggered simulation of the asynchronous reset never cleared
       them.
     - The last-error registers run on the free clock with an enable.
     - sign-off gatesim (registers run, random starts), and the RTL bench
       from random starts 1, 2, 5 and 6
   * - LF-18
     - low
     - The kit's 256x64 and 256x16 SRAM layouts carry Metal1 pin shapes off
       the 5 nm grid. The top's sign-off drc looked into the slices and
       reported 18,432 markers in them while the slice had no passing run of
       its own on that GDS; once it had, the top took the slice as a black
       box.
     - None in the design, since the shapes are the kit's. Each top run
       follows a passing slice run on the same GDS, and ``make
       offgrid-check`` finds no pin shape off the grid outside the kit's
       SRAMs.
     - offgrid-check on both levels, offgrid-check-bad; top sign-off on
       top_route_17 (drc pass)
   * - LF-19
     - medium
     - A burst that ends with SLVERR at the retry limit has sent its first
       beat, and a full skid buffer keeps its second word at the FIFO head.
       A write that raises ``RETRY_LIMIT`` in that wait makes the head a held
       SPLIT again. The sequencer retries the half-released burst and then
       pushes both voted words, so the burst leaves as three beats with RLAST
       on the third and its first word twice. With RREADY high the window is
       one cycle. The fault predates LF-9, since the held check in HEAD_ONLY
       reads the live limit in e0be571 too.
     - Fixed in 8ee9938. ``head_held`` is masked by ``release_half``, so a
       burst whose first beat has left is never held or retried again and
       its second beat follows with the same response. A raised limit then
       applies at the next SPLIT decision. A SPLIT head that has sent no beat
       yet is still decided on the live limit, which the specification
       allows.
     - The directed case ``retry_limit`` (run alone with seed 41, and at the
       end of the ``ecc`` run): a clean read and a read split on every vote,
       ``RETRY_LIMIT`` 2, RREADY low with the clean read's beats in the skid
       buffer, one RREADY cycle that sends the split read's first beat, then
       ``RETRY_LIMIT`` 7. On the RTL before the fix (ba9066b) it fails with
       five more retry requests and a burst of three beats (RLAST 0, 0 and
       1); with the fix it passes, and the next split read takes 7 retries.
       The bench also checks every burst's shape on the port.
   * - LF-20
     - none
     - The LF-9 tag lifecycle (974a8ae and its merge eaf6003 with the settle
       wait) was reviewed against order, retry, tag reuse, deadlines, reset,
       rate and latency, and no failing case was found in the change. The
       LOAD reads beat k in the cycle that the request leaves and beat k+4
       in the next, while the first retried word needs the handshake, 8
       ``clk_phy`` cycles of lead and the capture, so it is written at least
       four cycles after the last LOAD read. A READ ahead of the LOAD is at
       least two cycles older, so it writes its FIFO entry three cycles
       after the LOAD command and its ID entry in the LOAD's own cycle,
       while ``load_done`` trims the ID queue five cycles and flushes the
       FIFOs six cycles after the LOAD command. The retry address is ID
       queue entry 0, filled by the head's READ four cycles before the head
       shows. No pop can happen while the head is held, a trim keeps entry
       0, and a resync ends only when every tracked burst has ended and the
       queue is empty. Read-ahead behind a VOTE reads only tags with both
       marks, whose copies are written once per allocation, because only
       the head is retried and an old-epoch retried read is framed but not
       delivered. A settle wait starts only in RUN, and a HEAD_ONLY head is
       either a VOTE result or confirmed by its second READ. ``sched_free_tags``
       counts a tag one cycle after its last beat has entered the skid
       buffer.
     - None for the change. The window goal stays missed (LF-9).
     - The sign-off bench on the RTL of e4c4d96, which is that of eaf6003
       (16 of 16 items pass, workload 999, latency 9, window 993 and 988),
       and make model (both models pass, 1,859,504 and 868,613 states). Not
       checked: timing of the changed paths on a layout, gate-level runs,
       coverage and mutants, and a scheduler that breaks its rules. The
       pipeline model leaves out the settle wait and the resync, so their
       meeting with the new retry order rests on reading the RTL.
   * - LF-21
     - low
     - Since ddf37da a short valid run whose half-0 beat arrives has its
       READ issued before the framing error flushes it. The READ still runs
       through the decoders and the vote on the new beat k and the previous
       owner's beat-k+4 word and check bytes, so each slice counts one more
       decode in ``SLICE_ECC``, one more RETRY in ``SLICE_VOTE`` and logs
       the short burst's tag in ``SLICE_LAST`` (its syndrome is unknown in a
       four-state run at a tag's first use). Before, only an aligned
       three-cycle run did so. No word of the burst leaves.
     - The RTL stays. The specification (Read-ahead and release) now says
       that such a READ can add these counts and the log entry.
     - An independent review ran 24 short-run cases (one to three cycles on
       A or B, four phases) on a scratch copy of the bench: on ddf37da 20
       cases issue the READ and change the slice logs, on the RTL before
       only the 4 aligned three-cycle ones; no word of a short burst left.
       The lockstep run now ends with such a run on the later channel and
       reads ``SLICE_ECC``, ``SLICE_VOTE`` and ``SLICE_LAST`` before and
       after: all four slices log the flushed READ, as stated (LF-24).
   * - LF-22
     - low
     - The slice's port rules in the interface document said only that a
       hold register moves a write by a cycle if a read wants it. Since
       ddf37da the top relies on the write-through of every check byte, so
       a slice built to those rules alone could return the previous owner's
       check bytes on every read.
     - The interface document's slice command rules now state the
       write-through and the earliest READ.
     - The pipeline model's altered copy without write-through fails in 4
       steps ("SRAM word read before its first write"), and the RTL
       without the check ports' write-through fails the latency, window,
       cases and workload runs.
   * - LF-23
     - none
     - The half-0 arrival mark (ddf37da) was reviewed against reused tags,
       back-to-back bursts, LOAD order, old-epoch copies, resync and drain,
       the settle wait, LF-19, core and block reset, RREADY back-pressure,
       both channel orders and both ``clk_core`` phases. With the half-0
       beat captured in cycle T, beat k is written in T with no command in
       that cycle, the READ is at the SRAMs in T+1 with the check write of
       the same tag and an empty hold register, and beat k+4 is written in
       T+1 and read in T+2. The model's write-through matches the slice
       write port (same cycle, same address, held word first), and no model
       rule was weakened.
     - None for the change.
     - Fifteen bench runs (the twelve sign-off runs, retry_limit and two
       review runs, one with 16 forced resyncs in traffic) at 13 seeds, all
       passing with windows 994 and 990, latency 8 and workload 999; the
       pipeline model (776,304 states, no error) and two altered copies
       that fail. Not run: gate-level simulation, timing, the message model
       and sign-off. Not read: the message model, intake, the register
       block in depth and the slice's compare, vote, FIFO and log.
   * - LF-24
     - medium, closed
     - The LF-21 behaviour is wrong for a safety log. In the lockstep run
       (seed 13) a three-cycle valid run on channel B, the later channel,
       flushes read 2055 (tag 7). Each slice still counts one decode of a
       word that joins the new beat k to the previous owner's check byte
       (uncorrectable in three slices, corrected in one), one RETRY, and
       overwrites ``SLICE_LAST`` with tag 7 and that word's syndrome. A PHY
       framing fault, already logged in ``ERR_LOG`` and ``CNT_LOCKSTEP``,
       so shows up as four RETRYs and four ECC errors for data that never
       was in memory, and the last real error's ``SLICE_LAST`` is lost.
     - Release 1.4, an ECO on the routed slice: a READ's log record is held
       until the next entry, its own pop or seven cycles, and a flush in
       that time drops it (Sokoto-LRC specification, section Slice log;
       runs/eco.rst).
     - The ECO bench's lockstep run (the LF-21 case expects every log
       unchanged, 24 short-run cases against the slice log model,
       ``FIGURE flushed_log_changes 0``), failing on the frozen RTL;
       sign-off of both levels under the ECO configurations.

Clock root review
-----------------

The clock root was changed so that the divider's registers sit on the root
net ahead of the trees, with their own reset synchronizer, and the
``clk_phy`` logic takes its phase from toggle registers on the divided
clocks (Sokoto-LRC specification, sections Clocks and modes, Resets and
Test). One reader who had no part in the change got the requirements and
the changed specification, read the clock root, phase and reset RTL, and
worked the reset releases and assertions edge by edge at each phase, both
synchronizers on the same edge and one edge apart, random starts, scan
shift, mode changes and the phase relation. The cases that showed no fault
are listed after the table. The reader did not run any simulation or
timing, and did not read the slice RTL or the framing, sequencer,
scoreboard and retry port in full.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - RV-1
     - medium
     - At power-up the AXI R registers have no asynchronous reset and
       ``clk_core`` has no edge while the block reset is held, so RVALID
       can stay 1 (or unknown) through the reset. At the first
       ``clk_core_out`` edge after release the bridge can take a beat while
       the core domain is still in reset. The same state was possible
       before the change.
     - The R skid buffer takes the block reset as an asynchronous clear as
       well. At every later block reset the synchronous clear has already
       acted at the assertion edge, so the pins do not move.
     - The bench judges the R port from the first ``clk_core_out`` edge
       after every release, power-up included. A copy without the clear
       fails from every two-state start with the block reset register low
       and from 3 of 112 random starts; the four-state simulator does not
       show it (test plan).
   * - RV-2
     - medium
     - With the root registers counted, ``clk_phy`` spreads about 2.9 ns
       (0.44 to 3.31 ns on top_route_38) against the 0.8 ns limit within a
       domain.
     - The root registers are clock generation cells with no timed path
       to or from any register of the trees, so the skew limit is read as
       applying to the trees' registers. The clock report lists the root
       registers' insertion apart and prints the spread with them, not
       judged. This reading of the target is recorded here.
     - Clock report, every layout since top_route_35.
   * - RV-3
     - medium, closed
     - ``core_first`` now starts at a ``clk_core`` register and reaches the
       enables of the gearbox and retry-port clock gates, whose clock pins
       sit above their registers in the tree. These pairs (and the older
       ones from ``retry_push`` and the core reset) reach about 1.0 ns of
       launch-to-capture skew, which the register pairs of the clock report
       did not show. The slices' capture gates, reached from the gearbox's
       ``clk_phy`` registers, were not in the report at all.
     - No clock gate takes its enable from another clock: the gearbox burst
       control and the retry payload are ``clk_phy`` enable flops, and the
       slice capture register loads at every ``clk_core`` edge (review
       below). The clock report judges every crossing into a gate enable,
       at the top and in the slices. It failed on top_route_41 (13 gates,
       up to 1.085 ns) and passes on top_route_45 and top_route_42, with no
       gate reached from the other clock and every crossing at 0.361 ns or
       less.
     - Clock report; runs/gate_enables.rst; release 1.3 run.
   * - RV-4
     - low
     - The claim that the root never samples ``rst_phy_n`` on an earlier
       edge than the block reset rests on the clock arrivals alone. With a
       short pin path to the root and a 4 ns path to the tree's synchronizer,
       the root could stop the clocks while the block is not yet in reset,
       and the R registers would keep a loaded beat.
     - Both synchronizers stand beside the clock root, and the constraints
       bound both pin paths to 2 ns against a clock arrival difference of
       about 2.5 ns at the slow corner.
     - Constraints, sign-off slack and constrained checks; top_route_39.
   * - RV-5
     - low
     - The specification counted the divider's first ``clk_cfg`` edge after
       release as the sixth edge (it is the seventh), said the divider starts
       two edges after release (two or three), and left the edge count of
       the reset's action unclear. A comment claimed the power-up rule never
       acts while the clocks run.
     - Corrected in the specification and integration notes.
     - Documents; the resets run checks the clock gaps.
   * - RV-6
     - low
     - The integration notes still showed the old chains and said that the
       forwarded clocks stop after a whole pulse, with nothing on power-up or
       on a return from shift, where the divider and phase registers hold
       scan data and the root mux can give a short pulse.
     - The notes now give the chains, the stop at the same or the next
       ``clk_cfg`` edge, no edge at power-up (the bridges take the block reset
       asynchronously), and ``rst_phy_n`` held low across ``scan_mode``
       changes. The sign-off configuration names both synchronizers.
     - Documents.

Cases worked with no fault: release with both synchronizers on one edge and
one edge apart (phase signals right from the first ``clk_core`` edge); the
clock arrival order of root and tree; assertion at each of the four phases,
with the block reset and the divider stopping at the same edge and the R and
scheduler registers cleared there; the root one edge later with the divider
running one more ``clk_cfg`` period while every domain is in reset; 8-cycle
pulses at each phase with every split of the synchronizers; all three resets
together; random power-up; ``core_first`` free of glitches; a toggle's reset
release against a divided edge (at least two edges of margin); the gearbox
gate enable at the assertion edge; the root chain and its latch in shift;
the root enable paths; and the SDC's clock edges at both ``clk_core``
parities.

Clock-gate enable review
------------------------

Three clock gates took their enable from a register of the other clock: the
gearbox burst control and the retry port payload (``clk_phy`` gates reached
from ``clk_core`` registers through ``core_first`` and the core reset) and
the slice capture register (a ``clk_core`` gate reached from the gearbox's
``clk_phy`` valid registers). The burst control and the payload became
``clk_phy`` enable flops, and the capture register now loads at every
``clk_core`` edge (Sokoto-LRC specification, section Clocks and modes). One
reader who had no part in the change got the requirements and the changed
specification, read the gearbox, retry port, clock phase, clock root and
reset RTL, the framing where it drives the gearbox, and every slice reader
of the capture register, and worked the cases below. The reader ran a lint
of the design and no simulation, synthesis or timing.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - RV-7
     - medium
     - The design review, README and run records still called RV-3 open
       and unfixed, while the new RTL comments cite it as their reason,
       and the change had no review entry of its own.
     - RV-3 is updated with the fix and its figures, and this section
       records the review.
     - Clock report on the new layouts (runs/gate_enables.rst).
   * - RV-8
     - low
     - The test plan still gave the gate on ``beat_valid`` as the reason
       why ``captured_half`` without a reset is an equivalent mutant. With
       the register loading at every edge, a missing reset of
       ``captured_tag`` or ``captured_beat`` is equivalent for the same
       reason as ``captured_half``.
     - Test plan rewritten. The slice mutant run on the new RTL caught 30
       of 30 over all modules and 17 of 20 in control, with the same three
       survivors as before.
     - Sign-off mutants, slice.
   * - RV-9
     - low
     - The specification said that every reader qualifies the capture
       register and that the slice SRAMs are not enabled without it. The
       SRAM address and data pins take it unqualified, and reads enable the
       SRAMs whatever it holds. No fault follows, since the SRAM enables
       and the hold-register load are qualified.
     - Specification and RTL comment reworded: every register load and SRAM
       write enable that uses the register is qualified by the captured
       valid bit.
     - Documents.
   * - RV-10
     - low
     - The new crossing rule named "the other clock of the pair" where two
       pairs were in view, and gave as its reason that the enable would be
       timed against the wrong end of the tree. The real reason is that the
       gate's clock pin is reached earlier than its registers, which pushes
       the pair over the limit.
     - Rule reworded to cover every clock and to give that reason.
     - Documents.
   * - RV-11
     - low
     - Unknown PHY data in idle cycles now reaches the capture registers and
       the SRAM data pins at every edge, and no run showed that no control
       output turns unknown. The interface did not say that idle PHY data
       and the slice's beat fields without their valid are ignored.
     - The unknown-output check drives unknown PHY data throughout; it
       passes, and its planted unknown still fails it. The interface states
       both rules.
     - make xcheck, xcheck-bad.

Cases worked with no fault: the enable flops load on exactly the edges where
the old gates passed a pulse, with the same values; ``rst_phy_n`` asserted
and released at each of the four phases, including the ``core_first`` pulse
after the divider's first ``clk_core`` edge, which finds the gearbox still
in reset and the payload held clear by ``port_clear``; ``rst_core_n``
asserted alone (the gearbox may load once more after the release register
falls, as the old gate would have) and released (``core_first`` is 0 at the
removal edge, so the flops hold their reset value); ``rst_cfg_n``, which
reaches none of the three groups; all three resets together; recovery and
removal on the new enable flops; the first burst after each reset, which
needs a descriptor that intake cannot take before the slices run normally;
scan shift, where the scan multiplexer sits ahead of the enable multiplexer;
scan capture and the return from shift with random contents; a retry push
together with ``port_clear``, with ``epoch_change`` and back to back, and the
retry cycle count; the one ``clk_phy`` cycle and 2:1 select in front of the
slice capture register; and every other gate, whose enable comes from its
own clock. The reader noted that the idle SRAM pins now toggle, a small
power cost in idle cycles only.

Slice log ECO review
--------------------

The release 1.4 ECO holds each READ's log record until it can no longer be
dropped by a flush (Sokoto-LRC specification, section Slice log). One reader
who had no part in the change got the requirements and the changed
specification, read the patched slice log, FIFO and slice and the top's
sequencer, and worked each flush cause, a flush in each stage and hold
cycle, the resets, register reads in the commit and flush cycles and
counter saturation, with scratch sweeps of the bench (72 short valid runs,
forced resyncs, settle waits, short retried copies) and a unit bench of the
log.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - RV-12
     - medium, fixed in release 1.6
     - A VOTE issued on the half-0 beat of a short retried copy on the
       later channel is logged in every slice (a SPLIT, the decodes of the
       mixed words and ``SLICE_LAST``), and the resync then ends the burst
       with SLVERR. This is LF-24 on a retry. A VOTE's record is never
       dropped.
     - Release 1.4 and 1.5 left it as stated. Release 1.6
       (``eco/log_rule.patch``): a resync that starts while a VOTE is the
       last command and in the slice pipeline raises a flush two cycles
       later, which drops the VOTE before its entry is written.
     - Release 1.6 bench, lockstep run (slice log cases: the VOTE on a
       short retried copy logged in no slice), which fails on release
       1.5's RTL.
   * - RV-13
     - medium, fixed in release 1.6
     - A resync (forced, deadline or protocol) in the cycle in which the
       last entry's first beat is pushed: that beat leaves with data and
       OKAY, the second leaves blank with SLVERR, and the record is dropped,
       so the word's errors are in ``IRQ_STATUS`` but not in the slice
       logs.
     - Release 1.6: the sequencer pops the second word once in the cycle
       after such a resync starts, which commits the record; the beat is
       not pushed and still leaves blank.
     - Release 1.6 bench, lockstep run (forced resync at the first beat's
       push: the record must now be in every slice) and the log rule cases,
       both of which fail on release 1.5's RTL.
   * - RV-14
     - low
     - Settle wait with the head showing eleven or more cycles after its READ:
       the first READ is committed by age before the flush, and the burst
       is counted twice. The specification said it was always dropped.
     - Specification corrected.
     - ECO bench, cases run (settle wait alone and behind RREADY).
   * - RV-15
     - low
     - A RETRY verdict of a read-ahead burst is logged and logged again at
       the head, so "the RETRY is logged once per retry request" was wrong.
     - Specification corrected: ``SLICE_VOTE`` need not equal
       ``CNT_RETRIES``.
     - Documents.
   * - RV-16
     - low
     - A flush in the cycle that would commit a record drops it; the
       specification said "in any cycle before that".
     - Specification corrected.
     - Documents; no flush cause lands in that cycle.
   * - RV-17
     - low
     - The resync after a short run starts in the READ's cycle or the next,
       and no command can follow the READ, so the stated exception for a
       following VOTE or READ cannot happen.
     - Specification corrected.
     - Documents.
   * - RV-18
     - low
     - The design review, README and test plan still called LF-24 open and
       described the old behaviour.
     - Updated with the ECO.
     - Documents.

Cases worked with no fault: 72 short valid runs (one to three cycles, either
channel later, skews of 0, 1 and 18 ``clk_phy`` cycles, four phases), in
which the 60 that issue a READ drop it at age 3 and no register changes; the
retry of a RETRY head, committed at the latest in its seventh cycle against
a flush no earlier than the eighth; the read-ahead behind a retried head and
the SPLIT retry; a flush in each stage (no entry, no record) and in each hold
cycle; core and block reset with a record held; register reads in the
commit, flush and following cycles; 16-bit saturation with increments of up
to four; and the data path, which gains no cycle (workload 999, latency 8,
windows 994 and 990). The reader did not run gate-level simulation or
timing.

Compact outline review
----------------------

Release 1.5 lays the top out again in a smaller outline (Sokoto-LRC
specification, section Floorplan). One reader who had no part in the
floorplan got the requirements, the specification's floorplan, power grid
and clock tree, the layout picture of top_compact_1 and the congestion maps
of it and of top_route_45, and read the derivation, pin placement, power
grid and clock plan against them, with the flow's scripts, the routed DEF
and the flow's reports.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - RV-19
     - medium
     - The gearbox drivers of slice 3 sit at x = 1,432 to 2,505 um against
       the slice's 2,510 to 3,307 um (10 of 164 under it, 986 um from the
       pins at the median), and those of slice 0 likewise; the worst setup
       path of the top runs from ``g_slice[3].u_gearbox.a_misaligned``
       through the select to ``u_slice3/gb_a_beat[64]``. The specification
       said each slice's gearbox inputs stand above the phase registers
       that feed them. The wide outline is the same.
     - Specification corrected: the phase registers are shared by two
       slices each and sit in the middle of the strip. Holding each
       gearbox in a box under its slice raised the overflow from 15 to 86
       tracks (top_compact_ga), so the placement stays.
     - Sign-off slack (+0.39 ns on that path in the flow, positive at
       sign-off); run top_compact_ga.
   * - RV-20
     - medium
     - The IR estimate counted straps over the whole core, but release
       1.4's worst drop lies in the south strip, which the compact outline
       feeds with five TopMetal2 straps of each net against six and seven.
       Scaled by strap length and count, the top's drop would be 1.62%
       (VDD) and 1.54% (VSS), over the 1.5% share.
     - Measured: sign-off's IR run on top_compact_1 gives 0.854% (VDD) and
       0.813% (VSS), worst at (1456, 186) um in the south strip. The
       specification's estimate now names the south strip.
     - Sign-off ir on top_compact_1.
   * - RV-21
     - medium
     - The specification gave the global-route overflow as 4 tracks, the
       router's figure at the end of its main pass. After the repairs'
       incremental passes it ends at 15 tracks on 15 edges (9 in the south
       strip by the middle channel's mouth and under slice 2), which is the
       runs table's figure, against a goal of 0.
     - The specification and run record give 15, and the goal stays in
       ``signoff/pending`` with the attempts made.
     - Runs table (top_compact_1 and the trials).
   * - RV-22
     - low
     - The slices with their channels take 3.74 mm2, not 3.68; the fence
       takes 45% of the north strip, not half; the clock table gave
       top_route_45's figures; the cited run record and the runs table rows
       did not exist yet.
     - Corrected.
     - Documents.

Found sound, with the figures recomputed: the outline (3,337.44 x 1,727.46
um, 5.765 mm2, 1.93 to 1); the usable tracks per micron (1.354, 1.190,
1.979, 2.262 and 0.379, so 3.45 along a strip and 3.71 across a channel) and
every step of the derivation; the demand figures on the wide layout (560,
660, 105, 28 and 6) and on the compact one (509 and 642, channels 33, 100 and
48); the slice row's north edge at 191 x 7.2 + 0.72 um with no over-capacity
gcell there, and the pins' gcell row wholly under the slice when the edge
sat on a boundary (top_compact_d320); five whole gcell columns in the middle
channel; the south edges, which can't also be on the grid (1,141.56 mod 7.2 =
3.96), with no over-capacity gcell; the pins by edge and layer, the north
span (670.56 to 2,668.32 um), the 21 west pins beside the row and no signal
on TopMetal2; the TopMetal2 straps (4.0 um, 16 um gaps, under the wide-line
rule); insertion at most 3.17 ns and skews of 0.25 to 0.30 ns at the slow
corner, crossings at most 0.29 ns and forwarded clocks within 0.15 and 0.22
ns. The reader did not run sign-off, the clock report, DRC, LVS or an IR
analysis, and read the clocks at the slow corner in the functional mode only.

Log rule review
---------------

Release 1.6 states one rule for the slice logs against the R port,
``IRQ_STATUS`` and the counters (Sokoto-LRC specification, section Slice
log, Log rule) and changes the sequencer to keep it. Two readers who had no
part in the change got the requirements, the changed sections and the
planned change, and worked the cases cycle by cycle before the patch was
written, from the RTL of release 1.5. The first worked an earlier plan
(finish the RV-13 burst with its data, a counter for the VOTE in flight)
and the current one; the second the current one, with a unit run of the
channel framing. Neither simulated the patched top.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - RV-23
     - medium, open
     - A copy that loses beats inside a valid run, with the next burst right
       behind it, is framed as a whole burst whose half-1 holds the next
       read's beats, and its framing error shows only where the run ends (2
       to 3 cycles after its READ for a 2- or 3-cycle loss). A read-ahead
       READ can follow and commit the mixed READ, and a VOTE followed by a
       READ is committed, so the logs count mixed words. The same holds for
       every copy behind a lost burst.
     - None: the sequencer cannot tell a misframed copy from a whole one.
       The rule's second half is limited to a copy cut short at the end of
       its run, and the specification states the limit.
     - Not covered by a bench case.
   * - RV-24
     - medium
     - The Log rule said every burst in ``CNT_BURSTS`` left with data.
       ``CNT_BURSTS`` counts every burst released, those a resync ends
       blank included, and ``CNT_SLVERR`` counts them too.
     - Specification corrected.
     - Release 1.6 bench, log rule cases (counters after each resync).
   * - RV-25
     - low
     - ``CNT_*`` change one ``clk_cfg`` edge after ``IRQ_STATUS`` (end of
       c+3 or c+4 for an event in c), not at the same edge.
     - Specification corrected.
     - Documents.
   * - RV-26
     - low
     - The row for a flush in a record's commit cycle said no flush cause
       lands there. A resync flush and a settle flush can land in t+12.
     - Specification corrected; the outcome (dropped) was right.
     - Documents.
   * - RV-27
     - low
     - Three statements of when a short run's resync starts ("up to two
       cycles later behind other faults", "the READ's cycle or the next",
       "at the latest"). Working the framing gives the READ's cycle or the
       cycle before for a run that ends at the cut; a pending fault never
       delays it.
     - Specification corrected.
     - Release 1.4 bench, the 24 short-run cases.
   * - RV-28
     - low
     - No time was given for a retry request's verdict in ``SLICE_VOTE``:
       a head READ's RETRY counts from t+13, up to five cycles after
       ``IRQ_STATUS.RETRY``.
     - Specification gives t+13.
     - Documents.
   * - RV-29
     - low
     - The R port bullet said "has left" where the condition is a first beat
       pushed into the output stage; ``IRQ_STATUS.UNCORRECTABLE`` is set at
       that push; the counter relations hold only since the last core
       reset, which clears the logs and not ``IRQ_STATUS``.
     - Interface and specification corrected.
     - Documents.
   * - RV-30
     - high, plan
     - Earlier plan: finishing the RV-13 burst with its data made the
       resync's flush wait for RREADY, so a short READ behind it could be
       committed by age in t+12 and counted.
     - Plan changed before the patch: one pop of the second word, no push,
       whatever the room.
     - Release 1.6 bench, log rule cases with the second beat waiting for
       room.
   * - RV-31
     - high, plan
     - The extra pop must last exactly one cycle; a term held while
       ``release_half`` stays 1 pops younger entries and commits a short
       READ's record.
     - The patch raises it from the trigger alone, and not when the trigger
       cycle already pops the second word.
     - Release 1.6 bench, log rule cases.
   * - RV-32
     - low, open
     - A resync in the cycle in which the last beat of a burst released
       with SLVERR and data is pushed loses that burst's kind-2 entry in
       ``ERR_LOG``, though ``CNT_SLVERR`` counts it. Release 1.5 behaviour.
     - None in this ECO; ``ERR_LOG`` keeps the later event by design.
     - Not covered.
   * - RV-33
     - medium
     - The settle wait misses a loss of 1 to 3 cycles inside a run: the
       misframed channel owes no burst, so an ECC_SETTLED word taken from
       it can leave with OKAY and wrong data when the other copy is
       uncorrectable. Two faults are needed. Release 1.5 behaviour, found
       while working RV-23.
     - For the settle check a channel also owes a burst while its valid run
       is open and for two ``clk_phy`` cycles after the run ends on a burst
       boundary. A run that ends off a boundary reaches the sequencer as a
       framing error first, so the head waits and the resync ends it with
       SLVERR (Sokoto-LRC specification, section Settle wait).
     - Bench case seq_misframe, also run at the end of lockstep_ecc; it fails on release 1.7's sequencer with 1, 2 and 3 cycles lost.
   * - RV-34
     - low
     - The row for a resync more than three cycles after a VOTE gave no
       data, but a voted head can push its first beat in the cycle the
       resync starts, which is the RV-13 row.
     - Specification corrected.
     - Documents.

Cases worked with no fault: every cycle figure of the Cases table (t+5,
t+6, t+7, t+12, t+13 and the flush two cycles after the resync starts);
short retried copies of 1, 2 and 3 cycles on either channel and phase at
the end of their run; LF-24 short reads; the extra pop with a younger entry
behind the burst, never in a flush cycle and never with the heads not all
valid; the early flush with no lookup in flight and the ID queue, ``ahead``
and ``done_go`` as after the drained flush; the retry slot after an early
flush, which the next LOAD rewrites; triggers in HEAD_ONLY with read-ahead
behind a VOTE, in RETRY_DRAIN with a LOAD in flight or after a SPLIT, and in
the settle modes; every path that releases data, which commits its entry
before its last beat; and a core reset. The readers did not simulate the
patched top, the gate level or the layout.

240 MHz grade review
--------------------

The plan of the 240 MHz grade (its limits, the work order and Sokoto-LRC
specification, section 240 MHz grade) was read twice by readers who had no
part in it. The first reading, of the limits and the work order, found
GR-1 to GR-3, which the plan carried before any work. The second worked the
specification's section ns by ns at both corners and modes before the
grade's layouts were released (GR-4 to GR-12). The release 1.7 run is the
grade's release run of ``make signoff-g240`` (runs/signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - high
     - The bench turns the window's nanoseconds into cycles at the first
       clock's period. At 4.1666 ns the 4,690 ns case is 1,126 ``clk_phy``
       cycles, past the 512 that 256 tags hold, so a goal on it cannot be
       met; keeping 4.6296 ns for the bench fails the power check, which
       runs the workload at the constraints' period.
     - The grade's goal is the same 1,013 cycles at its own clock,
       ``bench_window_4221ns_beats_per_kcycle`` at least 990. Every bench run
       of the grade is at 4.1666 ns, and ``eco/bench_g240.patch`` states the
       window cases at 994 and 1,013 cycles (4,142 and 4,221 ns).
     - Release 1.7 run, bench of both levels: 994 and 990 on release 1.6's
       RTL at 4.1666 ns.
   * - GR-2
     - high
     - Only an upper die bound was locked and the pins were placed anew:
       a wider slice or top with every pin moved passed the limits while
       the chip's floorplan could not take the grade.
     - Die area locked between bounds at both levels; the top's pins are
       placed where top_rule_1 has them (``scripts/pins_from_def.py``), and
       the frozen tables keep ports, pins, pin order and outline against
       top_rule_1 and ports and outline against slice_eco_1.
     - Release 1.7 run, frozen and goals checks of both levels;
       ``make g240-pin-check`` in CI.
   * - GR-3
     - medium
     - A placement gate of 2% of the period on ideal clocks hides what the
       trees cost on the crossings, about 0.45 ns.
     - Placement trials timed with 0.45 ns more uncertainty on the
       crossings and 0.15 ns within a clock.
     - runs/g240.rst, placed and routed slack by class.
   * - GR-4
     - high
     - On the same figures a crossing passes the trial with +0.367 ns on
       ideal clocks and ends near -0.08 ns once derate and skew are paid,
       or -0.36 ns on the gearbox at the 0.4 ns design figure.
     - The trials decided nothing on their own: every class was judged on
       the routed layout with its trees and at sign-off. The grade's
       gearbox and ``clk_phy``/``clk_core`` crossings came out 0.07 to
       0.37 ns better routed than placed, its ``clk_cfg`` fields up to
       0.24 ns worse, all with slack left.
     - runs/g240.rst, placed against routed by class; release 1.7 run,
       slack and clock report.
   * - GR-5
     - high
     - Trimming the slice's gearbox input padding reopens the slow-corner
       hold that added it, and repair puts the cell back.
     - Not applied. The grade slice's chains hold 0.88 ns of delay cells
       (0.62 ns fewer than slice_eco_1's at the slow corner) and meet setup
       with +0.109 ns and hold with +0.062 ns.
     - Release 1.7 run, slice slack at both corners.
   * - GR-6
     - high
     - The block reset into the AXI R registers misses recovery by
       0.137 ns at the grade on release 1.6's layout, and the plan has no
       fix for it.
     - The grade's top was placed and repaired at the grade's period and
       wires; the path meets.
     - Release 1.7 run: recovery slack +0.450 ns (``phy_hold_n`` into
       ``out_data[157]``).
   * - GR-7
     - medium
     - Paths between the slice and top ``clk_core`` branches fit neither
       trial class; ``pop`` could pass a trial and miss by 0.56 ns routed.
     - Judged routed and at sign-off, as GR-4.
     - Release 1.7 run: ``pop`` +1.528 ns, worst ``clk_core`` endpoint
       +0.157 ns.
   * - GR-8
     - medium
     - The minimum ``rst_phy_n`` length of 33 ns is less than 8 cycles at
       the grade (33.33 ns); 37 and 74 ns at 216 MHz round the same way.
     - Specification and integration notes give 33.4 ns at the grade and
       37.1 and 74.1 ns at 216 MHz, rounded up.
     - Documents. No bench case resets for exactly the minimum length.
   * - GR-9
     - low
     - The shortfall column reads the flow, not sign-off, which read
       ``pop`` 0.047 ns and the block reset 0.067 ns worse at 216 MHz.
     - The run record gives sign-off's figures of the grade beside the
       flow's; the flow now reads wires as sign-off does.
     - runs/g240.rst, flow against sign-off.
   * - GR-10
     - low
     - Section Clocks and modes times register fields into ``clk_core``
       logic at one ``clk_phy`` cycle; the timer gives them one ``clk_core``
       cycle.
     - Specification corrected: one cycle of the capturing clock.
     - Documents; release 1.7 run, the 8.3332 ns relation in the path
       reports.
   * - GR-11
     - low
     - The skew allotment of 0.3 ns at the top and 0.2 ns in the slice adds
       to 0.5 ns, not the 0.4 ns design figure.
     - Held to the measured crossing figure instead: the clock report
       takes the top and the slice together.
     - Release 1.7 run, clock report (worst crossing, slow and fast).
   * - GR-12
     - low
     - The budget table leaves out the AXI4 R outputs, ``axi_rready``, the
       AXI4-Lite ports and the ``clk_core`` to ``clk_phy`` crossings.
     - The run record's class table gives them placed and routed, and
       sign-off times every port.
     - runs/g240.rst; release 1.7 run, port budgets.
