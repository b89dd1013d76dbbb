include = "signoff/lrc_slice.limits.toml"
design = "designs/lrc_slice.json"
patience = 2

[vars]
synth = "build/lrc_slice/results/ihp-sg13g2/lrc_slice/base/1_2_yosys.v"
layout = "build/lrc_slice/results/ihp-sg13g2/lrc_slice/base/6_final"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_slice_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "gb_*"
modes = ["func"]
input_ns = [0.0, 2.3]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 4.6296]

[[timing.port]]
name = "flush"
modes = ["func"]
input_ns = [0.0, 4.6296]

[[timing.port]]
name = "pop"
modes = ["func"]
input_ns = [0.0, 4.6296]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.6296]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.6296]

[[timing.port]]
name = "load_done"
modes = ["func"]
output_ns = [0.0, 4.6296]

[[timing.port]]
name = "log_*"
modes = ["func"]
output_ns = [0.0, 4.6296]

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
