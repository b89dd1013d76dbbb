# Sokoto-LRC

Sokoto-LRC is the lockstep read comparator and return buffer of a dual-channel
LPDDR2 controller, in IHP SG13G2. Both channels return every read burst. The
block stores both raw copies, checks each with (72,64) SEC-DED, compares them,
settles a disagreement by retry and bitwise vote, and returns the data in order
on a 256-bit AXI4 read-data port. It is a hardened top, `lrc_top`, with four
hardened slices, `lrc_slice`, and 25 SRAMs. `clk_phy` runs at 216 MHz and the
block divides it into `clk_core` (108 MHz) and `clk_cfg` (54 MHz). Release 1.8
is the hand-off at 216 MHz and at a 240 MHz speed grade in the same outline
and pins: releases 1.6 (216 MHz) and 1.7 (240 MHz) with a fix of the
sequencer and framing, laid out as an ECO on each.

## Release 1.8, the sequencer fix

![Routed top at 216 MHz, top_seq_1 with the slices of slice_eco_1](runs/top_seq_1.png)

(The grade's top, top_g240_seq_1, is `runs/top_g240_seq_1.png`.)

Release 1.8 is commit `a6f83d4`, at 216 MHz and at the 240 MHz grade. It
mends three faults of the top's sequencer and framing, which releases 1.6
and 1.7 share (Sokoto-LRC specification, sections Loss of lockstep and
resync and Settle wait; Sokoto-LRC interface, register map, `ERR_LOG`):

- A resync drains for one unit more than the highest `DEADLINE` that the
  field has held since it last held one value unchanged for 32 unit
  boundaries, or since the last core or block reset, so reads stamped
  before `DEADLINE` fell, by a write or by the cfg reset, no longer come
  back after intake reopens and leave with OKAY as new reads' data.
- A channel owes the settle wait until its valid run has ended on a burst
  boundary, so a word of a copy misframed by a loss of one to three cycles
  inside a run never leaves with OKAY (RV-33, now closed).
- A deadline on a copy logs the missing copy's tag in `ERR_LOG`.

The change is `eco/seq_fix.patch` after `eco/log_rule.patch`, with its
bench cases in `eco/bench_seq.patch` (seq_drain, seq_misframe and seq_tag,
at the end of lockstep_ecc), and the message model now has each channel's
valid run. Its layout is an ECO on each grade's routed top with the scripts
of `flow/eco`: release 1.6's top_rule_1 becomes top_seq_1 and release 1.7's
top_g240_1 becomes top_g240_seq_1. The cones of the 16 changed registers
and the 20 new ones (155 and 157 gates) are taken from the patched
synthesis, each new register is put on the clock leaf, reset net and scan
chain of its own module, and the touched nets are routed again
incrementally. The slices are the releases' (slice_eco_1 and slice_g240_1)
and keep their views. The run record is `runs/seq.rst`.

One `make signoff-seq` and one `make signoff-g240`, each in a clean
checkout of `bfe9fbb` with `build/` empty, rebuilt release 1.6's five
layouts (and for the grade release 1.7's two, top_g240_1 with the figures of
its release) and applied the ECOs. Their sign-off stopped twice, on a slice
goal that the slice's bench cannot measure (mended in `df66c64`) and on the
fanout of clock leaves that the ECO had filled past 8 (mended in
`a6f83d4`). The same targets then ran again on the same builds at
`a6f83d4`: their layout steps redid the ECOs and found nothing else to redo,
and the ECO tops' DEFs are equal to the working build's. The sign-off
command gave:

```
SIGNOFF PASS lrc_slice_seq: 31 passed; not applicable: rebuilt, levels, record
SIGNOFF PASS lrc_top_seq: 32 passed; not applicable: rebuilt, record
SIGNOFF PASS lrc_slice_g240: 31 passed; not applicable: rebuilt, levels, record
SIGNOFF PASS lrc_top_g240: 32 passed; not applicable: rebuilt, record
```

with every own check PASS on the ECO layouts at each grade's clocks, its
`-bad` runs included (`runs/checks.rst`; the checks after the reset sweep
were also run by hand on the same builds, beside the targets' sequential
loop, which was not waited for). Every figure below is from these
runs (the sign-off figures in `runs/signoff.csv`, excerpts in
`runs/signoff.rst`).

| Target | Limit | 216 MHz (top_seq_1) | 240 MHz (top_g240_seq_1) | Met | Source |
|---|---|---|---|---|---|
| Throughput, latency | 990 beats per 1,000 cycles, at most 14 cycles | 999, 8 | 999, 8 | met | bench |
| Full-rate window | at least 990 | 990 at 4.69 us (994 at 4.60 us) | 990 at 1,013 cycles (4,221 ns) | met, with nothing to spare | bench |
| Sequencer fix cases | no error | 0 (`bench_seq_rule_errors`); the sequencer of releases 1.6 and 1.7 fails them | 0; the same | met | sign-off goal and fault |
| Slice log rule | no error | 0, 0 | 0, 0 | met | sign-off goals |
| Setup, slow corner | no negative slack | slice +0.173 ns, top +0.154 ns (a new cone into a framing register; release 1.6 +0.312 ns), flat +0.391 ns | slice +0.109 ns, top +0.155 ns, flat +0.164 ns | met | sign-off slack, flat timing |
| Hold | no negative slack | slice +0.065 ns, top +0.044 ns (shift; +0.084 ns functional), flat +0.056 ns functional, +0.062 ns shift | slice +0.062 ns, top +0.026 ns (shift; +0.061 ns functional), flat +0.054 ns, +0.055 ns | met | sign-off slack, flat timing |
| Insertion from clk_phy | at most 5.1 ns | latest register 3.03 ns (slow) | 2.68 ns | met | clock report |
| Skew within a domain | at most 0.8 ns (0.7 since release 1.3) | clk_phy 0.193, clk_core 0.240 (0.259 with the slices), clk_cfg 0.285 ns | 0.118, 0.291 (0.327), 0.103 ns | met | clock report |
| clk_phy/clk_core crossings | at most 0.5 ns (0.4) | 0.150 ns at the top, 0.196 ns into a slice (slow); 0.086 and 0.100 ns (fast) | 0.180, 0.127 ns (slow); 0.087, 0.063 ns (fast) | met | clock report |
| Forwarded clocks | within 0.4 ns | clk_core_out 0.109, clk_cfg_out 0.201 ns | 0.120, 0.181 ns | met | clock report |
| Static IR drop | 1.5% per level, 3% per rail | VDD 0.859% + 0.032% = 0.891%, VSS 0.817% + 0.027% = 0.844% (top + slice) | VDD 0.955% + 0.030% = 0.985%, VSS 0.890% + 0.034% = 0.924% | met | sign-off ir |
| Power (typical, with the slices) | reported | 169.7 mW (clock 8.8 mW) | 187.7 mW (clock 9.5 mW) | reported | sign-off power |
| ECO cells added, removed, moved; nets rerouted | 350, 105, 0; 646 (216 MHz), 354, 118, 0; 650 (240 MHz), from the cones | 237, 40, 0; 457 | 208, 40, 0; 402 | met | sign-off goals |
| Outline, ports, pins, placement and clock tree of the start | unchanged apart from the ECO's cells | top_rule_1's | top_g240_1's (pins top_rule_1's) | met | sign-off frozen |
| Coverage, mutants (top) | 90%; 85% all, 70% control | 99.6% / 98.7%; 29/30, 19/20 | the same | met | sign-off coverage, mutants |
| DRC, LVS | clean | clean at both levels | clean at both levels | met | sign-off drc, lvs |
| Global-route overflow | none; not above the release's figure | 15 tracks (top_rule_1's; the ECO's incremental route stored no new congestion marker), slice 1 | 26 (top_g240_1's, the same), slice 1 | **missed** as before, held | `signoff/pending`, `runs/seq.rst` |

