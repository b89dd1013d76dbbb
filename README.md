# Sokoto-LRC

Sokoto-LRC is the lockstep read comparator and return buffer of a dual-channel
LPDDR2 controller, in IHP SG13G2. Both channels return every read burst. The
block stores both raw copies, checks each with (72,64) SEC-DED, compares them,
settles a disagreement by retry and bitwise vote, and returns the data in order
on a 256-bit AXI4 read-data port. It is a hardened top, `lrc_top`, with four
hardened slices, `lrc_slice`, and 25 SRAMs. `clk_phy` runs at 216 MHz and the
block divides it into `clk_core` (108 MHz) and `clk_cfg` (54 MHz).

![Routed top, top_route_45 with the slices of slice_eco_1](runs/top_route_45_slice_eco_1.png)

Release 1.4 is commit `f125d80`. It is release 1.3 with one functional fix
after freeze, made as an ECO: a READ that a resync flushes after a short
valid run no longer changes the slice logs (design review LF-24). The frozen
RTL, bench and flow are unchanged and still rebuild release 1.3's layouts
(`slice_route_19` and `top_route_45`) byte for byte. The RTL and bench
changes are patches in `eco/`, applied to a copy under `build/eco/src`, and
a scripted stage on the routed slice database (`flow/eco`) adds the patched
cones, places only the new cells, hangs the new registers on the tree and in
the scan chains, and routes what changed, giving layout `slice_eco_1`. Its
abstract is byte for byte release 1.3's, so the top's database is not
touched: the top is merged with the new slice GDS and signed off with the
new slice's netlist, Liberty and GDS. One `make signoff` from a clean
checkout of that commit, with `build/` empty, built the frozen levels,
applied the ECO and gave:

```
SIGNOFF PASS lrc_slice-eco: 31 passed; not applicable: rebuilt, levels, record
SIGNOFF PASS lrc_top-eco: 31 passed; not applicable: rebuilt, faults, record
```

Both levels are signed off under the ECO configurations
(`signoff/lrc_slice_eco.toml`, `signoff/lrc_top_eco.toml`), and every own
check passed on the ECO layouts, its `-bad` runs included. The run record is
`runs/eco.rst`, and the routed ECO slice is `runs/slice_eco_1.png`.

Later commits add to the ECO bench the cases that the review of the change
asked for (`28446ce`: the VOTE on a short retried copy, a forced resync at a
burst's first beat, the settle wait, the commit cycles and the saturation of
the corrected counts), gather the patched RTL for the four-state bench in
the script that writes the ECO's design files (`fd3aaf4`, the same files),
and change documents and run records only. Neither leaves a mark on the
layouts. Sign-off's bench, coverage, mutants,
gate-level and fault checks on it passed at both levels on the same ECO
layouts (`signoff run --only lock,design,bench,coverage,mutants,gatesim`,
with `faults` at the slice), with the figures given below as "later"; the
full `make signoff` was not repeated on it.

| ECO | Release 1.3 | Release 1.4 |
|---|---|---|
| Slice layout | slice_route_19 | slice_eco_1 (ECO on slice_route_19) |
| Cells added, removed, moved (slice) | - | 642, 266, 0 (goals 698, 362, 0) |
| Nets rerouted (slice) | - | 1,473 (goal 2,020); no port net |
| Top netlist: cells added, removed, resized | - | 0, 0, 0 |
| Slice setup, hold (sign-off) | +0.189 ns, +0.079 ns | +0.173 ns, +0.065 ns |
| Top setup, hold (sign-off, func and shift) | +0.284 ns, +0.094 ns | +0.288 ns, +0.094 ns |
| Flat setup, hold | +0.326 ns, +0.098 ns | +0.326 ns, +0.095 ns |
| Slice cell area | 241,573 um2 | 247,419 um2 |
| Slice log changes by flushed READs (lockstep run) | 23 | 0 |
| Verdicts | PASS 29 and 30; release 30 and 31 | PASS 31 and 31; release 32 and 32 |

## Targets and results

Every figure is from the release 1.4 run (its logs in `build/signoff/`, the
sign-off figures in `runs/signoff.csv`, excerpts in `runs/signoff.rst`, the
own checks in `runs/checks.rst`) unless a run is named.

