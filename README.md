# Sokoto-LRC

Sokoto-LRC is the lockstep read comparator and return buffer of a dual-channel
LPDDR2 controller, in IHP SG13G2. Both channels return every read burst. The
block stores both raw copies, checks each with (72,64) SEC-DED, compares them,
settles a disagreement by retry and bitwise vote, and returns the data in order
on a 256-bit AXI4 read-data port. It is a hardened top, `lrc_top`, with four
hardened slices, `lrc_slice`, and 25 SRAMs. `clk_phy` runs at 216 MHz and the
block divides it into `clk_core` (108 MHz) and `clk_cfg` (54 MHz).

![Routed top, top_route_45](runs/top_route_45.png)

Release 1.3 is commit `f08572a`. One `make signoff` from a clean checkout of
that commit, with `build/` empty, rebuilt both levels to GDS (layouts
`slice_route_19` and `top_route_45`, the same as the working layouts), ran
every own check beside the top's sign-off run, and gave:

```
SIGNOFF PASS lrc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS lrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
```

Both levels are signed off, and every own check passed, its `-bad` runs
included. Release 1.3 takes every clock gate off the other clock: the
gearbox burst control and the retry port payload are `clk_phy` enable flops,
the slice capture register loads at every `clk_core` edge, and the clock
report judges every crossing into a gate enable, at the top and in the
slices (`runs/gate_enables.rst`). Release 1.2 (`de77291`, layouts
`slice_route_16` and `top_route_41`) and release 1.1 (`7d4d3f3`, layouts
`slice_route_16` and `top_route_34`) gave SIGNOFF PASS at both levels (29 and
30 passed, 30 and 31 in their release runs), and release 1.0 (`d630896`) left
the top open on the full-rate window goal; `runs/signoff.rst` keeps their
verdicts, and each builds from its commit.

## Targets and results

Every figure is from the release 1.3 run (its logs in `build/signoff/`, the
sign-off figures in `runs/signoff.csv`, excerpts in `runs/signoff.rst`, the
own checks in `runs/checks.rst`) unless a run is named. Later commits change
only documents, run records, the reason text of `signoff/pending` and, in
`b92e579`, the structure of the clock report, whose reports on top_route_45
and top_route_41 stay byte for byte the same.