Scan chains: the ECO put the sequencer's 16 new registers into one
clk_core chain and the framing's 4 into one clk_phy chain, which now hold
340 and 342 registers at 216 MHz (333 and 341 at 240 MHz) beside 278 to 338
in the others. Releases 1.6 and 1.7 stay buildable from their commits; their
layouts are the starts of these ECOs and are rebuilt by the targets above.

Later commits change documents and run records, the make files' recipes
for the patched copies (`make -n` prints the same commands) and the ECO
script's search for the nearest clock leaf and reset net (`f679520`), with
which the slice, log rule and both release 1.8 ECOs rebuilt to the same
final DEFs, frozen tables and ECO reports as `a6f83d4`'s. A clean-clone CI
run passed on `bab9c40` in 41 minutes on an idle machine.

## Release 1.7, the 240 MHz grade

![Routed top of the 240 MHz grade, top_g240_1 with the slices of slice_g240_1](runs/top_g240_1.png)

Release 1.7 is commit `2cb1937`. It is release 1.6's function and bench
with `clk_phy` at 240 MHz (4.1666 ns), `clk_core` at 120 MHz and `clk_cfg` at
60 MHz, for a product bin at 480 MT/s, laid out afresh at both levels in
release 1.6's outlines: the slice as slice_g240_1 (796.8 x 1,141.6 um, its
pins moved) and the top as top_g240_1 (3,337.4 x 1,727.5 um) with every pin
where top_rule_1 has it, so that the chip's floorplan takes either grade. The
constraint files are release 1.6's, read with `LRC_PHY_PERIOD=4.1666`, and
the grade's bench states its two window cases at its clock
(`eco/bench_g240.patch`, 994 and 1,013 cycles). Both levels were synthesized
again at the grade's period, and the flow now reads wires as sign-off does
(12% more capacitance at the slow corner, 12% less at the fast one), which
took its slow-corner setup to within 0.009 ns of sign-off's at both levels.
No RTL change, timing ECO or floorplan change was needed (`runs/g240.rst`).
One `make signoff-g240` from a clean checkout of that commit, with `build/`
empty, rebuilt release 1.6's layouts equal to its release (DEFs of all five
layouts, the ECO slice's views byte for byte), built the grade and gave:

