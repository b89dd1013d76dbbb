Top placement with the synthesized netlist
==========================================

The first full synthesis of lrc_top (16,556 cells, 4,754 registers,
342,575 um2 of standard cells, TRACKED_BURSTS = 256) was placed on the
plan's outline of 3,600 x 1,867 um with the slice row centred, strips of
257 um (south) and 412 um (north), and the views of slice run 5. The flow
swapped 4,754 flops for scan flops and stitched 16 chains on
scan_in/scan_out[31:16] (1 on clk_cfg with 277 flops, 10 on clk_core with
up to 313, 5 on clk_phy with 270), repaired setup after detailed
placement, and ran global routing. Timing is the slow corner with the
SDC's uncertainty and 5% derates, ideal clocks and placement parasitics.

Run 1
-----

Left to connectivity, the placer kept the PHY side south and most of the
control side north, but ``scripts/check_floorplan.tcl`` read::

  FAIL 3260 of 3810 cells of u_control. in the north strip (at least 90%)

The 550 cells in the south strip were 512 cells of ``u_control.u_scoreboard``
(the per-entry arrival state next to framing, which writes it) and the
``arrive_*`` registers. The scoreboard belongs to the north strip.

A trial that fenced all of ``u_control.*`` into the north strip failed
badly: the placer keeps every unfenced cell out of a fence, the repair
buffers of the control side with them, and the router read 450,670 tracks
over the adjusted capacity with 148,438 gcell edges short.

Run 2
-----

Only the scoreboard is fenced, into the lower 60% of the north strip
(``TOP_FENCE_CELLS``, ``TOP_FENCE_SHARE``); the upper 40% stays open for the
sequencer, descriptor store, AXI output and registers.

====================================  ===========  ==============  ===========
figure                                run 1        fence trial     run 2
====================================  ===========  ==============  ===========
clk_phy setup WNS                     +0.712 ns    +0.713 ns       +1.032 ns
clk_core setup WNS                    +0.999 ns    -1.785 ns       +0.496 ns
clk_cfg setup WNS                     +2.067 ns    +1.188 ns       +2.619 ns
setup TNS                             0            -131.9 ns       0
tracks over the adjusted capacity     6,855        450,670         7,642
gcell edges short of tracks           0            148,438         0
u_control cells in the north strip    86%          99.9%           95.6%
placed cells                          20,060       23,202          20,948
placed cell area (um2)                437,020      489,512         445,647
====================================  ===========  ==============  ===========

Run 2 meets the placed target on every clock (at most 5% of the period
negative), and ``scripts/check_floorplan.tcl`` passes on both levels.

Worst paths
-----------

Slow corner, run 2, by capture clock:

========  ===========================================  =====================================  ======
clock     start                                        end                                    slack
========  ===========================================  =====================================  ======
clk_core  u_clock_root.core_phase_cfg (clk_phy)        u_control.u_sequencer.retry_addr[30]   +0.496
clk_core  g_slice[3].u_gearbox.a_misaligned (clk_phy)  u_slice3/gb_a_beat[35] (slice view)    +0.94
clk_phy   sched_retry_ready (port)                     u_retry_port.retry_busy                +1.032
clk_phy   u_intake.epoch[0]                            u_framing.fault_valid                  +1.094
clk_phy   u_clock_root.div_count[0]                    u_intake.tags_in_use[8]                +1.129
clk_phy   u_reset_ctrl.core_release (clk_core)         u_intake.pin_epoch[1] (recovery)       +1.337
clk_cfg   u_slice0 (log outputs)                       u_control.u_regs.u_r_skid.out_data[0]  +2.715
========  ===========================================  =====================================  ======

The tightest path is ``core_phase_cfg``, launched on clk_phy at the clock
root in the south strip and used as an enable across the sequencer's
retry address in the north strip within one clk_phy cycle. The fence
lengthens it (run 1 had +0.999 ns on clk_core). A copy of the flag
registered near the sequencer, or the enable taken from a clk_core
register, would take the crossing off this path. The gearbox paths into
the slices have 0.94 ns to spare, counting the 0.613 ns of setup that the
slice's view asks for its own input path.

Placement added 5,764 cells (4,168 repair buffers and inverters, 808
port buffers, 586 fanout and slew buffers, 165 remapped cells and 37 load
buffers), and 15,180 of the 16,556 synthesized cells remain, for 20,948 in
all.

Not checked
-----------

* No clock tree, so the insertion delays, the 0.5 ns launch-to-capture
  skew limit on clk_phy/clk_core paths and hold are not judged here; the
  hold figures above are ideal-clock readings before any hold repair.
* Later stages add clock and repair buffers that join no group, and the
  placer keeps them out of the scoreboard fence. Their legalization after
  the clock tree must be watched.
* No detailed routing, so there is no DRC count.
* The slice views are from the placed slice (ideal clocks, placement
  parasitics); their figures are estimates until the slice is routed.
* ``signoff run --early`` on this DEF passes lock, sdc and constrained and
  fails exceptions only because the pending row
  early/lrc_top:exceptions:paths now matches nothing.

Picture: ``top_place_2.png`` (outlines only: at this scale the cells are
not drawn).
