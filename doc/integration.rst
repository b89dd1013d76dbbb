Sokoto-LRC integration notes
============================

Sokoto-LRC sits between the LPDDR2 PHY and scheduler on its south edge and
the AXI bridges on its north edge. It is delivered as the routed ``lrc_top``
with its four ``lrc_slice`` instances inside, and each chip carries one.
The port-level rules are in Sokoto-LRC interface.

Outline and pins
----------------

The block is a rectangle of 3,337.44 x 1,727.46 um (5.77 mm2, 1.93 to 1) with
its long edges north and south, as read from the routed DEF of the layout
that the README names (top_compact_1, release 1.5). A band of 30.24 um on
every side holds the pins and the ends of the supply straps. The core's width
is four slices (796.8 um each, from the slice abstract) and channels of
24.96, 39.84 and 24.96 um, with no strip at the ends of the row. Its height is
a south strip of 204.12 um, the slice (1,141.56 um) and a north strip of
321.3 um. A new slice layout can therefore change the block's size, and
``flow/lrc_top/size.tcl`` stops if the router's grid no longer fits it
(Sokoto-LRC specification, section Floorplan). Release 1.4 was 3,567.36 x
1,867.32 um (6.66 mm2), and ``make top-route`` without ``TOP_OUTLINE=compact``
still builds that outline.

.. list-table::
   :header-rows: 1
   :widths: 9 42 8 11 30

   * - Edge
     - Pins
     - Count
     - Layer
     - Placement
   * - South
     - ``clk_phy``, ``phy_*`` (290), ``sched_*`` (108)
     - 399
     - Metal4
     - ``clk_phy`` within 20 um of the middle of the edge (at x = 1,648.8
       um), beside the clock root; ``phy_*`` between x = 1,358.9 and 2,172.0
       um and ``sched_*`` between 818.4 and 1,803.4 um, as placed by the
       flow
   * - North
     - ``axi_*`` (301), ``cfg_*`` (99), ``clk_core_out``, ``clk_cfg_out``
     - 402
     - Metal4
     - the middle 2,000 um of the edge (x = 670.6 to 2,668.3 um), over the
       north logic
   * - West
     - ``rst_phy_n``, ``rst_core_n``, ``rst_cfg_n``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in`` (32), ``scan_out`` (32)
     - 70
     - Metal3
     - anywhere on the edge (y = 31.5 to 1,695.5 um); the 21 pins beside
       the slice row reach the strips through the edge band
   * - East
     - none
     -
     -
     -

The exact position of each pin is in the abstract, which release 1.5 gives
for the compact outline (``SIZE 3337.44 BY 1727.46``). Every pin keeps its
name, direction, edge and layer from release 1.4, and only the positions
moved. The slice abstract is release 1.4's, byte for byte. Signals route inside the
block up to TopMetal1. TopMetal2 carries power and is the chip's to use over
the block only where the abstract leaves it free.

Clocks
------

``clk_phy`` (216 MHz, 4.6296 ns) comes from the chip PLL through the PHY. The
block divides it by 2 for ``clk_core`` (108 MHz) and by 4 for ``clk_cfg``
(54 MHz) with two clock gates at its root, so every rising edge of the
divided clocks is a rising edge of ``clk_phy`` and their high phase is one
``clk_phy`` high phase.

* The PHY and the scheduler balance their own ``clk_phy`` sinks to the same
  root. The insertion delay from the ``clk_phy`` pin to any flop or SRAM in
  the block, divided clocks included, is at most 5.1 ns. The clock report
  gives the figure per partition, and the chip's tree must take it as the
  block's latency.
* ``clk_core_out`` and ``clk_cfg_out`` are taps of the top's ``clk_core``
  and ``clk_cfg`` trees,
  buffered to the north edge. The block's constraints declare them as
  generated clocks of the gate outputs with a ratio of 1. The AXI4 bridge
  must run on ``clk_core_out`` and the AXI4-Lite bridge on ``clk_cfg_out``,
  so that both see the same edges as the block's port registers.
