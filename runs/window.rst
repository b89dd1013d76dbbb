Full-rate window at 4.69 us
===========================

The limits ask for at least 990 beats per 1,000 ``clk_core`` cycles in the
bench run window with 4.69 us of skew plus retry round trip
(``bench_window_4690ns_beats_per_kcycle``). Commit ``e0be571`` gave 976. The
run holds channel B 1 us (216 ``clk_phy`` cycles) behind A, issues a new read
every four ``clk_phy`` cycles while a tag is free, and makes one burst ask for
a retry. The scheduler answers the request after a delay that brings skew
plus round trip to the figure in the run's name. Every younger tag then
waits behind the head, so the rate is set by how long the head holds its
tag. All 256 tags are in use after about 512 cycles, and each cycle that the
head holds its tag beyond that stops intake once.

Where the cycles go
-------------------

We traced tag 64 of the 4.69 us case with a monitor bound to the sequencer,
intake and top (outside the repository), from the descriptor at the pins to
``sched_free_tags`` counting the tag again. The clean burst's fixed part of
17 cycles (descriptor lead 4, burst 2, release latency 9, second beat 1,
free to the pins 1) does not limit this run. The retried head's lifetime
does:

===============================================================  ========  =======
part of the head's lifetime (clk_core cycles)                    e0be571   kept
===============================================================  ========  =======
descriptor to the last beat of B, first pass (bench: 231 phy)    115.5     115.5
last beat of B to the RETRY verdict at the FIFO heads            8.5       8.5
verdict to the retry request at the pins                         21        2
request to the retried descriptor (bench: 565 + spacing)         283       284
retried descriptor to the last retried beat of B                 115.5     115.5
last retried beat to ``sched_free_tags``                         10.5      10.5
lifetime                                                         554       536
next tag after the head freed                                    +9        +2
intake stopped (``sched_free_tags`` at 0)                        41 + 6    23
===============================================================  ========  =======

The bench's own parts (its 12-cycle lead, the skew, the scheduler's delay
and spacing, the retried burst) already add up to 514 to 515 cycles, 2 to 3
more than 256 tags allow. Of the block's 40 cycles in ``e0be571``, 21 lay
between the verdict and the request at the pins: 8 cycles of drain (seven
quiet cycles after the last read-ahead command), the LOAD and its 5 cycles
to ``load_done``, the lookup of the address in the descriptor SRAM and the
request register. Read-ahead
then stayed stopped until the voted head had left, so the next burst was
read only after it and its tag came back 9 cycles later instead of 2.

Attempts
--------

Each attempt was built into the bench and measured with ``+test=window
+seed=23``, which prints both windows. Attempts 2 to 4 sit on attempt 1.

1. Request at the verdict. The LOAD, the clearing of the arrival marks and
   the address lookup leave in the cycle after the verdict, the request as
   soon as the LOAD is done, and the drain and flush follow the request.
   The request left 7 cycles after the verdict instead of 20.
2. Read-ahead behind the VOTE. HEAD_ONLY issues READs like RUN, so the
   bursts behind a voted head are already in the FIFOs when it leaves. A
   SPLIT flushes them as any retry flushes read-ahead.
3. Free one cycle ahead. A first beat with a pop set up for the next cycle is
   always followed by its last beat, so the free went to intake one cycle
   early. The tag came back one cycle sooner, which is half a read and did
   not move the figure.
4. Address in the ID queue. The ID lookup of every READ already returns the
   retry address, so the ID queue keeps it, and the request and the LOAD
   leave together in the verdict cycle (one cycle later when a command went
   out in the cycle before). The flush waits for ``load_done`` instead of
   seven quiet cycles.

