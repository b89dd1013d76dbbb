Clock root by construction
==========================

On top_route_34 the divider counter ``u_clock_root.div_count[0]`` set the
launch-to-capture figure at 0.496 ns against 0.5 ns, paired with
``u_framing.u_channel_b.next_tag[7]``, and it was the earliest ``clk_phy``
sink (3.331 ns against 3.827 ns), so it also set the ``clk_phy`` skew. Every
other pair was at 0.215 ns or less. The counter both drove the gate enables
at the root and gave the logic its phase, so its clock pins were moved up the
finished tree twice, and where they landed depended on each tree's draw.

The RTL now clocks the divider and its own reset synchronizer from the root
net, ahead of the trees, and the ``clk_phy`` logic takes its phase from toggle
registers on the divided clocks (Sokoto-LRC specification, Clocks and modes).
The runs below took the flow to that structure. All figures are the project's
clock report at the slow corner in ``func`` mode, on extracted wires, unless
a column says otherwise.

Runs
----

* top_route_35: first route of the new root, with the tree builder given the
  three gate outputs as its only nets. It built nothing behind the
  functional clock gates (gearbox, capture, intake, retry port), which left
  nets of 288 sinks unbuffered, 58 levels and 11 ns slews. With every gate's
  net listed instead (a trial on the placed design), the gated branches were
  no longer balanced against the rest (``clk_phy`` 1.96 to 4.37 ns). The
  root nets are now kept out of the builder by ``set_dont_touch``, and it
  builds and balances everything below the gates. On that tree the slices'
  capture registers came 0.3 to 0.6 ns after the gearbox launch registers
  that feed them (launch to capture 0.664 ns into ``u_slice2``), with no way
  to move the slices without the top's ``clk_core`` registers.
* top_route_36: the slices got a ``clk_core`` gate of their own (RTL), so four
  branches, and delay buffers at each branch head bring their centres
  together. A gate drives its branch's first buffer up to a millimetre away,
  so the first head buffer made its branch faster, not slower, and the
  branch sinks were read from ``all_registers -clock``, which also returned
  the divided clocks' registers. Each gate now drives its branch through a
  strong buffer beside it, the delay buffers go between the two, and a
  branch's sinks are traced through its own tree. The run stopped at fill
  insertion on a net that a buffer removal had destroyed.
* top_route_37: the branches met on estimated wires (spread 0.056 ns), but on
  extracted wires the slice branch took 12 head buffers: the antenna diodes
  beside the slice clock pins had been counted as its sinks, without the
  slices' insertion. Diodes are no sinks now. Two block-reset registers
  (``phy_low_seen``, ``phy_hold_n``) and ``core_phase_cfg`` had gone to the
  north strip after their loads and were the latest ``clk_phy`` sinks by
  0.25 ns; the phase and reset registers are now held beside the root.
* top_route_38: every clock figure met, launch to capture 0.391 ns (the
  descriptor store's hold register into its SRAM), ``clk_phy`` skew 0.396 ns.
  Global route left 16 tracks over, 4 at the middle channel's mouth above
  the root and 5 inside the channel, where the intake's buses to the
  descriptor store pass. A blockage keeps the strip below that mouth free
  of cells, and the ``rst_phy_n`` paths are bounded to 2 ns (review RV-4).
* top_route_39 (after a crash in the fill step from the same cause as
  top_route_36, mended by letting the gate take over the removed buffer's
  output net): overflow 6, launch to capture 0.320 ns, ``clk_phy`` skew
  0.396 ns.
* top_route_40: only the ``clk_phy`` registers of the reset control stay at
  the root, the core and cfg ones go back north, to take their nets out of
  the middle channel. Overflow 3 tracks, but a pair from the retry port to
  framing read 0.671 ns. The routed tree repair had given up every round:
  it counted the root registers into ``clk_phy`` (2.7 ns of skew) and undid
  its changes. It now leaves their clock buffers out of its timing while it
  runs.
* top_route_41: the settings as committed. Overflow 3 tracks, launch to
  capture 0.376 ns, ``clk_phy`` skew 0.554 ns. The tree repair still undoes
  its one round, now on ``clk_phy``'s own 0.55 ns.

Before and after
----------------

=================================  =========  ============  ============  ============  ============
figure                             limit      top_route_34  top_route_38  top_route_39  top_route_41
=================================  =========  ============  ============  ============  ============
latest register (insertion)        5.1        3.843         3.330         3.184         3.406
skew within ``clk_phy``            0.7        0.496         0.396         0.396         0.554
skew within ``clk_core``           0.7        0.364         0.407         0.266         0.435
skew within ``clk_cfg``            0.7        0.162         0.274         0.148         0.172
launch to capture, top             0.4        0.496         0.391         0.320         0.376
launch to capture, into slices     0.4        0.215         0.269         0.235         0.315
``clk_core_out`` to its registers  0.4        0.271         0.217         0.219         0.185
``clk_cfg_out`` to its registers   0.4        0.186         0.231         0.198         0.166
clock-gate enables (shown)         none       not shown     1.040         1.061         1.372
root registers' insertion          none       counter 3.33  0.43 to 0.44  0.43 to 0.44  0.43 to 0.44
global-route overflow (tracks)     0          2             16            6             3
sign-off setup / hold (ns)         above 0    +0.194/+0.026 +0.142/+0.038 +0.083/+0.041 +0.125/+0.095
=================================  =========  ============  ============  ============  ============

The limits are those of the change: 0.4 ns launch to capture and 0.7 ns
within a domain, inside the specification's 0.5 and 0.8. ``clk_core`` skew is
the wider of the top's own registers and the registers across the hierarchy.
The clock-gate row pairs each register that reaches a clock gate's enable
with the gate's own clock pin, which stands above its registers in the tree
(review RV-3); sign-off times those paths as gating checks. Sign-off figures
come from ``signoff run --only slack,electrical,clocks`` (and more checks)
on each layout; on top_route_38 its clocks check failed only on the root
chain's port registers, before they were listed as clocked apart, and on
top_route_39 and top_route_41 it passed.

The tree still moves between draws: top_route_39 and top_route_41 differ only
in where the reset control's core and cfg registers sit and in the routed
tree repair, and their ``clk_phy`` skew differs by 0.16 ns.

top_route_41 is the layout of release 1.2: the release run rebuilt it with
the same figures and ran the gate-level reset sweep, flat timing, power and
the full sign-off on it (runs/signoff.rst, runs/checks.rst). Those were not
run on top_route_38 and top_route_39.