* Each forwarded clock pin lands within 0.4 ns of the port registers of its
  own domain. The clock report gives the figure for the layout handed off.
* The forwarded clocks stop together after a whole pulse while the block
  reset is asserted and restart with whole pulses. In ``shift`` they carry
  ``scan_clk``.
* Every path between the three functional clocks is synchronous and timed.
  The chip must not treat them as asynchronous or insert synchronizers on
  the block's ports.

``scan_clk`` (25 MHz, 40 ns) enters on the west edge and is used only while
``scan_mode`` is 1.

Port timing budgets
-------------------

The block is constrained with the external delays in the first table of
Sokoto-LRC interface, counted from the mean clock arrival at its port
registers, with the driver and load given there. The chip side must meet the
same figures. Minimum delays are 0 on both sides, so the chip must hold every
input for the hold time of the block's port register after the clock edge.
The ready inputs ``axi_rready``, ``cfg_bready``, ``cfg_rready`` and
``sched_retry_ready`` are not registered at the pin but reach the skid buffer
enables over a timed path inside the same budget.

Scheduler and PHY
-----------------

* The scheduler must keep the rules of Sokoto-LRC interface, section
  Scheduler protocol. In particular it sends a descriptor at least 8
  ``clk_phy`` cycles ahead of its data, sends a retried read ahead of any new
  read that waits for a tag, and sends or drops an accepted retry no later
  than the third epoch after the one in which it took the request.
* The PHY must return both channels in descriptor order and within the
  deadline. Full rate holds while channel skew plus a retry round trip stays
  within the window derived in Sokoto-LRC specification, section Rate and the
  full-rate window (4.52 us for a burst in retry).
* ``DEADLINE`` should be set to 9 or more where the system uses the whole
  window, because the floor of 8 can fire after 4.16 us.

Resets
------

The three resets are active low on the west edge. The block synchronizes each
one in its own domain, so the chip may drive them from any clock or none.
``clk_phy`` must run while any reset is asserted and whenever one is
released.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - Outside logic
   * - ``rst_phy_n``
     - 8 ``clk_phy`` cycles (37.1 ns)
     - Resets every domain. The block acts on it at a ``clk_cfg`` edge, one
       of ``clk_phy`` edges 3 to 6 when the first edge that samples the pin
       low is edge 1. The forwarded clocks stop together after a whole pulse
       at that edge or at the next ``clk_cfg`` edge. While the pin is low
       from power-up, the divider runs from its power-up state until it has
       seen four low samples, so the forwarded clocks can give edges in the
       first six ``clk_phy`` cycles and none after. Both AXI bridges must
       take the pin as an asynchronous reset, which holds them in reset
       through those edges. It must also be held low while
       ``scan_mode`` changes and for 8 ``clk_phy`` cycles after
       ``scan_mode`` falls, so that the divider and the phase registers
       start from their reset values.
   * - ``rst_core_n``
     - 2,048 ``clk_core`` cycles (19.0 us)
     - Resets the tracked-burst state. ``axi_rvalid`` falls without a
       handshake, so the AXI4 bridge's R channel must share this reset. The
       scheduler sees ``sched_desc_open`` low and a pending retry request
       withdrawn. Tags are allocated from 0 again afterwards, so a scheduler
       that keeps its own copy of the tags must restart it with this reset.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles (74.1 ns)
     - Returns the registers to their reset values while traffic goes on.
       The AXI4-Lite bridge must be reset with it.

The core reset's length covers the largest deadline, so every read issued
before it has arrived and been dropped by the time it ends. The block reset
does not wait for reads in flight. The PHY and the scheduler must therefore
be reset with ``rst_phy_n``, so that no read issued before it returns after
it, or else ``rst_core_n`` must be held low for its minimum length after
``rst_phy_n`` rises. After the block
reset the core and cfg resets stay asserted for at least three edges of their
own clock, until their synchronizers hold fresh values. In ``shift`` the block
holds every internal reset inactive whatever the pins do.

