Closure of the outline, routing overflow and clock root
=======================================================

These runs re-derive both outlines, take the global-route overflow of both
levels down and rework the clock root (closure issue, items 4 to 6). Every
run went through detailed routing and the flow's final report, so each
figure below is extracted. Setup is the functional mode at the slow corner
and hold the functional mode at the fast corner, from the flow's final
report. Overflow is the router's last figure over the adjusted capacity
(GRT-9010); in every run all those gcell edges still had free tracks.

Slice outline and overflow
--------------------------

slice_route_13 used 61.0% of the core less the SRAMs and their keep-outs,
against 63%, and its die (811.7 x 1,141.6 um, 926,600 um2) was over the new
goal of 915,000 um2. The size script had grown the scan netlist by 24%
(from run 5) and counted the 3.84 um gaps between SRAMs as keep-outs,
which the own check does not. With the growth of the routed slice (21%)
and the check's own keep-outs the die became 799.7 x 1,141.6 um.

That narrower slice overflowed by 2,250 tracks, all upright and all at the
lower ends of the two logic bands, where the wires from the south strip
enter them (slice_route_14). The router finishes the slice in 11 s, so the
reserve that global routing keeps on Metal2 for the speed of detailed
routing (0.65) buys nothing here. Trials, each routed in full:

===========  =====================================  ========  ========  ========
run          change                                 overflow  setup ns  hold ns
===========  =====================================  ========  ========  ========
out_a (14)   new outline, Metal2 0.65, above 0.15   2,250     +0.018    +0.065
out_b        Metal2 0.55                            745       +0.163    +0.097
out_c        Metal2 0.45                            13        +0.441    +0.086
out_d        Metal2 0.35                            3         +0.318    +0.102
out_e        Metal2 0.30                            3         +0.414    +0.105
out_f        Metal2 0.25                            3         +0.051    +0.092
out_g        Metal2 0.35, Metal4 and above 0.05     1         +0.523    +0.042
out_h        Metal2 0.35, Metal4 and above 0        2         +0.173    +0.105
out_i        out_g and 50% density at band mouths   5         +0.437    +0.092
===========  =====================================  ========  ========  ========

The last tracks sit at the lower corners of the outer columns, in gcells
that the SRAM covers in part, and no reserve or density took them away.
The flow keeps 0.35 on Metal2 and 0.05 above. With a growth of 1.20 (the
routed area fell to 238,927 um2 on the narrower outline) the slice is
796.8 x 1,141.6 um (909,600 um2) and fills 62.5% of its free area on the
first layout at that outline. Its overflow is 1 or 2 tracks on 1 or 2
edges, not zero.

The slice's abstract obstructed TopMetal1 over the whole slice, although
the slice holds only its supply straps there (12.5 um apart). The views
now leave TopMetal1 open, so the top can cross a slice between the straps.

Top overflow
------------

top_route_17 went to detailed routing with 7,526 tracks over the adjusted
capacity. The congestion map put 6,535 of them in upright edges of the
middle channel, from the south strip's clock root and scheduler side to
the north logic; the other two channels were nearly empty. The nets there
were ordinary logic and scan nets between the strips.

=====================  ==============================================  ========  ========
run                    change                                          overflow  setup ns
=====================  ==============================================  ========  ========
top_route_17           30 um channels, reserves 0.65 / 0.5 / 0.15      7,526     +0.231
run a                  slice abstract open on TopMetal1                3,101     -0.080
run b                  channels 40 um                                  7,250     +0.354
run c (top_route_18)   Metal2 0.35, Metal4 and above 0.05              1,471     +0.212
run d                  the 198 crossing nets held to TopMetal1         3,598     failed
run e                  Metal3 0.35 as well                             2,841     -0.215
top_route_19           channels 39.84 um, slice at growth 1.20         697       -0.429
top_skew_3             tree skew limit 0.3 ns                          544       +0.230
=====================  ==============================================  ========  ========

