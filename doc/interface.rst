Sokoto-LRC interface
====================

This document gives what is seen at the ports and registers of ``lrc_top``
and at the ports of ``lrc_slice``, fully enough to verify the block from it.
The design itself is in Sokoto-LRC specification.

Every output comes from a register. Every input goes into a register at the
pin, except the handshake ready inputs (``axi_rready``, ``cfg_bready``,
``cfg_rready`` and ``sched_retry_ready``). These drive the enables of their
output skid buffers directly over a timed path. Input and output delays count
from the mean clock arrival at the port registers, and the minimum delays are
0. Every port is driven by a ``sg13g2_buf_4`` and loaded with 20 fF in the
constraints.

.. list-table::
   :header-rows: 1
   :widths: 24 24 9 11 16 16

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - PHY read data
     - ``phy_*``, 290 inputs
     - south
     - ``clk_phy``
     - 1.9
     -
   * - Scheduler
     - ``sched_*``
     - south
     - ``clk_phy``
     - 2.3
     - 2.3
   * - AXI4 read data
     - ``axi_*``
     - north
     - ``clk_core``
     - 4.6
     - 4.6
   * - AXI4-Lite
     - ``cfg_*``
     - north
     - ``clk_cfg``
     - 6.5
     - 6.5
   * - Test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - west
     - ``scan_clk``
     - 10.0 in shift
     - 10.0 in shift
   * - Resets
     - ``rst_*``
     - west
     - own domain
     - to the synchronizer, 2.0 for ``rst_phy_n`` and one period of the
       own clock for the others
     -

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_phy``
     - in
     - 1
     - south
     - root clock, 216 MHz
   * - ``clk_core_out``
     - out
     - 1
     - north
     - forwarded ``clk_core`` (108 MHz), within 0.4 ns of the port registers
   * - ``clk_cfg_out``
     - out
     - 1
     - north
     - forwarded ``clk_cfg`` (54 MHz), within 0.4 ns of the port registers
   * - ``rst_phy_n``
     - in
     - 1
     - west
     - block reset, active low, synchronized on ``clk_phy`` and asserted at
       a ``clk_cfg`` edge
   * - ``rst_core_n``
     - in
     - 1
     - west
     - tracked-burst reset, active low, synchronized on ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - west
     - register reset, active low, synchronized on ``clk_cfg``
   * - ``scan_clk``
     - in
     - 1
     - west
     - shift clock, 25 MHz, used only while ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - 1
     - west
     - 1 selects ``scan_clk``, forces the clock gates on and holds the
       resets inactive
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 32
     - west
     - ``[4k+3:4k]`` chains of slice k, ``[31:16]`` the top's 16 chains
   * - ``scan_out``
     - out
     - 32
     - west
     - same order. ``[15:0]`` come from the slices, ``[31:16]`` are tied
       to 0 in RTL and stitched by the flow

The minimum reset lengths are 8 ``clk_phy`` cycles, 2,048 ``clk_core`` cycles
and 4 ``clk_cfg`` cycles, derived in Sokoto-LRC specification, section
Resets.

PHY read data
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``phy_a_valid``, ``phy_b_valid``
     - in
     - 1
     - this cycle carries two beats of a burst on channel A or B
   * - ``phy_a_data``, ``phy_b_data``
     - in
     - 144
     - ``[71:0]`` the first (even) beat, ``[143:72]`` the second (odd) beat

A beat is {check byte, data} with the check byte in ``[71:64]``.

PHY protocol
~~~~~~~~~~~~

* A burst is four consecutive valid cycles on a channel. Cycle i of the burst
  carries beats 2i and 2i+1.
* Valid may stay high for back-to-back bursts, in runs of 4k cycles. A run
  that is not a multiple of four is a framing error and starts a resync, and
  so is a burst with no descriptor ahead of it.
* Each channel returns its bursts in descriptor order. The two channels may be
  skewed against each other, and each copy must arrive before the deadline.
* Arrivals are dropped while the core reset is active and during a resync
  drain.
* The data pins are ignored while valid is 0 and may carry any value then,
  unknown included.

