# Sokoto-LRC

Sokoto-LRC is the lockstep read comparator and return buffer of a dual-channel
LPDDR2 controller, in IHP SG13G2. Both channels return every read burst. The
block stores both raw copies, checks each with (72,64) SEC-DED, compares them,
settles a disagreement by retry and bitwise vote, and returns the data in order
on a 256-bit AXI4 read-data port. It is a hardened top, `lrc_top`, with four
hardened slices, `lrc_slice`, and 25 SRAMs. `clk_phy` runs at 216 MHz and the
block divides it into `clk_core` (108 MHz) and `clk_cfg` (54 MHz).

![Routed top, top_route_34](runs/top_route_34.png)

Release 1.1 is commit `7d4d3f3`. One `make signoff` from a clean checkout of
that commit, with `build/` empty, rebuilt both levels to GDS (layouts
`slice_route_16` and `top_route_34`), ran every own check beside the top's
sign-off run, and gave:

```
SIGNOFF PASS lrc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS lrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
```

Both levels are signed off, and every own check passed, its `-bad` runs
included. The release run of the sign-off command (`--release`) is recorded
below. Release 1.0 (`d630896`) left the top open on the full-rate window
goal (988 against 990); `runs/signoff.rst` keeps its verdicts.

## Targets and results

Every figure is from that run (its logs in `build/signoff/`, the sign-off
figures in `runs/signoff.csv`, excerpts in `runs/signoff.rst`, the own checks
in `runs/checks.rst`) unless a run is named. Later commits change only
documents, run records and, in `602e826`, the reset sweep's make rules,
which expand to the same commands.

| Target | Limit | Result | Met | Source |
|---|---|---|---|---|
| Throughput, sustained | at least 990 AXI beats per 1,000 clk_core cycles | 999 | met | bench `workload` |
| Release latency | at most 14 clk_core cycles | 8 | met | bench `latency` |
| Full-rate window | at least 990 beats per 1,000 cycles at 4.69 us of skew plus retry | 990 (994 at 4.60 us) | met, with nothing to spare | bench `window`, `runs/window.rst` |
| Outline | under 7 mm2, about 2:1 | 3,567.4 x 1,867.3 um, 6.66 mm2, 1.91:1 | met | sign-off goals, floorplan check |
| Slice outline | die at most 915,000 um2 | 796.8 x 1,141.6 um, 909,600 um2 | met | sign-off goals (slice) |
| Slice utilization | 63% (own check: 63 +- 3) | 64.5% of the core less SRAMs and keep-outs, routed | met | floorplan check |
| Channels between slices | at most 40 um | 39.8 um | met | floorplan check |
| Setup, slow corner | no negative slack | slice +0.146 ns, top +0.194 ns (sign-off, 5% OCV); flat across the hierarchy +0.268 ns | met | sign-off slack, flat timing |
| Hold, fast corner | no negative slack | slice +0.092 ns, top +0.026 ns (shift mode; functional +0.107 ns); flat +0.065 ns | met | sign-off slack, flat timing |
| Insertion from clk_phy | at most 5.1 ns | latest register 3.84 ns (slow corner) | met | clock report |
| Skew within a domain | at most 0.8 ns | 0.50 ns (clk_phy, the top's own registers, slow) | met | clock report |
| Launch-to-capture skew, clk_phy/clk_core paths | at most 0.5 ns | 0.496 ns (the divider counter against a framing register) | met, 4 ps to spare | clock report |
| Forwarded clocks against port registers | within 0.4 ns | clk_core_out 0.271 ns, clk_cfg_out 0.186 ns | met | clock report |
| Static IR drop | 1.5% per level, 3% per rail in sum | VDD: slice 0.022% + top 0.769% = 0.791%; VSS: 0.025% + 0.726% = 0.751% (typical-corner power of the workload) | met | sign-off ir |
| Power, slow corner | reported | top level 47.5 mW (own cells 43.4, descriptor SRAM 4.2), each slice 40.4 to 40.5 mW (SRAMs 25.8), whole block 209.3 mW | reported | `make power` |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules, which sign-off runs below 10,000 cells only) | met | sign-off drc, lvs |
| Global-route overflow | none before detailed routing | slice 2 tracks on 2 gcell edges, top 3 tracks; detailed routing clean | **missed** | flow logs, `runs/closure.rst` |
| Cells, synthesized | ceilings 13,400 a slice, 33,200 at the top (planned 6,700 and 16,600) | slice 6,432, top 16,847 (42,575 in all) at `TRACKED_BURSTS` = 256 | met | sign-off size |
| Coverage | 90% lines and branches | slice 100% / 96.2%, top 99.6% / 98.4% | met | sign-off coverage |
| Mutants | 85% all, 70% control | slice 30/30, 17/20; top 29/30, 18/20 | met | sign-off mutants |
| Scan shift | every chain | 4 slice chains and 32 top chains, no wrong bit | met | own checks |
| Reset sweep (DR-7) | no timing-check violation, no X, no mid-cycle port change | all 186 steps pass for `rst_core_n` and `rst_cfg_n`; 189 setup violations at registers whose own reset pin was low at that edge, measured by the sweep's probes, are counted apart | met | `make reset-sweep` |

