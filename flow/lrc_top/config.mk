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
export TOP_FENCE_CELLS ?= u_control.u_scoreboard.
export TOP_FENCE_SHARE ?= 0.6
export TOP_FENCE_PASSES = 8
export TOP_NORTH_WIDTH ?= 2200
export TOP_ROOT_HALF_WIDTH = 50
export TOP_ROOT_HEIGHT = 60
export TOP_ROOT_CELLS = u_clock_root.* u_clock_phase.* u_reset_ctrl.u_phy_sync.* u_reset_ctrl.phy_*
export TOP_MOUTH_DEPTH ?= 40

# SCAN
# The slices carry their own chains on scan_in[15:0]; the top's flops take
# the upper 16. The clock root's registers, clocked ahead of the trees,
# take bit 16 alone and end in a lockup latch. The other chains keep to
# one clock domain, the divided clocks first.
export SCAN_CHAINS = 16
export SCAN_FIRST_BIT = 16
export SCAN_CLOCKS = clk_cfg clk_core clk_phy
export SCAN_ROOT_CELLS = u_clock_root.u_reset_sync.first* u_clock_root.u_reset_sync.q* u_clock_root.reset_low_seen* \
  u_clock_root.run* u_clock_root.div_count*
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_LOCKUP_TIE = sg13g2_tiehi

# PLACE
export PLACE_DENSITY = 0.70
export MAX_ROUTING_LAYER = TopMetal1

# CLOCK TREE
# The clock root (mux, divider registers, four branch gates and their
# drivers) is placed by clock_plan.tcl beside the clk_phy pin, and the tree
# builder works below the drivers on the clk_phy, clk_core (top and
# slices) and clk_cfg branches. The slices' own clk_core insertion comes
# from their timing views. Delay buffers at the heads bring the branches
# together (branch_balance.tcl). At a skew limit of 0.15 ns the builder
# padded the whole tree to the latest sink (run top_route_19); at 0.3 ns
# every path met (run top_skew_3).
export CTS_MAX_SKEW = 0.3
# Left to pick its own cells, the builder kept to buffers alone whenever it
# spent skew on timing, which added about a quarter to the latency (5.2 ns
# at the slow corner, run top_route_25). Named in full, inverters stay in.
export CTS_MORE_ARGS = -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/lrc_top/clock_plan.tcl

# ROUTE
# The tree repair on extracted wires leaves the clock root's registers out
export ROUTED_CLOCK_SKIP = u_clock_root.register_clock_*
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/lrc_top/antennas.tcl

include $(FLOW_ROOT)/flow/common/config.mk
