kind = "block"
kit = "ihp-sg13g2"
cells = 33200                  # twice the top estimate of 16,600 (own cells, slices apart)

# 240 MHz grade: release 1.6's function at 480 MT/s in the same outline and pins

[limits]
ir_drop_pct = 1.5              # 3% per rail, shared equally with the slices

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_phy"
modes = ["func"]
period_ns = 4.1666             # 240 MHz
uncertainty_ns = [0.05, 0.14]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3332             # clk_phy / 2
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.6664            # clk_phy / 4
uncertainty_ns = [0.05, 0.55]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.55]

# External delays are those of the 216 MHz block, in ns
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
figure = "bench_window_4221ns_beats_per_kcycle"   # full rate at 1,013 clk_phy cycles of skew plus retry, as 4,690 ns at 216 MHz
min = 990

[[goal]]
figure = "bench_flushed_log_changes"      # slice log rule of release 1.4
max = 0

[[goal]]
figure = "bench_log_rule_disagreements"   # slice log rule of release 1.6
max = 0

[[goal]]
figure = "die_area_um2"   # release 1.6's outline, 3,337.44 x 1,727.46 um
min = 5764000
max = 5767000