Apart from the block reset at power-up, the scheduler and AXI R port
registers clear synchronously at an edge of their own clock, over a path
timed against their output budget.

Test
----

The block has full scan with every flop scanned and every clock gate's test
enable on ``scan_en``. Each chain keeps to one clock tree. The divider's
registers at the clock root form a chain of their own that ends in a lockup
latch, which changes ``scan_out[16]`` at the falling edge of ``scan_clk``.
Every chain is under 1,200 flops. A slice chain climbs the west half of its
strip of the slice and comes back down the east half, so that it ends beside
its ``scan_out`` pin on the south edge. The chains as traced in the routed
layouts (top_route_45) by ``make scan-shift`` are these:

.. list-table::
   :header-rows: 1
   :widths: 20 30 26 24

   * - Chains
     - Ports
     - Domain
     - Length (flops)
   * - 4 in slice k
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - ``clk_core``
     - 614 to 616
   * - 1 in the top
     - ``scan_in[16]``, ``scan_out[16]``
     - clock root (``clk_phy`` ahead of the trees)
     - 8 and a lockup latch
   * - 1 in the top
     - ``scan_in[17]``, ``scan_out[17]``
     - ``clk_cfg``
     - 278
   * - 10 in the top
     - ``scan_in[27:18]``, ``scan_out[27:18]``
     - ``clk_core``
     - 317 to 324
   * - 4 in the top
     - ``scan_in[31:28]``, ``scan_out[31:28]``
     - ``clk_phy``
     - 337 to 338

That is 2,462 flops in each slice and 4,870 in the top. The top's chains are
stitched by the layout flow, and ``scan_out[31:16]`` is tied to 0 in the RTL,
so test patterns must come from the routed netlist.

* Shift runs on ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. With
  ``scan_mode`` at 1 the root mux takes ``scan_clk``, the gates at the root
  are forced open and the resets are held inactive. ``rst_phy_n`` must be
  low while ``scan_mode`` changes and for 8 ``clk_phy`` cycles after it
  falls.
* Capture runs on ``scan_clk`` with ``scan_mode`` at 1 and ``scan_en`` at 0.
  It is not a timed mode of its own.
* In ``shift`` every data port, the scan ports included, has 10 ns of input
  and output delay against ``scan_clk``, a quarter of its period.
* In functional operation ``scan_mode`` and ``scan_en`` must be held at 0.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its pins on TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 22 42

   * - Pin
     - Layer
     - Straps
     - Width and pitch
     - Position
   * - ``VDD``
     - TopMetal2
     - 41
     - 4.0 um at 40 um
     - horizontal, centred at y = 60.24 to 1,660.24 um
   * - ``VSS``
     - TopMetal2
     - 42
     - 4.0 um at 40 um
     - horizontal, centred at y = 40.24 to 1,680.24 um

Every strap runs from x = 30.24 to 3,307.20 um, across the core. The chip grid
must feed both ends of every strap, on the east and west edges. Inside the
top, Metal1 rails reach vertical TopMetal1 straps (2.2 um at 50 um), which
join the TopMetal2 straps, and the descriptor SRAM is reached by Metal5
straps over its Metal4 pins. Each slice has its own grid on Metal1, Metal5
and TopMetal1, and its TopMetal1 straps join the top's TopMetal2 straps where
they cross.

The static IR drop limit is 3% per rail from the ends of the TopMetal2 straps
to any cell. Because the drops of the two levels add, it is shared equally,
1.5% (16.2 mV at 1.08 V) in the top and 1.5% in a slice. The drop in the chip
grid up to the strap ends is outside that share and belongs to the chip. The
README gives the measured drop of each level.

The block's straps are 4 um wide, under the 5 um at which the kit's wide-line
spacing applies. A TopMetal2 line of the chip that is wider than 5 um and
runs beside a block strap for more than 50 um must keep 5 um from it.

Hand-off views
--------------