```
SIGNOFF PASS lrc_slice_g240: 31 passed; not applicable: rebuilt, levels, record
SIGNOFF PASS lrc_top_g240: 32 passed; not applicable: rebuilt, record
```

with every own check PASS on the grade's layouts at its clocks, its `-bad`
runs included (`runs/checks.rst`), and `signoff run --release`:

```
SIGNOFF PASS lrc_slice_g240: 32 passed; not applicable: rebuilt, levels
SIGNOFF PASS lrc_top_g240: 33 passed; not applicable: rebuilt
```

Later commits add the bad runs of the correlation and pin checks, mend the
correlation target's folder names (its run on the release build passed:
slice -0.006 ns, top +0.009 ns), take the slice ECO in CI without release
1.4's wide-top merge, run CI's groups side by side, read the slice's scaled
SPEF once in flat timing and power (same figures), share the grade's
per-level flow settings in one make function, and add the records; no
layout step changed. A clean-clone CI run with an empty HOME passed on
`f06b352` and on `7ab5d8d` in 21 minutes each (33 on an earlier layout of the groups).

The grade is not a new function: the open items of release 1.6 below hold
for it too, and its global-route overflow is higher (26 tracks at the top).
Release 1.8 supersedes it as the grade's hand-off.

Every figure below is from the release 1.7 run on commit `2cb1937` (its
sign-off figures in `runs/signoff.csv`, excerpts in `runs/signoff.rst`, the
own checks in `runs/checks.rst`, the flow's figures and trials in
`runs/g240.rst`).

| Target (240 MHz grade) | Limit | Result | Met | Source |
|---|---|---|---|---|
| Setup, slow corner | no negative slack | slice +0.109 ns, top +0.157 ns (sign-off, 5% OCV), flat +0.166 ns | met | sign-off slack, flat timing |
| Hold | no negative slack | slice +0.062 ns, top +0.026 ns (shift; +0.061 ns functional), flat +0.054 ns functional, +0.055 ns shift | met | sign-off slack, flat timing |
| Flow against sign-off | slow-corner setup WNS within 0.05 ns | slice -0.006 ns, top +0.009 ns | met | `make g240-correlation` |
| Throughput, latency | 990 beats per 1,000 cycles, at most 14 cycles | 999, 8 | met | bench at 4.1666 ns |
| Full-rate window | at least 990 at 1,013 cycles (4,221 ns) | 990 (994 at 4,142 ns) | met, with nothing to spare | sign-off goal `bench_window_4221ns_beats_per_kcycle` |
| Outline and pins | release 1.6's, die between the locked bounds | top 5,765,294 um2, slice 909,595 um2; ports, pins, pin order and outline equal to top_rule_1's | met | sign-off goals and frozen tables |
| Insertion from clk_phy | at most 5.1 ns | latest register 2.68 ns (slow) | met | clock report |
| Skew within a domain | at most 0.8 ns | clk_phy 0.104, clk_core 0.291 (0.327 with the slices), clk_cfg 0.103 ns (slow) | met | clock report |
| clk_phy/clk_core crossings | at most 0.5 ns (0.4 design figure) | 0.180 ns at the top, 0.127 ns into a slice (slow); 0.087 and 0.063 ns (fast) | met | clock report |
| Forwarded clocks | within 0.4 ns | clk_core_out 0.121 ns, clk_cfg_out 0.181 ns | met | clock report |
| Static IR drop | 1.5% per level, 3% per rail | VDD 0.953% + 0.030% = 0.983%, VSS 0.888% + 0.034% = 0.922% | met | sign-off ir |
| Power | reported | 187.5 mW with the slices at the typical corner (clock 9.4 mW); 237.9 mW whole block at the slow corner | reported | sign-off power, `make power` |
| TopMetal2 spacing, scan shift, unknown outputs, reset sweep | as release 1.6 | TM2 check clean; the slice's 4 chains and the top's 32 ports (4,870 top registers), no wrong bit; no unknown output; 167 of 167 steps clean for each reset | met | own checks |
| DRC, LVS | clean | clean at both levels | met | sign-off drc, lvs |
| Global-route overflow | none | slice 1 track on 1 edge; top 26 after the repairs' incremental routes (20 at the end of the main pass) after three attempts; detailed routing clean | **missed** | `runs/g240.rst`, `signoff/pending` |

`make signoff-g240` builds release 1.6's layouts first, since the grade's
top takes its pins and frozen table from top_rule_1. The hand-off (`make
g240-handoff`, in `build/g240/handoff/`) has release 1.6's files for the
grade's layouts, with constraint copies set to 4.1666 ns; Sokoto-LRC
integration notes, section 240 MHz grade, give what differs for the
integrator.