Scheduler descriptors and retries
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sched_desc_valid``
     - in
     - 1
     - a descriptor is presented
   * - ``sched_desc_retry``
     - in
     - 1
     - 0 a new read, 1 a retried read
   * - ``sched_desc_id``
     - in
     - 8
     - AXI ID (new reads)
   * - ``sched_desc_addr``
     - in
     - 32
     - burst address (new reads), opaque to the block
   * - ``sched_desc_tag``
     - in
     - 8
     - tag (retried reads)
   * - ``sched_desc_epoch``
     - in
     - 3
     - epoch copied from the retry request (retried reads)
   * - ``sched_desc_open``
     - out
     - 1
     - 1 when descriptors are accepted in this cycle
   * - ``sched_free_tags``
     - out
     - 9
     - free tags, counting every descriptor presented two or more cycles
       before
   * - ``sched_retry_valid``
     - out
     - 1
     - a retry request is presented
   * - ``sched_retry_ready``
     - in
     - 1
     - the scheduler takes the request in this cycle
   * - ``sched_retry_tag``
     - out
     - 8
     - tag to retry
   * - ``sched_retry_addr``
     - out
     - 32
     - address from the descriptor store
   * - ``sched_retry_epoch``
     - out
     - 3
     - current epoch

Scheduler protocol
~~~~~~~~~~~~~~~~~~

* The scheduler sends one descriptor per read that it issues to both
  channels, in issue order. At most one descriptor comes in any four
  consecutive ``clk_phy`` cycles, which is the BL8 read rate. A burst's
  descriptor comes at least 8 ``clk_phy`` cycles before the first valid cycle
  of that burst on either channel.
* A descriptor is accepted in a cycle in which ``sched_desc_open`` is 1. One
  presented while it is 0 is ignored, and the scheduler must not present one
  then. ``sched_desc_open`` is 0 during the core reset and a resync.
* Every scheduler output is 0 from the third ``clk_phy`` edge after the first
  ``clk_core`` edge that samples ``rst_core_n`` low, one ``clk_phy`` cycle
  before the R outputs clear, and from the ``clk_phy`` edge at which the block
  reset acts. A retry request that was not taken is withdrawn there. A
  descriptor accepted after ``rst_core_n`` falls and before that edge is
  dropped with the rest of the tracked-burst state.
* While ``CTRL.INTAKE_EN`` is 0, ``sched_free_tags`` reads 0 and
  ``sched_desc_open`` stays 1, so new reads wait and retried reads are still
  accepted.
* A new read may be presented in cycle t only if ``sched_free_tags`` is at
  least 1 in cycle t. The count starts at ``TRACKED_BURSTS`` after a reset,
  falls by one for each accepted new read and rises by one for each freed tag.
  It includes every descriptor presented up to cycle t-2, which is every
  earlier descriptor because they come at least four cycles apart. A new read
  presented while the count is 0 is refused as a protocol error, which
  starts a resync.
* Tags are allocated in order. The k-th new read after a reset gets tag
  k mod ``TRACKED_BURSTS``, and after a resync the next tag in order. The
  scheduler can therefore keep its own copy of the tags.
* A retried read needs no free tag and is always accepted while
  ``sched_desc_open`` is 1. It carries the tag and epoch of its retry request.
  The scheduler must send a retried read ahead of any new read that waits
  for a tag. Otherwise, with every tag in use and the head in retry, no tag
  is freed again and the retry ends in a loss of lockstep.
* A retry request follows valid and ready. While valid is 1 and ready is 0
  the payload holds. At an epoch change (a resync or the end of a core reset)
  a request that was not taken is withdrawn, and valid falls without a
  handshake.
* A retried read whose epoch is not the current one is framed in both
  channel streams, but its data is dropped. A current-epoch retried read for
  a tag that is not in retry, or a second one for the same request, is a
  protocol error and starts a resync. The scheduler must send or drop an
  accepted retry no later than the third epoch after the one in which it
  took the request.

AXI4 read data
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_rvalid``
     - out
     - 1
     - a beat is presented
   * - ``axi_rready``
     - in
     - 1
     - the master takes the beat, drives the skid buffer enables directly
   * - ``axi_rdata``
     - out
     - 256
     - beat 0 carries DDR beats 0 to 3, beat 1 carries DDR beats 4 to 7,
       slice k in ``[64k+63:64k]``
   * - ``axi_ruser``
     - out
     - 32
     - ``[8k+7:8k]`` the check byte of the re-encoded word of slice k
   * - ``axi_rid``
     - out
     - 8
     - AXI ID from the descriptor
   * - ``axi_rresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``axi_rlast``
     - out
     - 1
     - 1 on the second beat

The RREADY path to the skid buffer enables has about 4.4 ns left of the
9.26 ns cycle after the input delay and the clock uncertainty.