``make handoff`` copies the views below from the routed levels into
``build/handoff``, checks the abstracts and timing models against the layouts
(``make views-check``) and writes the clock report. Release 1.8's hand-offs
are written the same way by ``make seq-handoff`` into ``build/seq/handoff``
(top_seq_1 with slice_eco_1, 216 MHz) and by ``make g240-seq-handoff`` into
``build/g240seq/handoff`` (top_g240_seq_1 with slice_g240_1, 240 MHz). Their
pins, outline and supply straps are release 1.6's, and their slices are
release 1.6's and release 1.7's, views included. The README states
whether the database they come from is signed off, and lists every figure
that missed its target with its value.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - File
     - Content
     - Corners
   * - ``lrc_top/lrc_top.gds``
     - ``lrc_top`` with the four slices, the kit's SRAMs and the standard
       cells merged in
     -
   * - ``lrc_top/lrc_top.lef``
     - abstract with every signal pin on its edge and layer as routed,
       obstructions over the whole block from Metal1 to TopMetal1, and the
       TopMetal2 supply straps as ``VDD`` and ``VSS`` pins. TopMetal2 is
       otherwise left open.
     -
   * - ``lrc_top/lrc_top_slow.lib``, ``lrc_top/lrc_top_fast.lib``
     - timing models
     - slow (1.08 V, 125 C), fast (1.32 V, -40 C)
   * - ``lrc_top/lrc_top.v``
     - routed netlist with the scan chains stitched
     -
   * - ``lrc_top/lrc_top.spef``
     - parasitics, from the extraction that the timing models were written
       on
     - one extraction for every corner
   * - ``lrc_top/lrc_top_func.sdc``, ``lrc_top/lrc_top_shift.sdc``
     - the block's constraints for ``func`` and ``shift``
     -
   * - ``lrc_top/lrc_top.record``
     - name of the layout and the commit it was routed from
     -
   * - ``lrc_slice/lrc_slice.gds``, ``.v``, ``.spef``, ``.record``,
       ``_func.sdc``, ``_shift.sdc``
     - the same for the slice
     - as for the top
   * - ``lrc_slice/lrc_slice.lef``
     - abstract with its signal pins on Metal4 on the south and north edges,
       obstructions from Metal1 to Metal5, and its TopMetal1 supply straps
       as pins. TopMetal1 is otherwise left open.
     -
   * - ``lrc_slice/lrc_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models
     - slow, typical (1.20 V, 25 C), fast
   * - ``clock_report.rst``
     - insertion delay from the ``clk_phy`` pin, skew within each domain,
       launch-to-capture skew across each slice boundary and the forwarded
       clocks, headed by the layouts' names and commit
     - slow and fast, ``func`` and ``shift``

The top has no typical model, because its own flow reads no typical view of
the slice.

240 MHz grade
-------------

