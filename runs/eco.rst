Slice log ECO (release 1.4)
===========================

Release 1.3 logged a READ that a resync flushes after a short valid run
(design review LF-24): every slice counted its decodes in ``SLICE_ECC``, a
RETRY in ``SLICE_VOTE`` and overwrote ``SLICE_LAST``. Release 1.4 fixes this
as a functional ECO on the routed release 1.3 slice (slice_route_19). The
frozen RTL, bench and flow scripts are unchanged, so ``make`` still rebuilds
slice_route_19 and top_route_45. The RTL and bench changes are patches in
``eco/``, applied to a copy under ``build/eco/src``, and the layout change is
the scripted stage in ``flow/eco``.

The fix
-------

In the slice, every READ and VOTE entry now makes a log record when its FIFO
entry is written. A VOTE's record is committed in the next cycle. A READ's
record is held until the next entry is written, its own second word is
popped, or seven cycles have passed, and a flush in that time drops it. Every
flush of the top comes after the read pipeline is empty, so only the last
entry can still be held. The resync after a short valid run flushes four
cycles after the short READ's entry, and the retry of a RETRY head at least
eight cycles after the head's entry, so the first is dropped and the second
logged (Sokoto-LRC specification, section Slice log). The FIFO gains one
output that says its only entry has left. No data path gains a cycle: the
bench's goals stay at 999, 8 and 990.

The bench was written from the changed specification by an engineer who did
not write the RTL. On the frozen RTL its lockstep run fails with 22 failures
and ``FIGURE flushed_log_changes 23``; the failing lines are in
``runs/eco/frozen_rtl_lockstep.txt``, for example::

  BENCH FAIL 122126000 short valid run on channel B, slice logs: slice 0 reads SLICE_ECC 00020000
    SLICE_VOTE 00030010 SLICE_LAST 00000f07, expected 00010000 0003000f 00005b3d unchanged, it logged
    the flushed READ of read 2055 (tag 7)

On the patched RTL every run passes and the figure is 0. The sign-off
configuration keeps this as a fault (``frozen_log_rtl``) that reverses the
RTL patch in the copy and must fail the bench.

Cone
----

``flow/eco/cone.py`` takes every register under ``u_log`` from the patched
netlist, which the frozen synthesis script gives with the same register
names, and walks back from their data pins to registers and ports.

=====================================  =========
Item                                   Count
=====================================  =========
Registers with a new next-state cone   80
New registers                          47
Registers removed                      2 (``retry_event``, ``split_event``)
Gates in the new cones                 512
Leaves: registers, ports               134, 2 (``flush``, ``pop``)
Frozen synthesis's cone of the same    288 gates
=====================================  =========

Layout stage
------------

``flow/eco/apply.tcl`` reads the routed slice database, takes out the fill
cells and opens an incremental global route. It adds the cone gates and new
registers, reconnects the 80 data pins, bridges the two removed registers'
chains and removes 266 cells whose outputs no longer reach anything (the old
cones, their buffers and diodes, and the two registers).

- Placement. Each new cell starts at the mean of the placed pins it connects
  to and is legalized with every start cell locked; no start cell moved. The
  new cells lie between x = 498 and 766 um, most of them beside the log
  registers at the north edge. The legalizer moved 39 of them over more than
  twelve rows (up to 105 um), where no site was free nearer. New cells are
  kept off the Metal1 and Metal2 wires of the port nets (1,133 boxes from the
  start DEF): in the first draw the router took up three port nets again to
  reach new pins, which changed the antenna areas of ``log_last_syndrome[7]``,
  ``out_data[5]`` and ``out_data[7]`` in the abstract. Holding those nets as
  special wires instead left eight new pins with no access point.
- Clock. Every leaf of the tree drives eight registers, the fanout limit,
  except a few away from the log. Three new registers went on leaves with
  room within 60 um; the other 44 hang on six new leaf buffers (the leaves'
  own masters) driven from three level-7 branch nets with room, so they are
  as deep as their neighbours. The sign-off clocks check passes, and the
  clock report's slice skew and crossings are below.
