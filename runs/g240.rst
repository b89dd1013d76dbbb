240 MHz grade (release 1.7)
===========================

The grade is release 1.6's function and bench with ``clk_phy`` at 4.1666 ns,
laid out afresh at both levels in release 1.6's outlines, with the top's
pins where top_rule_1 has them. Both levels are synthesized again at the
grade's period from release 1.6's patched sources (``make g240-src``,
``make g240-synth``), the slice is placed and routed first
(slice_g240_1), and the top is placed and routed on the grade slice's views
(top_g240_1). The budgets and plans are in Sokoto-LRC specification,
section 240 MHz grade, and the review of the plan in Sokoto-LRC design
review, section 240 MHz grade review.

Flow against sign-off
---------------------

Release 1.6's first release run failed the top by 0.086 ns at sign-off
where the flow had read +0.390 ns, so the flow was measured against
sign-off on release 1.6's routed layouts before anything changed
(``scripts/correlation.py``: the final reports' WNS and worst endpoints
against sign-off's per-endpoint slacks).

The OCV derates were not the cause. The SDC sets 5% early and late on cells
and nets, and every stage database's SDC keeps them as a derate of both
kinds. The wires were. Sign-off extracts with the same rules file and the
same cut resistances as the flow, and then writes the slow corner's SPEF
with a capacitance unit of 1.12 pF and the fast corner's with 0.88 pF. The
flow read nominal wires at both corners.

The grade's flow therefore reads each corner as sign-off does. Every
extraction for the timer is read per corner with its capacitance unit
scaled (``WIRE_CORNER_SCALE``, ``flow/common/extract.tcl``), and the
estimates of placement and global routing and the router's own repair use
a copy of the rules with 12% more capacitance (``scripts/scale_rules.py``),
the slow corner, where setup is decided. The fast corner in those steps
then reads wires 27% heavier than sign-off does, which makes hold look
better there. Hold is repaired once more on per-corner extraction before
fill (``flow/common/hold_fix.tcl``), and the final reports read each corner
exactly. The own timing checks read the flow's SPEF with the same factors
(``scripts/corner_spef.tcl``). Release 1.3 to 1.6 do not set the variables,
and their layouts rebuild equal (section Releases below).

.. list-table:: Final slow-corner setup WNS, flow against sign-off (ns)
   :header-rows: 1

   * - Layout
     - Flow, nominal wires
     - Flow, sign-off's wires
     - Sign-off
     - Difference
   * - slice_eco_1 (release 1.6)
     - +0.188
     - +0.174
     - +0.173
     - +0.015, then +0.001
   * - top_rule_1 (release 1.6)
     - +0.390
     - +0.307
     - +0.312
     - +0.078, then -0.005
   * - slice_g240_1
     -
     - +0.103
     - +0.109
     - -0.006
   * - top_g240_1
     -
     - +0.166
     - +0.157
     - +0.009

On the same endpoints: among the 20 worst setup endpoints of sign-off, the
flow's reading differs by at most 0.016 ns on slice_eco_1 before and after
the change, and by 0.068 ns on top_rule_1 after it (the recovery paths of
the block reset into the AXI R registers; 0.159 ns before, on the gearbox
pins of slices 0 and 3). On the grade's layouts the 20 worst differ by at
most 0.012 ns at both levels. On the 20 worst hold endpoints at the fast
corner the flow read the release 1.6 slice up to 0.043 ns better before the
change and within 0.009 ns after it and on both grade levels. The gates of
0.05 ns on the slow-corner setup WNS pass at both grade levels
(``make g240-correlation``).

Trials
------

Synthesis at 4.1666 ns gave 6,911 slice cells (release 1.6: 6,591) and
17,420 top cells (17,072), both meeting the period by the synthesis
estimate. Placement of both levels ran side by side at four threads, the
top on release 1.6's slice views, and was timed with the trees' cost as
uncertainty (0.45 ns on the crossings, 0.15 ns within a clock,
``flow/common/class_timing.tcl``). The record below sets the placed figures
of the grade's own layouts against the routed ones at the slow corner.

.. list-table:: Worst setup slack by class, placed with the trees' cost and routed (ns)
   :header-rows: 1

   * - Class
     - Placed
     - Routed
     - Worst routed path
   * - Slice gearbox inputs
     - +0.657
     - +0.103
     - ``gb_b_tag[4]`` to its capture register
   * - Slice pipeline
     - +1.039
     - +0.691
     - ``stage3_valid`` to ``u_channel_a.u_read.word[17]``
   * - Top gearbox, slices 1 and 2
     - +0.184
     - +0.341
     - ``g_slice[2]`` select to ``u_slice2/gb_a_beat[71]``
   * - Top gearbox, slices 0 and 3
     - +0.236
     - +0.305
     - ``g_slice[3]`` select to ``u_slice3/gb_a_beat[24]``
   * - PHY inputs
     - +1.395
     - +0.746
     - ``phy_a_data[35]``
   * - Scheduler inputs, outputs
     - +0.658, +0.762
     - +0.382, +0.217
     - ``sched_desc_addr[12]``, ``sched_free_tags[8]``
   * - ``clk_cfg`` fields into ``clk_phy``, ``clk_core``
     - +1.137, +2.253
     - +0.901, +2.204
     - ``intake_enable``, ``retry_limit``
   * - ``clk_phy`` into ``clk_core``
     - -0.201
     - +0.166
     - ``core_phase_cfg`` to the ID queue
   * - ``clk_core`` into ``clk_phy``
     - +0.493
     - +0.588
     - the core reset into the intake
   * - Within ``clk_core`` at the top
     - +0.734
     - +0.630
     - ``axi_rready`` into the skid buffer

The placement gate (met, or within 2% of the period on those figures) held
for every class but the ``clk_phy`` to ``clk_core`` crossing, placed at
-0.201 ns against -0.167 ns. It is a phase register at the clock root,
2.2 mm from the sequencer's ID queue in the north strip, and the routed
layout met it by 0.166 ns (sign-off +0.157 ns): the tree cost of 0.45 ns
was pessimistic there, since both branches start at the root gates. The
gearbox and the ``clk_phy``/``clk_core`` crossings came out 0.07 to 0.37 ns
better routed than placed, the ``clk_cfg`` fields 0.05 to 0.24 ns worse, and
ports and paths within a clock 0.1 to 0.65 ns worse, since the flow's hold
padding and the long wires of the strips come only with routing.

A routed trial of the top on release 1.6's slice views (top_g240_trial,
overwritten by top_g240_1 and not kept in the runs table) ended at
-0.016 ns, on a ``clk_core`` to ``clk_phy`` path from the sequencer's
``resync_active`` in the north strip to the gearbox valid of slice 0 in the
south strip, 1.8 mm away, and at +0.051 ns of hold. Its repair chain was
a string of slow buffers (three ``load_slew`` cells of 0.3 to 0.5 ns). On
top_g240_1, routed on the grade slice's views (slice insertion 1.37 ns
against 1.83 ns, so the top's trees are balanced anew), sign-off reads the
same kind of path at +1.30 ns (slice 3).

