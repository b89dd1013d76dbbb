kind = "block"
kit = "ihp-sg13g2"
cells = 33200                  # twice the top estimate of 16,600 (own cells, slices apart)

[limits]
ir_drop_pct = 1.5              # 3% per rail, shared equally with the slices

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_phy"
modes = ["func"]
period_ns = 4.6296
uncertainty_ns = [0.05, 0.14]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.2592
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 18.5185
uncertainty_ns = [0.05, 0.55]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.55]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = "sched_*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_rdata_beats_per_kcycle"   # AXI beats per 1,000 clk_core cycles, sustained workload
min = 990

[[goal]]
figure = "bench_release_latency_cycles"   # last beat of the later copy to RVALID, clean isolated bursts
max = 14

[[goal]]
figure = "bench_window_4690ns_beats_per_kcycle"   # full rate with 4.69 us of channel skew plus retry round trip
min = 990

[[goal]]
figure = "die_area_um2"   # outline under 7 mm2, SRAMs included
max = 7000000
