export DESIGN_NAME = lrc_slice
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/lrc_slice/results/ihp-sg13g2/lrc_slice/$(FLOW_VARIANT)/1_2_yosys.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_BUILD)/lrc_slice/results/ihp-sg13g2/lrc_slice/$(FLOW_VARIANT)/1_2_yosys.sdc

# SRAMS
SLICE_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS ?= slow fast

# FLOORPLAN
# DIE_AREA and CORE_AREA come from size.tcl, written by flow.mk.
include $(SIZE_MK)
export SLICE_UTILIZATION = 0.63
export SLICE_SRAM_HALO = 20
export SLICE_SRAM_GAP = 3.84
export SLICE_MACRO_STYLE ?= columns
# The macros are placed by script; the macro placer only adds its halo as
# soft blockages, so that halo is kept to 1 um.
export MACRO_PLACE_HALO = 1 1
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/common/parasitics.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/common/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/lrc_slice/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/lrc_slice/macros.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/lrc_slice/pdn.tcl

# SRAM instances by name, west to east: the beat-k pair, then the beat-k+4
# pair; the check-bit SRAMs of channel A and B.
SLICE_SRAM_COLUMNS ?= *channel_a*low_sram* *channel_b*low_sram* *channel_a*high_sram* *channel_b*high_sram*
SLICE_SRAM_CHECKS ?= *channel_a*check_sram* *channel_b*check_sram*
export SLICE_SRAM_COLUMNS SLICE_SRAM_CHECKS

# SCAN
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = 4
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_FIRST_BIT = 0
export SCAN_CLOCKS = clk_core
export SCAN_MAX_LENGTH = 1200
export SCAN_NO_END = *sync*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/common/scan_stitch.tcl

# PLACE
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/place_repair.tcl
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks and the root is buffered every 100 um. The flags
# are repeated in CTS_ARGS, which replaces them.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW) -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(FLOW_BUILD)/lrc_slice/results/ihp-sg13g2/lrc_slice/$(FLOW_VARIANT)/1_2_yosys.sdc
export POST_CTS_TCL = $(FLOW_ROOT)/flow/common/cts_repair.tcl

# ROUTE
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/common/route_repair.tcl
export ROUTED_HOLD_MARGIN = 0.05
export PRE_FILLCELL_TCL = $(FLOW_ROOT)/flow/common/hold_fix.tcl

# FINISH
# Decap cells break the kit's rule M1.b, so rows are filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