## Release run

`signoff run --release` on the same build, one level at a time:

```
SIGNOFF PASS lrc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS lrc_top: 31 passed; not applicable: frozen, rebuilt, faults
```

## Open items

- Global-route overflow is not zero at either level: slice 2 tracks at the
  lower corner of an outer SRAM column, top 3 tracks beside the clock root
  and at the slices' north edge, every edge with free tracks, detailed
  routing clean. The scoreboard's logic now sits in its fence, which took
  the top from 22 tracks to 3. Reserve, density, channel and mouth trials
  are in `runs/closure.rst`. Listed in `signoff/pending`.
- Clock root (closure issue, item 6): the mux, gates and divider registers
  are placed by script at the clk_phy pin, but the divider counter is still
  moved up the tree after it is built, bounded to 0.45 ns before the
  registers it talks to. A counter clocked from the root by construction
  would sit 3.5 to 4 ns from those registers, against the 0.5 ns
  launch-to-capture limit, and needs an RTL change. Launch to capture has
  4 ps of margin on `top_route_34`, and the tree builder's insertion moves
  by up to 0.3 ns between draws at the same settings (`runs/closure.rst`).
- The full-rate window meets its goal exactly (990). Intake stops for 20
  cycles and loses 10 reads; any cycle more on the retried head's path
  misses it again (`runs/window.rst`).
- The flow reads the slow corner's wires about 12% lighter than sign-off
  does. The top's transitions are now held to 1 ns so that weak drivers on
  long nets do not hide that gap, but flow figures stay 0.05 to 0.1 ns
  better than sign-off's.
- Mutant survivors: at the slice `u_log.split_sum[16]` (killed only by
  `make split-saturation`, which the sign-off mutants check does not
  include), the write-through term of channel B's beat-k write port (named
  after its input `u_channel_a.u_check_write.read_valid`) and the unreset
  `stage1_valid`; at the top `arrive_b_tag`, `captured_half` and the
  descriptor store's hold. The test plan gives the reason for each. Apart
  from the SPLIT count, no legal input at the top's ports can show them.
- LF-21 (design review): a short valid run whose half-0 beat arrives can
  add one decode, one RETRY and a log entry to each slice's counters before
  the framing error flushes it. The specification says so; no bench run
  reads the slice logs in that case.
- IR drop is signed off at the typical corner's power. Scaled to the slow
  corner's workload power it would come to about 1.45% for the top's VDD
  (estimate from `top_route_17`, `runs/power.rst`).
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
| `make ci` | what CI runs: `make test`, synthesis, equivalence, both levels through routing and GDS, the route check, the early sign-off run on each placed level, the floorplan checks and the equivalence of the routed netlists |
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
(LF-9), and the hold of a half-released burst (LF-19). The specification
states the same in its section RTL freeze.