TopMetal1 over the slices took about 60 mm of the top's wire once it was
open, but the router kept most crossings in the middle channel, whose
Metal2 reserve was the largest. Holding the crossing nets to TopMetal1
(run d) left 66,765 violations in detailed routing, mostly shorts on
TopMetal1 and TopVia1 in the strips, where the top's own TopMetal1 straps
stand every 25 um; that attempt was dropped. A wider channel drew more
wires into it at the old reserves (run b). The top is not at zero overflow:
the best routed run has 544 tracks on 534 edges, mostly in the middle
channel and at the east end of the north logic.

Clock root
----------

The tree builder's outcome moved by up to 1 ns of insertion between
layouts that differ little, and the divider enable path (counter to the
gates at the root) is the first to miss. Three ways were tried.

* The counter's clock pins asked for 0.4 ns of early latency
  (``set_clock_latency`` on the pins and the builder's latency-as-skew
  option). The builder met the request to 80 ps but the whole tree came
  out 1.4 ns later (3.47 to 4.87 ns), and the enable path missed by
  0.42 ns.
* The counter on a net of its own ahead of the tree, with the tree built
  only on the root net and the two gated nets (``-clk_nets``). The root
  net's 1,352 sinks were left with 9 ns of slew and 7 ns of latency.
* The mux, both gates and the divider registers placed by script at the
  clk_phy pin before the tree (``flow/lrc_top/clock_plan.tcl``), and the
  counter's clock pins moved up the tree afterwards as before. This is
  kept.

A counter clocked from the root net itself would put 3.5 to 4 ns between
it and every register it feeds or is reset from (phy_hold_n, the gearbox,
the reset control), far over the 0.5 ns launch-to-capture limit; that
needs a second counter for the gates and its own reset synchronizer at the
root, which is an RTL change not made here. At a skew limit of 0.15 ns the
builder padded the tree to its latest sink (top_route_19: clk_core up to
4.85 ns, enable path -0.429 ns); at 0.3 ns, as its own report suggested,
the latency fell to 4.16 ns and every path met (top_skew_3). Shift hold
was then -0.007 ns at the fast corner on that run.

Clock report of two layouts, before and after the RTL changes of items 1
to 3, the 39.84 um channels, the slice at growth 1.20 and the 0.3 ns tree
limit (the project's clock report on the extracted SPEF, slow corner,
functional mode, worst over the partitions):

=================================  ============  ============  ============  ========
figure (limit)                     top_route_18  top_route_22  top_route_24  margin
=================================  ============  ============  ============  ========
latest register (5.1 ns)           3.983         4.134         4.133         0.967
skew within a domain (0.8 ns)      0.313         0.486         0.502         0.298
launch to capture (0.5 ns)         0.276         0.421         0.450         0.050
forwarded clocks (0.4 ns)          0.244         0.234         0.225         0.175
=================================  ============  ============  ============  ========

The figures moved by 0.19 ns or less, against up to 1 ns between the
earlier layouts, but the launch-to-capture margin is small: its worst pair
is the divider counter, moved ahead, against a register of the tree, and
the move is now bounded at 0.45 ns before the latest such register.

Runs after the RTL changes
--------------------------

======================  ==================================================  ========  ========  ========
run                     change                                              overflow  setup ns  hold ns
======================  ==================================================  ========  ========  ========
top_route_20            port registers cleared synchronously, settle wait   184       +0.388    +0.083
top_route_21            retry timing of LF-9 merged; output hold 0.15 ns    4         -0.206    -0.016
top_route_22            counter moved ahead again after routing             74        +0.085    +0.093
top_route_23            SRAM input buffers, strong driver on counter net    22        +0.119    +0.054
top_route_24            counter move bounded by its partner registers       22        +0.118    +0.054
======================  ==================================================  ========  ========  ========

