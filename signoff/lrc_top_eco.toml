include = "signoff/lrc_top.limits.toml"
name = "lrc_top-eco"
design = "build/eco/src/design.json"
patience = 3

# Release 1.4: the top of release 1.3, unchanged, merged with the slice of
# the log ECO and timed by that slice's views.
[vars]
synth = "build/lrc_top/results/ihp-sg13g2/lrc_top/base/1_2_yosys.v"
layout = "build/lrc_top/results/ihp-sg13g2/lrc_top/eco/6_final"
slice_views = "build/eco/views"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# The start is release 1.3's routed netlist of the top. The layout kinds need
# the start's DEF, and the check refuses one whose layout equals the final
# layout, which is the case here: make eco-top compares the top's database
# with release 1.3's byte for byte instead.
[frozen]
start = "build/lrc_top/results/ihp-sg13g2/lrc_top/base/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes the slice alone, whose abstract stays the same, so the top's netlist is release 1.3's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The lockstep run counts slice-log registers that a flushed READ changed.
[[goal]]
figure = "bench_flushed_log_changes"
max = 0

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
report = "build/signoff/lrc_slice-eco/report.json"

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

# POWER
# The chip grid feeds the top at both ends of its horizontal TopMetal2 straps, on the east and west edges.
# The straps lie every 40 um, VSS from 10 um and VDD from 30 um above the core's lower edge (y = 30.24), and
# span the core (x = 30.24 to 3537.12, y up to 1837.08) of the 3567.36 x 1867.32 um outline, so the last strap is VDD at
# y = 1820.24. The points move with the outline.
[power]
sources.VDD = [
  ["TopMetal2", 32.0, 60.24], ["TopMetal2", 3535.36, 60.24],
  ["TopMetal2", 32.0, 100.24], ["TopMetal2", 3535.36, 100.24],
  ["TopMetal2", 32.0, 140.24], ["TopMetal2", 3535.36, 140.24],
  ["TopMetal2", 32.0, 180.24], ["TopMetal2", 3535.36, 180.24],
  ["TopMetal2", 32.0, 220.24], ["TopMetal2", 3535.36, 220.24],
  ["TopMetal2", 32.0, 260.24], ["TopMetal2", 3535.36, 260.24],
  ["TopMetal2", 32.0, 300.24], ["TopMetal2", 3535.36, 300.24],
  ["TopMetal2", 32.0, 340.24], ["TopMetal2", 3535.36, 340.24],
  ["TopMetal2", 32.0, 380.24], ["TopMetal2", 3535.36, 380.24],
  ["TopMetal2", 32.0, 420.24], ["TopMetal2", 3535.36, 420.24],
  ["TopMetal2", 32.0, 460.24], ["TopMetal2", 3535.36, 460.24],
  ["TopMetal2", 32.0, 500.24], ["TopMetal2", 3535.36, 500.24],
  ["TopMetal2", 32.0, 540.24], ["TopMetal2", 3535.36, 540.24],
  ["TopMetal2", 32.0, 580.24], ["TopMetal2", 3535.36, 580.24],
  ["TopMetal2", 32.0, 620.24], ["TopMetal2", 3535.36, 620.24],
  ["TopMetal2", 32.0, 660.24], ["TopMetal2", 3535.36, 660.24],
  ["TopMetal2", 32.0, 700.24], ["TopMetal2", 3535.36, 700.24],
  ["TopMetal2", 32.0, 740.24], ["TopMetal2", 3535.36, 740.24],
  ["TopMetal2", 32.0, 780.24], ["TopMetal2", 3535.36, 780.24],
  ["TopMetal2", 32.0, 820.24], ["TopMetal2", 3535.36, 820.24],
  ["TopMetal2", 32.0, 860.24], ["TopMetal2", 3535.36, 860.24],
  ["TopMetal2", 32.0, 900.24], ["TopMetal2", 3535.36, 900.24],
  ["TopMetal2", 32.0, 940.24], ["TopMetal2", 3535.36, 940.24],
  ["TopMetal2", 32.0, 980.24], ["TopMetal2", 3535.36, 980.24],
  ["TopMetal2", 32.0, 1020.24], ["TopMetal2", 3535.36, 1020.24],
  ["TopMetal2", 32.0, 1060.24], ["TopMetal2", 3535.36, 1060.24],
  ["TopMetal2", 32.0, 1100.24], ["TopMetal2", 3535.36, 1100.24],
  ["TopMetal2", 32.0, 1140.24], ["TopMetal2", 3535.36, 1140.24],
  ["TopMetal2", 32.0, 1180.24], ["TopMetal2", 3535.36, 1180.24],
  ["TopMetal2", 32.0, 1220.24], ["TopMetal2", 3535.36, 1220.24],
  ["TopMetal2", 32.0, 1260.24], ["TopMetal2", 3535.36, 1260.24],
  ["TopMetal2", 32.0, 1300.24], ["TopMetal2", 3535.36, 1300.24],
  ["TopMetal2", 32.0, 1340.24], ["TopMetal2", 3535.36, 1340.24],
  ["TopMetal2", 32.0, 1380.24], ["TopMetal2", 3535.36, 1380.24],
  ["TopMetal2", 32.0, 1420.24], ["TopMetal2", 3535.36, 1420.24],
  ["TopMetal2", 32.0, 1460.24], ["TopMetal2", 3535.36, 1460.24],
  ["TopMetal2", 32.0, 1500.24], ["TopMetal2", 3535.36, 1500.24],
  ["TopMetal2", 32.0, 1540.24], ["TopMetal2", 3535.36, 1540.24],
  ["TopMetal2", 32.0, 1580.24], ["TopMetal2", 3535.36, 1580.24],
  ["TopMetal2", 32.0, 1620.24], ["TopMetal2", 3535.36, 1620.24],
  ["TopMetal2", 32.0, 1660.24], ["TopMetal2", 3535.36, 1660.24],
  ["TopMetal2", 32.0, 1700.24], ["TopMetal2", 3535.36, 1700.24],
  ["TopMetal2", 32.0, 1740.24], ["TopMetal2", 3535.36, 1740.24],
  ["TopMetal2", 32.0, 1780.24], ["TopMetal2", 3535.36, 1780.24],
  ["TopMetal2", 32.0, 1820.24], ["TopMetal2", 3535.36, 1820.24],
]
sources.VSS = [
  ["TopMetal2", 32.0, 40.24], ["TopMetal2", 3535.36, 40.24],
  ["TopMetal2", 32.0, 80.24], ["TopMetal2", 3535.36, 80.24],
  ["TopMetal2", 32.0, 120.24], ["TopMetal2", 3535.36, 120.24],
  ["TopMetal2", 32.0, 160.24], ["TopMetal2", 3535.36, 160.24],
  ["TopMetal2", 32.0, 200.24], ["TopMetal2", 3535.36, 200.24],
  ["TopMetal2", 32.0, 240.24], ["TopMetal2", 3535.36, 240.24],
  ["TopMetal2", 32.0, 280.24], ["TopMetal2", 3535.36, 280.24],
  ["TopMetal2", 32.0, 320.24], ["TopMetal2", 3535.36, 320.24],
  ["TopMetal2", 32.0, 360.24], ["TopMetal2", 3535.36, 360.24],
  ["TopMetal2", 32.0, 400.24], ["TopMetal2", 3535.36, 400.24],
  ["TopMetal2", 32.0, 440.24], ["TopMetal2", 3535.36, 440.24],
  ["TopMetal2", 32.0, 480.24], ["TopMetal2", 3535.36, 480.24],
  ["TopMetal2", 32.0, 520.24], ["TopMetal2", 3535.36, 520.24],
  ["TopMetal2", 32.0, 560.24], ["TopMetal2", 3535.36, 560.24],
  ["TopMetal2", 32.0, 600.24], ["TopMetal2", 3535.36, 600.24],
  ["TopMetal2", 32.0, 640.24], ["TopMetal2", 3535.36, 640.24],
  ["TopMetal2", 32.0, 680.24], ["TopMetal2", 3535.36, 680.24],
  ["TopMetal2", 32.0, 720.24], ["TopMetal2", 3535.36, 720.24],
  ["TopMetal2", 32.0, 760.24], ["TopMetal2", 3535.36, 760.24],
  ["TopMetal2", 32.0, 800.24], ["TopMetal2", 3535.36, 800.24],
  ["TopMetal2", 32.0, 840.24], ["TopMetal2", 3535.36, 840.24],
  ["TopMetal2", 32.0, 880.24], ["TopMetal2", 3535.36, 880.24],
  ["TopMetal2", 32.0, 920.24], ["TopMetal2", 3535.36, 920.24],
  ["TopMetal2", 32.0, 960.24], ["TopMetal2", 3535.36, 960.24],
  ["TopMetal2", 32.0, 1000.24], ["TopMetal2", 3535.36, 1000.24],
  ["TopMetal2", 32.0, 1040.24], ["TopMetal2", 3535.36, 1040.24],
  ["TopMetal2", 32.0, 1080.24], ["TopMetal2", 3535.36, 1080.24],
  ["TopMetal2", 32.0, 1120.24], ["TopMetal2", 3535.36, 1120.24],
  ["TopMetal2", 32.0, 1160.24], ["TopMetal2", 3535.36, 1160.24],
  ["TopMetal2", 32.0, 1200.24], ["TopMetal2", 3535.36, 1200.24],
  ["TopMetal2", 32.0, 1240.24], ["TopMetal2", 3535.36, 1240.24],
  ["TopMetal2", 32.0, 1280.24], ["TopMetal2", 3535.36, 1280.24],
  ["TopMetal2", 32.0, 1320.24], ["TopMetal2", 3535.36, 1320.24],
  ["TopMetal2", 32.0, 1360.24], ["TopMetal2", 3535.36, 1360.24],
  ["TopMetal2", 32.0, 1400.24], ["TopMetal2", 3535.36, 1400.24],
  ["TopMetal2", 32.0, 1440.24], ["TopMetal2", 3535.36, 1440.24],
  ["TopMetal2", 32.0, 1480.24], ["TopMetal2", 3535.36, 1480.24],
  ["TopMetal2", 32.0, 1520.24], ["TopMetal2", 3535.36, 1520.24],
  ["TopMetal2", 32.0, 1560.24], ["TopMetal2", 3535.36, 1560.24],
  ["TopMetal2", 32.0, 1600.24], ["TopMetal2", 3535.36, 1600.24],
  ["TopMetal2", 32.0, 1640.24], ["TopMetal2", 3535.36, 1640.24],
  ["TopMetal2", 32.0, 1680.24], ["TopMetal2", 3535.36, 1680.24],
  ["TopMetal2", 32.0, 1720.24], ["TopMetal2", 3535.36, 1720.24],
  ["TopMetal2", 32.0, 1760.24], ["TopMetal2", 3535.36, 1760.24],
  ["TopMetal2", 32.0, 1800.24], ["TopMetal2", 3535.36, 1800.24],
]
