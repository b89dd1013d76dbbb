kind = "block"
kit = "ihp-sg13g2"
cells = 13400                  # twice the slice estimate of 6,700

# 240 MHz grade: release 1.6's function at 480 MT/s in the same outline

[limits]
ir_drop_pct = 1.5              # 3% per rail, shared equally with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3332             # clk_phy / 2
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk_phy"
modes = ["func"]
period_ns = 4.1666             # 240 MHz
uncertainty_ns = [0.05, 0.14]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.6664            # clk_phy / 4
uncertainty_ns = [0.05, 0.55]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.55]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_flushed_log_changes"      # slice log rule of release 1.4
max = 0

[[goal]]
figure = "bench_log_rule_disagreements"   # slice log rule of release 1.6
max = 0

[[goal]]
figure = "die_area_um2"   # release 1.6's slice outline, 796.8 x 1,141.56 um
min = 909000
max = 910200