Sign-off of top_route_22 failed electrical (A_ADDR[4] of the descriptor
SRAM, 0.634 ns of slew against 0.5952 ns) and clocks (the counter's clock
pin, 158 ps against 150 ps at the typical corner). A buffer now drives each
SRAM input over 70% of its limit, and the counter's new clock net gets a
sg13g2_buf_8 driver; top_route_23 passed both. Its clock report then failed
launch to capture (0.635 ns from the counter to a retry port register), as
the move was measured against core_phase_cfg alone; top_route_24 bounds it
by the registers the counter talks to.

On top_route_21 routing and the routed tree's repair had moved the divider
counter back towards the other registers (gate enable -0.206 ns), and a
scan output lost hold after the slice clock balance moved the slice
(-0.016 ns in shift). The counter now moves ahead again in the hold fix on
extracted wires, and the ports listed for shift hold get the 0.15 ns output
margin. Flat timing on top_route_22 passes at both corners in both modes
(setup +0.085 ns, hold +0.083 ns in shift and +0.097 ns functional).

Not checked here: the clock report of top_route_19, top_skew_3 and
top_route_21. The sign-off runs are in signoff.rst.

Scoreboard fence and tree cells
-------------------------------

The congestion map of top_route_24 put 20 of its 22 tracks in one column of
Metal3 edges at x = 2,880 um, the east edge of the scoreboard fence, on
nets of the scoreboard's arrival and stamp bits. Synthesis names only the
scoreboard's registers, so the fence held its 2,304 registers while its tag
decoders and 256-way read multiplexers, kept out of the fence, piled up
against its east and west edges (cell density 0.61 to 0.73 on both sides of
the edge, 0.31 in the 20 um at it). A draw of the same flow without the
change (top_route_26) overflowed by 690 tracks at the same two edges.

The fence now takes a cell when its output drives fence cells alone or half
its inputs come from fence cells, over eight passes (1,907, 1,111, 535,
240, 170, 95, 62 and 8 cells, 4,128 in all, on top_route_29). Total
global-route demand fell by 12% and the Metal3 column disappeared. The first such layouts had 0.3 to
1 ns more insertion. The tree builder had spent its skew limit on timing and
then kept to buffers alone, which it reported as 24% more latency, and the
divider enable missed. Turning off its timing mode or its useful skew left
the same tree. Naming the buffers and inverters explicitly (``-buf_list``)
gave back a tree of both.

=============  ================================================  ========  ========  ========  =========
run            change (LF-19 RTL from top_route_25 on)           overflow  setup ns  hold ns   latest ns
=============  ================================================  ========  ========  ========  =========
top_route_24   release 1.0                                       22        +0.118    +0.054    4.332
exp_sb         fence takes the scoreboard's logic (RTL of 1.0)   2         -0.187    +0.096    4.675
top_route_25   the same on the LF-19 RTL                         5         -0.534    +0.101    5.213
top_route_26   without the fence change                          690       +0.275    +0.090    3.793
top_route_27   top_route_25, tree built without timing           8         -0.846    +0.083    5.571
top_route_28   top_route_25, useful skew 0                       24        -0.534    +0.101    5.213
top_route_29   top_route_25, buffers and inverters named         5         +0.117    +0.058    4.128
top_route_30   top_route_29 with three passes of the fence       4         +0.165    +0.100    4.447
=============  ================================================  ========  ========  ========  =========

Setup is the slow corner and hold the fast corner, functional mode, from the
flow's final report; latest is the latest register clock pin at the slow
corner. top_route_30 drew its forwarded clock 0.449 ns from its port
registers (limit 0.4), so the flow keeps top_route_29. Its five remaining
tracks lie beside the clock root (three edges, one track each) and in two
gcells at the slices' north edge whose upright capacity is 0 or 2. Sign-off
on top_route_29 (slack, electrical and clocks alone) passed with setup
+0.021 ns and hold +0.023 ns (a framing fault register into the control at
the fast corner), and the project's clock report passed at both corners in
both modes (latest register 3.941 ns in the top, 3.885 ns across the
hierarchy, skew 0.516 ns, launch to capture 0.450 ns, forwarded clocks
0.255 ns).