======================================  ============  ============  ======  =========
RTL                                     4.60 us       4.69 us       cells   registers
======================================  ============  ============  ======  =========
``e0be571``                             980           976           16,061  4,756
attempt 1                               986           981           15,949  4,756
attempts 1 and 2                        990           985           16,030  4,756
attempts 1, 2 and 3                     990           985           not run not run
attempts 1, 2 and 4                     993           988           16,419  4,849
attempts 1 to 4                         993           988           not run not run
======================================  ============  ============  ======  =========

Cells and registers are the top's own logic from ``make synth-top
THREADS=2`` with the slices as black boxes. Attempt 4 first kept the
request's address in a register of its own as well (16,651 cells). The
head entry of the ID queue does not move during a retry, so the retry port
now takes the address from it.

We keep attempts 1, 2 and 4 (993 and 988). Attempt 3 is left out: it moves
neither figure, and it would let ``sched_free_tags`` run ahead of the last
beat into the output stage. The pipeline model checks the kept retry order
(868,613 states, 201 s, no error), and its new altered copy, with the LOAD
held back until the retried copies are in, fails with "retried copy written
before the LOAD read the head".

What limits it
--------------

With the kept RTL the block holds the head 21 cycles beyond the bench's 515:
8.5 from the last beat to the RETRY verdict and 8.5 from the last retried
beat to the VOTE result, both the slice read pipeline (arrival mark, command,
SRAM read and register, decode, two compares, FIFO head), 2 for the release
of both beats and the free to the pins, and 2 for the request (1 when no
command went out in the cycle before the verdict). Intake stops for 23
cycles and loses 12 reads. Reaching 990 allows about 20 cycles of stop, so
the block may hold the head at most about 17 cycles beyond the bench's part.
Even with attempt 3 and a request that never waits for a command slot it
would hold it 19, so 2 to 3 cycles would have to come out of the slice read
pipeline, for which the slice would have to be changed and hardened again,
or more tags would be needed, and ``TRACKED_BURSTS`` is at its maximum of
256.

Commands and results
--------------------

* ``signoff run signoff/lrc_top.toml --only design,bench`` and the same for
  ``lrc_slice``: every run passes at both levels, workload 999, latency 9,
  window 993 and 988 (``e0be571``: 999, 9, 980, 976).
* ``make model`` and ``make model-bad``: both models pass and all eight
  altered copies fail with their own violation.

Not run: coverage and mutants, gate-level simulation, equivalence, the flow
and sign-off on a layout. The slice is unchanged, and the top needs its flow
and sign-off again before the change reaches a routed database.

READ on the half-0 arrival
--------------------------

The slice SRAM ports already give a read the word of a write to its own
address that is waiting or due in the same cycle. The top did not use this.
The control registered the arrival of the half-1 beat, the sequencer issued
READ from that register, and the command register put the READ at the SRAMs
two cycles after the beat-k write of its tag. Each pass of the retried head
paid one cycle for it.

5. READ on the half-0 arrival. The control registers the arrival of the
   half-0 beat, in the cycle that the slices hold that beat in their capture
   registers, and the scoreboard marks the copy from it. A READ issued then
   is in the command register when the half-1 beat is captured. Its beat-k
   word was written in the cycle before, it takes both check bytes from the
   half-1 write by write-through, and its beat-k+4 word is written a cycle
   before stage 1 reads it. VOTE follows the same marks. The check SRAM sets
   the limit, since its word is written with the half-1 capture and the
   slice reads it with beat k, so a READ one cycle earlier would need a slice
   change. In the RTL this is two inverted inputs in ``lrc_control``.
6. Request ahead of the LOAD, on attempt 5. Where a command went out in the
   cycle before the verdict, the request left at the verdict and the LOAD in
   the next cycle, instead of both waiting for the command slot. The LOAD
   then reads the head's last word three cycles after the request.

======================================  ============  ============  ======  =========
RTL                                     4.60 us       4.69 us       cells   registers
======================================  ============  ============  ======  =========
``b6f67e7``                             993           988           16,802  4,859
attempt 5                               994           990           16,852  4,859
attempts 5 and 6                        994           989           16,796  4,860
======================================  ============  ============  ======  =========

