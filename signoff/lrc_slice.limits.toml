kind = "block"
kit = "ihp-sg13g2"
cells = 13400                  # twice the slice estimate of 6,700

[limits]
ir_drop_pct = 1.5              # 3% per rail, shared equally with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.2592
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk_phy"
modes = ["func"]
period_ns = 4.6296
uncertainty_ns = [0.05, 0.14]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 18.5185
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
figure = "die_area_um2"   # about 63% of the core less SRAMs and halos in standard cells (241,000 um2 routed)
max = 915000