At the slice, 40% density under the mouths of the outer keep-out strips
(30 um deep, ``exp_mouth``) raised the overflow from 2 to 8 tracks, as the
50% trial out_i had. The wires there are hold buffers of south-strip paths
into the band and the tie cells of the outer SRAMs' test inputs, which leave
the south strip through the mouth whatever its density. The slice keeps 2.

Sign-off's slow-corner wires
----------------------------

The window change (runs/window.rst, attempt 5) gave top_route_31: flow setup
+0.038 ns, and sign-off's slack check failed by 0.449 ns on a sequencer path
from ``watch_b`` to ``watch_stamp_q[0]``. On the flow's extraction the same
path met by 0.147 ns. Its nets are long and their drivers weak (a
``sg13g2_nor3_1`` into 89 fF with a 1.74 ns transition), and sign-off's slow
corner reads about 12% more wire capacitance: scaled by 1.12, the flow's own
SPEF gave -0.476 ns on that path, and by 1.11, -0.425 ns.

Two fixes were tried.

* Timing the routed level on scaled copies of its SPEF (trial rc_scale,
  resistance and capacitance 1.12 at the slow corner and 0.88 at the fast).
  Scaling the resistance too put 1.1 ns on the clock tree's insertion in the
  flow's reports, against about 0.1 ns more at sign-off, and the divider
  enable then read -0.97 ns; the flow came out of step with sign-off the
  other way. Dropped.
* A transition limit in the top's constraints, so that repair sizes such
  drivers up on any extraction. At 0.75 ns (top_route_32) every path met at
  sign-off, but the scan enable tree, which repair passes by under its case
  analysis, reached 1.27 ns, and the slices' scan outputs 0.76 to 0.80 ns
  from the slices' own drivers. The routed repair now lifts the case
  analysis on ``scan_en`` and ``scan_mode`` while it repairs slew and load
  (top_route_33, 17 pins left, all at the slice outputs). Buffers put
  beside the slice outputs in that run changed nothing, since the slew is
  that of the slices' own drivers, and were taken out again. The limit is
  now 1 ns (top_route_34). This is kept.

=============  ===========================================  ========  ========  ========  =========  ======================================
run            change                                       overflow  setup ns  hold ns   latest ns  sign-off (slack, electrical, clocks)
=============  ===========================================  ========  ========  ========  =========  ======================================
top_route_31   half-0 arrival mark (window 990)             not read  +0.038    +0.090    4.354      setup -0.449 ns
rc_scale       SPEF scaled for the flow's timing            not read  -0.970    +0.095    5.530      not run
top_route_32   transitions held to 0.75 ns                  4         +0.258    +0.097    4.128      slew: 123 pins, 1.268 ns
top_route_33   scan enable tree repaired, slice outputs     4         +0.257    +0.097    4.128      slew: 17 pins, 0.797 ns
top_route_34   transitions held to 1 ns                     3         +0.268    +0.105    4.033      pass: setup +0.194, hold +0.026
=============  ===========================================  ========  ========  ========  =========  ======================================

The rc_scale figures are on its scaled wires. Its tree was also a slower draw
(latency 2.56 to 4.62 ns when built, against 1.69 to 3.68 ns for
top_route_34). The top's routed figures now move between draws by up to
0.3 ns of insertion at the same settings, and every figure names its run.

Runs table
----------

New rows of ``runs.csv`` come from ``scripts/runs_row.py`` (``make runs-row``),
which reads one routed level's flow folders and writes no row when it cannot
read a figure. It gives setup from the worst of the four final reports, hold as
the worst over both modes and corners, overflow as the router's last figure in
global routing, and area as the standard cells without fill and macros. Older
rows were read by hand, and where the run's folder has since been rebuilt, was
saved without its area report, or holds no area for the stage the run reached,
the area cell gives that reason instead of a figure.