* Each burst leaves as exactly two beats, ``axi_rlast`` on the second, in the
  order in which the descriptors were accepted.
* RVALID stays high and the payload stable until the handshake. No beat is
  lost or repeated.
* The block sends one beat per cycle while ``axi_rready`` is high.
* An SLVERR burst from a resync carries zero data and zero ``axi_ruser``. An
  SLVERR burst after the retry limit carries the voted data and its check
  bytes.
* A burst whose first beat has been pushed into the output stage when a
  resync starts leaves its second beat blank with SLVERR. Its log record is
  kept (release 1.6).
* ``axi_ruser`` always matches ``axi_rdata`` under the SEC-DED code of
  Sokoto-LRC specification, section Error checking.
* Every R output is cleared at the second ``clk_core`` edge after the first
  one that samples ``rst_core_n`` low, which is the third or fourth edge
  after the pin falls. RVALID stays 0 from that edge until the first beat
  after the reset, and the other R outputs may change while RVALID is 0. A
  beat can still be taken up to that edge. One that is presented then and
  not taken is dropped without a handshake, so the master's R channel must
  be reset with ``rst_core_n``.
* The block reset clears every R output at the ``clk_core`` edge at which it
  acts, the last edge before ``clk_core_out`` stops or one ``clk_cfg``
  period before it. RVALID stays 0 from that edge until the first beat
  after the reset, and the other R outputs may change while RVALID is 0. At
  power-up the block reset clears them directly when it acts, because
  ``clk_core_out`` can stop before any of its edges has seen the reset.

AXI4-Lite registers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1
     - write address handshake
   * - ``cfg_awaddr``
     - in
     - 8
     - byte address
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1
     - write data handshake
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_wstrb``
     - in
     - 4
     - byte strobes
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1
     - write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1
     - read address handshake
   * - ``cfg_araddr``
     - in
     - 8
     - byte address
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1
     - read data handshake
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``cfg_rresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``cfg_irq``
     - out
     - 1
     - level interrupt

The port follows AXI4-Lite. It holds one write address, one write data word
and one read address at a time, and each response leaves through a two-entry
skid buffer. A write
is performed in the ``clk_cfg`` cycle in which its address and data are both
held and the response buffer has room, and takes effect from the edge that
ends that cycle. With ``cfg_bready`` low and two responses waiting, that is
after ``cfg_bready`` takes one. A ``DEADLINE`` write applies to every stamp
from then on. During the cfg reset
no ready and no valid is driven, so the master must be reset with it.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at byte addresses. The two low address bits are
ignored. Unlisted bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 9 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - [0] ``INTAKE_EN``, 0 closes intake to new reads
       (``sched_free_tags`` reads 0, retried reads are still accepted).
       [1] ``FORCE_RESYNC``, a write of 1 starts a resync, reads 0.
   * - 0x04
     - ``RETRY_LIMIT``
     - RW
     - 3
     - [2:0] from 2 to 7. A write of 0 or 1 stores 2.
   * - 0x08
     - ``DEADLINE``
     - RW
     - 12
     - [4:0] in units of 64 ``clk_core`` cycles, from 8 to 31. A write below
       8 stores 8.
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x1000
     - [0] resync active, [1] retry active, [10:2] tags in use,
       [14:12] epoch
   * - 0x10
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``LOCKSTEP``, [1] ``SLVERR``, [2] ``RETRY``, [3] ``UNCORRECTABLE``
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x18
     - ``ERR_LOG``
     - RO
     - 0
     - [7:0] tag, [10:8] kind, [13:11] epoch, [31] valid
   * - 0x20
     - ``CNT_BURSTS``
     - RO
     - 0
     - bursts released
   * - 0x24
     - ``CNT_RETRIES``
     - RO
     - 0
     - retry requests issued
   * - 0x28
     - ``CNT_SLVERR``
     - RO
     - 0
     - bursts released with SLVERR
   * - 0x2C
     - ``CNT_LOCKSTEP``
     - RO
     - 0
     - losses of lockstep
   * - 0x30 + 4k
     - ``SLICE_ECC[k]``
     - RO
     - 0
     - [15:0] corrected and [31:16] uncorrectable copies in the logged
       READ and VOTE entries of slice k
   * - 0x40 + 4k
     - ``SLICE_VOTE[k]``
     - RO
     - 0
     - [15:0] RETRY verdicts of logged READ entries and [31:16] SPLIT
       verdicts of VOTE entries of slice k
   * - 0x50 + 4k
     - ``SLICE_LAST[k]``
     - RO
     - 0
     - [7:0] tag of the last logged entry in slice k whose verdict was not
       CLEAN. [15:8] syndrome {overall parity, 7-bit position} from the last
       logged entry in slice k with a copy that was not clean: that of its
       beat k+4 word if a copy of that word was not clean, else of its beat
       k word, and of channel A's copy if it was not clean, else of channel
       B's.