Cells and registers are the top's own logic from ``make synth-top
THREADS=4`` (attempts 5 and 6 from the same script run by hand on a copy of
the RTL). The release latency falls from 9 to 8 cycles with attempt 5.

With attempt 5 the 4.69 us case keeps ``sched_free_tags`` at 0 for 20
cycles instead of 23 (monitor trace, as above) and loses 10 reads instead of
12. In the trace the VOTE goes out in the cycle after the half-0 beat of the
last retried copy is captured, and its result is at the FIFO heads six
cycles later.

Attempt 6 sends the request of the 4.69 us case one cycle earlier, but the
bench answers it on its grid of one descriptor every four ``clk_phy``
cycles. The retried descriptor came 284 cycles after the request instead of
283, and the tag came back at the same point of its lifetime as with attempt
5. The run's 2,000-cycle count starts at the request's handshake, so it
started one cycle earlier against the head and took one read less. We keep attempt 5 alone. Attempt 6 moves no
tag, lowers the figure and would split the LOAD from the request.

A burst whose half-1 beat never comes is now read once on its half-0 beat.
With a 2-cycle and a 1-cycle valid run on channel B in a copy of the bench's
lockstep run (outside the repository), the READ reached the slices in the
cycle in which the framing error started the resync, and the flush dropped
it. Both copies of the run pass.

With attempt 5 the block holds the head 19 cycles beyond the bench's 515:
7.5 from the last beat to the RETRY verdict and 7.5 from the last retried
beat to the VOTE result, 2 for the release and the free and 2 for the
request. The rest of the slice read pipeline is the slice's. The free cannot
reach intake earlier without counting a tag before its last beat is in the
output stage (attempt 3), and the request's wait for the command slot
(attempt 6) does not show at the bench's descriptor grid. The bound of about
17 cycles given above was too tight, since 20 cycles of stop cost exactly 10
reads in this run.

Commands and results, attempt 5
-------------------------------

* ``signoff run signoff/lrc_top.toml --only lock,design,bench,mutants,coverage``:
  all five pass (SIGNOFF PARTIAL, 11.5 minutes). Workload 999, latency 8,
  window 994 and 990. Lines 1,051 of 1,055 and branches 429 of 436 (the same
  places as before). Mutants 29 of 30 and 18 of 20 in control logic, with
  the three survivors already named in the test plan (``arrive_b_tag`` and
  ``captured_half`` with no reset, and the descriptor store's
  ``hold_valid``).
* The twelve runs and retry_limit in the simulator on one thread: all pass.
* ``make model`` (four threads): the message model passes (1,859,504
  states) and the pipeline model passes (776,304 states, 218 s). The
  pipeline model now has the slice write-through and marks the arrival with
  the half-0 beat. Its altered copy pipeline_mark_at_first_half is replaced
  by pipeline_no_write_through, which fails in 4 cycles with "SRAM word read
  before its first write". pipeline_ids_kept_at_flush now first fails with
  "ID queue overflow" (21 cycles). ``make -j4 model-bad``: all ten copies
  fail with their own violation.
* A copy of the slice with the write-through of its check-byte ports taken
  out fails the latency, window, cases and workload runs at once, so the
  bench now reaches that write-through.
* ``make synth-top THREADS=4``: 16,852 cells against 16,802 and 4,859
  registers. The worst slack of the top's own logic moves from -0.311 to
  -0.226 ns (framing and intake, both on ``clk_phy``), and from the arrival
  registers the worst slack stays above 1.6 ns. The worst sequencer path,
  from ``core_phase_cfg`` to ``ahead`` over one ``clk_phy`` cycle, moves from
  +0.32 to -0.03 ns, although it does not pass the changed registers.

Not run: gate-level simulation, equivalence, the flow and sign-off on a
layout, and the slice's sign-off, whose RTL is unchanged.
