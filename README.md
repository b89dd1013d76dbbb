# Sokoto-LRC

Sokoto-LRC is the lockstep read comparator and return buffer of a dual-channel
LPDDR2 controller, in IHP SG13G2. Both channels return every read burst. The
block stores both raw copies, checks each with (72,64) SEC-DED, compares them,
settles a disagreement by retry and bitwise vote, and returns the data in order
on a 256-bit AXI4 read-data port. It is a hardened top, `lrc_top`, with four
hardened slices, `lrc_slice`, and 25 SRAMs. `clk_phy` runs at 216 MHz and the
block divides it into `clk_core` (108 MHz) and `clk_cfg` (54 MHz).

![Routed top](runs/top_route_17.png)

Both levels pass the sign-off command in full: `SIGNOFF PASS lrc_slice` on
`slice_route_13` and `SIGNOFF PASS lrc_top` on `top_route_17`, both routed to
GDS from commit `5cd43c9` and recorded in `runs/signoff.csv`. The project's
own gate-level reset sweep still fails for `rst_core_n` (design review DR-7,
LF-16); that and the other open items are listed below and in
`signoff/pending`.

## Targets and results

Figures are from commit `5cd43c9` unless a run is named: the flow's final
reports (slow and fast corner, functional and shift), the project's clock
report and flat timing, and the sign-off runs recorded in `runs/signoff.csv`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained | at least 990 AXI beats per 1,000 clk_core cycles | 999 | bench `workload` |
| Release latency | at most 14 clk_core cycles | 9 | bench `latency` |
| Full-rate window | at least 990 beats per 1,000 cycles at 4.69 us of skew plus retry | 993 at 4.60 us, **988 at 4.69 us (missed)**, see `runs/window.rst` | bench `window` |
| Outline | under 7 mm2, about 2:1 | top 3,600 x 1,867.3 um (6.72 mm2), core 3,539.5 x 1,806.8 um | `top_route_17` |
| Slice outline | | 811.7 x 1,141.6 um, core 796.3 x 1,126.4 um | `slice_route_13` |
| Slice utilization | 63% | 61.0% of the core less SRAMs and halos (routed) | `slice_route_13` |
| Channels between slices | at most 40 um | 30.2 um | `top_route_17` |
| Setup, slow corner | no negative slack | slice +0.469 ns, top +0.231 ns (flow, with the SDC's derates); flat across the hierarchy +0.266 ns | `slice_route_13`, `top_route_17` |
| Hold, fast corner | no negative slack | slice +0.102 ns, top +0.076 ns functional, +0.041 ns shift (flow); flat +0.089 / +0.033 ns | same |
| Insertion from clk_phy | at most 5.1 ns | latest register 3.50 ns at the slow corner (top 3.25 to 3.50, slice registers 3.15 to 3.50) | clock report |
| Skew within a domain | at most 0.8 ns | clk_phy 0.25 ns, clk_core 0.35 ns across the hierarchy, clk_cfg 0.13 ns | clock report |
| Launch-to-capture skew, clk_phy/clk_core paths | at most 0.5 ns | worst pair 0.31 ns (top own and across each slice boundary) | clock report |
| Forwarded clocks against port registers | within 0.4 ns | clk_core_out 0.21 ns, clk_cfg_out 0.17 ns (worst register) | clock report |
| Static IR drop | 1.5% per level | slice 0.028% VDD, 0.022% VSS; top 0.92% VDD, 0.75% VSS | sign-off |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra rules, which sign-off runs below 10,000 cells only) | sign-off |
| Cells, synthesized | plan: 118,000 | 43,263 (slice 6,678 each, top 16,551) at `TRACKED_BURSTS` = 256 | first synthesis |
| Coverage | 90% lines and branches | slice 100% / 96.1%, top 99.6% / 98.3% | sign-off coverage |
| Mutants | 85% all, 70% control | slice 30/30, 17/20; top 29/30, 19/20 | sign-off mutants |
| Scan shift | every chain | 4 slice chains, 32 top chains (2,462 and 4,756 flops), no wrong bit; longest 616 flops | `make scan-shift` |
| Reset sweep (DR-7) | no timing-check violation, no X, no mid-cycle port change | `rst_cfg_n`: all 186 steps pass. `rst_core_n`: no unknown output, no traffic failure, no timing-check violation; **the AXI R outputs clear up to 6.43 ns after `clk_core_out` at the reset's assertion in all 186 steps (budget 4.66 ns, missed)** | `make reset-sweep` |

