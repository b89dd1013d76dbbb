Top clock tree, routing and GDS
===============================

The top netlist of the present RTL (16,175 cells, TRACKED_BURSTS = 256)
went from placement through the clock tree, routing to TopMetal1, fill
cells and the GDS merge with the routed slice's GDS, with
``make top-route``. The four slices come in as the routed slice's abstract
and its timing views for slow, typical and fast, each written in a session
with one corner loaded. Timing is the flow's final report, one session for
each mode and corner on extracted parasitics, with the slices' own clock
insertion taken from the slice's final report of the same mode and
corner. A run took about seven minutes at 4 threads.

The tree is one clk_phy tree through the scan clock mux and the two
divider gates at the root, clusters of at most 8 sinks. Before routing,
an sg13g2_antennanp is placed beside each slice input and each gate that a
slice output drives (1,413 diodes), since the slice abstract carries no
antenna values.

Run 3
-----

Every functional figure was met at both corners, but shift mode missed
hold at the ports timed on scan_clk::

  u_retry_port.sched_retry_addr[14] -> sched_retry_addr[14]  -0.053 (shift, fast)
  g_slice[2].u_gearbox.gb_a_tag[4]   -> scan_out[30]         -0.065 (shift, fast)

The flow repairs against the functional constraints alone. Ends that miss
hold in shift are now listed on the routed design and padded with the
functional ones (``flow/common/shift_hold.tcl``).

The clock report then gave the gearbox crossing 0.695 ns between the
clk_phy launch registers (3.06 to 3.44 ns) and the slices' clk_core
capture registers (2.75 to 3.32 ns) at the slow corner, against the limit
of 0.5 ns. The tree builder balances the slice clock pins, not the
registers 0.94 to 1.29 ns behind them.

Runs 5 to 7
-----------

* Run 5 delays each slice clock pin by buffers after the tree
  (``flow/lrc_top/cts.tcl``) until the capture registers centre on the
  launch registers by the estimate. Estimated wires read the top's tree
  about 1.3 ns later than extraction, and the crossing came out at
  0.548 ns, capture now late.
* Run 6 takes delay buffers out again on extracted wires while the gap
  narrows (``flow/lrc_top/balance.tcl``): 0.421 ns.
* Run 7, with the views of slice_route_9, placed the slices one site
  further apart, and its tree came out about 0.7 ns later throughout. The
  trim removed all the delay in front of u_slice3 and still left it
  0.589 ns, capture late. The balance has no step that adds delay after
  routing, so this run misses the limit.

==================================  ==========  ==========  ==========  ==========
figure                              run 3       run 5       run 6       run 7
==================================  ==========  ==========  ==========  ==========
setup WNS func slow (ns)            +0.522      +0.679      +0.449      +0.358
setup WNS func fast (ns)            +1.633      +1.564      +1.564      +1.537
hold WNS func slow / fast (ns)      +0.162 /    +0.133 /    +0.133 /    +0.148 /
                                    +0.055      +0.028      +0.050      +0.016
hold WNS shift slow / fast (ns)     -0.070 /    +0.056 /    +0.056 /    +0.121 /
                                    -0.065      +0.026      +0.026      +0.023
gearbox launch to capture, slow     0.695       0.548       0.421       0.589
insertion from clk_phy, slow (ns)   1.87-3.44   2.58-3.70   2.58-3.70   3.57-4.22
router DRC markers                  0           0           0           0
global route overflow               6,369       8,297       8,297       7,661
==================================  ==========  ==========  ==========  ==========

Run 7 in detail, slow corner (fast in brackets):

======================  ===============================  ==============
clock                   insertion (ns)                   spread (ns)
======================  ===============================  ==============
clk_phy registers       3.586-4.093                      0.507
clk_core registers      3.572-3.887                      0.314
clk_cfg registers       4.120-4.222                      0.102
slice registers         3.803-4.224                      0.421
all                     3.572-4.224 (1.545-1.827)        0.651 (0.282)
======================  ===============================  ==============

The forwarded clocks are 0.271 ns (clk_core_out) and 0.188 ns
(clk_cfg_out) from the mean of their port registers. Every register is
within the 5.1 ns insertion limit.

Not checked
-----------

* The figures rest on the slice's timing views and its own final report;
  no flat timing of the top with the slice netlists was run.
* Run 7 merges the GDS of slice_route_9, whose check-bit SRAMs still abut
  the columns (5 NW.b1 markers in the slice). slice_route_10 fixes that and
  was not yet taken into the top.
* Skew within a domain is read as the spread of register insertion; the
  sign-off clock check was not read for this record.

