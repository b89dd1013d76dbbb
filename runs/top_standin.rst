Top outline with a stand-in control side
========================================

The top's control side (lrc_control and its units) had no RTL yet when the
slice was placed, so the top outline was tried on the first synthesis of
the PHY side (framing, capture, intake, gearbox, retry port, resets and
clock root: 3,690 cells, 1,356 registers) with lrc_control replaced by a
flat stand-in of gates. The stand-in was written for this trial only and
not kept. It has the contract's lrc_control ports, a scoreboard of 256
entries of 20 flops with a write decode per entry, 4:1 mux trees that
read the head and the read pointer's entry, the descriptor SRAM, a
two-entry AXI output stage and a register block on clk_cfg (7,264 scan
flops after dead-logic removal). The slices came in as the views of slice
run 4.

Every run placed the design with scan swap and stitching, setup repair
after detailed placement, and then ran global routing.

Cause
-----

The slice came out at 778.6 x 1,137.8 um instead of 860 x 1,400, so an
outline drawn round the slice row with the plan's strips (150 um south,
260 um north) shrinks to 3,266 x 1,610 um. That outline does not route:

::

  [INFO GRT-9038] Overflow: 54522 tracks on 27235 gcell edges, 13797 edges short of tracks.

Half the overflow lies in the south strip. Each slice takes one beat of
each channel in each half burst, so slices 0 and 2 need the even-beat
half and slices 1 and 3 the odd-beat half of both 144-bit PHY buses, and
about 580 gearbox bits run along the whole 3,200 um strip. A strip of
150 um has about 700 horizontal tracks on Metal3 and Metal5 before the
router's reserve. The other half lies in the channels and the north strip,
which could not hold the stand-in's control logic: 23% of it was placed
in the south strip.

Fix
---

We keep the plan's outline of 3,600 x 1,870 um and centre the slice row in
it. The 262 um of height that the shorter slice frees goes to the strips
(40% south, 60% north), and the 168 um at each row end take logic and the
wires between the strips. ``flow/lrc_top/size.tcl`` derives this from the
slice abstract.

====================================  =============  =============
figure                                3,266 x 1,610  3,600 x 1,867
====================================  =============  =============
area                                  5.26 mm2       6.72 mm2
south and north strip (um)            151 and 261    257 and 412
clk_phy setup WNS (slow, placed)      +0.706 ns      +1.005 ns
clk_core setup WNS                    +0.727 ns      +1.096 ns
clk_cfg setup WNS                     +2.466 ns      +3.179 ns
setup TNS                             0              0
tracks over the adjusted capacity     54,522         7,206
gcell edges short of tracks           13,797         0
placed cell area (um2)                764,536        745,800
control cells in the north strip      77%            99.8%
====================================  =============  =============

Before setup repair was added to the placement, the same outlines read
-1.44 ns and -2.76 ns on clk_phy, on wires of 0.2 pF left unbuffered
between the clock root and framing; those figures said more about the
missing repair than about the outline.

Worst paths at the slow corner on the plan's outline (run 2). Only the
PHY side's logic is the real synthesis.

=======================================  =====================================  ========
start                                    end                                    slack
=======================================  =====================================  ========
u_framing.u_channel_b.frame_position[0]  u_framing.u_channel_b.burst_count[8]   +1.005
u_framing.u_channel_b.queue_read[1]      u_framing.u_channel_b.upcoming_tag[0]  +1.054
u_reset_ctrl.core_release (clk_core)     u_framing.arr_a_tag[1] (recovery)      +1.078
g_slice[0].u_gearbox.a_misaligned        u_slice0/gb_a_beat[48] (slice view)    +1.153
=======================================  =====================================  ========

The gearbox path ends at the slice's pin, where the slice's timing view
asks 0.613 ns of setup for its own input path; it has one clk_phy cycle
from launch to the clk_core capture inside the slice.

Not checked
-----------

* The control side is a stand-in: its area, its crossings to the PHY side
  and its congestion are guesses. The decision rests on the south strip,
  whose logic is the real synthesis.
* The row ends and the taller strips are not in the plan's floorplan
  table; the documents need the new strip heights.
* No clock tree, hold repair or detailed routing.

Picture: ``top_standin_2.png``.
