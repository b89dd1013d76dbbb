include = ["signoff/lrc_top.limits.toml", "signoff/lrc_top_seq.frozen.toml", "signoff/lrc_top_compact.power.toml"]
name = "lrc_top_seq"
design = "build/seq/src/design.json"
patience = 3

# Release 1.8 at 216 MHz: the sequencer fix as an ECO on release 1.6's
# routed top (top_rule_1). The patched sources are the copy that make
# seq-src writes; the slices are release 1.6's.
[vars]
synth = "build/seq/synth/lrc_top/synth.v"
layout = "build/lrc_top/results/ihp-sg13g2/lrc_top/seq/6_final"
slice_views = "build/eco/views"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# The start is release 1.6's routed top, in the generated [frozen] table
# (flow/eco/frozen.py).
[[goal]]
figure = "die_area_um2"
max = 5800000

# GOALS OF THE ECO
# Bounds from the patch's synthesized cones (runs/seq.rst): 155 gates and
# 20 new registers, with as many again for the repair on placed wires, the
# new clock leaves and hold buffers (350); the start's cones of the 16
# changed registers, 84 gates, with up to a quarter more for what the routed
# start added to them (105); and the nets whose pins change, about 323 (the
# cones' 155 outputs, 52 leaves, 16 register inputs, and clock, reset, scan
# enable and two scan links for each of 20 new registers), at most twice
# over for the neighbours that the router takes up again (646).
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 105

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 646

# The lockstep run counts slice-log registers that a flushed READ changed,
# and bursts whose beats, logs and interrupt bits break the log rule.
[[goal]]
figure = "bench_flushed_log_changes"
max = 0

[[goal]]
figure = "bench_log_rule_disagreements"
max = 0

# The sequencer fix's bench cases (release 1.8): reads in flight when
# DEADLINE falls, copies misframed inside a run (RV-33) and the deadline's
# ERR_LOG tag
[[goal]]
figure = "bench_seq_rule_errors"
max = 0

# The bench must fail on release 1.6's sequencer and framing.
[[fault]]
name = "release_16_sequencer"
build = "patch -R -p1 -d build/seq/src < eco/seq_fix.patch"
fails = "bench"

# The top holds about 60,000 cells with its slices, so the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/lrc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_top_shift.sdc"]

# PORT BUDGETS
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

# The clock root's own scan chain runs from scan_in[16] to scan_out[16] through registers on the root net,
# ahead of the trees by design, and ends in a lockup latch that holds scan_out[16] for half a period.
[[timing.offset]]
name = ["u_clock_root.u_reset_sync.first*", "u_clock_root.scan_lockup"]
reason = "the first and last stage of the clock root's own scan chain are clock generation cells on the root net, clocked about 3 ns ahead of the trees that set the mean; the chain has no other port"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "lrc_slice"
lef = "$slice_views/lrc_slice.lef"
gds = "build/lrc_slice/results/ihp-sg13g2/lrc_slice/eco/6_final.gds"
lib = { slow = "$slice_views/lrc_slice_slow.lib", typical = "$slice_views/lrc_slice_typ.lib", fast = "$slice_views/lrc_slice_fast.lib" }
report = "build/signoff/lrc_slice_seq/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, in the layout flow"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the registers are 32-bit words at word-aligned offsets, so the two low address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
         "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "every writable field lies in bits 4 to 0 (DEADLINE is the widest), so only that part of byte 0 and its strobe are read"

[[allow]]
what = "latch"
names = ["u_clock_root.scan_lockup"]
reason = "lockup latch that ends the clock root's own scan chain; it is open while the root clock is low and holds scan_out[16] for half a scan_clk period, since the root's registers are clocked ahead of the trees"

# RESETS
# In shift, scan_mode holds every internal reset inactive, so the reset pins reach no register and
# the shift mode has no crossing from them (an entry for it would match nothing).
[[crossing]]
scheme = "synchroniser"
from = ["rst_phy_n"]
modes = ["func"]
reason = "outside pin, sampled by two two-flop synchronizers on clk_phy: u_reset_ctrl.u_phy_sync for the block reset and u_clock_root.u_reset_sync for the divider at the clock root"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "outside pin, sampled by the two-flop synchronizer u_reset_ctrl.u_core_sync on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "outside pin, sampled by the two-flop synchronizer u_reset_ctrl.u_cfg_sync on clk_cfg"