Plans against outcome
---------------------

- Wires and synthesis closed both levels. The router's repair found the
  top at +0.345 ns of setup and +0.062 ns of hold on its own reading and
  repaired hold to +0.101 ns; the final reports, on per-corner extraction
  after the hold fix and fill, read +0.103 ns (slice) and +0.166 ns (top).
- Gearbox inputs: not applied. The grade slice's chains hold one
  ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1`` (0.88 ns at the
  slow corner, against two of the first kind in slice_eco_1), and the slice
  share meets with +0.109 ns at sign-off, hold +0.062 ns.
- Gearbox placement: not applied. The gearbox classes meet at the top with
  +0.305 ns (slices 0 and 3) and +0.341 ns (slices 1 and 2); the gearbox
  registers of slices 0 and 3 stay by the phase registers (RV-19).
- Sequencer: no fence and no RTL change. The north-strip paths meet with
  +0.157 ns at sign-off (``core_phase_cfg`` to the ID queue); ``pop`` has
  +1.528 ns, and the block reset into the AXI R registers (GR-6) +0.450 ns
  of recovery slack.
- Timing ECO: the stage (``make g240-eco``) was not needed on the release
  layouts. It was run once on top_g240_3 with a setup target of 0.3 ns to
  see it work (top_g240_3e, not released): the router's repair read
  +0.179 ns and kept +0.230 ns, 15 cells more with the fill cells back in,
  and the final report of the finished layout reads +0.205 ns against
  top_g240_3's +0.166 ns, hold +0.085 ns (functional) and +0.057 ns (shift).

Global-route overflow
---------------------

The goal of no global-route overflow is missed at the top and at the slice.
Three attempts at the top, judged by the router's last figure in the
global-route log (``scripts/runs_row.py``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - End of main pass
     - Last figure
     - Setup (flow)
   * - top_g240_1
     - grade synthesis and wires, release 1.6's floorplan
     - 20 tracks on 20 edges
     - 26
     - +0.166
   * - top_g240_2
     - north strip over the middle channel's mouth, 120 by 150 um east of
       it, held to 50% density
     - 29 tracks on 28 edges
     - 35
     - +0.056
   * - top_g240_3
     - placement density 0.55 in place of 0.70
     - 86 tracks on 84 edges
     - 59
     - +0.166

Every over-capacity edge is a horizontal Metal3 or Metal5 edge with free
tracks left (the router: 0 edges short of tracks), and detailed routing
ends with no violation. The edges sit at both mouths of the middle channel
and in the north strip just east of it, up to 140 um above the slices. At
the south mouth the nets are the gearbox selects' outputs to all four
slices, which leave the middle of the south strip where the gearbox stands
by the shared phase registers; in the north strip they are the
scoreboard's stamp and arrival nets and the long repair chains of the
sequencer. The partial blockage only moved the scoreboard's cells into the
next gcells, and the lower density spread every strip and lengthened the
horizontal wires. top_g240_1 is the release layout. The slice ends at
1 track on 1 edge (2 at the end of the main pass), at the lower corner of
an outer SRAM column as in every slice since slice_route_19; the slice's
floorplan is release 1.6's, whose attempts are in runs/closure.rst and
runs/gate_enables.rst, and none was repeated for the grade.

What was not checked
--------------------

- The fast corner in placement, tree and routed repair reads the slow
  corner's wires; hold there is judged again on per-corner extraction
  before fill and at sign-off, not while the trees are built.
- A reset of exactly the grade's minimum length (GR-8) is not simulated.
- top_g240_trial was overwritten before its logs were kept.