## Open items

- Core reset at gate level (design review DR-7, LF-16): in the sweep on
  `top_route_17` the AXI R outputs clear 5.17 to 6.43 ns after `clk_core_out`
  when `rst_core_n` is asserted, in every step, against 4.66 ns. The clear is
  asynchronous and the timer does not follow it to the outputs, so neither
  the flow nor sign-off sees it; the port copies of the core release register
  brought the scheduler ports within budget but not the AXI R port. Listed in
  `signoff/pending`. The sweep also leaves unjudged the violations during
  power-up before its first step, presents no new read while `rst_core_n` is
  low, and does not model metastability.
- Full-rate window (design review LF-9): 988 beats per 1,000 cycles at 4.69 us
  of skew plus retry against the goal of 990. A burst in retry holds its tag
  through two passes of the slice read pipeline, which leaves a window of
  4.50 us. The attempts and the cycle count are in `runs/window.rst`, and the
  miss is listed in `signoff/pending`.
- A lost burst on one channel together with an uncorrectable word on the other,
  within one deadline, can return another address's data with OKAY (design
  review table, LF-7).
- The cell count is a third of the plan's estimate. `TRACKED_BURSTS` is at the
  top of its range, and the design is neither padded nor cut.
- Mutant survivors: one at the slice (split counter saturation, reachable only
  after 65,536 verdicts) and one at the top, with reasons in the test plan.
- The clock tree's outcome moves by up to 1 ns of insertion between layouts
  that differ little (runs 12, 15 and 17); every figure above comes from the
  one layout named, and a change to either level needs the clock report again.
- Flat timing reads the routed netlists, which leave out the top's 1,418
  antenna diodes (about 0.016 ns on clk_phy insertion).
- `make signoff` chains the runs above; its parts were run one by one for
  these figures, not as the one command. Each top sign-off run must follow a
  passing slice run on the same GDS: before that, the top looks into the
  slice and reports the kit's SRAM pin shapes off the drawing grid (LF-18).

## RTL freeze

The RTL is frozen at commit `56068ac` (the last RTL change, the clock root's
gate enables). From here an RTL change needs a reason from a report, a review
or a failing test, written in its commit message. The specification states
the same in its section RTL freeze.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout, and the `signoff` command, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off. The
synthesis, layout, simulation and equivalence programs are named in `tools/`
(see `tools/README.rst`).

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, testbench, mutant and coverage checks of both levels by `signoff` |
| `make ci` | what CI runs: `make test`, synthesis, equivalence, both levels through routing and GDS, the route check, the early sign-off run on each placed level, the floorplan checks and the equivalence of the routed netlists |
| `make signoff` | outside CI: both levels rebuilt to GDS, `signoff run` in full on each level, then the project's own checks below |
| `make handoff` | GDS, netlist, SPEF and constraints of both levels, and the slice's abstract and timing views, in `build/handoff/` |
| `make clock-report`, `make flat-timing` | insertion, skew and forwarded clocks per partition; flat timing across the hierarchy, both modes, slow and fast |
| `make reset-sweep` | gate-level run with slow-corner delays that sweeps `rst_core_n` and `rst_cfg_n` across a `clk_cfg` period in 100 ps steps |
| `make own-checks` | scan shift through every chain of the routed netlists, TopMetal2 spacing, unknown outputs after reset |
| `make model` | the Murphi models of the ordering rules (outside CI, needs `rumur`) |

Each own check has a `-bad` target that must fail on a broken input. `build/`
holds every output. Documents are in `doc/` and run records in `runs/`.
