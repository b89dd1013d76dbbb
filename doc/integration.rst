Sokoto-LRC integration notes
============================

Sokoto-LRC sits between the LPDDR2 PHY and scheduler on its south edge and
the AXI bridges on its north edge. It is delivered as the routed ``lrc_top``
with its four ``lrc_slice`` instances inside. Each chip carries one. These
notes give what the chip integrator receives and what the chip must provide.
The port-level rules are in Sokoto-LRC interface.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the
routed levels. Each level's folder also holds a record of the layout's name
and the commit it was routed from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - ``lrc_top`` with the four slices merged, the kit's SRAMs and cells by
       reference
   * - LEF
     - abstract of ``lrc_top`` with every signal pin on its edge and layer
       as routed, obstructions over the whole block from Metal1 to
       TopMetal1, and the TopMetal2 supply straps as ``VDD`` and ``VSS``
       pins. TopMetal2 is otherwise left open. The slice's abstract has its
       supply pins on TopMetal1, under full obstructions.
   * - Liberty
     - timing models of ``lrc_top`` at the slow corner (1.08 V, 125 C) and
       the fast corner (1.32 V, -40 C), and of ``lrc_slice`` at slow,
       typical and fast
   * - Netlist
     - the routed netlist of ``lrc_top`` and ``lrc_slice``, with the scan
       chains stitched
   * - SPEF
     - parasitics of the top and of the slice, from the same extraction as
       the timing models
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - Clock report
     - ``clock_report.rst``: insertion delay from the ``clk_phy`` pin,
       skew within each domain, launch-to-capture skew across each slice
       boundary and the forwarded clocks, at both corners and modes, headed
       by the layout's name and commit

The Makefile builds these views from the repository and the installed tools.
The README states whether the database they come from is signed off, and
every figure that missed its target is listed there with its value.

Limits of the views
-------------------

The timing models are written from the routed level with its extracted
parasitics, one corner at a time, in functional mode, with the clocks
propagated and no driving cell on the inputs. Read with the block's 5% OCV
derates, they agree with the routed netlist and its SPEF within 8 ps on
every port budget of both levels at both corners (``make views-check`` on
top_route_17 and slice_route_13). Their setup and hold
arcs already carry the derates, while the clock-to-output arcs take them
from the reader.

We checked each of the following on the written Liberty of top_route_17:

* The resets have no asynchronous arcs. ``rst_phy_n``, ``rst_core_n`` and
  ``rst_cfg_n`` carry only a setup arc against ``clk_phy``, which is the
  setup of their first synchronizer stage, and no hold, recovery or
  removal arc. The block's constraints treat the pins as asynchronous and
  bound each at one period of its own clock with the clock latency ignored
  (4.63, 9.26 and 18.52 ns). Liberty cannot carry that bound, so the chip
  must keep it on the paths to these pins or cut them.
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

The top has no typical model, because its own flow reads no typical view of
the slice.

Outline and pins
----------------

The block is a rectangle of 3,600 x 1,867 um (6.72 mm2) with its long edges
north and south, as placed in run top_place_2. The outline joins the locked
limits at RTL freeze. A 30 um band all round holds the pins and the supply
feed.

.. list-table::
   :header-rows: 1
   :widths: 12 45 43

   * - Edge
     - Pins
     - Facing
   * - South
     - ``clk_phy``, ``phy_*`` (290), ``sched_*``
     - LPDDR2 PHY and scheduler
   * - North
     - ``axi_*``, ``cfg_*``, ``clk_core_out``, ``clk_cfg_out``
     - AXI bridges
   * - West
     - ``rst_phy_n``, ``rst_core_n``, ``rst_cfg_n``, ``scan_*``,
       ``scan_clk``
     - chip reset and test control

Signals route inside the block up to TopMetal1. TopMetal2 carries power and
is the chip's to use over the block only where the LEF leaves it free.

Clocks
------

``clk_phy`` (216 MHz) comes from the chip PLL through the PHY. The block
divides it by 2 for ``clk_core`` (108 MHz) and by 4 for ``clk_cfg`` (54 MHz)
with clock gates at its root, so every rising edge of the divided clocks is a
rising edge of ``clk_phy``.

* The PHY and the scheduler balance their own ``clk_phy`` sinks to the same
  root. The insertion delay from the ``clk_phy`` pin to any flop or SRAM in
  the block, divided clocks included, is at most 5.1 ns. The clock report
  gives the figure per partition, and the chip's tree must take it as the
  block's latency.
