Sokoto-LRC integration notes
============================

Sokoto-LRC sits between the LPDDR2 PHY and scheduler on its south edge and
the AXI bridges on its north edge. It is delivered as the routed ``lrc_top``
with its four ``lrc_slice`` instances inside. Each chip carries one. These
notes give what the chip integrator receives and what the chip must provide.
The port-level rules are in Sokoto-LRC interface.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - ``lrc_top`` with the four slices merged, the kit's SRAMs and cells by
       reference
   * - LEF
     - abstract of ``lrc_top`` with its pins, its TopMetal2 supply pins and
       its obstructions
   * - Liberty
     - timing models of ``lrc_top`` at the slow corner (1.08 V, 125 C) and
       the fast corner (1.32 V, -40 C)
   * - Netlist
     - the routed netlist of ``lrc_top`` and ``lrc_slice``, with the scan
       chains stitched
   * - SPEF
     - parasitics of the top and of the slice, for flat timing
   * - SDC
     - the block's constraints for ``func`` and ``shift``
   * - Clock report
     - insertion delay from the ``clk_phy`` pin and crossing skew, per
       partition, at both corners

The Makefile builds these views from the repository and the installed tools.
The README states whether the database they come from is signed off, and
every figure that missed its target is listed there with its value.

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
  full-rate window (4.50 us for a burst in retry).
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
