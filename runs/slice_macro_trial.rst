Slice macro placement trial
===========================

The slice floorplan had two candidates for its six SRAMs. We placed both
on the same outline and compared them at global route, before the slice
RTL was synthesized.

* ``columns``: the four 256x64 SRAMs turned into columns (R90 and MXR90),
  two facing pairs, each with a vertical logic band between them, and the
  two 256x16 SRAMs turned the same way under the middle columns, pins
  toward the bands.
* ``rows``: the fallback, unrotated SRAMs in mirrored pairs, each pair
  facing a horizontal band, with the 256x16 SRAMs at the south end.

Setup
-----

The netlist was a stand-in written for this trial only and not kept: the
slice's ports, its six SRAMs, 2,938 flops in a capture, hold, read,
decode, compare, retry and FIFO pipeline, and two gates in front of each
flop (2,259 of the flops survived dead-logic removal and became scan flops). The
outline was sized for the planned 420,000 um2 of cells at 63%, so both
candidates had the same die of 870.7 x 1,383.5 um. Both ran with the flow
of this repository (scan swap and stitch, grid, pin sides, keep-outs) and
``flow/common/route_trial.tcl`` at 4 threads each.

Results
-------

=================  =========  =================================  ==================  =============
candidate          setup WNS  global route overflow (tracks)     gcell edges short   worst gcell
=================  =========  =================================  ==================  =============
columns            +2.312 ns  2 over the adjusted capacity       0                   110%
rows               +1.255 ns  6,201 over the adjusted capacity   1,044               200%
=================  =========  =================================  ==================  =============

The router's last lines::

  columns  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  rows     [INFO GRT-9038] Overflow: 6201 tracks on 2869 gcell edges, 1044 edges short of tracks.

In the rows candidate every SRAM row has its 139 Metal2 pins on a long
edge that faces a band of 150 um, and the rows block Metal1 to Metal4 over
their full 784 um, so all traffic between the south and north strips
squeezes through the 75 um east of the rows. That is the failing case of
the design review (DR-1), and the router shows it.

Decision
--------

We keep the columns. ``SLICE_MACRO_STYLE`` stays ``columns``; ``rows``
remains in ``flow/lrc_slice/macros.tcl`` only so that the trial can be
repeated.

Not checked
-----------

* Setup and hold here are placed figures on ideal clocks; hold is not
  repaired before the clock tree.
* Neither candidate was detail routed, so no DRC count exists.
* The stand-in's logic is not the slice's, so the congestion of the rows
  candidate is a trend, not a figure for the real netlist.

Pictures: ``slice_trial_columns.png``, ``slice_trial_rows.png``.
