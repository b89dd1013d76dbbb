include = ["signoff/lrc_slice.limits.toml", "signoff/lrc_slice_eco.frozen.toml"]
name = "lrc_slice_seq"
design = "build/seq/src/designs/lrc_slice.json"
patience = 2

# Release 1.8: the slice of releases 1.4 to 1.6 (slice_eco_1) as it was
# built, judged with the sources that make seq-src writes. The sequencer
# fix changes the top alone.
[vars]
synth = "build/eco/synth/lrc_slice/synth.v"
layout = "build/lrc_slice/results/ihp-sg13g2/lrc_slice/eco/6_final"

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

# FAULT
# The frozen log RTL under the patched bench must fail it.
[[fault]]
name = "frozen_log_rtl"
build = "patch -R -p1 -d build/seq/src < eco/slice_log.patch"
fails = "bench"

# GOALS
# Bounds derived in the ECO's run record from the patch's synthesized cone of
# 512 gates and 47 new registers: 559 cells, with up to a quarter more for the
# repair of placed wires, the new clock leaves and hold buffers (698); the
# frozen synthesis's cone of the same registers, 288 gates, and the two old
# event registers, with up to a quarter more for what the routed start added
# to them (362); and the nets whose pins change, about 1,010 (the cone's 559
# outputs, 136 leaves, 80 register inputs, and clock, reset, scan enable and
# two scan links for each of 47 new registers), at most twice over for the
# neighbours that the router takes up again (2,020).
[[goal]]
figure = "cells_added"
max = 698

[[goal]]
figure = "cells_removed"
max = 362

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2020

# The lockstep run counts slice-log registers that a flushed READ changed.
[[goal]]
figure = "bench_flushed_log_changes"
max = 0

# Bursts whose beats, logs and interrupt bits break the log rule
[[goal]]
figure = "bench_log_rule_disagreements"
max = 0
