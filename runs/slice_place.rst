Slice placement with the synthesized netlist
============================================

The first synthesized slice (6,379 cells, 2,460 registers, 162,971 um2 of
standard cells) went through floorplan, scan swap, macro placement, grid,
global placement with the chains stitched by location, resize and
detailed placement. ``flow/common/route_trial.tcl`` then timed the placed
slice at the slow corner (clock uncertainty and 5% derates from the SDC,
ideal clocks) and ran global routing.

Note that the netlist has 6,379 cells against the planned 20,000, and its
cells take 0.16 mm2 against 0.42 mm2, so the derived slice is smaller than
the plan's 860 x 1,400 um.

Run 1
-----

``size.tcl`` sized the core for the scan netlist plus 6% at 63%. Placement
repair and port buffers added 11.6% (221,727 um2 placed), and the check
read::

  FAIL utilization 66.3% of 334591 um2 (target 63% +- 3)

The growth allowance in ``size.tcl`` went to 12%, which the next run
keeps. The timing summary of this run took the first path group only, so
its WNS was not read; that report was mended for run 2.

Run 2
-----

Utilization is the placed cell area over the core less the SRAMs and
their pin-side keep-outs. The outline is now 778.6 x 1,137.8 um (core 763.2 x 1,122.7 um, bands of
103 um between the pin-side keep-outs). The SRAM stack (a 256x16 SRAM
under a 784 um column) and two strips of 100 um in all set the height,
and the cells at 63% set the width.

==============================  ===========  ===========
figure                          run 1        run 2
==============================  ===========  ===========
die width (um)                  759.8        778.6
die height (um)                 1,137.8      1,137.8
utilization                     66.3%        63.0%
placed cell area (um2)          221,727      223,960
clk_core setup WNS (slow)       not read     +0.931 ns
clk_phy launch (gearbox) WNS    not read     +1.553 ns
setup TNS                       0            0
hold WNS, ideal clocks (fast)   not read     -0.188 ns
over the adjusted capacity      1,609        851
gcell edges short of tracks     0            0
==============================  ===========  ===========

Worst paths at the slow corner, run 2:

==========================  ====================================  ========
start                       end                                   slack
==========================  ====================================  ========
flush (port, 4.63 ns in)    u_fifo.out_data[57] (D)               +0.931
rst_n (port)                u_fifo.g_entry[0].stored[1] (reset)   +0.989
gb_b_beat[9] (clk_phy)      u_channel_b.u_capture.captured_beat   +1.553
u_log.log_last_tag[6]       log_last_tag[6] (clk_cfg budget)      +2.856
==========================  ====================================  ========

The flush path is a port budget of half a clk_core period followed by the
FIFO's output select. The gearbox capture is the only clk_phy path, with
1.55 ns to spare against the one clk_phy cycle it gets.

Placement added 3,268 cells (9,647 placed): 1,921 buffers and inverters
from the repair inside timing-driven global placement (GPL-0107, +7.6% of
cell area), 1,222 tie cells (each tied BIST and mask pin of an SRAM gets
its own), 349 port buffers and 72 fanout and slew buffers. Each of the
four chains holds 615 flops, and ``scripts/check_floorplan.tcl`` passed on
the placed DEF.

Run 3 placed the same netlist without timing-driven global placement
(``GPL_TIMING_DRIVEN=0``). It had about as many cells (9,574), so the
repair buffers are not the placer's doing alone, and it missed clk_core by
1.492 ns (TNS -80.6 ns). The flow keeps timing-driven placement.

Not checked
-----------

* Hold is read before the clock tree and not repaired; the fast-corner
  figure shows only that shift paths will need hold buffers.
* No detailed routing, so there is no DRC count.
* The SRAM read path is timed by the kit's Liberty; the tree's insertion
  to the SRAMs is not in these figures.

Run 4
-----

Setup repair now follows detailed placement (``flow/common/place_repair.tcl``),
since the stock placement repairs only slew and load. The slice changed
little: clk_core +0.936 ns, gearbox +1.553 ns, 9,645 cells, 901 tracks over
the adjusted capacity with none short, utilization 63.0%.

Overflow in ``runs.csv`` is the router's count of tracks over the adjusted
capacity (GRT-9038 and GRT-9010). For every slice run with the synthesized
netlist the router also reported that all those gcell edges still had
free tracks.

Run 5
-----

The chains first ran up each strip in order of height alone, so that one
flop could follow another from the far side of a 190 um strip. They now
wind through bands four rows high, west to east and back. Shorter shift
wires gave clk_core +1.269 ns (from +0.936) and 771 tracks over the
adjusted capacity (from 901), none short.

Worst paths at the slow corner, run 5:

==========================  ======================================  ========
start                       end                                     slack
==========================  ======================================  ========
flush (port, 4.63 ns in)    u_log.log_retry[8] (D)                  +1.269
flush (port)                u_fifo.out_data[43] (D)                 +1.277
rst_n (port)                u_channel_a.u_low_write.hold_valid      +1.546
gb_b_beat[51] (clk_phy)     u_channel_b.u_capture.captured_beat     +1.559
u_log.log_last_tag[6]       log_last_tag[6] (clk_cfg budget)        +2.866
==========================  ======================================  ========

Picture: ``slice_place_5.png``.