* ``clk_core_out`` and ``clk_cfg_out`` are taps of the block's own divided
  trees, and land within 0.4 ns of the port registers of their domain. The
  AXI4 bridge must run on ``clk_core_out`` and the AXI4-Lite bridge on
  ``clk_cfg_out``, so that both see the same edges as the block's port
  registers.
* The forwarded clocks stop while the block reset is asserted, and they stop
  and restart with whole pulses only. In ``shift`` they carry ``scan_clk``.
* Every path between the three functional clocks is synchronous and timed.
  The chip must not treat them as asynchronous or insert synchronizers on
  the block's ports.

Port timing budgets
-------------------

The block is constrained with the external delays in the first table of
Sokoto-LRC interface, counted from the mean clock arrival at its port
registers. The chip side must meet the same figures. Minimum delays are 0 on
both sides, so the chip must hold every input for the hold time of the
block's port register after the clock edge. The ready inputs
``axi_rready``, ``cfg_bready``, ``cfg_rready`` and ``sched_retry_ready`` are
not registered at the pin but reach the skid buffer enables over a timed
path inside the same budget.

Resets
------

The three resets are active low on the west edge. The block synchronizes each
one in its own domain, so the chip may drive them from any clock or none.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Chip-level notes
   * - ``rst_phy_n``
     - 8 ``clk_phy`` cycles
     - Resets every domain. ``clk_phy`` must run while it is asserted. The
       block acts on it at a ``clk_cfg`` edge up to 6 ``clk_phy`` edges
       after the pin is sampled low, and the forwarded clocks then stop
       after a whole pulse, so both AXI bridges must be reset with it.
   * - ``rst_core_n``
     - 2,048 ``clk_core`` cycles
     - Resets the tracked-burst state. ``axi_rvalid`` falls without a
       handshake, so the AXI4 bridge's R channel must be reset with it. The
       scheduler sees ``sched_desc_open`` low and a pending retry request
       withdrawn.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - Returns the registers to their reset values while traffic goes on.
       The AXI4-Lite bridge must be reset with it.

After the block reset the core and cfg resets stay asserted for at least three
edges of their own clock, until their synchronizers hold fresh values. In
``shift`` the block holds every internal reset inactive whatever the pins do.

What the chip must provide
--------------------------

* ``clk_phy`` from the PLL, balanced with the PHY and scheduler sinks as
  above, and running whenever any reset is released.
* A scheduler that keeps the rules of Sokoto-LRC interface, section
  Scheduler protocol.
  In particular it sends a descriptor at least 8 ``clk_phy`` cycles ahead of
  its data, sends a retried read ahead of any new read that waits for a
  tag, and sends or drops an accepted retry within four epochs.
* A PHY that returns both channels in descriptor order and within the
  deadline. Full rate holds while channel skew plus a retry round trip stays
  within the window derived in Sokoto-LRC specification, section Rate and the
  full-rate window (4.58 us with the measured release latency).
* Software should note that closing intake (``CTRL.INTAKE_EN`` at 0) stops
  new reads only. Retries go on, and the scheduler sees ``sched_free_tags``
  at 0.
* Register settings. ``DEADLINE`` should be 9 or more where the system uses
  the whole window, because the floor of 8 can fire after 4.16 us.
  ``RETRY_LIMIT`` of 2 or more (the floor) lets a retry settle data that a
  write changed between a read and its retry.
* Supply on the block's TopMetal2 pins on the east and west edges. The block
  takes 3% of static drop from those pins to any cell, shared between the top
  and a slice. The drop in the chip grid up to the pins is the chip's own
  budget.
* TopMetal2 lines of the chip next to the block keep the kit's spacing to the
  block's straps (5 um where a line is wider than 5 um and runs beside
  another for more than 50 um).

Test
----

The block has full scan with 32 chains (four per slice and 16 in the top),
each under about 1,200 flops. Shift runs on ``scan_clk`` at 25 MHz with
``scan_mode`` and ``scan_en`` at 1. With ``scan_mode`` at 1 the root mux takes
``scan_clk``, the divider gates are forced on and the resets are held
inactive. In functional operation ``scan_mode`` and ``scan_en`` must be held
at 0. The scan shift check of Sokoto-LRC test plan, section Own checks,
runs a pattern through every chain.
