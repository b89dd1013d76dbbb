# Sokoto-LRC

Sokoto-LRC is the lockstep read comparator and return buffer of a dual-channel
LPDDR2 controller, in IHP SG13G2. Both channels return every read burst. The
block stores both raw copies, checks each with (72,64) SEC-DED, compares them,
settles a disagreement by retry and bitwise vote, and returns the data in order
on a 256-bit AXI4 read-data port. It is a hardened top, `lrc_top`, with four
hardened slices, `lrc_slice`, and 25 SRAMs. `clk_phy` runs at 216 MHz and the
block divides it into `clk_core` (108 MHz) and `clk_cfg` (54 MHz).

![Placed top](runs/top_place_2.png)

The design is **not signed off**. Both levels are routed to GDS with no router
violation (runs `slice_route_9`, `top_route_7`); the slice's full sign-off run
fails on the items in `signoff/pending`, and the top's full run has not
finished. RTL freeze is not declared.

## Targets and results

Figures are from commit `c6314a5` unless stated.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained | at least 990 AXI beats per 1,000 clk_core cycles | 999 | bench `workload` |
| Release latency | at most 14 clk_core cycles | 9 | bench `latency` |
| Outline | under 7 mm2, about 2:1 | 3,600 x 1,867 um, 6.72 mm2 | `top_place_2` |
| Slice utilization | 63% | 62.9% | `slice_place_5` |
| Channels between slices | at most 40 um | 30.2 um | `top_place_2` |
| Setup, slow corner, placed (ideal clocks) | within 5% of the period | clk_phy +1.03 ns, clk_core +0.50 ns, clk_cfg +2.62 ns at the top; clk_core +1.27 ns in the slice | `top_place_2`, `slice_place_5` |
| Cells, synthesized | plan: 118,000 | 43,263 (slice 6,678 each, top 16,551) at `TRACKED_BURSTS` = 256 | first synthesis |
| Insertion delay, gearbox launch-to-capture skew, forwarded clocks | 5.1 ns, 0.5 ns, 0.4 ns | 4.22 ns, **0.589 ns (missed)**, 0.27 ns (flow report); the project's clock report read 6.1 ns on an earlier top layout | `top_route_7` |
| Setup and hold after routing, both corners and modes | no negative slack | slice +0.276 / +0.050 ns, top +0.358 / +0.016 ns (flow report) | `slice_route_9`, `top_route_7` |
| Static IR drop, LVS | 1.5% per level, clean | slice passes both in sign-off | slice sign-off on `slice_route_8` |
| DRC | clean | slice: 5 NW.b1 markers (none on variant `slice_route_11`) | |

## Open items

- Mutants: survivors remain (slice 8, top 2) although both levels pass the bars; each gets a better test or a written reason.
- Clock trees, detailed routing, GDS, the timing views of the routed slice, the
  full sign-off run, the clock report and flat timing across the hierarchy.
- The cell count is a third of the plan's estimate. `TRACKED_BURSTS` is at the
  top of its range, and the design is neither padded nor cut.
- A lost burst on one channel together with an uncorrectable word on the other,
  within one deadline, can return another address's data with OKAY (design
  review table, LF-7).

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, KLayout, and the `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence programs
are named in `tools/` (see `tools/README.rst`).

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design and testbench checks of both levels by `signoff` |
| `make ci` | what CI runs: `make test`, synthesis, equivalence, both levels through placement, the early sign-off run on each placed level and the floorplan checks |
| `make model` | the Murphi models of the ordering rules (outside CI, needs `rumur`) |
| `make own-checks` | scan shift through every chain, TopMetal2 spacing, unknown outputs after reset |

`build/` holds every output. Documents are in `doc/` and run records in `runs/`.