## Release 1.6, the 216 MHz layouts

![Routed top, top_rule_1 with the slices of slice_eco_1](runs/top_rule_1.png)

Release 1.6 is commit `3c075f3`. It is release 1.5 with a functional ECO
of the top's sequencer that makes the slice logs keep one rule against the
R port, `IRQ_STATUS` and the counters (Sokoto-LRC specification, section
Slice log, Log rule): every beat that leaves with data has its entry logged
in every slice before the burst's last beat leaves, and no slice logs a copy
cut short at the end of its valid run. It closes RV-12 (a VOTE on a short
retried copy was logged) and RV-13 (a resync at the first beat's push
dropped the record of a beat that had left). The change is the patch
`eco/log_rule.patch` on release 1.5's sources, and its layout is an ECO on
release 1.5's routed compact top (`top_compact_1` to `top_rule_1`): the
28-gate cone of the sequencer's pop and flush registers, 42 cells added, none
removed or moved, 83 nets rerouted (sign-off's counts), both proofs
equivalent. The slices are release 1.5's (`slice_eco_1`) and keep their
views byte for byte. The release run rebuilt `slice_route_19`,
`top_route_45`, `slice_eco_1` and `top_compact_1` with DEFs equal to
release 1.5's (the ECO slice's abstract, Liberty, netlist and SPEF too, and
the GDS of both ECO levels record for record apart from the writer's dates).
One `make signoff` from a clean checkout of that commit, with `build/`
empty, gave:

```
SIGNOFF PASS lrc_slice-rule: 31 passed; not applicable: rebuilt, levels, record
SIGNOFF PASS lrc_top-rule: 32 passed; not applicable: rebuilt, record
```

The slice is signed off by `signoff/lrc_slice_rule.toml` (release 1.4's
slice configuration on release 1.6's sources and bench) and the top by
`signoff/lrc_top_rule.toml`, whose frozen table holds ports, pins, outline,
placement, clock tree and logic to `top_compact_1` with the pop and flush
registers listed. Every own check passed on the new layouts, its `-bad`
runs included. The run record is `runs/rule.rst`, with the map of the
ECO's cells (`runs/top_rule_1_eco.svg`).

Later commits change documents and run records only. A clean-clone CI run
passed on `3c075f3` (32 minutes, `make ci-rule` and `make test-rule`
included).

| Log rule ECO | Release 1.5 | Release 1.6 |
|---|---|---|
| Top layout | top_compact_1 | top_rule_1 (ECO on top_compact_1) |
| Slice layout | slice_eco_1 | slice_eco_1, views byte for byte |
| Sequencer cone | | 28 gates; 16 register outputs, 5 slice pins and 2 kept register inputs at its edge |
| Cells added, removed, moved; nets rerouted (sign-off) | | 42, 0, 0; 83 (goals 56, 0, 0, 102) |
| Top cells synthesized | 17,033 | 17,072 |
| Top cell area (sign-off) | 504,144 um2 | 504,508 um2 |
| Top wire length (sign-off) | 3,091,766 um | 3,104,497 um |
| Top setup, hold (sign-off, func and shift) | +0.316 ns, +0.046 ns | +0.312 ns, +0.047 ns |
| Slice setup, hold (sign-off) | +0.173 ns, +0.065 ns | the same layout |
| Flat setup, hold | +0.392 ns, +0.056 ns | +0.392 ns, +0.056 ns |
| Latest register from clk_phy (slow) | 3.02 ns | 3.02 ns |
| Skew clk_phy, clk_core (with slices), clk_cfg (slow) | 0.193, 0.238 (0.257), 0.286 ns | the same |
| Worst clk_phy/clk_core crossing, slow and fast | 0.196, 0.100 ns | 0.196, 0.100 ns |
| Forwarded clk_core_out, clk_cfg_out (slow) | 0.109, 0.199 ns | the same |
| IR drop at the top, VDD and VSS | 0.854%, 0.813% | 0.855%, 0.815% |
| Power with the slices, clock share (sign-off, typical) | 169.4 mW, clock 8.70 mW | 169.5 mW, clock 8.70 mW |
| Global-route overflow at the top | 15 tracks on 15 edges | the same; the ECO's incremental route reported no edge over |
| Bench: workload, latency, window at 4.69 us | 999, 8, 990 | 999, 8, 990 |
| `flushed_log_changes`, `log_rule_disagreements` | 0, not measured | 0, 0 (release 1.5's RTL fails the new bench) |
| Verdicts | PASS 31 and 31; release 32 and 32 | PASS 31 and 32; release 32 and 33 |

### Targets and results of release 1.6

Every figure is from the release 1.6 run on commit `3c075f3` (its logs in `build/signoff/`, the
sign-off figures in `runs/signoff.csv`, excerpts in `runs/signoff.rst`, the
own checks in `runs/checks.rst`) unless a run is named.

| Target | Limit | Result | Met | Source |
|---|---|---|---|---|
| Throughput, sustained | at least 990 AXI beats per 1,000 clk_core cycles | 999 | met | bench `workload` |
| Release latency | at most 14 clk_core cycles | 8 | met | bench `latency` |
| Full-rate window | at least 990 beats per 1,000 cycles at 4.69 us of skew plus retry | 990 (994 at 4.60 us) | met, with nothing to spare | bench `window`, `runs/window.rst` |
| Outline | under 7 mm2, about 2:1 | 3,337.4 x 1,727.5 um, 5.77 mm2, 1.93:1 | met | sign-off goals, floorplan check |
| Area recovery (release 1.5) | die at most 5.8 mm2, 1.9:1 to 2.1:1; an outline under 5.6 mm2 tried through global route | 5.77 mm2, 1.93:1; 5.58 mm2 (top_compact_d279) routed and met timing but ended global routing 35 tracks over | met | sign-off goal `die_area_um2`, `runs/compact.rst` |
| Slice outline | die at most 915,000 um2 | 796.8 x 1,141.6 um, 909,600 um2 | met | sign-off goals (slice) |
| Slice utilization | 63% (own check: 63 +- 3) | 65.3% of the core less SRAMs and keep-outs, routed (63.7% before the ECO) | met | floorplan check |
| Channels between slices | at most 40 um | 24.96, 39.84 and 24.96 um | met | floorplan check |
| Setup, slow corner | no negative slack | slice +0.173 ns, top +0.312 ns (sign-off, 5% OCV); flat across the hierarchy +0.392 ns | met | sign-off slack, flat timing |
| Hold, fast corner | no negative slack | slice +0.065 ns, top +0.047 ns (shift; +0.084 ns functional); flat +0.056 ns functional, +0.062 ns in shift | met | sign-off slack, flat timing |
| Insertion from clk_phy | at most 5.1 ns | latest register 3.02 ns, in the scoreboard (slow corner) | met | clock report |
| Skew within a domain | at most 0.8 ns | clk_phy 0.193 ns, clk_core 0.238 ns (0.257 ns with the slices' registers), clk_cfg 0.286 ns (slow); the root registers are listed apart | met | clock report |
| Launch-to-capture skew, clk_phy/clk_core crossings | at most 0.5 ns | 0.196 ns (slow), 0.100 ns (fast), over 4,933 crossings at the top and 452 into each slice; no clock-gate enable is reached from the other clock | met | clock report |
| Forwarded clocks against port registers | within 0.4 ns | clk_core_out 0.109 ns, clk_cfg_out 0.199 ns | met | clock report |
| Static IR drop | 1.5% per level, 3% per rail in sum | VDD: slice 0.032% + top 0.855% = 0.887%; VSS: 0.027% + 0.815% = 0.842% (typical-corner power of the workload) | met | sign-off ir |
| Power, slow corner | reported | top level 49.0 mW, each slice 40.6 to 40.7 mW (SRAMs 25.8), whole block 211.4 mW | reported | `make power` |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules, which sign-off runs below 10,000 cells only) | met | sign-off drc, lvs |
| Global-route overflow | none before detailed routing | slice_route_19 2 tracks on 2 gcell edges, the slice ECO's incremental route 1 track on 1 edge, top 15 tracks on 15 edges after repair (none at a slice edge), which the log rule ECO's incremental route left as it was; detailed routing clean | **missed** | flow logs, `runs/compact.rst`, `runs/eco.rst`, `runs/rule.rst` |
| Cells, synthesized | ceilings 13,400 a slice, 33,200 at the top (planned 6,700 and 16,600) | slice 6,591 (patched), top 17,072 (patched) | met | sign-off size |
| Coverage | 90% lines and branches | slice 100% / 97.4%, top 99.6% / 98.7% | met | sign-off coverage |
| Mutants | 85% all, 70% control | slice 30/30, 16/20; top 29/30, 19/20 | met | sign-off mutants |
| Scan shift | every chain | 4 slice chains (616, 616, 642, 633 flops) and 32 top chains (the clock root's own chain with its lockup latch among them), no wrong bit | met | own checks |
| Clock phase | the logic's phase equals the gates' in every cycle | no mismatch in 5 bench runs from unknown and random starts; every start fails on a copy with the phase inverted | met | `make phase-check` |
| Slice logs against the R port, `IRQ_STATUS` and the counters (release 1.6) | the log rule at every resync, flush, VOTE, settle wait and retry | 0 disagreements over 103 log rule cases and the slice log cases; the log model finds no error | met | sign-off goal `bench_log_rule_disagreements`, `make model` |
| Reset sweep (DR-7) | no timing-check violation, no X, no mid-cycle port change | all 186 steps pass for `rst_core_n` and `rst_cfg_n`; 186 setup violations at `u_framing.fault_kind[0]`, whose own reset pin was low at that edge, measured by the sweep's probes, are counted apart | met | `make reset-sweep` |

The ECOs' own targets are goals of their configurations: cells added,
removed and moved and nets rerouted, bounded from each patch's synthesized
cone (the slice's in `runs/eco.rst`, the top's in `runs/rule.rst`),
`bench_flushed_log_changes` and `bench_log_rule_disagreements` 0 at both
levels, and `die_area_um2` at most 5,800,000 at the top.
The clock limits of release 1.3's change (every crossing at most 0.4 ns,
skew within a domain at most 0.7 ns) still hold.

### Release run of release 1.6

`signoff run --release` on the same build, one level at a time:

```
SIGNOFF PASS lrc_slice-rule: 32 passed; not applicable: rebuilt, levels
SIGNOFF PASS lrc_top-rule: 33 passed; not applicable: rebuilt
```

## Earlier releases

Release 1.5 (`4b47f91`, the compact top `top_compact_1` around
`slice_eco_1`) gave SIGNOFF PASS at both levels (31 and 31 passed, 32 and 32
in its release run); it recovered 13.5% of the die (3,567.4 x 1,867.3 um to
3,337.4 x 1,727.5 um, 5.77 mm2), and its record is `runs/compact.rst`.
`make signoff-compact` rebuilds it and runs its configurations
(`signoff/lrc_slice_eco.toml`, `signoff/lrc_top_compact.toml`) with the own
checks; it was not run for this release, whose run rebuilt the same layouts.
Release 1.4 (`f125d80`, layouts `slice_eco_1` and `top_route_45` merged with
it) gave SIGNOFF PASS at both levels under the ECO configurations (31 and 31
passed, 32 and 32 in its release run). Its slice is release 1.5's, and
`make signoff-eco` rebuilds its top and runs its configurations
(`signoff/lrc_slice_eco.toml`, `signoff/lrc_top_eco.toml`) with the own
checks; it was not run for this release, whose run rebuilt the same layouts.
Release 1.3 (`f08572a`, layouts `slice_route_19` and `top_route_45`) gave
SIGNOFF PASS at both levels (29 and 30 passed, 30 and 31 in its release
run), as did release 1.2 (`de77291`, `slice_route_16` and `top_route_41`)
and release 1.1 (`7d4d3f3`, `slice_route_16` and `top_route_34`); release
1.0 (`d630896`) left the top open on the full-rate window goal.
`runs/signoff.rst` keeps their verdicts, and each builds from its commit.
`make signoff-frozen` rebuilds release 1.3's layouts from this checkout and
runs its configurations (`signoff/lrc_slice.toml`, `signoff/lrc_top.toml`);
it was not run for this release.

## Open items

- Release 1.8's ECO tops keep their starts' global-route overflow (15
  tracks at 216 MHz, 26 at 240 MHz). A top laid out afresh with the fix gave
  32 and 25 tracks at 216 MHz and 20 at 240 MHz (`runs/seq.rst`), so the
  releases keep the ECOs, which also keep every other figure of their
  starts.
- At 216 MHz the ECO top's worst setup path at sign-off is +0.154 ns
  (release 1.6: +0.312 ns), into a framing channel's new register: its
  gates were placed before the register moved to its module, and two long
  wires with slew buffers remain.
- The ECOs' frozen tables hold ports, pins, pin order, outline, placement
  and clock tree, not logic, since each new register changes the scan input
  of its chain neighbour; the routed netlists are proven equivalent to the
  patched RTL instead.
- The sequencer fix's drain case checks that no old read's data leaves,
  not the drain's length, and two of its checks (no loss of lockstep outside
  the cases, SLVERR on the old reads) have not been seen to fail on a bad
  input. The misframing case uses four reads behind the one that loses
  cycles; with the issue's three the window shows at one `clk_core` phase
  only. The slice configurations cannot hold the cases' figure, since the
  slice's bench has no lockstep_ecc run.
- The message model ends a valid run and reports its framing error in one
  step, so the two cycles that a channel still owes after its run ends, and
  the error's lead over the release, are shown by the bench alone.
- Release 1.7's global-route overflow is 26 tracks at the top after the
  repairs' incremental routes (20 horizontal edges at the end of the main
  pass, at both mouths of the middle channel and in the north strip east of
  it) and 1 track in the slice, every edge with free tracks left and
  detailed routing clean. A partial blockage over the channel's north mouth
  (35) and a lower placement density (59) made it worse (`runs/g240.rst`).
  Listed in `signoff/pending`.
- The grade's flow reads the slow corner's wires in placement, the trees
  and the router's repair at both corners, so hold at the fast corner is
  judged on its own wires only in the hold fix before fill and at sign-off.
  The top's shift hold margin is +0.026 ns at sign-off (release 1.6:
  +0.047 ns).