| Target | Limit | Result | Met | Source |
|---|---|---|---|---|
| Throughput, sustained | at least 990 AXI beats per 1,000 clk_core cycles | 999 | met | bench `workload` |
| Release latency | at most 14 clk_core cycles | 8 | met | bench `latency` |
| Full-rate window | at least 990 beats per 1,000 cycles at 4.69 us of skew plus retry | 990 (994 at 4.60 us) | met, with nothing to spare | bench `window`, `runs/window.rst` |
| Outline | under 7 mm2, about 2:1 | 3,567.4 x 1,867.3 um, 6.66 mm2, 1.91:1 | met | sign-off goals, floorplan check |
| Slice outline | die at most 915,000 um2 | 796.8 x 1,141.6 um, 909,600 um2 | met | sign-off goals (slice) |
| Slice utilization | 63% (own check: 63 +- 3) | 63.7% of the core less SRAMs and keep-outs, routed | met | floorplan check |
| Channels between slices | at most 40 um | 39.8 um | met | floorplan check |
| Setup, slow corner | no negative slack | slice +0.189 ns, top +0.284 ns (sign-off, 5% OCV); flat across the hierarchy +0.326 ns | met | sign-off slack, flat timing |
| Hold, fast corner | no negative slack | slice +0.079 ns, top +0.094 ns (functional and shift); flat +0.098 ns functional and in shift | met | sign-off slack, flat timing |
| Insertion from clk_phy | at most 5.1 ns | latest register 3.14 ns, in a slice (slow corner) | met | clock report |
| Skew within a domain | at most 0.8 ns | clk_phy 0.378 ns, clk_core 0.258 ns (0.398 ns with the slices' registers), clk_cfg 0.248 ns (slow); the eight root registers sit 0.44 ns from the pin and are listed apart | met | clock report |
| Launch-to-capture skew, clk_phy/clk_core crossings | at most 0.5 ns | 0.285 ns (slow), 0.257 ns (fast), over 4,933 crossings at the top and 452 into each slice; no clock-gate enable is reached from the other clock; pairs within one clock, shown apart, reach 0.371 ns | met | clock report |
| Forwarded clocks against port registers | within 0.4 ns | clk_core_out 0.257 ns, clk_cfg_out 0.223 ns | met | clock report |
| Static IR drop | 1.5% per level, 3% per rail in sum | VDD: slice 0.032% + top 0.777% = 0.809%; VSS: 0.027% + 0.719% = 0.746% (typical-corner power of the workload) | met | sign-off ir |
| Power, slow corner | reported | top level 48.8 mW (own cells 44.7, descriptor SRAM 4.2), each slice 40.1 to 40.2 mW (SRAMs 25.8), whole block 209.5 mW | reported | `make power` |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules, which sign-off runs below 10,000 cells only) | met | sign-off drc, lvs |
| Global-route overflow | none before detailed routing | slice 2 tracks on 2 gcell edges, top 4 tracks on 4 edges; detailed routing clean | **missed** | flow logs, `runs/gate_enables.rst` |
| Cells, synthesized | ceilings 13,400 a slice, 33,200 at the top (planned 6,700 and 16,600) | slice 6,431, top 17,033 (42,757 in all) at `TRACKED_BURSTS` = 256 | met | sign-off size |
| Coverage | 90% lines and branches | slice 100% / 96.2%, top 99.6% / 98.4% | met | sign-off coverage |
| Mutants | 85% all, 70% control | slice 30/30, 17/20; top 29/30, 19/20 | met | sign-off mutants |
| Scan shift | every chain | 4 slice chains and 32 top chains (the clock root's own chain with its lockup latch among them), no wrong bit | met | own checks |
| Clock phase | the logic's phase equals the gates' in every cycle | no mismatch in 5 bench runs from unknown and random starts; every start fails on a copy with the phase inverted | met | `make phase-check` |
| Reset sweep (DR-7) | no timing-check violation, no X, no mid-cycle port change | all 186 steps pass for `rst_core_n` and `rst_cfg_n`; 186 setup violations at `u_framing.fault_kind[0]`, whose own reset pin was low at that edge, measured by the sweep's probes, are counted apart | met | `make reset-sweep` |

The change's own clock limits (every crossing at most 0.4 ns, skew within a
domain at most 0.7 ns) are met on this layout and on top_route_42, a layout
of the same RTL with the slice at its former placement density and chain
order and a different top draw (0.361 ns and 0.401 ns);
`runs/gate_enables.rst` gives both against top_route_41, gate by gate.

## Release run

`signoff run --release` on the same build, one level at a time:

```
SIGNOFF PASS lrc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS lrc_top: 31 passed; not applicable: frozen, rebuilt, faults
```

## Open items

- Global-route overflow is not zero at either level: slice 2 tracks at the
  lower corner of an outer SRAM column, top 4 tracks on 4 edges where the
  gcells straddle the north edge of `u_slice1` (capacity 0 to 2), every
  edge still routed clean in detail. The slice's lower placement density
  (0.62) took it from 4 edges to 1 before its scan chains were turned round,
  and 2 with them; the top's density moved its figure between 1 and 12 edges
  from draw to draw with no trend and stays at 0.70 (`runs/gate_enables.rst`;
  earlier trials in `runs/clock_root.rst` and `runs/closure.rst`). Listed in
  `signoff/pending`.
- Gates reached from their own clock are clock-gating checks, listed apart
  in the clock report with their sign-off slack and not judged against the
  crossing limit. The widest are the PHY capture's delay gates, up to
  1.16 ns from their enable register at the slow corner. Every gate at
  either level keeps at least 1.12 ns of setup slack there and 0.35 ns of
  hold slack at the fast corner (top_route_45, slice_route_19).
- The routed tree repair makes no change on top_route_45: it aims at
  0.4 ns between the three clocks together and reads 0.41 ns, so the routed
  tree is the builder's. The tree still moves between draws: top_route_42
  and top_route_45 read 0.40 and 0.38 ns of `clk_phy` skew, and their worst
  crossings 0.361 and 0.285 ns.
