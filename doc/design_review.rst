Sokoto-LRC design review
========================

The plan was reviewed against the requirements before any design work, by
readers who had no part in it. Each finding below comes with the case that
fails, and the plan now carries its fix. The plan was then reviewed a second
time for ordering and replay hazards, and those cases follow. The last table
lists faults that the protocol models and the design work found later.

Test names refer to the testbench runs in the test plan. Physical checks name
the flow run that reports them. Where a case is not yet in any run, the table
says so.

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
     - slice floorplan and global route run (no overflow beside the SRAMs,
       every SRAM pin connected), floorplan check of macro orientation in CI
   * - DR-2
     - high
     - A slice of 860 x 1,330 um holds 0.429 mm2 of SRAMs and 0.42 mm2 of
       cells only with 5 um halos at 63%. With 20 um halos it reaches 78%.
       The outline was also stated as 6.4 mm2 for a 6.85 mm2 rectangle.
     - Slice sized as SRAMs with halos plus cells at 63%, about 860 x 1,400
       um. Outline about 3,600 x 1,870 um (6.73 mm2). Re-plan before
       placement if the first synthesis does not fit.
     - first synthesis with area by hierarchy, floorplan and placement runs
       reporting slice utilization and the outline
   * - DR-3
     - medium
     - The scoreboard (about 5,100 flops, 0.56 mm2 after repair) fills 91 to
       98% of a 200 um north strip, while the south strip, even with a
       256-entry order ring, stays under 40%.
     - Framing counts new bursts per channel, since tags are handed out and
       freed in order, and keeps only a small retry insertion queue. North
       strip about 260 um, south strip about 150 um.
     - top placement run with the strip regions (density per strip,
       global-route overflow)
   * - DR-4
     - high
     - With RREADY registered at the pin, the master drops RREADY in cycle t,
       the output stage still sees 1 and loads the next beat, and the beat on
       the bus is lost. A safe registered ready halves the rate to 1.73 GB/s.
     - Handshake ready inputs drive the enables of a two-entry output skid
       buffer directly over a timed path (about 4.4 ns for RREADY). Every
       other input is registered at the pin.
     - workload (one beat per cycle with RREADY high), rready (a one-cycle
       drop at each beat position, AXI assertions), timing run reporting the
       RREADY paths
   * - DR-5
     - high
     - Back-to-back clean bursts. The sequencer reads the head, waits about 7
       cycles for four verdicts and releases, so one burst leaves every 8
       cycles (0.86 GB/s). A two-word slice output buffer caps the rate at one
       burst per 4 cycles.
     - Read pointer up to four bursts ahead of release, an 8-word output
       FIFO per slice popped by credit. A RETRY verdict stops read-ahead and
       the settled words replace the head entry.
     - workload (1,700 bursts at two beats per two cycles), rready (retry
       on burst N with N+1 to N+4 already read), cases (retry with read-ahead)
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
       at RTL), the sign-off crossings check. The gate-level sweep in 100 ps
       steps is not written yet.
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
       specification derives the full-rate window (4.58 us with the RTL's
       release latency) and states the shortfall of 0.12 us against 4.7 us.
     - window (skew plus retry round trip at 4.60 and 4.69 us, rate
       reported without a bound)
   * - DR-10
     - medium
     - The top's only power layer over its strips was TopMetal2, horizontal
       like the Metal1 rails, so the top's rows had no connection between
       straps.
     - Vertical TopMetal1 straps in the strips, joined to TopMetal2.
     - power-grid check of the first top floorplan

