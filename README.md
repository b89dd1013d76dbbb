# Sokoto-LRC

Sokoto-LRC is the lockstep read comparator and return buffer of a dual-channel
LPDDR2 controller, in IHP SG13G2. Both channels return every read burst. The
block stores both raw copies, checks each with (72,64) SEC-DED, compares them,
settles a disagreement by retry and bitwise vote, and returns the data in order
on a 256-bit AXI4 read-data port. It is a hardened top, `lrc_top`, with four
hardened slices, `lrc_slice`, and 25 SRAMs. `clk_phy` runs at 216 MHz and the
block divides it into `clk_core` (108 MHz) and `clk_cfg` (54 MHz).

![Routed top, top_route_24](runs/top_route_24.png)

Release 1.0 is commit `d630896`. One `make signoff` from a clean checkout of
that commit, with `build/` empty, rebuilt both levels to GDS (layouts
`slice_route_16` and `top_route_24`) and gave:

```
SIGNOFF PASS lrc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN lrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
```

The slice is signed off. The top is not: every sign-off check passed but
the goals check, which stays open because the full-rate window goal is
missed (988 against 990) and listed in `signoff/pending`. Every own check
passed but the core reset sweep (listed below) and its `-bad` run, whose netlist edit no longer matched a buffer that the hold fix
puts between the synchronizer flops; that edit was mended after the run
(commit `279a620`; run again on the same layout, it fails as it must, with
violations on the bypassed flop `u_core_sync.q`).
The release run of the sign-off command (`--release`) is recorded below.

## Targets and results

Every figure is from that run (its logs in `build/signoff/`, the sign-off
figures in `runs/signoff.csv`, excerpts in `runs/signoff.rst`, the own checks
in `runs/checks.rst`) unless a run is named. Later commits change only
documents, run records and the `-bad` edit of the reset sweep.

| Target | Limit | Result | Met | Source |
|---|---|---|---|---|
| Throughput, sustained | at least 990 AXI beats per 1,000 clk_core cycles | 999 | met | bench `workload` |
| Release latency | at most 14 clk_core cycles | 9 | met | bench `latency` |
| Full-rate window | at least 990 beats per 1,000 cycles at 4.69 us of skew plus retry | 988 (993 at 4.60 us) | **missed** | bench `window`, `runs/window.rst` |
| Outline | under 7 mm2, about 2:1 | 3,567.4 x 1,867.3 um, 6.66 mm2, 1.91:1 | met | sign-off goals, floorplan check |
| Slice outline | die at most 915,000 um2 | 796.8 x 1,141.6 um, 909,600 um2 | met | sign-off goals (slice) |
| Slice utilization | 63% (own check: 63 +- 3) | 64.5% of the core less SRAMs and keep-outs, routed | met | floorplan check |
| Channels between slices | at most 40 um | 39.8 um | met | floorplan check |
| Setup, slow corner | no negative slack | slice +0.146 ns, top +0.034 ns (sign-off, 5% OCV); flat across the hierarchy +0.118 ns | met | sign-off slack, flat timing |
| Hold, fast corner | no negative slack | slice +0.092 ns, top +0.067 ns (sign-off); flat +0.082 ns | met | sign-off slack, flat timing |
| Insertion from clk_phy | at most 5.1 ns | latest register 4.13 ns (slow corner) | met | clock report |
| Skew within a domain | at most 0.8 ns | 0.50 ns (clk_core across the hierarchy, slow) | met | clock report |
| Launch-to-capture skew, clk_phy/clk_core paths | at most 0.5 ns | 0.450 ns (the divider counter against a tree register) | met | clock report |
| Forwarded clocks against port registers | within 0.4 ns | clk_core_out 0.225 ns, clk_cfg_out 0.196 ns | met | clock report |
| Static IR drop | 1.5% per level, 3% per rail in sum | VDD: slice 0.022% + top 0.886% = 0.908%; VSS: 0.025% + 0.816% = 0.841% (typical-corner power of the workload) | met | sign-off ir |
| Power, slow corner | reported | top level 47.4 mW (own cells 43.3, descriptor SRAM 4.2), each slice 40.6 to 40.7 mW (SRAMs 25.7), whole block 209.9 mW | reported | `make power` |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules, which sign-off runs below 10,000 cells only) | met | sign-off drc, lvs |
| Global-route overflow | none before detailed routing | slice 2 tracks on 2 gcell edges, top 22 tracks on 21 edges; detailed routing clean | **missed** | flow logs, `runs/closure.rst` |
| Cells, synthesized | ceilings 13,400 a slice, 33,200 at the top (planned 6,700 and 16,600) | slice 6,432, top 16,850 (42,578 in all) at `TRACKED_BURSTS` = 256 | met | sign-off size |
| Coverage | 90% lines and branches | slice 100% / 96.2%, top 99.6% / 98.4% | met | sign-off coverage |
| Mutants | 85% all, 70% control | slice 30/30, 17/20; top 29/30, 18/20 | met | sign-off mutants |
| Scan shift | every chain | 4 slice chains and 32 top chains, no wrong bit | met | own checks |
| Reset sweep (DR-7) | no timing-check violation, no X, no mid-cycle port change | `rst_cfg_n`: all 186 steps pass. `rst_core_n`: no unknown output, no late port change, no traffic failure, but **185 of 186 steps have a $setup violation (up to 66 ps short) on `u_framing.fault_valid`** at the reset's assertion | **missed** | `make reset-sweep` |