Release 1.7 is a speed grade of release 1.6 for a product bin at 480 MT/s.
The chip's floorplan takes either grade: the outline, every pin's name,
direction, layer and position, the supply straps and the function are
release 1.6's, and the sign-off configuration of the grade holds ports,
pins, their order and the outline to top_rule_1. The slice inside keeps its
outline, while its pins moved.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (release 1.8's layouts)
     - 216 MHz
     - 240 MHz
   * - ``clk_phy``, ``clk_core``, ``clk_cfg``
     - 4.6296, 9.2592, 18.5185 ns
     - 4.1666, 8.3332, 16.6664 ns
   * - ``scan_clk``, uncertainty, external delays, driver and load
     - as in section Port timing budgets
     - the same in ns, so the block keeps 0.463 ns less at the PHY and
       scheduler ports, 0.926 ns less at AXI4 and 1.852 ns less at
       AXI4-Lite
   * - Full-rate window (1,013 ``clk_phy`` cycles of skew and retry round
       trip)
     - 4,690 ns
     - 4,221 ns
   * - Minimum length of ``rst_phy_n``, ``rst_core_n``, ``rst_cfg_n``
     - 37.1 ns, 19.0 us, 74.1 ns
     - 33.4 ns, 17.1 us, 66.7 ns
   * - Latest register from the ``clk_phy`` pin (slow)
     - 3.03 ns
     - 2.68 ns
   * - Forwarded ``clk_core_out``, ``clk_cfg_out`` against their port
       registers (slow)
     - 0.109, 0.201 ns
     - 0.120, 0.181 ns
   * - Power of the workload with the slices (typical), of which clock
     - 169.7 mW, 8.77 mW
     - 187.7 mW, 9.47 mW
   * - Static IR drop, VDD and VSS, top plus slice
     - 0.891%, 0.844%
     - 0.985%, 0.924%

The grade's hand-off, written by ``make g240-handoff`` into
``build/g240/handoff``, has the same files as release 1.6's with the grade's
layouts (top_g240_1 with slice_g240_1). Its constraint copies set the
``clk_phy`` period to 4.1666 ns, and they read alone as the layout was
timed. The constraint files of the repository take the grade's period from
the environment variable ``LRC_PHY_PERIOD`` and give release 1.6's without
it.

Limits of the views
-------------------

The timing models are written from the routed level with its extracted
parasitics, one corner at a time, in functional mode, with the clocks
propagated and no driving cell on the inputs. Read with the block's 5% OCV
derates, they agree with the routed netlist and its SPEF within 8 ps on
every port budget of both levels at both corners (``make views-check`` on
top_route_17 and slice_route_13). Their setup and hold arcs already carry the
derates, while the clock-to-output arcs take them from the reader.

We checked each of the following on the written Liberty of top_route_17:

* The resets have no asynchronous arcs. ``rst_phy_n``, ``rst_core_n`` and
  ``rst_cfg_n`` carry only a setup arc against ``clk_phy``, which is the
  setup of their first synchronizer stage, and no hold, recovery or
  removal arc. The block's constraints treat the pins as asynchronous and
  bound them with the clock latency ignored: ``rst_phy_n`` at 2.0 ns, so
  that the clock root never samples the pin on an earlier edge than the
  block reset's synchronizer, and the other two at one period of their own
  clock (2.0, 9.26 and 18.52 ns). Liberty cannot carry these bounds, so the
  chip must keep them on the paths to these pins or cut them.
* Scan shift is not modelled. With ``scan_mode`` and ``scan_en`` at 0,
  ``scan_clk``, ``scan_en``, ``scan_mode`` and ``scan_in`` have no arc,
  and shift must be timed on the netlist and SPEF with the ``shift``
  constraints. The ``scan_out`` pins do carry clock-to-output arcs from
  ``clk_phy`` although the functional constraints cut them, because a
  model has no place for an exception.
* The forwarded clocks are not generated clocks in the model.
  ``clk_core_out`` and ``clk_cfg_out`` are clock outputs with an arc from
  ``clk_phy`` that gives their insertion delay but not the division. The
  chip must declare them on the model's pins as generated clocks of
  ``clk_phy`` with ``-edges {1 2 5}`` and ``-edges {1 2 9}``.
* Every arc is related to ``clk_phy``, the ports of ``clk_core`` and
  ``clk_cfg`` included, so a chip timer gives the ``axi_*`` and ``cfg_*``
  ports one ``clk_phy`` period where the block allows two or four. Read
  alone at the slow corner, the model makes ``axi_rready`` at its 4.6 ns
  input delay miss by 2.46 ns. Multicycle paths restore the block's
  relation: from ``clk_core_out`` to ``clk_phy`` setup 2 and hold 1 with
  ``-end``, from ``clk_phy`` to ``clk_core_out`` setup 2 and hold 1 with
  ``-start``, and 4 and 3 for ``clk_cfg_out``. With them, ``axi_rready``
  meets setup by 2.17 ns and hold at the launching edge.

The constraint files take their port budgets from ``at_mean_arrival``, which
they read from the sign-off command's installation on their first line, so
a timer can read them only where that file is present.
