include = ["signoff/lrc_slice_g240.limits.toml"]
name = "lrc_slice_g240"
design = "build/g240seq/src/designs/lrc_slice.json"
patience = 2

# The 240 MHz grade: release 1.7's slice (slice_g240_1), judged with release
# 1.8's sources, the copy that make g240-seq-src writes.
[vars]
synth = "build/g240/synth/lrc_slice/synth.v"
layout = "build/lrc_slice/results/ihp-sg13g2/lrc_slice/g240/6_final"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# The grade keeps release 1.6's outline and ports; the pins may move.
[frozen]
start = "build/lrc_slice/results/ihp-sg13g2/lrc_slice/eco/6_final.def"
keep = ["ports", "outline"]

# The constraint files take the grade's clk_phy period from LRC_PHY_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lrc_slice_func.sdc"]
vars = { LRC_PHY_PERIOD = "4.1666" }

[[mode]]
name = "shift"
sdc = ["constraints/lrc_slice_shift.sdc"]
vars = { LRC_PHY_PERIOD = "4.1666" }

# PORT BUDGETS
[[timing.port]]
name = "gb_*"
modes = ["func"]
input_ns = [0.0, 2.3]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 4.1666]

[[timing.port]]
name = "flush"
modes = ["func"]
input_ns = [0.0, 4.1666]

[[timing.port]]
name = "pop"
modes = ["func"]
input_ns = [0.0, 4.1666]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.1666]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.1666]

[[timing.port]]
name = "load_done"
modes = ["func"]
output_ns = [0.0, 4.1666]

[[timing.port]]
name = "log_*"
modes = ["func"]
output_ns = [0.0, 4.1666]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The bench runs the whole top, whose descriptor store holds this SRAM.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, in the layout flow"

# FAULT
# Release 1.5's sequencer under the grade's bench must fail it.
[[fault]]
name = "release_15_sequencer"
build = "patch -R -p1 -d build/g240seq/src < eco/log_rule.patch"
fails = "bench"

# The frozen log RTL under the grade's bench must fail it.
[[fault]]
name = "frozen_log_rtl"
build = "patch -R -p1 -d build/g240seq/src < eco/slice_log.patch"
fails = "bench"