- LF-24 (design review): a short valid run on the later channel still logs
  a flushed READ in every slice (one decode, one RETRY, `SLICE_LAST`
  overwritten). The lockstep run now reads the logs there and accepts both
  this and an unchanged log; the RTL is not changed.
- The full-rate window meets its goal exactly (990). Any cycle more on the
  retried head's path misses it again (`runs/window.rst`).
- The flow reads the slow corner's wires about 12% lighter than sign-off
  does; flow figures stay 0.02 to 0.1 ns better than sign-off's.
- Mutant survivors: at the slice `u_log.split_sum[16]` (killed only by
  `make split-saturation`, which the sign-off mutants check does not
  include), the write-through term of channel B's beat-k write port and the
  unreset `stage1_valid`; at the top `arrive_b_tag` and the descriptor
  store's hold. The test plan gives the reason for each.
- The R port check after power-up catches a copy without the R registers'
  asynchronous clear only from two-state starts that begin with the block
  reset register low (all such starts, and 3 of 112 random ones), never in
  the four-state simulator; no netlist run has been made with that copy.
- IR drop is signed off at the typical corner's power (estimate at the slow
  corner's workload power about 1.45% for the top's VDD, `runs/power.rst`).
- The cell count is about a third of the first plan's 118,000; the locked
  ceilings follow the corrected size, and the design is neither padded
  nor cut.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, KLayout, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off. The synthesis, layout, simulation and equivalence programs, their
versions and the step each runs are given in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, testbench, mutant and coverage checks of both levels by `signoff` |
| `make ci` | what CI runs: `make test`, the clock phase check and its `-bad` run, synthesis, equivalence, both levels through routing and GDS, the route check, the early sign-off run on each placed level, the floorplan checks and the equivalence of the routed netlists |
| `make phase-check` | the bench with its clock phase checker on the RTL, five runs from unknown and random starts in the four-state simulator |
| `make signoff` | outside CI: both levels rebuilt to GDS with the hand-off, `signoff run --record` on each level, and every own check below beside the top's run; results in `build/signoff/` |
| `make handoff` | GDS, netlist, SPEF, constraints, abstract and timing views of both levels (slice slow, typical and fast, top slow and fast), checked against the layout, and the clock report, in `build/handoff/` |
| `make clock-report`, `make flat-timing` | insertion, skew and forwarded clocks per partition; flat timing across the hierarchy, both modes, slow and fast |
| `make reset-sweep` | gate-level run with slow-corner delays that sweeps `rst_core_n` and `rst_cfg_n` across a `clk_cfg` period in 100 ps steps |
| `make own-checks` | scan shift through every chain of the routed netlists, TopMetal2 spacing, unknown outputs after reset |
| `make views-check` | each timing model against its routed netlist and SPEF (15 ps), each abstract against its DEF |
| `make power` | power per level at the slow corner with the activity of the bench's sustained workload on the routed netlists |
| `make split-saturation` | the slice log's SPLIT count driven past saturation (about 2.5 minutes, outside the sign-off mutants check) |
| `make pictures` | a small picture of each routed level |
| `make model` | the Murphi models of the ordering rules (outside CI, needs `rumur`) |

Each own check has a `-bad` target that must fail on a broken input. `build/`
holds every output. Documents are in `doc/` and run records in `runs/`.

## RTL freeze

The RTL was frozen at commit `56068ac`. Every later RTL change gives its
reason (a failing run, a report or a review finding) in its commit message:
the synchronous clear of the port registers (LF-16), the settle wait (LF-7),
the retry timing and the half-0 arrival mark behind the full-rate window
(LF-9), the hold of a half-released burst (LF-19), the clock root by
construction (launch to capture 0.496 ns on top_route_34 with the divider
counter moved up the tree), the slices' own clk_core gate (0.664 ns into a
slice on top_route_35), the power-up clear of the AXI R registers (RV-1)
and the enable flops and free-running slice capture register that take the
clock gates off the other clock (RV-3, up to 1.085 ns on top_route_41). The
specification states the same in its section RTL freeze.