The latency plan's stages were also found to add up to 9 or 10 cycles rather
than the 11 first stated. The specification now counts the stages of the
RTL.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 40 20

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - 1
     - A tag freed when its words leave the SRAMs, before its burst's verdict
       and release. A read-ahead burst is freed, its tag is reallocated and
       overwritten, and then a retry of the head flushes the FIFOs and the
       burst must be read again from a slot that now holds another read.
     - A tag is freed only when its burst's last beat and ID enter the AXI
       output stage, strictly in order. Tags in read-ahead or retry stay
       allocated. The pipeline model finds the fault in 7 cycles when the
       credit comes back at READ.
     - cases (tag credit at read-ahead), tags
   * - 2
     - A retry verdict on a read-ahead burst starts a retry while an older
       burst is still pending. When the older burst retries too, its copies
       overwrite the retry buffer that holds the younger burst's data.
     - Only the burst at the release pointer is retried. A retry of the head
       flushes every FIFO, and a younger burst's RETRY verdict is discarded
       and found again when it reaches the head.
     - rready (retry behind read-ahead), tags (retries of read-ahead bursts),
       cases (retry with read-ahead)
   * - 3
     - Every tag in use and the head waiting for its retry. The scheduler
       holds a new read that waits for a free tag, and the retried read
       queued behind it never comes, so no tag is ever freed.
     - A retried read needs no free tag and is always accepted while intake
       is open. The scheduler must never hold a retried read behind a new
       read that waits for a tag.
     - tags (every tag in use, head retried), cases (retry with every tag in
       use)
   * - 4
     - The scheduler takes a retry request, then a resync or a core reset
       frees and reallocates the tag. The old retried read arrives later and
       its copies are taken as the new read's data.
     - Epochs. A retry request carries the 3-bit epoch, which counts up at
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
     - ``rst_phy_n`` is synchronized and asserted on a ``clk_phy`` edge. The
       gate enables fall on that edge, so the divided and forwarded clocks
       stop only after a whole pulse.
     - not covered yet. The resets run asserts ``rst_phy_n`` at every phase
       but does not check the forwarded clocks' pulses.
   * - 6
     - A write to the address between a read and its retry. The retried
       copies agree with each other but differ from the first pair, every
       vote over all four copies splits on the changed bits, and healthy
       memory returns SLVERR.
     - Each further retry writes the newest pair over the older retry slot,
       so a vote uses the two latest reads. ``RETRY_LIMIT`` has a floor of 2,
       so the second retry settles the new data.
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
     - The arrival mark is written in the cycle that the half-1 beat is at
       the slice inputs. A read that meets its own burst's write takes the
       word by write-through.
     - cases (arrival to read on a reused tag), latency
   * - LF-3
     - high
     - Software writes ``CTRL.INTAKE_EN`` = 0 while a retry is outstanding.
       ``sched_desc_open`` falls, the retried read cannot be sent, the retry's
       deadline passes and every tracked burst ends with SLVERR although
       neither channel failed (7 steps in the message model).
     - ``INTAKE_EN`` = 0 closes intake to new reads only. ``sched_free_tags``
       reads 0 and ``sched_desc_open`` stays 1.
     - intake_retry
   * - LF-4
     - high
     - With every tag in use and the head in retry, a scheduler that keeps
       issue order holds the retried read behind a new read that waits for a
       tag. The liveness properties fail in the message model, and on silicon
       the retry's deadline would pass.
     - The scheduler protocol requires a retried read to be sent even while
       a new read waits for ``sched_free_tags``.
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
       it, and the integration notes ask for 9 or more where the system uses
       the whole window.
     - not covered yet (a copy just inside and just outside the deadline at
       ``DEADLINE`` 8)
   * - LF-7
     - medium
     - A lost burst on one channel shifts its framing until the deadline. An
       uncorrectable word on the other channel inside that window gives
       ECC_SETTLED with the next read's word, and the burst leaves with OKAY
       and another address's data. Found by reasoning, outside the models'
       single-fault runs.
     - None so far. It needs two independent faults within one deadline, and
       the specification states it as a residual risk with a possible fix
       (ECC_SETTLED treated as RETRY while the other channel owes a copy).
     - not covered, no run
   * - LF-8
     - medium
     - The slice's first synthesis gave 6,362 cells (0.163 mm2 of cells),
       about a third of the planned 20,000. A slice of 860 x 1,400 um would
       sit far below 63% utilization.
     - The slice is derived again from the SRAM stack and the synthesized
       cells, 759.84 x 1,137.78 um with logic bands of 94.7 um, and the
       outline is about 3,190 x 1,610 um. The narrower bands must pass the
       first global route, or the fallback floorplan is taken.
     - slice floorplan and global route run, placement run reporting slice
       utilization
   * - LF-9
     - low
     - The full-rate window is 4.58 us with the RTL's release latency of 9
       cycles (4.53 us at the limit of 14), 0.12 us short of the 4.7 us in
       the requirements, because a
       tag's lifetime also holds the descriptor lead, the burst and the
       release pipeline.
     - None, since the fixed part of the lifetime cannot be removed without
       more tags. It is stated in the specification and the integration
       notes.
     - window
   * - LF-10
     - low
     - A core reset drops a presented AXI beat and a presented retry request
       without a handshake, which an unreset master sees as a protocol
       violation.
     - None in the design, because a port must refuse transfers while the
       logic behind it is in reset. The integration notes require the AXI4
       bridge's R channel to be reset with ``rst_core_n``, and the scheduler
       protocol states the withdrawal.
     - core_reset, and the reset checks of every run