Picture: ``top_route_7.png`` (outlines of the slices, the descriptor SRAM
and the scoreboard fence).

Runs 8 to 16: timing on real wires
----------------------------------

Runs 1 to 7 were timed without wires. The flow's final report, hold fix,
shift hold list and the slice's timing views ran ``extract_parasitics`` and
then timed, but extraction reaches the timer only through a SPEF, so every
net had its pin loads alone. The extraction also used the platform's cut
resistances, a thousand times below the kit's. With the SPEF written and
read back, and the kit's cut resistances restored (``flow/common/extract.tcl``),
the top of run 8 gave::

  setup WNS func slow  -0.974 ns  u_clock_root.div_count[0] -> u_core_gate/GATE
  insertion clk_core   4.34 to 5.59 ns (limit 5.1), spread 1.25 ns (limit 0.8)

The clock root stood at the west edge (x = 120 um), drawn there by the scan
and reset pins, and the tree ran 4.8 mm to the far corner. The divider's
gates sit at the root while the divider counter is a leaf of the same
tree, so its enable has one clk_phy cycle less the tree's whole latency.

Each later run put in the fix that the paths and the tree called for:

* Run 10: root mux and divider held at the middle of the south edge with
  clk_phy entering there; scoreboard fence and north pins in the middle
  2.2 mm of the north strip. Insertion 3.36 to 4.66 ns, setup +0.034 ns.
* Run 11: tree built at a 0.15 ns skew limit, divider counter clocked from
  up the tree, stronger forwarded-clock port buffers. The clock report
  then failed on the reset register to counter pair (0.60 ns at a 0.55 ns
  lead), so the lead is 0.40 ns.
* Run 12, at 8 threads, spread clk_core over 1.67 ns: each scoreboard gated
  branch had its tree buffers outside the fence, up to 200 um away. Trial
  ``exp_h`` (divider gates in the north strip) raised the latency to 6.6 ns
  and was dropped; a buffer distance of 400 um (``exp_b``) gained nothing.
* Run 13 removes the placement fences once cells are placed. Run 14 adds
  the port copies of the core release register (RTL, from the reset sweep).
* Run 15 (new slice, last-error registers on the free clock) moved the
  root mux and gates to the east edge once their region was gone, and
  setup missed by 0.48 ns: the clock root's cells are now fixed after
  placement. With the root back in place the tree still came out later
  (insertion to 4.8 ns) and the counter enable missed by 0.2 ns; trials
  with a 0.5 and 0.75 ns counter lead (``exp_x5``, ``exp_y``) and a 0.1 ns
  skew limit (``exp_z``) missed by 0.20, 0.03 and 0.25 ns.
* Run 16 takes the OR with scan_mode off the gate enables (RTL: scan mode
  opens the gates through their test enable) and makes the counter and
  the cfg enable gate strong. Its sign-off failed electrical: both counter
  pins had moved to one clock net, whose buffer then drove 9 pins against
  the kit's limit of 8.
* Run 17 moves the counter only to a net with room under the limit (one
  pin moved).

===============================  ==========  ==========  ==========  ==========  ==========  ==========
figure (slow corner unless said)  run 8       run 10      run 11      run 14      run 16      run 17
===============================  ==========  ==========  ==========  ==========  ==========  ==========
setup WNS func (ns)               -0.974      +0.034      +0.207      +0.274      +0.340      +0.231
hold WNS func fast (ns)           -0.024      +0.061      +0.055      +0.088      +0.081      +0.076
hold WNS shift fast (ns)          +0.000      +0.061      +0.043      +0.030      +0.055      +0.041
insertion, all top regs (ns)      4.34-5.59   3.36-4.66   3.42-4.33   3.70-4.35   3.47-3.80   3.44-3.82
spread clk_core / clk_phy (ns)    1.25/0.46   1.05/0.65   0.74/0.66   0.59/0.33   0.31/0.27   0.35/0.26
forwarded clk_core_out (mean)     0.146       0.525       0.400       0.165       0.191       0.186
router DRC markers                0           0           0           0           0           0
===============================  ==========  ==========  ==========  ==========  ==========  ==========

Insertion here is the flow's report, with the SDC's 5% late derate. Run 17
is the base of the last sign-off run. Its global route reports 7,526 over
the adjusted capacity. On it the project's clock report passes at both
corners and modes (latest register 3.50 ns, worst launch-to-capture pair
0.31 ns, without derates), and flat timing gives setup +0.266 ns (slow)
and hold +0.089 ns functional, +0.033 ns shift (fast).

Picture: ``top_route_17.png``.