The ``ERR_LOG`` kinds are 1 retry, 2 SLVERR, 3 deadline, 4 framing on channel
A, 5 framing on channel B, 6 forced resync and 7 protocol error.

* ``cfg_irq`` is the OR over the bits of ``IRQ_STATUS`` AND ``IRQ_ENABLE``,
  registered.
* Every writable field lies in byte 0. A write to a listed offset with
  ``cfg_wstrb[0]`` at 0 changes nothing and is answered with OKAY.
* A read of an unlisted offset (0x1C, or 0x60 to 0xFC) returns 0 with
  SLVERR. A write to an unlisted offset is ignored with SLVERR, whatever its
  strobes. A write to a read-only register is ignored with OKAY.
* The four ``CNT_*`` counters are 32 bits wide and wrap. The slice logs in
  ``SLICE_ECC`` and ``SLICE_VOTE`` are 16 bits wide and saturate. Which READ
  and VOTE entries are logged, and in which cycle, is given in the
  specification (Slice log). A READ whose entry a flush drops while its
  record is held changes none of the three slice registers. The ``CNT_*``
  counters and the slice registers are cleared by the core reset and the
  block reset, not by the cfg reset. The other registers are cleared by the
  cfg reset, and the ``STATUS`` epoch only by the block reset.
* ``STATUS`` reads 0 during the core reset, its epoch included. The epoch
  itself is kept and shows again, counted up, when the reset ends. The block
  reset clears the epoch, and the end of the core reset that the block reset
  includes counts it up, so after the block reset ``STATUS`` reads 0x1000
  (epoch 1) once intake opens.
* The slice logs keep this rule (release 1.6; specification, Slice log, Log
  rule): every beat that leaves the R port with its data was decoded by a
  READ or VOTE entry that every slice logs, with its counts in the slice
  registers before the burst's last beat leaves, and no slice logs an entry
  that decoded a copy cut short at the end of its valid run. A burst ended
  by a resync with zero data may still have logged entries (its RETRY READ,
  the VOTEs of its retries, read-ahead entries), and a copy that loses beats
  inside a valid run is misframed and logged until the resync. So, since the
  last core reset, every ``IRQ_STATUS.UNCORRECTABLE`` has an uncorrectable
  copy in a ``SLICE_ECC`` and every retry request (``IRQ_STATUS.RETRY``,
  ``CNT_RETRIES``) a RETRY or SPLIT verdict in a ``SLICE_VOTE``.
* ``ERR_LOG`` holds the last event and keeps ``[31]`` set until the cfg reset.
  Of two events in one ``clk_cfg`` cycle the later is kept.
* ``ERR_LOG[13:11]`` is the epoch in which the event happened, for a resync
  the epoch before the resync counts it up. ``ERR_LOG[7:0]`` is, for the
  deadline of a tracked burst with a copy missing, the tag whose copy was
  missing (the next tag that the late channel expects), and for every other
  event the head's tag, which is the next tag to be allocated when no burst
  is tracked.
* A burst that a resync ends blank counts in ``CNT_SLVERR`` and sets
  ``IRQ_STATUS.SLVERR``, but is not logged in ``ERR_LOG``, which keeps the
  resync's entry. The same holds for a burst whose second beat alone is
  blank.
* A write of 1 to an ``IRQ_STATUS`` bit in the cycle in which its event sets
  it leaves the bit set.
* A read that is answered in the cycle in which a write to the same register
  takes effect returns the value from before the write.

Slice ports
-----------

``lrc_slice`` runs on ``clk_core`` only. All its outputs are registered. Its
inputs go into registers or straight to SRAM pins, and ``cmd_*`` may drive
the SRAM address mux directly. The gearbox inputs are launched by ``clk_phy``
registers in the top one ``clk_phy`` cycle before the capturing ``clk_core``
edge.

