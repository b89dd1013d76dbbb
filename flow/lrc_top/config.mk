export DESIGN_NAME = lrc_top
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/lrc_top/results/ihp-sg13g2/lrc_top/$(FLOW_VARIANT)/1_2_yosys.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_BUILD)/lrc_top/results/ihp-sg13g2/lrc_top/$(FLOW_VARIANT)/1_2_yosys.sdc

# MACROS
# The slices come in as the placed slice's abstract and timing views.
SLICE_VIEWS = $(FLOW_BUILD)/lrc_slice/views
TOP_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(SLICE_VIEWS)/lrc_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/lrc_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/lrc_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TOP_SRAM).gds \
  $(FLOW_BUILD)/lrc_slice/results/ihp-sg13g2/lrc_slice/$(SLICE_VARIANT)/6_final.gds
SLICE_VARIANT ?= base
export CORNERS ?= slow fast

# FLOORPLAN
# DIE_AREA and CORE_AREA come from size.tcl, from the slice abstract.
include $(SIZE_MK)
export TOP_SRAM_HALO = 20
export TOP_FENCE_CELLS = u_control.u_scoreboard.
export TOP_FENCE_SHARE = 0.6
export MACRO_PLACE_HALO = 1 1
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/common/parasitics.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/common/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/lrc_top/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/lrc_top/macros.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/lrc_top/pdn.tcl

# SCAN
# The slices carry their own chains on scan_in[15:0]; the top's flops take
# the upper 16. Chains keep to one clock domain. The divided clocks come
# first, since clk_phy also reaches their registers through the gates.
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = 16
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_FIRST_BIT = 16
export SCAN_CLOCKS = clk_cfg clk_core clk_phy
export SCAN_MAX_LENGTH = 1200
export SCAN_NO_END = *sync*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/common/scan_stitch.tcl

# PLACE
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/place_repair.tcl
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# CLOCK TREE
# One tree from clk_phy through the scan clock mux and the two divider
# gates at the root. The slices' own clk_core insertion comes from their
# timing views, and the tree is balanced against it, so that the gearbox's
# clk_phy launch registers and the slices' clk_core capture registers
# arrive together. Leaves take at most 8 sinks for the kit's fanout limit.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_MAX_SKEW = 0.3
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW) -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(FLOW_BUILD)/lrc_top/results/ihp-sg13g2/lrc_top/$(FLOW_VARIANT)/1_2_yosys.sdc
export POST_CTS_TCL = $(FLOW_ROOT)/flow/common/cts_repair.tcl

# ROUTE
# The report's path search does not end where an input selects the clock
# ahead of a reference pin (the scan clock mux), so its metrics are off.
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/lrc_top/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/common/route_repair.tcl
export ROUTED_HOLD_MARGIN = 0.05
export PRE_FILLCELL_TCL = $(FLOW_ROOT)/flow/common/hold_fix.tcl

# FINISH
# Decap cells break the kit's rule M1.b, so rows are filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