- Reset and scan enable. Each new register takes the net of the nearest
  start register with room under the fanout limit.
- Scan. Each new register goes into the link of the chain that passes nearest
  to it. The chains go from 616, 616, 616 and 614 registers to 616, 616, 642
  and 633: the log lies in the strips of chains 2 and 3, so they differ by 26
  registers (4% more shift cycles). The scan shift check passes through all
  chains at both levels.
- Repair. With every start cell marked untouchable, slew, fanout and setup
  were repaired on the new cells (80 buffers inserted, 13 of the cones'
  buffers taken out again, 36 cells sized up) and hold on the new scan links
  (10 delay buffers). The commit's fanout of 80 counter
  enables, fed from the late ``flush`` input, was -1.04 ns before the repair.
- Routing. The 929 nets whose pins changed lost their wires; the incremental
  global route left 1 track over capacity on 1 gcell edge, and detailed
  routing and antenna repair ended with no violation. Sign-off counts 1,473
  nets rerouted: the router takes up neighbours too. No port net changed, and
  the abstract is byte for byte release 1.3's, so the top's database stays
  as it is.

``flow/eco/route.tcl`` routes and fills, and the stock flow's finish and GDS
steps follow. The whole stage takes about a minute. At the top,
``make eco-top`` copies the top's routed database, checks it byte for byte
against release 1.3's, writes its DEF again and merges it with the new slice
GDS.

Results
-------

====================================  ==================  ==================
Figure (slice)                        slice_route_19      slice_eco_1
====================================  ==================  ==================
Setup, sign-off                       +0.189 ns           +0.173 ns
Hold, sign-off                        +0.079 ns           +0.065 ns
Setup / hold, flow (func)             +0.202 / +0.098     +0.188 / +0.095
Cell area                             241,573 um2         247,419 um2
Synthesized cells                     6,431               6,591
Cells added / removed / moved         \-                  642 / 266 / 0
Nets rerouted                         \-                  1,473
Power (slow corner, workload)         40.1 to 40.2 mW     40.6 mW
====================================  ==================  ==================

The ECO's own targets are goals of ``signoff/lrc_slice_eco.toml``, derived
from the cone: at most 698 cells added (559 cells and a quarter more for
repair, clock leaves and hold), 362 removed (the frozen cone of 288 gates and
2 registers, and a quarter more), none moved, and 2,020 nets rerouted (about
1,010 nets whose pins change, twice over). At the top every frozen figure is
0.

Both proofs pass: the patched slice's synthesis against the patched RTL
(``make eco-equivalence``) and the ECO slice's routed netlist against the
same RTL (``make eco-equivalence-layout``).

What did not work first
-----------------------

- Sign-off could not extract 158 nets of the first ECO draw: the new
  registers were named without the escaped brackets that the database keeps
  for names read from the netlist, so their pins did not match. The cone
  script now escapes them, and new nets get plain names.
- A first version of the rule committed a READ only by the next entry or its
  seventh cycle. The frozen bench's ``registers`` and ``ecc`` runs read
  ``SLICE_LAST`` and ``SLICE_ECC`` right after a burst had left, before the
  commit. The record is now also committed when its own second word is
  popped, so a burst's counts show before its last beat leaves the port.
- Sign-off's frozen check refuses a start layout equal to the final one, and
  the ECO top's layout is release 1.3's. The top's frozen table therefore
  compares its netlist (ports, netlist, clock tree, logic) with release
  1.3's routed netlist, and ``make eco-top`` compares the top's database,
  netlist and parasitics with release 1.3's byte for byte.

The pictures ``runs/slice_eco_1.png`` and ``runs/top_route_45_slice_eco_1.png``
are from the GDS of the release 1.4 run (``make signoff`` on ``f125d80``).