The slice's pin budgets split each path between the top and the slice. The
slice sees ``clk_phy`` and ``clk_cfg`` as virtual clocks.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Ports
     - Clock at the top
     - Input delay (ns)
     - Output delay (ns)
   * - ``gb_*``
     - ``clk_phy``
     - 2.3 of 4.63
     -
   * - ``cmd_*``, ``flush``, ``pop``, ``rst_n``
     - ``clk_core``
     - 4.63 of 9.26
     -
   * - ``out_*``, ``load_done``
     - ``clk_core``
     -
     - 4.63 of 9.26
   * - ``log_*``
     - ``clk_cfg``
     -
     - 4.63 of 9.26, since the next ``clk_cfg`` edge can be one
       ``clk_core`` cycle away

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - south
     - clock and synchronized core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - the slice's four chains
   * - ``gb_a_valid``, ``gb_b_valid``
     - in
     - 1
     - south
     - a beat of channel A or B is valid this cycle
   * - ``gb_a_half``, ``gb_b_half``
     - in
     - 1
     - south
     - 0 beat k, 1 beat k+4
   * - ``gb_a_tag``, ``gb_b_tag``
     - in
     - 8
     - south
     - tag of the beat
   * - ``gb_a_beat``, ``gb_b_beat``
     - in
     - 72
     - south
     - {check byte, data}
   * - ``cmd_valid``
     - in
     - 1
     - south
     - a command, at most one every two cycles
   * - ``cmd_op``
     - in
     - 2
     - south
     - 0 READ, 1 LOAD, 2 VOTE
   * - ``cmd_tag``
     - in
     - 8
     - south
     - tag to read
   * - ``cmd_slot``
     - in
     - 1
     - south
     - retry slot written by LOAD and VOTE
   * - ``flush``
     - in
     - 1
     - south
     - empties the output FIFO and drops results in the read pipeline
   * - ``pop``
     - in
     - 1
     - south
     - the top takes the head word in this cycle
   * - ``out_valid``
     - out
     - 1
     - north
     - the head word is valid
   * - ``out_half``
     - out
     - 1
     - north
     - 0 the word of beat k, 1 of beat k+4
   * - ``out_data``, ``out_check``
     - out
     - 64, 8
     - north
     - the word and its re-encoded check byte
   * - ``out_verdict``
     - out
     - 3
     - north
     - slice verdict of the head burst
   * - ``out_class_a``, ``out_class_b``
     - out
     - 2
     - north
     - worst ECC class of each channel's copies in the head burst
   * - ``load_done``
     - out
     - 1
     - north
     - one-cycle pulse when a LOAD has finished
   * - ``log_corrected``, ``log_uncorrectable``
     - out
     - 16
     - north
     - saturating counts since reset
   * - ``log_retry``, ``log_split``
     - out
     - 16
     - north
     - READ verdicts of RETRY and VOTE verdicts of SPLIT
   * - ``log_last_tag``, ``log_last_syndrome``
     - out
     - 8
     - north
     - the fields of ``SLICE_LAST``

Slice command rules
~~~~~~~~~~~~~~~~~~~

* ``gb_a_half``, ``gb_a_tag`` and ``gb_a_beat`` are ignored while
  ``gb_a_valid`` is 0, and likewise on channel B.

* READ and VOTE each make one FIFO entry, in command order. LOAD makes none
  and pulses ``load_done`` in cycle t+5. The top never has more than four
  entries committed, and the slice does not guard a write into a full FIFO.
* A command in cycle t makes its FIFO entry at the end of t+5, and the head
  word of an empty FIFO is valid in t+6.
* ``flush`` drops every command issued before the flush cycle and empties the
  FIFO. A command presented in the flush cycle itself is kept. A ``pop`` in
  the flush cycle is ignored, and so is a ``pop`` while ``out_valid`` is 0,
  so the top may raise it ahead of the head.
* A command in cycle t reads the beat-k and check SRAMs at t and the beat-k+4
  SRAMs at t+1.
* A beat's SRAM write happens in the cycle after its capture. A one-word hold
  register per SRAM moves it by one cycle if a read wants that cycle.
* A read of the address that is being written in that cycle, or whose write
  waits in the hold register, takes the new word (write-through). Both check
  bytes are written with the half-1 beat, from the half-0 check byte kept in
  the capture stage. The top presents a READ in the cycle after the half-0
  beat's capture at the earliest, and relies on this rule for its check
  bytes.
* VOTE writes the new pair into ``cmd_slot`` and votes over both slots.