- The grade's placement gate missed on one crossing: a phase register at
  the clock root into the ID queue placed at -0.201 ns with the trees' cost
  against -0.167 ns allowed, and routed at +0.166 ns (sign-off +0.157 ns). Listed in `signoff/pending` (`placement_gate`).
- No bench case resets for exactly the minimum length (GR-8); the
  specification now rounds the minimum lengths up.
- Global-route overflow is not zero at either level: slice 2 tracks at the
  lower corner of an outer SRAM column, the ECO's incremental global route
  1 track on 1 edge, and the compact top 15 tracks on 15 edges after the
  repairs' incremental routes (7 in the south strip by the middle channel's
  mouth, 2 at the slices' south edges, 6 in the north strip beside the
  descriptor SRAM), every edge still routed clean in detail. All 15 edges
still have free tracks, where release 1.4's 4 top edges had more wires than
free tracks. The compact
  outline removed the cause named for release 1.4's 4 tracks (gcells across
  the slices' north edge) by placing that edge on the router's grid, and
  the fences and grid took the compact top from 7,304 tracks to 15; gearbox
  boxes under the slices, a deeper channel mouth and a smaller SRAM halo each
  made it worse (`runs/compact.rst`). Listed in `signoff/pending`.
- An outline under 5.6 mm2 (5.58 mm2, top_compact_d279) routes and meets
  timing in the flow but ends global routing 35 tracks over, with half the
  sequencer in the south strip; outlines of 5.63 to 5.70 mm2 gave 36 to
  2,002 tracks from run to run. The release takes 5.77 mm2.
