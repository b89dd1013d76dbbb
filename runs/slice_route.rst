Slice clock tree, routing and GDS
=================================

The slice netlist of the present RTL (6,465 cells) went from placement
through the clock tree, global and detailed routing, fill cells and the
GDS merge with ``make slice-route``. Timing in this record is the flow's
final report (``flow/common/final_report.tcl``): one session for each mode
and corner, parasitics extracted with the platform's rules, the SDC of the
mode read afresh with the tree built. Each run took one to two minutes at
8 threads.

Run 1
-----

The tree came out at 11 levels of sg13g2_buf cells, clusters of at most 8
sinks, 595 buffers, with a skew of 199 ps by the tree builder's estimate.
The final report read::

  mode func corner slow
  setup_wns -0.320
  setup_tns -3.378
  hold_wns -0.444

The setup misses were all gearbox inputs, each behind five
sg13g2_dlygate4sd3_1 cells (3.1 ns at the slow corner) that hold repair
after the tree had put in. The estimated clock tree read 1.8 to 2.0 ns of
insertion, and extraction 1.1 to 1.5 ns, so repair padded the inputs
against a capture clock 0.6 ns later than it is. The flow's estimates now
follow the extraction rules (``flow/common/parasitics.tcl``).

Run 2
-----

Setup was met (+0.400 ns), but hold into the SRAMs failed at the slow
corner, which sign-off also judges::

  u_channel_a.u_high_write.hold_data[53] -> u_channel_a.u_high_sram.u_macro/A_DIN[53]
  library hold time 1.037, slack -0.570 (slow), -0.234 (fast)

The SRAM asks for about 1 ns of hold at the slow corner. The repair after
detailed routing read +0.092 ns on the same path, because a session that
has once estimated wires keeps them, and the estimate leads each SRAM
input round the macro (0.69 ns on one buf_1 against 0.10 ns extracted).
The fix is ``flow/common/hold_fix.tcl`` ahead of the fill cells, in a fresh
session on extracted wires: delay cells in front of every end under the
margin of 0.05 ns, where setup allows them, then incremental routing.

Runs 5 to 9
-----------

* Run 5 met timing in both modes and at both corners, with 282 ends
  padded, but the routed slice filled 69.8% of its free area against the
  target of 63%. The outline now allows 24% growth from the scan netlist
  to the routed slice, not 12%.
* Run 7 (810.7 um wide) had one shift-mode miss of -0.002 ns at scan_in[3],
  which the functional session does not time. The first flop of every
  chain now gets a delay cell, and ends that miss hold in shift alone are
  listed on the routed design (``flow/common/shift_hold.tcl``) for the hold
  fix.
* Run 8 took one delay cell out of each of 164 gearbox input chains where
  hold had room at both corners (at least 0.37 ns fast and 0.93 ns slow
  before). Setup at the slow corner went from +0.140 to +0.493 ns, and the
  top gains the same on its gearbox paths.
* Sign-off on run 8 failed drc on rule NW.b1 (941 markers at x = 406 um and
  627 at x = 332 um, over the full height of the middle SRAMs): the two
  middle columns and the two check-bit SRAMs stood back to back. Run 9
  leaves 3.84 um between them, narrower than the rows' cut on both sides,
  so no cell stands in the gap.

=================================  ========  ========  ========  ========
figure                             run 1     run 5     run 8     run 9
=================================  ========  ========  ========  ========
die (um)                           777x1138  777x1138  811x1138  814x1138
utilization of the free area       not read  69.8%     63.9%     63.0%
setup WNS func slow (ns)           -0.320    +0.400    +0.493    +0.276
setup TNS func slow (ns)           -3.378    0         0         0
hold WNS func slow / fast (ns)     -0.444 /  +0.096 /  +0.107 /  +0.091 /
                                   -0.181    +0.051    +0.057    +0.050
hold WNS shift fast (ns)           -0.181    +0.019    +0.057    +0.050
router DRC markers                 0         0         0         0
global route overflow              not kept  2,057     1,061     720
clk_core insertion slow (ns)       1.08-1.47 0.85-1.04 0.94-1.29 1.00-1.33
clk_core insertion fast (ns)       0.46-0.63 0.37-0.45 0.41-0.55 0.43-0.58
=================================  ========  ========  ========  ========

Overflow is the router's total over the adjusted capacity (GRT-0096);
every run reported no gcell above 100% of what detailed routing can fill.

Not checked
-----------

* The insertion figures count register and SRAM clock pins from the slice's
  clock pin; the slice's own skew (0.34 ns slow) is under the 0.8 ns limit.
* Run 10 (variant gap, 811.7 x 1,141.6 um) also parts the check-bit SRAMs
  from the columns by 3.78 um. It met timing in both modes at both corners
  (setup +0.378 ns slow, hold +0.050 ns fast), had no router marker and
  filled 62.3% of its free area, but it has not gone through the top.
* The gearbox inputs still carry about 1.3 ns of delay cells, because the
  slice's SDC times them against an ideal virtual clk_phy while the slice's
  own capture clock arrives 1.0 to 1.3 ns late (see the pending rows).

* A drc run on run 10 left 3 NW.b1 markers at the east corners of
  SRAMs beside cell rows. Run 11 cuts the rows 3 um from every macro, not
  2 um (setup +0.654 ns slow, hold +0.050 ns fast, no router marker), and
  the kit's deck then found no marker (``signoff run --only drc`` on the
  variant). It is not yet the base layout that the top takes.

Picture: ``slice_route_9.png``.

Runs 12 and 13: extracted wires and port budgets
------------------------------------------------

Run 11's geometry (rows cut 3 um from every macro, 3.84 um between the
middle columns and between the check-bit SRAMs and the columns) is the
base from run 12 on. The kit's deck finds no NW.b1 marker on it.

Run 12 is timed on extracted wires (see the top's record, runs 8 to 16):
the flow had timed the slice without wires, which put its clk_core tree
at 0.91 to 1.16 ns where the SPEF gives 1.43 to 1.64 ns. The virtual
clk_phy and clk_cfg now take the mean clk_core arrival as source latency,
so the gearbox inputs and log outputs count from it and the sign-off sdc
check passes; the gearbox inputs lost most of their hold delay cells. A
hold-fix pass repairs slew and load with a 20% margin, after sign-off
found one nand4_1 driving 550 um (2.64 ns against 2.51 ns of slew).
Sign-off of run 12 passed every check but the record.

Run 13 moves the last-error registers of the log onto the free clock (RTL).

==============================  ==========  ==========
figure                          run 12      run 13
==============================  ==========  ==========
die (um)                        812x1142    812x1142
utilization (routed, own check) 61.1%       not read
setup WNS func slow (ns)        +0.181      +0.469
hold WNS func fast (ns)         +0.033      +0.102
router DRC markers              0           0
global route overflow           not read    540
clk_core insertion slow (ns)    1.43-1.64   1.20-1.40
==============================  ==========  ==========

Picture: ``slice_route_13.png``.