| Target | Limit | Result | Met | Source |
|---|---|---|---|---|
| Throughput, sustained | at least 990 AXI beats per 1,000 clk_core cycles | 999 | met | bench `workload` |
| Release latency | at most 14 clk_core cycles | 8 | met | bench `latency` |
| Full-rate window | at least 990 beats per 1,000 cycles at 4.69 us of skew plus retry | 990 (994 at 4.60 us) | met, with nothing to spare | bench `window`, `runs/window.rst` |
| Outline | under 7 mm2, about 2:1 | 3,567.4 x 1,867.3 um, 6.66 mm2, 1.91:1 | met | sign-off goals, floorplan check |
| Slice outline | die at most 915,000 um2 | 796.8 x 1,141.6 um, 909,600 um2 | met | sign-off goals (slice) |
| Slice utilization | 63% (own check: 63 +- 3) | 65.3% of the core less SRAMs and keep-outs, routed (63.7% before the ECO) | met | floorplan check |
| Channels between slices | at most 40 um | 39.8 um | met | floorplan check |
| Setup, slow corner | no negative slack | slice +0.173 ns, top +0.288 ns (sign-off, 5% OCV); flat across the hierarchy +0.326 ns | met | sign-off slack, flat timing |
| Hold, fast corner | no negative slack | slice +0.065 ns, top +0.094 ns (functional and shift); flat +0.095 ns functional and in shift | met | sign-off slack, flat timing |
| Insertion from clk_phy | at most 5.1 ns | latest register 3.17 ns, a new log register in `u_slice3` (slow corner) | met | clock report |
| Skew within a domain | at most 0.8 ns | clk_phy 0.378 ns, clk_core 0.258 ns (0.418 ns with the slices' registers), clk_cfg 0.248 ns (slow); the eight root registers are listed apart | met | clock report |
| Launch-to-capture skew, clk_phy/clk_core crossings | at most 0.5 ns | 0.285 ns (slow), 0.257 ns (fast), over 4,933 crossings at the top and 452 into each slice; no clock-gate enable is reached from the other clock | met | clock report |
| Forwarded clocks against port registers | within 0.4 ns | clk_core_out 0.257 ns, clk_cfg_out 0.223 ns | met | clock report |
| Static IR drop | 1.5% per level, 3% per rail in sum | VDD: slice 0.032% + top 0.779% = 0.811%; VSS: 0.027% + 0.721% = 0.748% (typical-corner power of the workload) | met | sign-off ir |
| Power, slow corner | reported | top level 48.8 mW, each slice 40.6 to 40.7 mW (SRAMs 25.8), whole block 211.3 mW | reported | `make power` |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules, which sign-off runs below 10,000 cells only) | met | sign-off drc, lvs |
| Global-route overflow | none before detailed routing | slice_route_19 2 tracks on 2 gcell edges, the ECO's incremental route 1 track on 1 edge, top 4 tracks on 4 edges; detailed routing clean | **missed** | flow logs, `runs/gate_enables.rst`, `runs/eco.rst` |
| Cells, synthesized | ceilings 13,400 a slice, 33,200 at the top (planned 6,700 and 16,600) | slice 6,591 (patched), top 17,033 | met | sign-off size |
| Coverage | 90% lines and branches | slice 100% / 96.6% (97.4% with the later bench cases), top 99.6% / 98.5% | met | sign-off coverage |
| Mutants | 85% all, 70% control | slice 29/30, 16/20 (30/30, 16/20 with the later bench cases); top 29/30, 18/20 (19/20 later) | met | sign-off mutants |
| Scan shift | every chain | 4 slice chains (616, 616, 642, 633 flops) and 32 top chains (the clock root's own chain with its lockup latch among them), no wrong bit | met | own checks |
| Clock phase | the logic's phase equals the gates' in every cycle | no mismatch in 5 bench runs from unknown and random starts; every start fails on a copy with the phase inverted | met | `make phase-check` |
| Reset sweep (DR-7) | no timing-check violation, no X, no mid-cycle port change | all 186 steps pass for `rst_core_n` and `rst_cfg_n`; 186 setup violations at `u_framing.fault_kind[0]`, whose own reset pin was low at that edge, measured by the sweep's probes, are counted apart | met | `make reset-sweep` |

The ECO's own targets are goals of its configurations: cells added,
removed and moved and nets rerouted at the slice, bounded from the patch's
synthesized cone (`runs/eco.rst`), every netlist figure 0 at the top, and
`bench_flushed_log_changes` 0 at both levels. The clock limits of release
1.3's change (every crossing at most 0.4 ns, skew within a domain at most
0.7 ns) still hold.

## Release run

`signoff run --release` on the same build, one level at a time:

```
SIGNOFF PASS lrc_slice-eco: 32 passed; not applicable: rebuilt, levels
SIGNOFF PASS lrc_top-eco: 32 passed; not applicable: rebuilt, faults
```

## Earlier releases

Release 1.3 (`f08572a`, layouts `slice_route_19` and `top_route_45`) gave
SIGNOFF PASS at both levels (29 and 30 passed, 30 and 31 in its release
run), as did release 1.2 (`de77291`, `slice_route_16` and `top_route_41`)
and release 1.1 (`7d4d3f3`, `slice_route_16` and `top_route_34`); release
1.0 (`d630896`) left the top open on the full-rate window goal.
`runs/signoff.rst` keeps their verdicts, and each builds from its commit.
Release 1.3's layouts are also built from this checkout, byte for byte, as
the release 1.4 run showed; `make signoff-frozen` rebuilds them and runs
release 1.3's configurations (`signoff/lrc_slice.toml`,
`signoff/lrc_top.toml`) with the own checks, and was not run for this
release.