- The gearbox registers and selects of slices 0 and 3 sit by the shared
  phase registers in the middle of the south strip, up to 1 mm from their
  slices, as in release 1.4 (RV-19). Boxing them under their slices made
  global routing worse.
- The frozen table of the compact top lists 77 registers that the sign-off
  logic check counts as changed for their scan-enable tree or a remapped
  gate. They were taken from the check's report, since the project's
  script (`scripts/scan_frozen.py`) finds their data, reset and scan sources
  unchanged and does not follow the check's rule.
- The log rule's second half covers a copy cut short at the end of its
  valid run. A copy that loses beats inside a run, with the next burst right
  behind it, is misframed and its READs and VOTEs are logged until the
  resync, as are copies behind a lost burst (RV-23); the sequencer cannot
  tell them from whole copies, and no bench case covers it.
- A resync in the cycle in which the last beat of an SLVERR burst with data
  is pushed loses that burst's kind-2 `ERR_LOG` entry (RV-32).
- A burst whose first beat is pushed when a resync starts still leaves its
  second beat blank with SLVERR (release 1.6 keeps its record); finishing it
  with its data would change the AXI output stage.
- The ECO's scan chains differ by 26 registers (616, 616, 642 and 633): each
  new register went into the chain that passes nearest, and the log lies in
  the strips of chains 2 and 3.