## Release run

`signoff run --release` on the same build, one level at a time:

```
SIGNOFF PASS lrc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF FAIL lrc_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
```

The top's release fails on the full-rate window goal alone, which a release
cannot leave open.

## Open items

- Full-rate window (LF-9): 988 beats per 1,000 cycles at 4.69 us against 990.
  Three changes to the retry timing raised it from 976 (`runs/window.rst`);
  the bench's own parts of the retried head's lifetime already fill 515 of
  the 512 cycles that 256 tags allow, and the rest is the slice read
  pipeline. Listed in `signoff/pending`; it keeps the top's sign-off open.
- Core reset at gate level (DR-7): at the assertion of `rst_core_n` the
  framing registers, cleared asynchronously by the core reset, change the
  D input of `u_framing.fault_valid` about one clk_phy period after the
  clk_core edge that asserts the reset, inside its setup window (185 of 186
  steps). The clear-to-output arcs are not timed, so neither the flow nor
  sign-off sees it. top_route_20, with the same reset logic, passed every
  step; the AXI and scheduler ports now clear on timed paths (LF-16) and
  changed within their budgets in every step. Listed in `signoff/pending`.
- Global-route overflow is not zero at either level (2 and 22 tracks over
  the adjusted capacity, every edge with free tracks, detailed routing
  clean). Reserve, density, channel and routing-layer trials are in
  `runs/closure.rst`. Listed in `signoff/pending`.
- Clock root (closure issue, item 6): the mux, gates and divider registers
  are placed by script at the clk_phy pin, but the divider counter is still
  moved up the tree after it is built, now bounded to 0.45 ns before the
  registers it talks to. A counter clocked from the root by construction
  would sit 3.5 to 4 ns from those registers, against the 0.5 ns
  launch-to-capture limit, and needs an RTL change. Launch to capture has
  0.050 ns of margin.
- LF-19 (design review, found by an independent review of the retry
  change): a `RETRY_LIMIT` write while a burst waits half released can send
  that burst as three beats. Open; no run in the repository covers it yet.
- Mutant survivors: at the slice `u_log.split_sum[16]` (killed only by
  `make split-saturation`, which the sign-off mutants check does not
  include), the write-through term of channel B's beat-k write port (named
  after its input `u_channel_a.u_check_write.read_valid`) and the unreset
  `stage1_valid`; at the top `arrive_b_tag`, `captured_half` and the
  descriptor store's hold. The test plan gives the reason for each. Apart
  from the SPLIT count, no legal input at the top's ports can show them.
- IR drop is signed off at the typical corner's power. Scaled to the slow
  corner's workload power it would come to about 1.45% for the top's VDD
  (estimate from `top_route_17`, `runs/power.rst`).
- The cell count is about a third of the first plan's 118,000; the locked
  ceilings now follow the corrected size, and the design is neither padded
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
the synchronous clear of the port registers (LF-16), the settle wait (LF-7)
and the retry timing behind the full-rate window (LF-9). The specification
states the same in its section RTL freeze.