## Open items

- Global-route overflow is not zero at either level: slice 2 tracks at the
  lower corner of an outer SRAM column, top 4 tracks on 4 edges where the
  gcells straddle the north edge of `u_slice1` (capacity 0 to 2), and the
  ECO's incremental global route 1 track on 1 edge, every edge still routed
  clean in detail. The slice's lower placement density (0.62) took it from
  4 edges to 1 before its scan chains were turned round, and 2 with them;
  the top's density moved its figure between 1 and 12 edges from draw to
  draw with no trend and stays at 0.70 (`runs/gate_enables.rst`; earlier
  trials in `runs/clock_root.rst` and `runs/closure.rst`). Listed in
  `signoff/pending`.
- Two cases of the slice log stay as stated in the specification (section
  Slice log) and are checked by the bench as stated: a VOTE issued on the
  half-0 beat of a short retried copy is logged before the resync ends the
  burst (RV-12), and a resync that starts in the cycle in which the last
  entry's first beat is pushed drops that burst's record although the beat
  has left (RV-13). Each needs the top to change, which this ECO leaves as
  released.
- The ECO's scan chains differ by 26 registers (616, 616, 642 and 633): each
  new register went into the chain that passes nearest, and the log lies in
  the strips of chains 2 and 3.
- The top's frozen table compares only its netlist (ports, netlist, clock
  tree, logic) with release 1.3's, because sign-off's frozen check refuses a
  start layout equal to the final one ("frozen.start is the final layout
  itself"); `make eco-top` compares the top's database, netlist and
  parasitics with release 1.3's byte for byte instead.
- Gates reached from their own clock are clock-gating checks, listed apart
  in the clock report with their sign-off slack and not judged against the
  crossing limit. The widest are the PHY capture's delay gates, up to
  1.16 ns from their enable register at the slow corner.
- The routed tree repair makes no change on top_route_45: it aims at
  0.4 ns between the three clocks together and reads 0.41 ns, so the routed
  tree is the builder's.
- The full-rate window meets its goal exactly (990). Any cycle more on the
  retried head's path misses it again (`runs/window.rst`).
- The flow reads the slow corner's wires about 12% lighter than sign-off
  does; flow figures stay 0.02 to 0.1 ns better than sign-off's.
- Mutant survivors: at the slice `u_log.split_sum[16]` (killed only by
  `make split-saturation`, which the sign-off mutants check does not
  include), the write-through term of channel B's beat-k write port, the
  unreset `stage1_valid`, and, new with the ECO, `compare_low_enable` taking
  a LOAD in stage 3, which no port shows now that the log reads the compare's
  registers at the entry; in the release run also the held record's age
  increment, which the later bench cases catch; at the top `arrive_b_tag`
  and the descriptor store's hold. The test plan gives the reason for each.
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
| `make test` | the test command: lock, design, testbench, mutant and coverage checks of both frozen levels by `signoff` |
| `make test-eco` | the same checks of the ECO slice with the patched bench |
| `make ci` | what CI runs: `make test` and `make test-eco`, the clock phase check and its `-bad` run, synthesis, equivalence, both frozen levels through routing and GDS, the route check, the early sign-off run on each placed level, the floorplan checks, the equivalence of the routed netlists, and the ECO stage with both of its proofs and its route check (`ci-eco`) |
| `make phase-check` | the bench with its clock phase checker on the RTL, five runs from unknown and random starts in the four-state simulator |
| `make signoff` | outside CI, release 1.4: both frozen levels rebuilt to GDS, the ECO applied with its hand-off, `signoff run --record` on each ECO configuration, and every own check below on the ECO layouts beside the top's run; results in `build/signoff/` |
| `make signoff-frozen` | release 1.3: both frozen levels with their hand-off, signed off under `signoff/lrc_slice.toml` and `signoff/lrc_top.toml` with the same own checks |
| `make eco` | the ECO from the frozen routed levels: patched sources (`eco-src`), their synthesis, the slice's layout ECO, its views, the top's merge and the ECO hand-off; `make eco-check CHECK=NAME` runs one own check on the ECO layouts |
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

CI leaves to `make signoff` the full sign-off of the ECO configurations
(timing on extracted wires at both corners, DRC, LVS, power, IR drop, the
frozen tables, faults and goals) and the own checks on the ECO layouts.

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
specification states the same in its section RTL freeze. Since release 1.3
the design is frozen as released: the RTL in `rtl/` is release 1.3's, and
release 1.4's change to the slice log (LF-24) is the patch
`eco/slice_log.patch`, with its bench change in `eco/bench.patch`.