- Gates reached from their own clock are clock-gating checks, listed apart
  in the clock report with their sign-off slack and not judged against the
  crossing limit. The widest are the PHY capture's delay gates, up to
  1.16 ns from their enable register at the slow corner.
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
- IR drop is signed off at the typical corner's power (on release 1.4 the
  estimate at the slow corner's workload power was about 1.45% for the top's
  VDD, `runs/power.rst`; the compact top's typical drop is 10% higher).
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
| `make test-eco` | the same checks of the ECO slice with release 1.4's patched bench |
| `make test-rule` | the same checks of release 1.6 at both levels (`signoff/lrc_top_rule.toml`, `signoff/lrc_slice_rule.toml`) with the log rule bench |
| `make test-seq` | the same checks of release 1.8 at 216 MHz at both levels (`signoff/lrc_top_seq.toml`, `signoff/lrc_slice_seq.toml`) with the sequencer fix's bench |
| `make test-g240` | the same checks of the grade at both levels (`signoff/lrc_top_g240.toml`, `signoff/lrc_slice_g240.toml`, release 1.8's sources) with the grade's bench at 4.1666 ns |
| `make ci` | what CI runs (`.ci/run` runs the groups side by side): `make test`, `test-eco`, `test-rule`, `test-seq` and `test-g240`, the clock phase check and its `-bad` run; release 1.6's chain (`ci-release`: synthesis and its proofs, the frozen slice through routing and GDS with its route check, its floorplan check and the proof of its routed netlist, the ECO slice with both proofs and its route check, the compact top with its route check, power sources and floorplan check, the log rule ECO with both proofs and its route check); and the grade (`ci-g240`: synthesis and its proofs, both levels through routing and GDS with their route checks, the top's pins against top_rule_1, the early sign-off run on each placed level, the floorplan checks and the proofs of both routed netlists); and release 1.8's ECOs (`ci-seq` on top_rule_1 and `ci-g240-seq` on top_g240_1: the patched synthesis and its proof, the layout ECO with its frozen table, the route check and the proof of the routed netlist). The wide top of releases 1.3 and 1.4 is left to `make ci-flow` |
| `make phase-check` | the bench with its clock phase checker on the RTL, five runs from unknown and random starts in the four-state simulator |
| `make signoff-seq` | outside CI, release 1.8 at 216 MHz: release 1.6's layouts rebuilt as `make signoff` does, the sequencer fix's ECO on top_rule_1 (`make seq`: its sources, synthesis, the layout ECO, its frozen table and hand-off in `build/seq/handoff/`), `signoff run --record` on `signoff/lrc_slice_seq.toml` and `signoff/lrc_top_seq.toml`, and every own check on these layouts beside the top's run (`make seq-check CHECK=NAME` runs one) |
| `make signoff-g240` | outside CI, release 1.8 at 240 MHz: release 1.6's layouts, release 1.7's grade (`make g240`), the sequencer fix's ECO on top_g240_1 (`make g240-seq`, hand-off in `build/g240seq/handoff/`), `signoff run --record` on `signoff/lrc_slice_g240.toml` and `signoff/lrc_top_g240.toml`, and every own check at the grade's clocks beside the top's run (`make g240-seq-check CHECK=NAME` runs one), then the flow's correlation with sign-off |
| `make signoff` | outside CI, release 1.6: both frozen levels rebuilt to GDS, the slice log ECO applied, the compact top built, the log rule ECO applied to it with its hand-off, `signoff run --record` on `signoff/lrc_slice_rule.toml` and `signoff/lrc_top_rule.toml`, and every own check below on these layouts beside the top's run; results in `build/signoff/` |
| `make signoff-compact` | release 1.5: the compact top with its hand-off, under `signoff/lrc_slice_eco.toml` and `signoff/lrc_top_compact.toml` with the same own checks |
| `make signoff-eco` | release 1.4: the same with the wide top merged with the ECO slice, under `signoff/lrc_slice_eco.toml` and `signoff/lrc_top_eco.toml` |
| `make signoff-frozen` | release 1.3: both frozen levels with their hand-off, signed off under `signoff/lrc_slice.toml` and `signoff/lrc_top.toml` with the same own checks |
| `make eco` | the ECO from the frozen routed levels: patched sources (`eco-src`), their synthesis, the slice's layout ECO, its views, the top's merge and the ECO hand-off; `make eco-check CHECK=NAME` runs one own check on the ECO layouts |
| `make compact` | release 1.5's top: the ECO layout, then the top in the compact outline (`make top-route TOP_OUTLINE=compact`), its power sources and frozen table against the committed ones, and its hand-off; `make compact-check CHECK=NAME` runs one own check on these layouts |
| `make rule` | release 1.6's ECO on the routed compact top: patched sources (`rule-src`), their synthesis, the layout ECO of the sequencer's cone (`flow/eco`), its frozen table against the committed one, and the hand-off; `make rule-check CHECK=NAME` runs one own check on these layouts |
| `make handoff` | GDS, netlist, SPEF, constraints, abstract and timing views of both levels (slice slow, typical and fast, top slow and fast), checked against the layout, and the clock report, in `build/handoff/` |
| `make clock-report`, `make flat-timing` | insertion, skew and forwarded clocks per partition; flat timing across the hierarchy, both modes, slow and fast |
| `make reset-sweep` | gate-level run with slow-corner delays that sweeps `rst_core_n` and `rst_cfg_n` across a `clk_cfg` period in 100 ps steps |
| `make own-checks` | scan shift through every chain of the routed netlists, TopMetal2 spacing, unknown outputs after reset |
| `make views-check` | each timing model against its routed netlist and SPEF (15 ps), each abstract against its DEF |
| `make power` | power per level at the slow corner with the activity of the bench's sustained workload on the routed netlists |
| `make split-saturation` | the slice log's SPLIT count driven past saturation (about 2.5 minutes, outside the sign-off mutants check) |
| `make pictures` | a small picture of each routed level |
| `make model` | the Murphi models of the ordering rules and of the slice log (outside CI, needs `rumur`) |

Each own check has a `-bad` target that must fail on a broken input. `build/`
holds every output. Documents are in `doc/` and run records in `runs/`.

CI leaves to `make signoff-seq`, `make signoff-g240` and `make signoff` the
full sign-off of release 1.8's configurations at both grades and of release
1.6's slice and top configurations (timing on extracted wires at both corners, DRC, LVS,
power, IR drop, the frozen tables, faults and goals), the ECO top's hand-off
and frozen table, and the own checks on these layouts.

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
`eco/slice_log.patch`, with its bench change in `eco/bench.patch`, and
release 1.6's change to the sequencer (RV-12, RV-13) is `eco/log_rule.patch`
after it, with its bench change in `eco/bench_rule.patch`, and release 1.8's
fix of the sequencer and framing is `eco/seq_fix.patch` after that, with its
bench cases in `eco/bench_seq.patch`.
