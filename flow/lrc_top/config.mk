export DESIGN_NAME = lrc_top

# MACROS
# The slices come in as the routed slice's abstract and timing views.
SLICE_VIEWS = $(FLOW_BUILD)/lrc_slice/views
SLICE_VARIANT ?= base
TOP_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(SLICE_VIEWS)/lrc_slice.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/lrc_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/lrc_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TOP_SRAM).gds \
  $(FLOW_BUILD)/lrc_slice/results/ihp-sg13g2/lrc_slice/$(SLICE_VARIANT)/6_final.gds

# FLOORPLAN
# DIE_AREA and CORE_AREA come from size.tcl, from the slice abstract.
include $(SIZE_MK)
export TOP_SRAM_HALO = 20
export TOP_FENCE_CELLS = u_control.u_scoreboard.
export TOP_FENCE_SHARE = 0.6
export TOP_FENCE_PASSES = 8
export TOP_NORTH_WIDTH = 2200
export TOP_ROOT_HALF_WIDTH = 50
export TOP_ROOT_HEIGHT = 60

# SCAN
# The slices carry their own chains on scan_in[15:0]; the top's flops take
# the upper 16. Chains keep to one clock domain. The divided clocks come
# first, since clk_phy also reaches their registers through the gates.
export SCAN_CHAINS = 16
export SCAN_FIRST_BIT = 16
export SCAN_CLOCKS = clk_cfg clk_core clk_phy

# PLACE
export PLACE_DENSITY = 0.70
export MAX_ROUTING_LAYER = TopMetal1

# CLOCK TREE
# One tree from clk_phy through the scan clock mux and the two divider
# gates at the root. The slices' own clk_core insertion comes from their
# timing views, and the tree is balanced against it, so that the gearbox's
# clk_phy launch registers and the slices' clk_core capture registers
# arrive together. At a skew limit of 0.15 ns the builder padded the
# whole tree to the latest sink (latency 2.3 to 4.3 ns, the divider enable
# 0.43 ns short, run top_route_19); at 0.3 ns it reached 1.6 to 3.5 ns and
# every path met (run top_skew_3). Routing repair evens the routed tree
# out to 0.4 ns.
# The clock root's cells are placed beside the clk_phy pin by
# clock_plan.tcl before the tree is built.
export CTS_MAX_SKEW = 0.3
# Left to pick its own cells, the builder kept to buffers alone whenever it
# spent skew on timing, which added about a quarter to the latency (5.2 ns
# at the slow corner, run top_route_25). Named in full, inverters stay in.
export CTS_MORE_ARGS = -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
export TOP_COUNTER_AHEAD ?= 0.40
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/lrc_top/clock_plan.tcl

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/lrc_top/antennas.tcl

include $(FLOW_ROOT)/flow/common/config.mk
